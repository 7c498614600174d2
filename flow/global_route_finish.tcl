# HOLD AIMS
# The class aims served global routing's repair alone, and stay out of the constraints that later
# steps read
unset_clock_uncertainty -hold [dict get $::aim_pins capture]
unset_clock_uncertainty -hold [dict get $::aim_pins sram]

# SLEW AFTER HOLD REPAIR
# The hold repair buffers whole nets with small slow cells, and eight of them drove ten pins each
# over the 320 ps slew limit at SS (run C12), so the design repair runs once more
global_route -start_incremental
estimate_parasitics -global_routing
repair_design_helper
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators
