foreach library $::env(LIBERTY) {
    read_liberty $library
}

# DESIGN
set side $::env(SIDE)
if {$side eq "block"} {
    read_verilog $::env(NETLIST)
    link_design aspp_head
    read_spef $::env(SPEF)
} elseif {$side eq "model"} {
    # The model stands as the one cell of a top with the block's own ports
    set stream [open $::env(NETLIST)]
    set ports {}
    set declarations {}
    while {[gets $stream line] >= 0} {
        if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction range name]} {
            lappend ports $name
            lappend declarations " $direction $range$name;"
        } elseif {[regexp {^\s*(wire|[A-Za-z_][A-Za-z0-9_]*\s+\S+\s*\()} $line] && [llength $ports]} {
            break
        }
    }
    close $stream
    if {![llength $ports]} {
        puts "PORT-ARCS FAIL: no port declarations in $::env(NETLIST)"
        exit 1
    }
    set wrapper $::env(OUTPUT).top.v
    set stream [open $wrapper w]
    puts $stream "module aspp_head_top ([join $ports {, }]);"
    puts $stream [join $declarations \n]
    puts $stream " aspp_head u_block ([join [lmap name $ports { string cat .$name ( $name ) }] {, }]);"
    puts $stream "endmodule"
    close $stream
    read_verilog $wrapper
    link_design aspp_head_top
} else {
    puts "PORT-ARCS FAIL: SIDE is $side, neither block nor model"
    exit 1
}

# CONSTRAINTS
# Read as before the tree, so that every port delay counts from the clock port, then timed with
# propagated clocks. The model carries the block's derated checks and its path exceptions inside.
# Its clock to output arcs are not derated, so it keeps the cell derate as any cell of a top does.
set ::env(SIGNOFF_MODE) $::env(MODE)
set ::clock_tree_built 0
if {$side eq "model"} {
    # The model has no registers for the block's exceptions to name
    proc set_false_path {args} {}
    proc set_max_delay {args} {}
}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# INPUT ARCS
# An input's arc is its setup or hold time at the pin and an output's its clock to output delay,
# counted from the clock pin. Port delays drop out of both, so block and model compare directly.
proc ps {seconds} {
    format %.2f [expr {$seconds * 1e12}]
}

proc record_input {end delay} {
    global arcs
    if {![$end is_check]} {
        return
    }
    set start [[$end path] start_path]
    set port [get_full_name [$start pin]]
    set data [expr {[$end data_arrival_time] - [$start arrival]}]
    if {$delay eq "max"} {
        set check setup
        set arc [expr {$data + [$end margin] - [$end target_clk_delay]}]
    } else {
        set check hold
        set arc [expr {[$end target_clk_delay] + [$end margin] - $data}]
    }
    set key [list $port $check [get_name [$end target_clk]]]
    if {![dict exists $arcs $key] || [$end slack] < [lindex [dict get $arcs $key] 1]} {
        dict set arcs $key [list $arc [$end slack]]
    }
}

# One search takes every input at once. An endpoint that returns the full count of paths may hide
# a port's worst one, so the ports that reach it are searched again one at a time.
set arcs [dict create]
set per_endpoint 20
set input_ports [dict create]
foreach port [all_inputs] {
    dict set input_ports [get_full_name $port] $port
}
foreach delay {max min} {
    set found [dict create]
    set endpoints [dict create]
    foreach end [sta::find_timing_paths -from [all_inputs] -path_delay $delay -group_path_count 10000000 \
                     -endpoint_path_count $per_endpoint -unique_paths_to_endpoint] {
        record_input $end $delay
        set name [get_full_name [$end pin]]
        dict incr found $name
        dict set endpoints $name [$end pin]
    }
    set again {}
    dict for {name count} $found {
        if {$count < $per_endpoint} continue
        foreach start [get_fanin -to [dict get $endpoints $name] -startpoints_only] {
            set start_name [get_full_name $start]
            if {[dict exists $input_ports $start_name]} {
                lappend again $start_name
            }
        }
    }
    set again [lsort -unique $again]
    foreach name $again {
        foreach end [sta::find_timing_paths -from [dict get $input_ports $name] -path_delay $delay] {
            record_input $end $delay
        }
    }
    puts "inputs, $delay: [dict size $found] endpoints, [llength $again] ports searched alone"
}

# OUTPUT ARCS
# With the capture at the clock port, the worst path to an output is its latest (or earliest) arrival
foreach delay {max min} {
    foreach end [sta::find_timing_paths -to [all_outputs] -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1] {
        if {![$end is_output_delay]} continue
        set key [list [get_full_name [$end pin]] $delay [get_name [$end target_clk]]]
        dict set arcs $key [list [$end data_arrival_time] [$end slack]]
    }
}

set stream [open $::env(OUTPUT) w]
dict for {key value} $arcs {
    lassign $value arc slack
    puts $stream [join [list {*}$key [ps $arc] [ps $slack]] \t]
}
close $stream
puts "PORT-ARCS: [dict size $arcs] arcs of the $side written to $::env(OUTPUT)"
