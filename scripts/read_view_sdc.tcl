set corners {SS FF}
define_corners {*}$corners
foreach corner $corners {
    foreach library $::env(LIBERTY_$corner) {
        read_liberty -corner $corner $library
    }
}
read_verilog $::env(NETLIST)
link_design aspp_head
foreach corner $corners {
    read_spef -corner $corner $::env(SPEF_$corner)
}
read_sdc $::env(SDC)

puts "\nCONSTRAINT CHECK"
check_setup -verbose

# PORT PATHS
foreach corner $corners {
    foreach delay {max min} {
        foreach {label group} [list inputs [list -from [all_inputs]] outputs [list -to [all_outputs]]] {
            set ends [sta::find_timing_paths {*}$group -path_delay $delay -scenes $corner -group_path_count 1000000 -endpoint_path_count 1]
            set slacks [lmap end $ends { $end slack }]
            if {![llength $slacks]} {
                puts "READ-SDC FAIL: no $delay paths from the $label at $corner"
                exit 1
            }
            puts [format "%s %-4s %-7s %4d ends, worst slack %8.2f ps" $corner $delay $label [llength $slacks] \
                      [expr {[tcl::mathfunc::min {*}$slacks] * 1e12}]]
        }
    }
}
puts "READ-SDC PASS: $::env(MODE)"
