foreach name {DATABASE SDC PLATFORM_DIR GATE_LIBERTY PARASITICS_TCL PARASITICS OUTPUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "HOLD-ESTIMATE FAIL: $name is not given"
        exit 1
    }
}

# LIBRARIES
# The register libraries are the run-time copies without the clock gate condition, as sign-off reads
set library_dir $::env(PLATFORM_DIR)/lib/NLDM
set libraries {}
foreach vt {LVT RVT SLVT} {
    foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        lappend libraries $library_dir/asap7sc7p5t_${group}_${vt}_FF_nldm_$version.lib.gz
    }
    lappend libraries $::env(GATE_LIBERTY)/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram7_256x256 fakeram7_64x256} {
    lappend libraries $library_dir/$macro.lib
}
foreach library $libraries {
    if {![file isfile $library]} {
        puts "HOLD-ESTIMATE FAIL: library $library does not exist"
        exit 1
    }
    read_liberty $library
}

# DESIGN AND PARASITICS
foreach name {DATABASE SDC PARASITICS_TCL} {
    if {![file isfile $::env($name)]} {
        puts "HOLD-ESTIMATE FAIL: $name $::env($name) does not exist"
        exit 1
    }
}
read_db $::env(DATABASE)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
source $::env(PARASITICS_TCL)
if {$::env(PARASITICS) ni {placement global_route} && ![file isfile $::env(PARASITICS)]} {
    puts "HOLD-ESTIMATE FAIL: parasitics $::env(PARASITICS) do not exist"
    exit 1
}

# The port budgets pick their reference register by clock arrival when the SDC is read, so it is read
# again once the parasitics are in, as sign-off does. Read only before them, it put the stream capture
# registers' hold 13 ps away from sign-off's. The estimate needs the clocks to find the clock nets.
read_sdc $::env(SDC)
if {$::env(PARASITICS) eq "placement"} {
    estimate_parasitics -placement
} elseif {$::env(PARASITICS) eq "global_route"} {
    estimate_parasitics -global_routing
} else {
    read_spef $::env(PARASITICS)
}
read_sdc $::env(SDC)

# ENDPOINTS
# Data pins of the registers (D and SI) and every input of an SRAM that has a hold check
set endpoints [dict create]
foreach pin [all_registers -data_pins] {
    set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    if {[$master isBlock] || [get_property $pin lib_pin_name] in {D SI}} {
        dict set endpoints [get_full_name $pin] 1
    }
}
if {![dict size $endpoints]} {
    puts "HOLD-ESTIMATE FAIL: no register or SRAM data pins found"
    exit 1
}

# WORST HOLD PATH OF EACH ENDPOINT
# An endpoint that lies in two path groups keeps the smaller slack
set worst [dict create]
foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $path endpoint]]
    if {![dict exists $endpoints $endpoint]} continue
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} continue
    if {![dict exists $worst $endpoint] || $slack < [lindex [dict get $worst $endpoint] 0]} {
        dict set worst $endpoint [list $slack [get_full_name [get_property $path startpoint]]]
    }
}

set output [open $::env(OUTPUT) w]
puts $output "endpoint\thold_slack_ps\tstartpoint"
foreach endpoint [lsort [dict keys $worst]] {
    lassign [dict get $worst $endpoint] slack startpoint
    puts $output [format "%s\t%.3f\t%s" $endpoint $slack $startpoint]
}
close $output

set unchecked [expr {[dict size $endpoints] - [dict size $worst]}]
puts [format "Hold estimate: %d endpoints written to %s, %d without a hold path, worst %.2f ps" \
          [dict size $worst] $::env(OUTPUT) $unchecked [tcl::mathfunc::min {*}[lmap {key value} $worst { lindex $value 0 }]]]
