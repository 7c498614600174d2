source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
source $::env(STAGE_TIMING)

# SIGN-OFF PARASITICS
# Sign-off's extraction of the final layout. A move between threshold flavours keeps every pin and
# wire, so these stay exact for the whole stage.
read_spef -corner slow $::env(TRIM_PARASITICS)/SS.spef
read_spef -corner fast $::env(TRIM_PARASITICS)/FF.spef
set ::estimate_wires 0
foreach file [list $::env(TRIM_PARASITICS)/SS.spef $::env(TRIM_PARASITICS)/FF.spef] {
    puts "Clock trim input: $file, [clock format [file mtime $file] -format {%Y-%m-%d %H:%M:%S}]"
}

set block [ord::get_db_block]
source $::env(PROJECT_ROOT)/flow/clock_nets.tcl
source $::env(PROJECT_ROOT)/flow/clock_classes.tcl

# REGION CELLS
# The balance placed each region's mean on placement estimates, which sign-off's extraction read up to
# 16 ps apart at SS and 12 ps at FF from region to region (run C7). Here each region-level cell takes
# the threshold flavour that brings its registers' mean nearest the present means at both corners, and
# the capture registers' driver its leads of 14 ps at SS and 10 ps at FF.
set capture_lead_slow 14.0
set capture_lead_fast 10.0
set region_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^clock_(region|array)_(\d+|capture)$} $name]} {
        lappend region_cells $inst
        continue
    }
    foreach original [dict values $::region_gates] {
        if {$name eq $original || [string match ${original}_clone_* $name]} {
            lappend region_cells $inst
        }
    }
}
set samples [dict create]
foreach inst $region_cells {
    dict set samples [$inst getName] [sink_pins $inst]
}

proc flavours {inst} {
    regsub {_(SL|L|R)$} [[$inst getMaster] getName] {} base
    list ${base}_SL ${base}_L ${base}_R
}

proc region_means {} {
    set means [dict create]
    foreach inst $::region_cells {
        dict set means [$inst getName] [mean_arrivals [dict get $::samples [$inst getName]]]
    }
    return $means
}

proc spread {means corner} {
    set values {}
    dict for {name pair} $means {
        if {$name ne "clock_region_capture"} {
            lappend values [lindex $pair $corner]
        }
    }
    expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}

set before [region_means]
set total_slow 0.0
set total_fast 0.0
set count 0
dict for {name pair} $before {
    if {$name eq "clock_region_capture"} continue
    set weight [llength [dict get $samples $name]]
    set total_slow [expr {$total_slow + $weight * [lindex $pair 0]}]
    set total_fast [expr {$total_fast + $weight * [lindex $pair 1]}]
    incr count $weight
}
set slow_target [expr {$total_slow / $count}]
set fast_target [expr {$total_fast / $count}]
puts [format "Clock trim: targets %.1f ps at the slow corner, %.1f ps at the fast; region means spread %.1f and %.1f ps" \
          $slow_target $fast_target [spread $before 0] [spread $before 1]]
report_worst_slack -max
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]

# FLAVOURS
set masters_before [dict create]
foreach inst $region_cells {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
    $inst setDoNotTouch 0
}
for {set pass 1} {$pass <= 2} {incr pass} {
    foreach inst $region_cells {
        set name [$inst getName]
        if {$name eq "clock_region_capture"} {
            set slow_aim [expr {$slow_target - $capture_lead_slow}]
            set fast_aim [expr {$fast_target - $capture_lead_fast}]
        } else {
            set slow_aim $slow_target
            set fast_aim $fast_target
        }
        lassign [set_best_pair $inst [flavours $inst] $slow_aim $fast_aim [dict get $samples $name]] slow_error fast_error
        if {$pass == 2} {
            puts [format "Clock trim: %s %s %+.1f ps slow, %+.1f ps fast from the target" $name \
                      [[$inst getMaster] getName] $slow_error $fast_error]
        }
    }
}
set after [region_means]
set changed 0
foreach inst $region_cells {
    $inst setDoNotTouch 1
    if {[[$inst getMaster] getName] ne [dict get $masters_before [$inst getName]]} {
        incr changed
    }
}
puts [format "Clock trim: %d cells of another flavour; region means spread %.1f and %.1f ps" $changed \
          [spread $after 0] [spread $after 1]]

# SETUP
# Nothing after this stage repairs setup: where the trim took the worst setup slack under both what
# it was and 12 ps, it is undone
set setup_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts [format "Clock trim: worst setup %.1f ps before, %.1f ps after" $setup_before $setup_after]
if {$setup_after < min($setup_before, 12.0)} {
    foreach inst $region_cells {
        $inst swapMaster [[ord::get_db] findMaster [dict get $masters_before [$inst getName]]]
    }
    puts "Clock trim: undone, since it cost setup"
}
report_worst_slack -max
report_worst_slack -min

# RESULTS
orfs_write_db $::env(RESULTS_DIR)/6_final.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
