# The table is written to a part file, which takes the output's name only when every check passed
proc stop {message} {
    puts "CLOCK-STAGES FAIL: $message"
    if {[info exists ::env(OUTPUT)]} {
        file delete -force $::env(OUTPUT).part
    }
    exit 1
}

# INPUTS
foreach name {CORNER DATABASE SDC PLATFORM_DIR OUTPUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not given"
    }
}
foreach name {DATABASE SDC} {
    if {![file isfile $::env($name)]} {
        stop "$name $::env($name) does not exist"
    }
}
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set estimate [expr {[info exists ::env(ESTIMATE)] ? $::env(ESTIMATE) : ""}]
if {$spef ne "" && $estimate ne ""} {
    stop "both SPEF and ESTIMATE are given"
}
if {$spef eq "" && $estimate ne "placement"} {
    stop "no parasitics: give SPEF, or ESTIMATE=placement"
}
if {$spef ne "" && ![file isfile $spef]} {
    stop "SPEF $spef does not exist"
}
set project_root [file dirname [file dirname [file normalize [info script]]]]
file delete -force $::env(OUTPUT)

# LIBRARIES
set corner $::env(CORNER)
set tags [dict create slow SS fast FF]
if {![dict exists $tags $corner]} {
    stop "corner $corner is neither slow nor fast"
}
set tag [dict get $tags $corner]
set library_dir $::env(PLATFORM_DIR)/lib/NLDM
# Register libraries come from GATE_LIBERTY where given, the copies that pass a rising edge through a
# tied-on clock gate, and else from the kit, as sign-off reads them
set register_dir $library_dir
if {[info exists ::env(GATE_LIBERTY)] && $::env(GATE_LIBERTY) ne ""} {
    set register_dir $::env(GATE_LIBERTY)
}
set libraries {}
foreach vt {LVT RVT SLVT} {
    foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        lappend libraries $library_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$version.lib.gz
    }
    lappend libraries $register_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram7_256x256 fakeram7_64x256} {
    lappend libraries $library_dir/$macro.lib
}
foreach library $libraries {
    if {![file isfile $library]} {
        stop "library $library of the $corner corner does not exist"
    }
    read_liberty $library
}

# DESIGN AND PARASITICS
read_db $::env(DATABASE)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(SDC)
if {$spef ne ""} {
    read_spef $spef
    set parasitics $spef
} else {
    source $project_root/flow/parasitics.tcl
    estimate_parasitics -placement
    set parasitics "placement estimate"
}
if {![llength [get_clocks -quiet clk]]} {
    stop "no clock clk in the constraints"
}

# CLOCK PATHS
# Every register's clock pin is followed back, driver by driver, to a clock port. A stage is a clock
# buffer or gate with its input pin (A, or CLK of a gate) and output pin.
set block [ord::get_db_block]
set scene [sta::cmd_scene]

# Odb keeps the bus brackets of a name escaped, and the timer's names do not
proc plain_name {inst} {
    string map {\\ {}} [$inst getName]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# A clock gate whose enable a tie cell holds on gates nothing, and counts as a buffer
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

proc is_gate {inst} {
    expr {[string match ICG* [[$inst getMaster] getName]] && ![tied_on $inst]}
}

proc stage_input {inst} {
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
        return [$inst findITerm A]
    }
    if {[string match ICG* $master]} {
        return [$inst findITerm CLK]
    }
    return ""
}

# Stages from the port down to a cell, kept for every cell already followed
set chain_of [dict create]
proc chain {iterm} {
    global chain_of
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return [list "" "no net on [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
        set ports [$net getBTerms]
        if {[llength $ports] == 1} {
            return [list [list [[lindex $ports 0] getName]] ""]
        }
        return [list "" "net [$net getName] has no driver"]
    }
    set inst [$driver getInst]
    set name [$inst getName]
    if {[dict exists $chain_of $name]} {
        return [dict get $chain_of $name]
    }
    set input [stage_input $inst]
    if {$input eq "" || $input eq "NULL"} {
        set result [list "" "$name ([[$inst getMaster] getName]) is no clock buffer or gate"]
    } else {
        # Guards against a loop of buffers
        dict set chain_of $name [list "" "$name lies on a loop"]
        lassign [chain $input] above problem
        set result [list [expr {$problem eq "" ? [concat $above [list $inst]] : ""}] $problem]
    }
    dict set chain_of $name $result
    return $result
}

# Registers: edge-triggered cells with a clock pin, without the SRAMs
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set registers {}
set other_clock 0
set untraced {}
foreach pin [all_registers -clock_pins -edge_triggered] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    lassign [chain $iterm] stages problem
    if {$problem ne ""} {
        lappend untraced "[plain_name $inst]: $problem"
        continue
    }
    set port [lindex $stages 0]
    if {$port ni $clock_ports} {
        lappend untraced "[plain_name $inst]: its clock comes from the port $port, which has no clock"
        continue
    }
    if {$port ne "clk"} {
        incr other_clock
        continue
    }
    lappend registers [list $inst $pin [lrange $stages 1 end]]
}
if {[llength $untraced]} {
    stop "[llength $untraced] register clock paths do not lead to a clock port, such as [lindex $untraced 0]"
}
if {![llength $registers]} {
    stop "no register clock pin leads to the clk port"
}
puts "Clock paths: [llength $registers] registers of clk, $other_clock of other clocks"

# STAGE KINDS AND CLASSES
# The top's cells are named by the tree's top script. Below the top and its delay buffers the first cell
# is the region-level cell: a region driver, or a clone of a gate. Buffers below it are leaf levels.
source $project_root/flow/clock_classes.tcl
set array_gate [dict get $::logic_gates array]

proc master_parts {master} {
    if {![regexp {^([^_]+)_ASAP7_75t_([A-Z]+)$} $master -> type flavour]} {
        return [list $master ""]
    }
    list $type $flavour
}

proc arrival {pin} {
    set time [get_property $pin arrival_max_rise]
    if {![string is double -strict $time] || abs($time) > 1e6} {
        stop "no clock arrival at [get_full_name $pin]"
    }
    return $time
}

# Stage kind, region-level cell and first gate of every stage, from the stages above it
set stage_kind [dict create]
set path_region [dict create]
set path_gate [dict create]
set leaf_level [dict create]
foreach entry $registers {
    set stages [lindex $entry 2]
    set region ""
    set gate ""
    set level 0
    foreach inst $stages {
        set name [$inst getName]
        if {[dict exists $stage_kind $name]} {
            set region [dict get $path_region $name]
            set gate [dict get $path_gate $name]
            set level [dict get $leaf_level $name]
            continue
        }
        set is_gate [is_gate $inst]
        if {$is_gate && $gate eq ""} {
            regsub {_clone_\d+$} [plain_name $inst] {} gate
        }
        if {$name eq "clock_trunk"} {
            set kind trunk
        } elseif {[regexp {^clock_top_(\d+)_\d+$} $name -> top_level]} {
            set kind top_level_$top_level
        } elseif {[string match clock_gated_branch_* $name]} {
            set kind gated_branch
        } elseif {[string match clock_balance_* $name]} {
            set kind balance_delay
        } elseif {[string match clock_sram_* $name]} {
            set kind sram_branch
        } elseif {$region eq ""} {
            set region [plain_name $inst]
            set kind [expr {$is_gate ? "gate_clone" : "region_driver"}]
        } elseif {$is_gate} {
            set kind gate_clone
        } else {
            incr level
            set kind leaf_level_$level
        }
        dict set stage_kind $name $kind
        dict set path_region $name $region
        dict set path_gate $name $gate
        dict set leaf_level $name $level
    }
    if {$region eq ""} {
        stop "[plain_name [lindex $entry 0]]: no region-level cell on its clock path"
    }
}

# Class of a register, from the last stage of its clock path
proc register_class {last} {
    global array_gate path_gate path_region
    set gate [dict get $path_gate $last]
    if {$gate ne ""} {
        return [expr {$gate eq $array_gate ? "array" : "gated:$gate"}]
    }
    expr {[dict get $path_region $last] eq "clock_region_capture" ? "capture" : "free"}
}

# STAGE FIGURES
# Arrival at the input and output of each stage, and the load on its output net
set stage_figures [dict create]
set missing_wires {}
foreach name [dict keys $stage_kind] {
    set inst [$block findInst $name]
    set output_name [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
    set output [sta::db_to_sta_pin [$inst findITerm $output_name]]
    set input [sta::db_to_sta_pin [stage_input $inst]]
    set net [$output net]
    set pin_load [expr {[$net pin_capacitance $scene max] * 1e15}]
    set wire_load [expr {[$net wire_capacitance $scene max] * 1e15}]
    if {$wire_load <= 0.0} {
        lappend missing_wires [get_full_name $net]
    }
    dict set stage_figures $name [list [arrival $input] [arrival $output] $pin_load $wire_load]
}
# The extraction gives every routed clock net some wire, and a SPEF of another layout gives none
if {$spef ne "" && [llength $missing_wires]} {
    stop "[llength $missing_wires] clock nets without wire capacitance in $spef, such as [lindex $missing_wires 0]"
}

# TABLE
set table [open $::env(OUTPUT).part w]
puts $table "# $corner corner, parasitics from $parasitics, layout $::env(DATABASE)"
puts $table [join {register class region stage kind instance master type flavour load_ff pin_load_ff wire_load_ff \
                       input_ps cell_ps wire_ps} "\t"]
set rows 0
set class_arrivals [dict create]
set class_kinds [dict create]
set sums [dict create]
foreach entry $registers {
    lassign $entry inst pin stages
    set register [plain_name $inst]
    set last [[lindex $stages end] getName]
    set class [register_class $last]
    set region [dict get $path_region $last]
    set register_time [arrival $pin]
    dict lappend class_arrivals $class $register_time
    set index 0
    foreach stage $stages next [concat [lrange $stages 1 end] [list ""]] {
        incr index
        set name [$stage getName]
        lassign [dict get $stage_figures $name] input_time output_time pin_load wire_load
        set next_time [expr {$next eq "" ? $register_time : [lindex [dict get $stage_figures [$next getName]] 0]}]
        set master [[$stage getMaster] getName]
        set kind [dict get $stage_kind $name]
        set cell_delay [expr {$output_time - $input_time}]
        set wire_delay [expr {$next_time - $output_time}]
        set load [expr {$pin_load + $wire_load}]
        puts $table [join [list $register $class $region $index $kind [plain_name $stage] $master {*}[master_parts $master] \
                               [format %.3f $load] [format %.3f $pin_load] [format %.3f $wire_load] \
                               [format %.2f $input_time] [format %.2f $cell_delay] [format %.2f $wire_delay]] "\t"]
        dict set class_kinds $class $kind 1
        dict lappend sums [list $class $kind] [list $cell_delay $wire_delay $load $index]
        incr rows
    }
    # The register's own row holds its clock pin's capacitance and the arrival there
    incr index
    set master [[$inst getMaster] getName]
    set pin_load [get_property [$pin liberty_port] capacitance]
    puts $table [join [list $register $class $region $index register_pin $register $master {*}[master_parts $master] \
                           [format %.3f $pin_load] [format %.3f $pin_load] 0.000 [format %.2f $register_time] 0.00 0.00] "\t"]
    dict set class_kinds $class register_pin 1
    dict lappend sums [list $class register_pin] [list 0.0 0.0 $pin_load $index]
    incr rows
}
close $table
if {!$rows} {
    stop "no rows written to $::env(OUTPUT)"
}

# CHECKS
# Each class of the tree and the stages that at least one of its paths must pass
set top_kinds {trunk top_level_0}
set expected [dict create \
    free [concat $top_kinds region_driver leaf_level_1 register_pin] \
    capture [concat $top_kinds region_driver leaf_level_1 register_pin] \
    array [concat $top_kinds gated_branch region_driver leaf_level_1 gate_clone register_pin]]
foreach gate [dict values $::region_gates] {
    dict set expected gated:$gate [concat $top_kinds gated_branch gate_clone leaf_level_1 register_pin]
}
set problems {}
dict for {class kinds} $expected {
    if {![dict exists $class_arrivals $class]} {
        lappend problems "no registers of the class $class"
        continue
    }
    foreach kind $kinds {
        if {![dict exists $class_kinds $class $kind]} {
            lappend problems "no path of the class $class passes a stage of the kind $kind"
        }
    }
}
foreach class [dict keys $class_arrivals] {
    if {![dict exists $expected $class]} {
        lappend problems "registers of an unknown class $class"
    }
}

# SUMMARY
proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Classes in a fixed order, and each class's stages in the order of its paths. A share is a stage's
# sum over the class's paths divided by its registers, so the shares add up to the mean arrival.
set classes [concat [lmap class {free capture array} { expr {[dict exists $class_arrivals $class] ? $class : [continue]} }] \
                 [lsort [lmap class [dict keys $class_arrivals] { expr {[string match gated:* $class] ? $class : [continue]} }]]]
foreach class [dict keys $class_arrivals] {
    if {$class ni $classes} {
        lappend classes $class
    }
}
puts "\nSTAGES BY CLASS, $corner corner, parasitics from $parasitics (ps, fF)"
puts [format "%-44s %-14s %7s %9s %9s %9s %9s %9s" class kind rows "cell" wire load "cell share" "wire share"]
foreach class $classes {
    set count [llength [dict get $class_arrivals $class]]
    set order {}
    foreach key [dict keys $sums] {
        lassign $key own kind
        if {$own ne $class} continue
        set rank [expr {$kind eq "register_pin" ? 1000.0 : [mean [lmap values [dict get $sums $key] { lindex $values 3 }]]}]
        lappend order [list $kind $rank]
    }
    foreach item [lsort -real -index 1 $order] {
        set kind [lindex $item 0]
        set values [dict get $sums [list $class $kind]]
        set cells [lmap value $values { lindex $value 0 }]
        set wires [lmap value $values { lindex $value 1 }]
        puts [format "%-44s %-14s %7d %9.2f %9.2f %9.2f %9.2f %9.2f" $class $kind [llength $values] [mean $cells] \
                  [mean $wires] [mean [lmap value $values { lindex $value 2 }]] \
                  [expr {[tcl::mathop::+ {*}$cells] / $count}] [expr {[tcl::mathop::+ {*}$wires] / $count}]]
    }
}

puts "\nARRIVAL BY CLASS, $corner corner (ps)"
if {[dict exists $stage_figures clock_trunk]} {
    puts [format "Arrival at the trunk input: %.1f ps" [lindex [dict get $stage_figures clock_trunk] 0]]
}
puts [format "%-44s %9s %9s %9s %9s %9s" class registers earliest mean latest spread]
set all_times {}
set band_times {}
foreach class $classes {
    set times [dict get $class_arrivals $class]
    lappend all_times {*}$times
    if {$class ne "capture"} {
        lappend band_times {*}$times
    }
    set earliest [tcl::mathfunc::min {*}$times]
    set latest [tcl::mathfunc::max {*}$times]
    puts [format "%-44s %9d %9.1f %9.1f %9.1f %9.1f" $class [llength $times] $earliest [mean $times] $latest \
              [expr {$latest - $earliest}]]
}

puts "\nINSERTION DELAY AND SKEW, $corner corner (ps)"
puts [format "%-26s %9s %9s %9s" registers count mean skew]
foreach {label times} [list "all" $all_times "all but capture" $band_times] {
    if {![llength $times]} continue
    puts [format "%-26s %9d %9.1f %9.1f" $label [llength $times] [mean $times] \
              [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
}

foreach problem $problems {
    puts "CLOCK-STAGES FAIL: $problem"
}
if {[llength $problems]} {
    file delete -force $::env(OUTPUT).part
    exit 1
}
file rename -force $::env(OUTPUT).part $::env(OUTPUT)
puts "\nClock stages: $rows rows for [llength $registers] registers written to $::env(OUTPUT)"
puts "CLOCK-STAGES PASS: $corner corner, [llength $registers] registers"
exit 0
