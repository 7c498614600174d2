# SETUP REPAIR
# The stock flow sizes for slew and load only until the tree; setup is repaired here already, so
# that the placed slack is what the clock tree starts from
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement
