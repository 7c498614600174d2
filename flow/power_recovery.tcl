source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
source $::env(STAGE_TIMING)

# SIGN-OFF PARASITICS
# Sign-off's extraction of the ECO's layout. A move between threshold flavours keeps every pin and
# wire, so these parasitics stay exact for the whole stage.
read_spef -corner slow $::env(POWER_PARASITICS)/SS.spef
read_spef -corner fast $::env(POWER_PARASITICS)/FF.spef
puts "Before power recovery:"
report_worst_slack -max
report_worst_slack -min
report_tns

set block [ord::get_db_block]

proc sta_pin {iterm} {
    sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc pin_slack {pin kind} {
    set slack [get_property $pin slack_$kind]
    if {![string is double -strict $slack] || $slack > 1e6} {
        return inf
    }
    return $slack
}

# Sign-off's slack at each endpoint in ps
proc signoff_slacks {file kind} {
    set found [dict create]
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        set fields [split $line "\t"]
        if {[lindex $fields 0] ne "slack" || [lindex $fields 1] ne $kind} continue
        set name [lindex $fields 5]
        set slack [expr {1000.0 * [lindex $fields 4]}]
        if {![dict exists $found $name] || $slack < [dict get $found $name]} {
            dict set found $name $slack
        }
    }
    close $channel
    if {![dict size $found]} {
        error "No $kind slack in $file."
    }
    return $found
}

proc endpoint_pin {name} {
    if {![regexp {^(.*)/([^/]+)$} $name -> instance pin]} {
        return ""
    }
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $instance]]
    if {$inst eq "NULL" || [set iterm [$inst findITerm $pin]] eq "NULL"} {
        error "Sign-off's endpoint $name is not in the layout."
    }
    sta_pin $iterm
}

# ESTIMATE AGAINST SIGN-OFF
# The floors carry the largest amount by which this session reads an endpoint above sign-off on the
# same layout, over the endpoints near the targets. Shift-mode hold counts with the functional one,
# since this session leaves scan_en free.
set setup_target 10.0
set hold_target 5.0
set window 100.0
proc difference {signoff target window kind} {
    set count 0
    set values {}
    dict for {name slack} $signoff {
        if {$slack > $target + $window} continue
        set pin [endpoint_pin $name]
        if {$pin eq ""} continue
        set estimate [pin_slack $pin $kind]
        if {$estimate eq "inf"} continue
        lappend values [expr {$estimate - $slack}]
        incr count
    }
    if {!$count} {
        error "No endpoint within $window ps of the $kind target to compare with sign-off."
    }
    set values [lsort -real $values]
    set median [lindex $values [expr {$count / 2}]]
    set largest [lindex $values end]
    puts [format "Power recovery: %s estimate minus sign-off over %d endpoints, median %.1f ps, largest %.1f ps" \
              $kind $count $median $largest]
    return [expr {max(0.0, $largest)}]
}
set signoff_setup [signoff_slacks $::env(POWER_TIMING)/func/SS/sta.tsv max]
set signoff_hold [signoff_slacks $::env(POWER_TIMING)/func/FF/sta.tsv min]
dict for {name slack} [signoff_slacks $::env(POWER_TIMING)/shift/FF/sta.tsv min] {
    if {![dict exists $signoff_hold $name] || $slack < [dict get $signoff_hold $name]} {
        dict set signoff_hold $name $slack
    }
}
set setup_difference [difference $signoff_setup $setup_target $window max]
set hold_difference [difference $signoff_hold $hold_target $window min]

# FLOORS
# Each floor is sign-off's target plus the largest amount by which this session reads above sign-off,
# the rule by which the flow's hold repair aims too
set setup_floor [expr {$setup_target + $setup_difference}]
set hold_floor [expr {$hold_target + $hold_difference}]
# RVT cells keep this much more setup slack, since their delay grows faster with a sagging supply
set rvt_reserve 20.0
puts [format "Power recovery: floors %.1f ps of setup, %.1f ps of hold" $setup_floor $hold_floor]

# CELLS LEFT ALONE
proc is_register {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]}
}

# Cells reached from the nets given, forwards to the loads or backwards to the drivers, up to and
# including the first registers
proc cone {nets direction} {
    set found [dict create]
    set seen [dict create]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            if {[dict exists $seen $net]} continue
            dict set seen $net 1
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
                if {[dict exists $found [$inst getName]]} continue
                dict set found [$inst getName] 1
                if {[is_register $inst]} continue
                foreach other [$inst getITerms] {
                    if {$direction eq "forward" ? ![$other isOutputSignal] : ![$other isInputSignal]} continue
                    if {[$other getNet] ne "NULL" && ![[$other getNet] isSpecial]} {
                        lappend next [$other getNet]
                    }
                }
            }
        }
        set nets $next
    }
    dict keys $found
}

proc port_nets {pattern} {
    set nets {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]] && [$bterm getNet] ne "NULL"} {
            lappend nets [$bterm getNet]
        }
    }
    if {![llength $nets]} {
        error "No port matches $pattern."
    }
    return $nets
}

set kept [dict create]
proc keep {names reason} {
    global kept
    set count 0
    foreach name $names {
        if {![dict exists $kept $name]} {
            dict set kept $name $reason
            incr count
        }
    }
    puts "Power recovery: $count cells kept as $reason"
}

# Clock network, walked down from the clock ports through buffers, inverters and gates. Every cell
# with a pin on a clock net stays: tree cells, SRAM taps, clock gates, registers and SRAMs.
set clock_nets [dict create]
set nets [concat [port_nets clk] [port_nets pclk]]
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        if {[dict exists $clock_nets $net]} continue
        dict set clock_nets $net 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|CKINV|ICG|HB)} [[$inst getMaster] getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend next [$output getNet]
                }
            }
        }
    }
    set nets $next
}
set names {}
foreach net [dict keys $clock_nets] {
    foreach iterm [$net getITerms] {
        lappend names [[$iterm getInst] getName]
    }
}
keep $names "clock network"

set names {}
foreach inst [$block getInsts] {
    if {[regexp {^clock_sram_tap_|u_clock_gate} [$inst getName]]} {
        lappend names [$inst getName]
    }
}
keep $names "SRAM taps and gates"

# Input stream: port cells, capture paths and their registers, the ECO's delay cells, and the
# ready output's cone
keep [cone [port_nets s_axis_t*] forward] "input stream capture"
keep [cone [port_nets s_axis_tready] backward] "input stream ready"
set names {}
foreach inst [$block getInsts] {
    if {[regexp {^(stream_hold|hold_delay)} [$inst getName]] || [$inst isDoNotTouch]} {
        lappend names [$inst getName]
    }
}
keep $names "ECO and port cells"

# The session times the flow's mode, with test_mode held at 0, so the paths that only shift mode
# opens go untimed here and their cells stay
keep [concat [cone [port_nets test_mode] forward] [cone [port_nets scan_en] forward] \
          [cone [port_nets scan_out*] backward]] "test controls and scan outputs"

# CANDIDATES
# Every other standard cell of SLVT or LVT that drives a net and has a slower flavour
proc flavour {master} {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> name]} {
        return $name
    }
    return ""
}

proc flavour_master {master name} {
    regsub {_ASAP7_75t_(SL|L|R)$} $master "_ASAP7_75t_$name" result
    return $result
}

proc output_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend pins [sta_pin $iterm]
        }
    }
    return $pins
}

proc worst_slack {pins kind} {
    set worst inf
    foreach pin $pins {
        set slack [pin_slack $pin $kind]
        if {$slack ne "inf" && ($worst eq "inf" || $slack < $worst)} {
            set worst $slack
        }
    }
    return $worst
}

# The outputs of the cells that a cell drives. The timer takes the slowest slew at a cell's output
# over all its inputs, so a slower cell also slows the paths through the other inputs of the cells
# that it drives.
proc fanout_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {![$load isInputSignal]} continue
            foreach output [[$load getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pins [sta_pin $output]
                }
            }
        }
    }
    return $pins
}

set next_flavour {SL L L R}
set candidates {}
set db [ord::get_db]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $kept [$inst getName]] || [[$inst getMaster] getType] ne "CORE"} continue
    set from [flavour $master]
    if {![dict exists $next_flavour $from] || [$db findMaster [flavour_master $master [dict get $next_flavour $from]]] eq "NULL"} continue
    if {[llength [output_pins $inst]]} {
        lappend candidates $inst
    }
}
puts "Power recovery: [llength $candidates] candidate cells"

# ENDPOINTS
# Every endpoint's slack before the moves, for the check at the end
proc endpoint_slacks {} {
    set slacks [dict create]
    set pins [concat [all_registers -data_pins] [all_outputs]]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend pins [sta_pin $iterm]
            }
        }
    }
    foreach pin $pins {
        dict set slacks [get_full_name $pin] [list $pin [pin_slack $pin max] [pin_slack $pin min]]
    }
    return $slacks
}
set endpoints_before [endpoint_slacks]
puts "Power recovery: [dict size $endpoints_before] endpoints"

# THRESHOLD MOVES
# SLVT to LVT first, then LVT to RVT, each cell from the most setup slack down. A move stands if the
# cell's outputs keep the setup floor, with the RVT reserve for a move to RVT, the outputs of the
# cells that it drives keep the floor, and all of them keep the hold floor or what they had. A
# slower flavour has a little less input capacitance, so the paths through its drivers only gain
# setup, and the hold that they lose is checked once over all endpoints below.
set moves {}
foreach {from to reserve} [list SL L 0.0 L R $rvt_reserve] {
    set floor [expr {$setup_floor + $reserve}]
    set order {}
    foreach inst $candidates {
        if {[flavour [[$inst getMaster] getName]] ne $from} continue
        set slack [worst_slack [output_pins $inst] max]
        if {$slack eq "inf" || $slack > $floor} {
            lappend order [list $inst [expr {$slack eq "inf" ? 1e9 : $slack}]]
        }
    }
    set order [lsort -real -decreasing -index 1 $order]
    set tried 0
    set kept_moves 0
    foreach entry $order {
        lassign $entry inst
        set master [[$inst getMaster] getName]
        set pins [output_pins $inst]
        set fanout [fanout_pins $inst]
        set hold_before [worst_slack [concat $pins $fanout] min]
        $inst swapMaster [$db findMaster [flavour_master $master $to]]
        incr tried
        set setup [worst_slack $pins max]
        set fanout_setup [worst_slack $fanout max]
        set hold [worst_slack [concat $pins $fanout] min]
        if {($setup ne "inf" && $setup < $floor) || ($fanout_setup ne "inf" && $fanout_setup < $setup_floor) || \
                ($hold ne "inf" && $hold < min($hold_floor, $hold_before eq "inf" ? $hold_floor : $hold_before))} {
            $inst swapMaster [$db findMaster $master]
            continue
        }
        lappend moves [list $inst $master]
        incr kept_moves
    }
    puts "Power recovery: $kept_moves of $tried cells moved from $from to $to"
}

# CHECK
# An endpoint that the moves took below a floor, or further below it by more than the timer's
# rounding, gets back the moved cells on every net of the cells on its worst path: those on side
# inputs change the slews, and the loads change the drivers' delays
proc below {before after floor} {
    expr {$after ne "inf" && $after < $floor && ($before eq "inf" || $after < $before - 0.05)}
}

set moved_cells [dict create]
foreach move $moves {
    lassign $move inst master
    if {![dict exists $moved_cells [$inst getName]]} {
        dict set moved_cells [$inst getName] $master
    }
}
set reverted 0
for {set round 1} {$round <= 5} {incr round} {
    set short {}
    dict for {name entry} [endpoint_slacks] {
        lassign $entry pin setup hold
        if {![dict exists $endpoints_before $name]} continue
        lassign [dict get $endpoints_before $name] - setup_before hold_before
        if {[below $setup_before $setup $setup_floor]} {
            lappend short [list $pin max]
            puts [format "Power recovery: %s setup %.2f ps, %.2f before" $name $setup $setup_before]
        }
        if {[below $hold_before $hold $hold_floor]} {
            lappend short [list $pin min]
            puts [format "Power recovery: %s hold %.2f ps, %.2f before" $name $hold $hold_before]
        }
    }
    puts "Power recovery: check $round, [llength $short] endpoints taken below a floor"
    if {![llength $short]} break
    foreach entry $short {
        lassign $entry pin kind
        foreach path_end [find_timing_paths -to $pin -path_delay $kind -group_path_count 1] {
            set nets {}
            foreach path_pin [[$path_end path] pins] {
                set path_iterm [sta::sta_to_db_pin $path_pin]
                if {$path_iterm eq "NULL" || $path_iterm eq ""} continue
                foreach iterm [[$path_iterm getInst] getITerms] {
                    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                        lappend nets [$iterm getNet]
                    }
                }
            }
            foreach net $nets {
                foreach iterm [$net getITerms] {
                    set name [[$iterm getInst] getName]
                    if {[dict exists $moved_cells $name]} {
                        [$iterm getInst] swapMaster [$db findMaster [dict get $moved_cells $name]]
                        dict unset moved_cells $name
                        incr reverted
                    }
                }
            }
        }
    }
}
if {[llength $short]} {
    puts "POWER-RECOVERY FAIL: [llength $short] endpoints still below a floor after five rounds"
    exit 1
}
puts "Power recovery: $reverted moves taken back"

# SLEW
# A move that takes a cell's output over its slew limit is taken back: moved to RVT, the hold repair's
# BUFx2 cells that drive ten pins each reached 348 ps against 320 ps at SS (release 1.3's second
# release run). Taking a move back only speeds the cell up again.
source $::env(PROJECT_ROOT)/flow/slew.tcl
set slew_reverted 0
for {set round 1} {$round <= 3} {incr round} {
    set pins [slew_violators]
    if {![llength $pins]} break
    foreach pin $pins {
        set name [string map {\\ {}} [file dirname $pin]]
        if {![dict exists $moved_cells $name]} {
            puts "Power recovery: $pin over its slew limit, on a cell that this stage did not move"
            continue
        }
        [$block findInst $name] swapMaster [$db findMaster [dict get $moved_cells $name]]
        dict unset moved_cells $name
        incr slew_reverted
    }
}
set pins [slew_violators]
puts "Power recovery: $slew_reverted moves taken back for slew, [llength $pins] pins still over"
if {[llength $pins]} {
    puts "POWER-RECOVERY FAIL: [llength $pins] pins over their slew limit, such as [lindex $pins 0]"
    exit 1
}

# MOVES BY KIND
set kinds [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $moved_cells $name]} continue
    dict incr kinds "[flavour [dict get $moved_cells $name]] to [flavour [[$inst getMaster] getName]]"
}
dict for {kind count} $kinds {
    puts "Power recovery: $count cells moved $kind"
}

puts "After power recovery:"
report_worst_slack -max
report_worst_slack -min
report_tns

# RESULTS
orfs_write_db $::env(RESULTS_DIR)/6_final.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
