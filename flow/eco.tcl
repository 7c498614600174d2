source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

# Port budgets count from the mean clock arrival of the built tree
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)

# SIGN-OFF PARASITICS
# The slow corner takes sign-off's SS extraction, the fast one its FF extraction. Nets that the
# repair changes are estimated again from their global routes.
read_spef -corner slow $::env(ECO_PARASITICS)/SS.spef
read_spef -corner fast $::env(ECO_PARASITICS)/FF.spef
foreach file [list $::env(ECO_PARASITICS)/SS.spef $::env(ECO_PARASITICS)/FF.spef $::env(ECO_TIMING)/func/FF/sta.tsv] {
    puts "ECO input: $file, [clock format [file mtime $file] -format {%Y-%m-%d %H:%M:%S}]"
}
puts "Before the ECO:"
report_worst_slack -max
report_worst_slack -min
report_tns

# REPAIR
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
global_route -start_incremental

# STREAM CAPTURE HOLD
# Sign-off's worst paths are the input stream's, between setup at SS and hold at FF, with a window of
# 13 to 20 ps on the tightest registers, while a delay buffer costs about twice at SS what it gives at
# FF. Each register whose hold from the stream pins is under the aim gets the mix of a threshold voltage
# for its port buffer and up to two delay buffers in front of its D pin that gives the most of the
# lesser of its two slacks. The slacks are sign-off's own, from its timing of the final layout, and so
# are the costs of the changes, measured on an earlier round.
set hold_aim 5.0
set delay_cells {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R}
set flavours {SL L R}

# Sign-off's slack at each endpoint in ps, and the input port that its worst hold path starts from
proc signoff_slacks {file kind} {
    set found [dict create]
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        set fields [split $line "\t"]
        if {[lindex $fields 0] ne "slack" || [lindex $fields 1] ne $kind} continue
        dict set found [lindex $fields 5] [list [expr {1000.0 * [lindex $fields 4]}] [lindex $fields 6]]
    }
    close $channel
    if {![dict size $found]} {
        error "No $kind slack in $file."
    }
    return $found
}
set signoff_setup [signoff_slacks $::env(ECO_TIMING)/func/SS/sta.tsv max]
set signoff_hold [signoff_slacks $::env(ECO_TIMING)/func/FF/sta.tsv min]

proc net_driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# The buffer on the stream pin that a D pin is reached from through buffers alone, if any
proc port_buffer {iterm} {
    set net [$iterm getNet]
    while {1} {
        set driver [net_driver_inst $net]
        if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
            return ""
        }
        set input_net [[$driver findITerm A] getNet]
        if {[llength [$input_net getBTerms]]} {
            return $driver
        }
        set net $input_net
    }
}

proc flavour_master {master flavour} {
    regsub {_ASAP7_75t_(SL|L|R)$} $master "_ASAP7_75t_$flavour" name
    return $name
}

# Port buffers are kept from repair, so the hold comes off for the swap alone
proc swap_master {instance master} {
    $instance setDoNotTouch 0
    $instance swapMaster [[ord::get_db] findMaster $master]
    $instance setDoNotTouch 1
}

proc add_delay {iterm master {name_base stream_hold}} {
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    lassign [[$iterm getInst] getLocation] x y
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set buffer [insert_buffer -buffer_cell $master -load_pins [get_pins $name] \
                    -location [list [expr {double($x) / $unit}] [expr {double($y) / $unit}]] \
                    -buffer_name $name_base -net_name $name_base]
    $block findInst [get_full_name $buffer]
}

proc remove_delay {instance} {
    set input_net [[$instance findITerm A] getNet]
    set output_net [[$instance findITerm Y] getNet]
    foreach iterm [$output_net getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $input_net
        }
    }
    odb::dbInst_destroy $instance
    odb::dbNet_destroy $output_net
}

# REGISTERS SHORT OF HOLD
set block [ord::get_db_block]
set targets {}
dict for {name entry} $signoff_hold {
    lassign $entry hold start
    if {![regexp {^s_axis_t} $start] || $hold >= $hold_aim} continue
    if {![regexp {^(.*)/([^/]+)$} $name -> instance pin]} continue
    set inst [$block findInst [string map {[ \\[ ] \\]} $instance]]
    if {$inst eq "NULL"} {
        error "Sign-off's endpoint $name is not in the layout."
    }
    if {![dict exists $signoff_setup $name]} {
        error "Sign-off's timing has no setup slack at $name."
    }
    lappend targets [list [$inst findITerm $pin] [lindex [dict get $signoff_setup $name] 0] $hold]
}
puts "ECO: [llength $targets] registers on the stream pins under $hold_aim ps of hold in sign-off."

# COST OF EACH CHANGE
# Sign-off's own figures on run 14 (run record of the ECO), medians over the registers that got each
# change: setup at SS and hold at FF in ps. Port flavours count from RVT, which the flow gives the port
# buffers. Placement estimates in this session had read the port buffers' swaps at twice their effect.
set cost [dict create \
    BUFx2_ASAP7_75t_SL {-17.2 8.8} BUFx2_ASAP7_75t_L {-21.0 9.8} BUFx2_ASAP7_75t_R {-25.6 11.9} \
    port_R {0.0 0.0} port_L {7.3 -2.2} port_SL {11.1 -3.2}]
# CHOICE
set chains [list {} [list [lindex $delay_cells 0]] [list [lindex $delay_cells 1]] [list [lindex $delay_cells 2]] \
                [list [lindex $delay_cells 0] [lindex $delay_cells 0]]]
set delays 0
set swaps 0
set short 0
foreach target $targets {
    lassign $target iterm setup hold
    set buffer [port_buffer $iterm]
    set options [list keep]
    if {$buffer ne ""} {
        set here [regsub {^.*_ASAP7_75t_} [[$buffer getMaster] getName] {}]
        if {$here in $flavours} {
            set options $flavours
        }
    }
    set best_value [expr {min($setup, $hold)}]
    set best_port ""
    set best_chain {}
    foreach option $options {
        set port_setup 0.0
        set port_hold 0.0
        if {$option ne "keep"} {
            lassign [dict get $cost port_$option] to_setup to_hold
            lassign [dict get $cost port_$here] from_setup from_hold
            set port_setup [expr {$to_setup - $from_setup}]
            set port_hold [expr {$to_hold - $from_hold}]
        }
        foreach chain $chains {
            set new_setup [expr {$setup + $port_setup}]
            set new_hold [expr {$hold + $port_hold}]
            foreach master $chain {
                lassign [dict get $cost $master] delay_setup delay_hold
                set new_setup [expr {$new_setup + $delay_setup}]
                set new_hold [expr {$new_hold + $delay_hold}]
            }
            set value [expr {min($new_setup, $new_hold)}]
            if {$value > $best_value + 0.5} {
                set best_value $value
                set best_port [expr {$option eq "keep" || $option eq $here ? "" : $option}]
                set best_chain $chain
            }
        }
    }
    if {$best_port ne ""} {
        swap_master $buffer [flavour_master [[$buffer getMaster] getName] $best_port]
        incr swaps
    }
    foreach master $best_chain {
        add_delay $iterm $master
        incr delays
    }
    if {$best_value < $hold_aim} {
        incr short
    }
}
puts "ECO: $delays delay buffers and $swaps port buffers of another threshold voltage on [llength $targets] registers, $short of them foreseen under $hold_aim ps."

# OTHER HOLD MISSES
# Any other endpoint under the hold aim in sign-off gets one delay buffer in front of it, where its
# setup slack pays for it with the aim to spare. Input ports with no hold budget (rst_n, scan_in) came
# within 3 ps on the layout of the wider M8 and M9 straps.
set other_aim $hold_aim
set other_cell BUFx2_ASAP7_75t_L
lassign [dict get $cost $other_cell] other_setup other_hold
set others 0
dict for {name entry} $signoff_hold {
    lassign $entry hold start
    if {[regexp {^s_axis_t} $start] || $hold >= $other_aim} continue
    if {![regexp {^(.*)/([^/]+)$} $name -> instance pin]} continue
    set inst [$block findInst [string map {[ \\[ ] \\]} $instance]]
    if {$inst eq "NULL"} {
        error "Sign-off's endpoint $name is not in the layout."
    }
    set setup [expr {[dict exists $signoff_setup $name] ? [lindex [dict get $signoff_setup $name] 0] : inf}]
    if {$setup + $other_setup < $hold_aim} {
        puts [format "ECO: %s short of hold by %.1f ps, with %.1f ps of setup, too little for a delay buffer" $name $hold $setup]
        continue
    }
    add_delay [$inst findITerm $pin] $other_cell hold_delay
    incr others
}
puts "ECO: $others delay buffers on other endpoints under $other_aim ps of hold in sign-off."

# SLEW
# A cell whose output is over its slew limit in sign-off's extraction takes the next faster flavour,
# then the next size: the hold repair's BUFx2 cells drove ten pins each at up to 348 ps against 320 ps
# at SS, after the design repair had read them under the limit on global-route parasitics (release
# 1.3's first two release runs)
source $::env(PROJECT_ROOT)/flow/slew.tcl
set stronger {R L L SL}
set slew_moves 0
for {set round 1} {$round <= 4} {incr round} {
    set pins [slew_violators]
    if {![llength $pins]} break
    foreach pin $pins {
        set inst [$block findInst [string map {\\ {}} [file dirname $pin]]]
        if {$inst eq "NULL" || [$inst isDoNotTouch]} {
            puts "ECO: $pin over its slew limit, and its cell is not changed here"
            continue
        }
        set master [[$inst getMaster] getName]
        if {[regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base flavour]} {
            set next ${base}_ASAP7_75t_[dict get $stronger $flavour]
        } elseif {[regexp {^BUFx(\d+)_ASAP7_75t_SL$} $master -> size] && $size < 4} {
            set next BUFx[expr {$size + 1}]_ASAP7_75t_SL
        } else {
            puts "ECO: $pin over its slew limit, with no stronger cell for $master"
            continue
        }
        $inst swapMaster [[ord::get_db] findMaster $next]
        incr slew_moves
    }
}
puts "ECO: $slew_moves cells made stronger for slew; [llength [slew_violators]] pins still over"
report_worst_slack -min

# Only new and resized cells move
set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } else {
        lappend changed $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "ECO: [llength $changed] new or resized cells."

# REROUTE
# The wires of every net that meets a new or resized cell go, so that the router routes them again
set rerouted 0
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "ECO: wires of $rerouted nets taken up."
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -verbose 1

# FILL
filler_placement $::env(FILL_CELLS)
global_connect

# RESULTS
orfs_write_db $::env(RESULTS_DIR)/6_final.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]

puts "After the ECO, with its own estimates for the changed nets:"
report_worst_slack -max
report_worst_slack -min
report_tns
