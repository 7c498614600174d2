# SRAM CLOCK PINS
set block [ord::get_db_block]

proc register_leaves {net} {
    set leaves {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set reaches_sinks 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                lappend pending [[$inst findITerm Y] getNet]
            } else {
                set reaches_sinks 1
            }
        }
        if {$reaches_sinks} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getLocation]
        }
    }
    set bterm [lindex [$net getBTerms] 0]
    return [lrange [$bterm getBBox] 0 1]
}

dict for {name net_name} $::sram_clock_nets {
    set pin [[$block findInst $name] findITerm clk]
    lassign [$pin getAvgXY] found x y
    set best [$block findNet $net_name]
    set best_distance inf
    foreach leaf [register_leaves $best] {
        lassign [driver_location $leaf] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    $pin connect $best
}

# Port budgets count from the registers' mean clock arrival, which exists only now
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
estimate_parasitics -placement

# SRAM CLOCK GATES
# The tree builder balances each SRAM's own clock gate against the registers, so the SRAM is clocked
# together with the registers that feed it and their inputs need long hold delays. Each gate moves up
# its branch, one tree buffer at a time, until the SRAM clock pin is no longer later than a set offset
# ahead of the mean arrival at the registers that feed it. Where that step overshoots, a buffer of the
# size that comes nearest is put in front of the gate. Arrivals are the late ones at the slow corner,
# so the offset is 1.05 times the nominal 40 ps.
set sram_offset 42.0
set tolerance 4.0
set delay_buffers {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L
    BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

set gate_variants {ICGx2_ASAP7_75t_L ICGx2_ASAP7_75t_R ICGx2_ASAP7_75t_SL}

proc late_arrival {iterm} {
    estimate_parasitics -placement
    get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

set srams [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]

proc sram_gate {sram} {
    set gate [[net_driver [[$sram findITerm clk] getNet]] getInst]
    while {[string match BUF* [[$gate getMaster] getName]]} {
        set gate [[net_driver [[$gate findITerm A] getNet]] getInst]
    }
    if {![string match ICG* [[$gate getMaster] getName]]} {
        return ""
    }
    return $gate
}

proc feeding_mean {sram} {
    set inputs [get_pins -of_objects [get_cells [$sram getName]] -filter "direction == input && name != clk"]
    set times {}
    foreach cell [get_fanin -to $inputs -startpoints_only -only_cells] {
        if {[get_full_name $cell] eq "" || [string match fakeram* [get_property $cell ref_name]]} continue
        foreach pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] {
            lappend times [get_property $pin arrival_max_rise]
        }
    }
    if {![llength $times]} {
        error "No registers feed [$sram getName]."
    }
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# Each move shifts the tree above it, and with it the registers of other SRAMs, so the targets are
# taken again and every gate is set again until all SRAMs lie within the tolerance together. A pass
# first takes out the delay buffer that an earlier pass put in front of a gate.
set moves 0
set delays 0
for {set pass 1} {$pass <= 4} {incr pass} {
    set worst 0.0
    foreach sram $srams {
        set sram_pin [$sram findITerm clk]
        set gate [sram_gate $sram]
        if {$gate eq ""} continue
        set gate_pin [$gate findITerm CLK]
        set target [expr {[feeding_mean $sram] - $sram_offset}]

        set driver [[net_driver [$gate_pin getNet]] getInst]
        while {[string match sram_clock_delay* [$driver getName]]} {
            set delay_net [$gate_pin getNet]
            set branch [[$driver findITerm A] getNet]
            unset_dont_touch [get_cells [$driver getName]]
            $gate_pin disconnect
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $delay_net
            $gate_pin connect $branch
            incr delays -1
            set driver [[net_driver [$gate_pin getNet]] getInst]
        }

        # Up the branch
        set error [expr {[late_arrival $sram_pin] - $target}]
        while {$error > $tolerance} {
            set branch [$gate_pin getNet]
            set buffer [net_driver $branch]
            if {$buffer eq "" || ![string match BUF* [[[$buffer getInst] getMaster] getName]]} break
            $gate_pin disconnect
            $gate_pin connect [[[$buffer getInst] findITerm A] getNet]
            set error [expr {[late_arrival $sram_pin] - $target}]
            incr moves

            # A tree buffer that drove this gate alone has no load left
            if {[llength [$branch getITerms]] == 1} {
                odb::dbInst_destroy [$buffer getInst]
                odb::dbNet_destroy $branch
            }
        }

        # Delay in front of the gate, a chain of up to four buffers where a gate that an earlier pass
        # moved up now lies too far ahead
        set chain 0
        while {$error < -$tolerance && $chain < 4} {
            incr chain
            lassign [$gate getLocation] x y
            set unit [$block getDbUnitsPerMicron]
            set branch [$gate_pin getNet]
            insert_buffer -buffer_cell [lindex $delay_buffers 0] -load_pins [get_pins [$gate getName]/CLK] \
                -location [list [expr {double($x) / $unit}] [expr {double($y) / $unit}]] -buffer_name sram_clock_delay \
                -net_name sram_clock_delay
            set delay [[net_driver [$gate_pin getNet]] getInst]
            set best ""
            set best_error $error
            foreach name $delay_buffers {
                $delay swapMaster [[ord::get_db] findMaster $name]
                set trial [expr {[late_arrival $sram_pin] - $target}]
                if {abs($trial) < abs($best_error)} {
                    set best $name
                    set best_error $trial
                }
            }
            if {$best eq ""} {
                set delay_net [$gate_pin getNet]
                $gate_pin disconnect
                odb::dbInst_destroy $delay
                odb::dbNet_destroy $delay_net
                $gate_pin connect $branch
                set error [expr {[late_arrival $sram_pin] - $target}]
                break
            } else {
                $delay swapMaster [[ord::get_db] findMaster $best]
                set_dont_touch [get_cells [$delay getName]]
                incr delays
            }
            set error [expr {[late_arrival $sram_pin] - $target}]
        }
        # Trim by the gate's threshold voltage, which moves this SRAM alone by a few ps, where a whole
        # buffer step is too coarse
        set best [[$gate getMaster] getName]
        set best_error $error
        foreach name $gate_variants {
            $gate swapMaster [[ord::get_db] findMaster $name]
            set trial [expr {[late_arrival $sram_pin] - $target}]
            if {abs($trial) < abs($best_error)} {
                set best $name
                set best_error $trial
            }
        }
        $gate swapMaster [[ord::get_db] findMaster $best]
        set error [expr {[late_arrival $sram_pin] - $target}]

        set worst [expr {max($worst, abs($error))}]
        if {$pass == 1} {
            puts [format "SRAM clock %s: %+.1f ps from %.1f ps wanted" [$sram getName] $error $target]
        }
    }
    puts [format "SRAM clock pass %d: worst %.1f ps from the wanted arrival" $pass $worst]
    if {$worst <= $tolerance} break
}

# Final offsets, with every target taken on the tree as it now stands
foreach sram $srams {
    if {[sram_gate $sram] eq ""} continue
    set offset [expr {[feeding_mean $sram] - [late_arrival [$sram findITerm clk]]}]
    puts [format "SRAM clock %s: %.1f ps ahead of its registers (late, slow corner)" [$sram getName] $offset]
}
puts "SRAM clock gates moved up $moves tree buffers, with $delays delay buffers in front."

# INPUT STREAM CAPTURE
# The stream inputs' window between setup at SS and hold at FF is narrow, and every ps that the capture
# registers' clock comes later than the mean needs about two ps of hold delay at SS. A tree that put them
# 9 to 16 ps late (run 12) left 261 inputs short of hold. The leaf buffers that clock them move up their
# branches and are sized, so that the capture registers on each leaf come a few ps ahead of the mean of
# all registers.
set capture_offset 4.0
set leaf_variants {}
foreach size {BUFx4 BUFx8 BUFx12f BUFx16f BUFx24} {
    foreach flavour {R L SL} {
        lappend leaf_variants ${size}_ASAP7_75t_$flavour
    }
}

proc register_mean {} {
    set times {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {[string match fakeram* $master] || [string match ICG* $master]} continue
        set time [get_property $pin arrival_max_rise]
        if {[string is double -strict $time]} {
            lappend times $time
        }
    }
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

set capture_pins {}
foreach bterm [$block getBTerms] {
    if {![regexp {^s_axis_t(data|valid|last|user)} [$bterm getName]]} continue
    set buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            lappend capture_pins [[$iterm getInst] findITerm CLK]
        }
    }
}
if {![llength $capture_pins]} {
    error "No capture registers found behind the input stream's port buffers."
}

proc capture_mean {pins} {
    estimate_parasitics -placement
    set times [lmap pin $pins { get_property [get_pins "[[$pin getInst] getName]/CLK"] arrival_max_rise }]
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

set leaves {}
foreach pin $capture_pins {
    set driver [[net_driver [$pin getNet]] getInst]
    if {[string match BUF* [[$driver getMaster] getName]] && $driver ni $leaves} {
        lappend leaves $driver
    }
}
estimate_parasitics -placement
set target [expr {[register_mean] - $capture_offset}]
set before [expr {[capture_mean $capture_pins] - $target - $capture_offset}]

# Each leaf first moves up its branch, a tree buffer at a time, while its capture registers stay late,
# and is then sized against the target
set lifts 0
foreach leaf $leaves {
    set pins [lmap pin $capture_pins { expr {[[net_driver [$pin getNet]] getInst] eq $leaf ? $pin : [continue]} }]
    set leaf_input [$leaf findITerm A]
    while {[capture_mean $pins] - $target > 0} {
        set branch [$leaf_input getNet]
        set buffer [net_driver $branch]
        if {$buffer eq "" || ![string match BUF* [[[$buffer getInst] getMaster] getName]]} break
        set lifted [[[$buffer getInst] findITerm A] getNet]
        $leaf_input disconnect
        $leaf_input connect $lifted
        if {[capture_mean $pins] - $target < -8.0} {
            $leaf_input disconnect
            $leaf_input connect $branch
            break
        }
        incr lifts
        if {[llength [$branch getITerms]] == 1} {
            odb::dbInst_destroy [$buffer getInst]
            odb::dbNet_destroy $branch
        }
    }
    set best [[$leaf getMaster] getName]
    set best_error [expr {abs([capture_mean $pins] - $target)}]
    foreach name $leaf_variants {
        $leaf swapMaster [[ord::get_db] findMaster $name]
        set trial [expr {abs([capture_mean $pins] - $target)}]
        if {$trial < $best_error} {
            set best $name
            set best_error $trial
        }
    }
    $leaf swapMaster [[ord::get_db] findMaster $best]
}
set target [expr {[register_mean] - $capture_offset}]
puts [format "Input capture registers: %d on %d leaves, %d moves up, %+.1f ps from the mean before, %+.1f ps after (late, slow corner)" \
          [llength $capture_pins] [llength $leaves] $lifts $before [expr {[capture_mean $capture_pins] - $target - $capture_offset}]]

source $::env(PROJECT_ROOT)/flow/cts_finish.tcl
