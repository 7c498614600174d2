# HOLD AIMS
# The class aims served global routing's repair alone, and stay out of the constraints that later
# steps read
unset_clock_uncertainty -hold [dict get $::aim_pins capture]
unset_clock_uncertainty -hold [dict get $::aim_pins sram]
