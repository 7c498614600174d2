set failures 0
proc fail {message} {
    global failures
    puts "CLOCK-REPORT FAIL: $message"
    incr failures
}

# LIBRARIES
set corner $::env(CORNER)
set tags [dict create slow SS fast FF]
if {![dict exists $tags $corner]} {
    puts "CLOCK-REPORT FAIL: corner $corner is neither slow nor fast"
    exit 1
}
set tag [dict get $tags $corner]
set library_dir $::env(PLATFORM_DIR)/lib/NLDM
# Register libraries are read from the copies that pass a rising edge through a tied-on clock gate
if {![info exists ::env(GATE_LIBERTY)] || ![file isdirectory $::env(GATE_LIBERTY)]} {
    puts "CLOCK-REPORT FAIL: GATE_LIBERTY, the folder of the register libraries' copies, is not given"
    exit 1
}
foreach vt {LVT RVT SLVT} {
    foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $library_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$version.lib.gz
    }
    read_liberty $::env(GATE_LIBERTY)/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram7_256x256 fakeram7_64x256} {
    read_liberty $library_dir/$macro.lib
}

# DESIGN AND PARASITICS
if {![info exists ::env(ARRIVALS)] || $::env(ARRIVALS) eq ""} {
    puts "CLOCK-REPORT FAIL: ARRIVALS, the file for the register arrivals, is not given"
    exit 1
}
foreach name {DATABASE SDC} {
    if {![file exists $::env($name)]} {
        puts "CLOCK-REPORT FAIL: $name $::env($name) does not exist"
        exit 1
    }
}
read_db $::env(DATABASE)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(PARASITICS_TCL)
if {$::env(PARASITICS) eq "placement"} {
    estimate_parasitics -placement
} elseif {[file exists $::env(PARASITICS)]} {
    read_spef $::env(PARASITICS)
} else {
    puts "CLOCK-REPORT FAIL: parasitics $::env(PARASITICS) do not exist"
    exit 1
}

# Masters of the SRAMs and other blocks, which are no registers here
set block_masters {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master isBlock]} {
            lappend block_masters [$master getName]
        }
    }
}

proc is_register {cell} {
    global block_masters
    set master [get_property $cell ref_name]
    expr {$master ni $block_masters && ![string match ICG* $master]}
}

# A clock gate whose enable a tie cell holds on gates nothing
proc tied_on {inst} {
    set enable [$inst findITerm ENA]
    if {$enable eq "NULL" || [$enable getNet] eq "NULL"} {
        return 0
    }
    foreach iterm [[$enable getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match TIEHI* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# Clock arrival at a pin, midway between its early and late rising edges, in ps
proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        return ""
    }
    expr {($early + $late) / 2.0}
}

proc clock_pin {cell} {
    lindex [get_pins -of_objects $cell -filter "is_register_clock == 1"] 0
}

proc registers_of {cells} {
    set found {}
    foreach cell $cells {
        if {[get_full_name $cell] eq "" || ![is_register $cell]} continue
        if {[clock_pin $cell] ne ""} {
            lappend found [get_full_name $cell]
        }
    }
    lsort -unique $found
}

# REGISTER ARRIVALS
# The tree's sinks, as the port budgets count them: rising-edge registers without macros and clock gates
set sink_arrival [dict create]
set register_clock [dict create]
foreach clock {clk pclk} {
    # Latencies of a clock without a tree would mean nothing
    set port_loads [llength [get_pins -of_objects [get_nets -of_objects [get_ports $clock]]]]
    if {$port_loads > 64} {
        fail "$clock has no clock tree: its port drives $port_loads pins"
        continue
    }
    set arrivals {}
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {![is_register $cell]} continue
        set time [arrival $pin]
        if {$time eq ""} continue
        dict set sink_arrival [get_full_name $cell] $time
        dict set register_clock [get_full_name $cell] $clock
        lappend arrivals $time
    }
    if {![llength $arrivals]} {
        fail "no clock arrival at any register of $clock: the tree is missing or clocks are not propagated"
        continue
    }
    set mean($clock) [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set earliest($clock) [tcl::mathfunc::min {*}$arrivals]
    set latest($clock) [tcl::mathfunc::max {*}$arrivals]
    set count($clock) [llength $arrivals]
}

puts "\nINSERTION DELAY, $corner corner (ps)"
puts [format "%-6s %9s %9s %9s %9s %9s" clock registers earliest mean latest spread]
foreach clock {clk pclk} {
    if {![info exists mean($clock)]} continue
    puts [format "%-6s %9d %9.1f %9.1f %9.1f %9.1f" $clock $count($clock) $earliest($clock) $mean($clock) \
              $latest($clock) [expr {$latest($clock) - $earliest($clock)}]]
}

# The sections below count from these arrivals
if {$failures} {
    puts "CLOCK-REPORT FAIL: $failures failures at the $corner corner"
    exit 1
}

# Odb pins along a clock path
proc stage_driver {iterm} {
    set net [$iterm getNet]
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            return $other
        }
    }
    return ""
}

proc pin_of {iterm} {
    get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc pin_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    list $x $y
}

# CLOCK NETWORK
# Walked down from each clock port through buffers, inverters and gates: the depth of each tree cell,
# the tree cell above every cell that it drives, and whether a gate lies above each sink
proc passes_clock {master} {
    foreach pattern {BUF* INV* CKINV* ICG*} {
        if {[string match $pattern $master]} {
            return 1
        }
    }
    return 0
}

# Odb keeps the bus brackets of a name escaped, and the timer's names do not
proc plain_name {inst} {
    string map {\\ {}} [$inst getName]
}

set block [ord::get_db_block]
set above [dict create]
set behind_gate [dict create]
set sink_master [dict create]
set tree_depth [dict create]
set tree_master [dict create]
set output_of [dict create]
foreach clock {clk pclk} {
    set port [$block findBTerm $clock]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        fail "no net on the port $clock"
        continue
    }
    set frontier [list [list [$port getNet] "" 0]]
    set depth 0
    while {[llength $frontier]} {
        incr depth
        set next {}
        foreach entry $frontier {
            lassign $entry net driver gated
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set name [plain_name $inst]
                set master [[$inst getMaster] getName]
                dict set above $name $driver
                if {![passes_clock $master]} {
                    dict set behind_gate $name $gated
                    dict set sink_master $name $master
                    continue
                }
                dict set tree_depth $name $depth
                dict set tree_master $name $master
                dict lappend level_cells($clock) $depth $name
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        dict set output_of $name $output
                        lappend next [list [$output getNet] $name [expr {$gated || ([string match ICG* $master] && ![tied_on $inst])}]]
                    }
                }
            }
        }
        set frontier $next
    }
}

# Registers and SRAMs below each tree cell
proc count_above {counts name} {
    global above
    upvar $counts count
    set driver [dict get $above $name]
    while {$driver ne ""} {
        dict incr count $driver
        set driver [dict get $above $driver]
    }
}

set registers_below [dict create]
set srams_below [dict create]
set unreached {}
dict for {name time} $sink_arrival {
    if {![dict exists $above $name]} {
        lappend unreached $name
        continue
    }
    count_above registers_below $name
}
dict for {name master} $sink_master {
    if {$master in $block_masters} {
        count_above srams_below $name
    }
}
if {[llength $unreached]} {
    fail "[llength $unreached] registers not reached from their clock port through buffers, inverters and gates, such as [lindex $unreached 0]"
}

# REGISTER CLASSES
# Capture registers are those that the input stream reaches, as in the port registers below
set capture [registers_of [get_fanout -from [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser[*]}] \
                               -endpoints_only -only_cells]]
set register_class [dict create]
foreach name $capture {
    if {[dict exists $sink_arrival $name]} {
        dict set register_class $name capture
    }
}
if {![dict size $register_class]} {
    fail "no capture registers of the input stream found"
}
dict for {name time} $sink_arrival {
    if {[dict exists $register_class $name] || ![dict exists $behind_gate $name]} continue
    dict set register_class $name [expr {[dict get $behind_gate $name] ? "gated" : "ungated"}]
}
if {$failures} {
    puts "CLOCK-REPORT FAIL: $failures failures at the $corner corner"
    exit 1
}

set arrivals_file [open $::env(ARRIVALS) w]
puts $arrivals_file "register\tclock\tclass\tarrival_ps"
foreach name [lsort -dictionary [dict keys $sink_arrival]] {
    puts $arrivals_file [format "%s\t%s\t%s\t%.2f" $name [dict get $register_clock $name] \
                             [dict get $register_class $name] [dict get $sink_arrival $name]]
}
close $arrivals_file

puts "\nREGISTER CLASSES, $corner corner (ps)"
puts [format "%-6s %-9s %9s %9s %9s %9s %9s" clock class registers earliest mean latest spread]
foreach clock {clk pclk} {
    foreach class {capture gated ungated} {
        set times {}
        dict for {name time} $sink_arrival {
            if {[dict get $register_clock $name] eq $clock && [dict get $register_class $name] eq $class} {
                lappend times $time
            }
        }
        if {![llength $times]} continue
        set earliest_time [tcl::mathfunc::min {*}$times]
        set latest_time [tcl::mathfunc::max {*}$times]
        puts [format "%-6s %-9s %9d %9.1f %9.1f %9.1f %9.1f" $clock $class [llength $times] $earliest_time \
                  [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $latest_time [expr {$latest_time - $earliest_time}]]
    }
}
puts "Arrivals of [dict size $sink_arrival] registers written to $::env(ARRIVALS)"

# REGION DRIVERS
# The new tree names its region drivers clock_region*. A tree without them gets its top's last stage
# instead: the clock buffers at the first depth of clk with 16 or more drivers.
set region_drivers {}
foreach inst [$block getInsts] {
    if {[string match clock_region* [$inst getName]] && ![string match TIEHI* [[$inst getMaster] getName]]} {
        lappend region_drivers [plain_name $inst]
    }
}
if {[llength $region_drivers]} {
    set title "REGION DRIVERS, $corner corner (ps)"
} else {
    set last_depth ""
    foreach depth [lsort -integer [dict keys $level_cells(clk)]] {
        if {[llength [dict get $level_cells(clk) $depth]] >= 16} {
            set last_depth $depth
            break
        }
    }
    if {$last_depth eq ""} {
        fail "no clock_region drivers, and no depth of clk has 16 or more drivers"
    } else {
        foreach name [dict get $level_cells(clk) $last_depth] {
            if {![string match ICG* [dict get $tree_master $name]]} {
                lappend region_drivers $name
            }
        }
        set title "TOP'S LAST STAGE, $corner corner (ps): no clock_region drivers, so the [llength $region_drivers]\
                   clock buffers at depth $last_depth, the first depth of clk with 16 or more drivers"
    }
}
if {[llength $region_drivers]} {
    puts "\n$title"
    puts [format "%-36s %-22s %6s %9s %9s %9s" driver cell depth arrival registers srams]
    set rows {}
    foreach name $region_drivers {
        if {![dict exists $tree_depth $name]} {
            fail "$name is not on a clock path from a clock port"
            continue
        }
        set time [arrival [pin_of [dict get $output_of $name]]]
        if {$time eq ""} {
            fail "$name: no clock arrival at its output"
            continue
        }
        set registers [expr {[dict exists $registers_below $name] ? [dict get $registers_below $name] : 0}]
        set srams [expr {[dict exists $srams_below $name] ? [dict get $srams_below $name] : 0}]
        lappend rows [list $name [dict get $tree_master $name] [dict get $tree_depth $name] $time $registers $srams]
    }
    foreach row [lsort -real -index 3 $rows] {
        puts [format "%-36s %-22s %6d %9.1f %9d %9d" {*}$row]
    }
    if {[llength $rows]} {
        set times [lmap row $rows { lindex $row 3 }]
        puts [format "%d drivers: %.1f to %.1f ps, spread %.1f ps" [llength $rows] [tcl::mathfunc::min {*}$times] \
                  [tcl::mathfunc::max {*}$times] [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
    }
}

# CLOCK PATHS
# Where the insertion delay goes, stage by stage, for the earliest, the middle and the latest register
# of the core clock, and the middle ones of the gated and the ungated registers: the cell, its delay,
# and the wire to the next stage with its length pin to pin
proc clk_registers {classes} {
    global sink_arrival register_clock register_class
    lsort -real -stride 2 -index 1 [dict filter $sink_arrival script {name time} {
        expr {[dict get $register_clock $name] eq "clk" && [dict get $register_class $name] in $classes}
    }]
}

proc middle {ordered} {
    lindex $ordered [expr {([llength $ordered] / 4) * 2}]
}

set ordered [clk_registers {capture gated ungated}]
set picks [dict create earliest [lindex $ordered 0] middle [middle $ordered] latest [lindex $ordered end-1]]
foreach class {gated ungated} {
    set ordered [clk_registers $class]
    if {![llength $ordered]} {
        fail "no $class registers of clk"
        continue
    }
    dict set picks $class [middle $ordered]
}

set unit [expr {double([$block getDbUnitsPerMicron])}]
puts "\nCLOCK PATHS, $corner corner (ps, um)"
puts [format "%-9s %-30s %9s %9s %9s %9s" register cell input "cell" wire length]
dict for {label name} $picks {
    set iterm [[$block findInst $name] findITerm CLK]
    set stages {}
    while {1} {
        set driver [stage_driver $iterm]
        if {$driver eq ""} break
        set inst [$driver getInst]
        set input ""
        foreach candidate [$inst getITerms] {
            if {[$candidate isInputSignal] && [[$candidate getMTerm] getName] in {A CLK}} {
                set input $candidate
            }
        }
        lassign [pin_location $driver] driver_x driver_y
        lassign [pin_location $iterm] load_x load_y
        set length [expr {(abs($driver_x - $load_x) + abs($driver_y - $load_y)) / $unit}]
        set output_time [arrival [pin_of $driver]]
        set load_time [arrival [pin_of $iterm]]
        if {$input eq ""} break
        set input_time [arrival [pin_of $input]]
        set stages [linsert $stages 0 [list [$inst getName] [[$inst getMaster] getName] $input_time \
                                           [expr {$output_time - $input_time}] [expr {$load_time - $output_time}] $length]]
        set iterm $input
    }
    set cells 0.0
    set wires 0.0
    foreach stage $stages {
        lassign $stage instance master input_time cell_delay wire_delay length
        puts [format "%-9s %-30s %9.1f %9.1f %9.1f %9.1f" $label $master $input_time $cell_delay $wire_delay $length]
        set cells [expr {$cells + $cell_delay}]
        set wires [expr {$wires + $wire_delay}]
    }
    puts [format "%-9s %d stages to %s: %.1f ps in cells, %.1f ps in wires, %.1f ps at the pin" $label \
              [llength $stages] $name $cells $wires [dict get $sink_arrival $name]]
}

# PORT REGISTERS
# Registers that a port's input reaches, or that an output port is driven from, with their distance from
# the mean arrival of their clock
set port_groups [dict create \
    input_stream [list from {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser[*]}] \
    stream_ready [list to {s_axis_tready}] \
    output_stream [list to {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser[*]}] \
    output_ready [list from {m_axis_tready}] \
    apb_inputs [list from {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}] \
    apb_outputs [list to {apb_prdata[*] apb_pready apb_pslverr}]]

puts "\nPORT REGISTERS AGAINST THE MEAN ARRIVAL, $corner corner (ps)"
puts [format "%-14s %-5s %9s %9s %9s %9s  %s" ports clock registers earliest latest farthest "farthest register"]
dict for {group entry} $port_groups {
    lassign $entry direction patterns
    set ports [get_ports $patterns]
    if {$direction eq "from"} {
        set cells [get_fanout -from $ports -endpoints_only -only_cells]
    } else {
        set cells [get_fanin -to $ports -startpoints_only -only_cells]
    }
    set by_clock [dict create]
    set unclocked {}
    foreach name [registers_of $cells] {
        if {![dict exists $sink_arrival $name]} {
            lappend unclocked $name
            continue
        }
        dict lappend by_clock [dict get $register_clock $name] $name
    }
    if {[llength $unclocked]} {
        fail "$group: [llength $unclocked] registers without a clock arrival, such as [lindex $unclocked 0]"
    }
    if {![dict size $by_clock]} {
        fail "$group: no registers found on the port paths"
        continue
    }
    dict for {clock names} $by_clock {
        set offsets {}
        set farthest ""
        set farthest_offset 0.0
        foreach name $names {
            set offset [expr {[dict get $sink_arrival $name] - $mean($clock)}]
            lappend offsets $offset
            if {abs($offset) >= abs($farthest_offset)} {
                set farthest $name
                set farthest_offset $offset
            }
        }
        puts [format "%-14s %-5s %9d %+9.1f %+9.1f %+9.1f  %s" $group $clock [llength $names] \
                  [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $farthest_offset $farthest]
    }
}

# SRAM CLOCK OFFSETS
# Offset is the mean arrival at the registers that feed an SRAM's inputs minus the arrival at its clock
# pin, so a positive offset clocks the SRAM ahead. The plan wants 30 to 50 ps at the slow corner.
set offset_low 30.0
set offset_high 50.0
set srams [get_cells -filter "ref_name =~ fakeram*"]
if {[llength $srams] != 28} {
    fail "[llength $srams] SRAMs found, not 28"
}
puts "\nSRAM CLOCK OFFSETS, $corner corner (ps)"
puts [format "%-44s %9s %9s %9s %9s %9s" sram registers "sram clk" "reg mean" offset "to first"]
set offsets {}
foreach sram [lsort -dictionary [lmap cell $srams { get_full_name $cell }]] {
    set clock_pin_time [arrival [get_pins $sram/clk]]
    if {$clock_pin_time eq ""} {
        fail "$sram: no clock arrival at its clock pin"
        continue
    }
    set inputs [get_pins -of_objects [get_cells $sram] -filter "direction == input && name != clk"]
    set feeding [registers_of [get_fanin -to $inputs -startpoints_only -only_cells]]
    set times {}
    foreach name $feeding {
        if {[dict exists $sink_arrival $name]} {
            lappend times [dict get $sink_arrival $name]
        }
    }
    if {![llength $times]} {
        fail "$sram: no clocked registers feed its inputs"
        continue
    }
    set register_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set offset [expr {$register_mean - $clock_pin_time}]
    set to_first [expr {[tcl::mathfunc::min {*}$times] - $clock_pin_time}]
    lappend offsets $offset
    puts [format "%-44s %9d %9.1f %9.1f %+9.1f %+9.1f" $sram [llength $times] $clock_pin_time $register_mean \
              $offset $to_first]
    if {$corner eq "slow" && ($offset < $offset_low || $offset > $offset_high)} {
        fail [format "%s is clocked %+.1f ps from its registers' mean, outside %.0f to %.0f ps ahead" \
                  $sram $offset $offset_low $offset_high]
    }
}
if {[llength $offsets]} {
    puts [format "SRAM offsets: %+.1f to %+.1f ps, spread %.1f ps" [tcl::mathfunc::min {*}$offsets] \
              [tcl::mathfunc::max {*}$offsets] [expr {[tcl::mathfunc::max {*}$offsets] - [tcl::mathfunc::min {*}$offsets]}]]
}

if {$failures} {
    puts "CLOCK-REPORT FAIL: $failures failures at the $corner corner"
    exit 1
}
puts "CLOCK-REPORT PASS: $corner corner"
exit 0
