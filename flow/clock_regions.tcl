set block [ord::get_db_block]
set ::unit [expr {double([$block getDbUnitsPerMicron])}]
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)

source $::env(PROJECT_ROOT)/flow/clock_nets.tcl

# GATE CLONES
# The drivers of the region-level classes become clones of their gates in place, and every leaf of the
# array drivers' subtrees becomes a clone of the array's gate, in place of the buffer that the tree
# builder put there. Each gate's original instance is its first clone.
source $::env(PROJECT_ROOT)/flow/clock_classes.tcl
set ::originals $::logic_gates
set ::clone_cells [dict create array ICGx4_ASAP7_75t_SL]
set ::clone_count [dict create array 0]
foreach class [dict keys $::region_gates] {
    dict set ::clone_cells $class ICGx5_ASAP7_75t_SL
    dict set ::clone_count $class 0
}

proc replace_with_gate {buffer class} {
    set block [ord::get_db_block]
    set original [$block findInst [dict get $::originals $class]]
    set index [dict get $::clone_count $class]
    if {$index == 0} {
        set gate $original
    } else {
        set gate [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $::clone_cells $class]] \
                      [dict get $::originals $class]_clone_$index]
        [$gate findITerm ENA] connect [[$original findITerm ENA] getNet]
        [$gate findITerm SE] connect [[$original findITerm SE] getNet]
    }
    $gate swapMaster [[ord::get_db] findMaster [dict get $::clone_cells $class]]
    set input_net [[$buffer findITerm A] getNet]
    set output_net [[$buffer findITerm Y] getNet]
    lassign [$buffer getLocation] x y
    set old_net [[$gate findITerm GCLK] getNet]
    [$gate findITerm GCLK] disconnect
    if {$old_net ne "NULL" && ![llength [$old_net getITerms]]} {
        odb::dbNet_destroy $old_net
    }
    set kept [$input_net isDoNotTouch]
    $input_net setDoNotTouch 0
    $buffer setDoNotTouch 0
    odb::dbInst_destroy $buffer
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    [$gate findITerm CLK] connect $input_net
    [$gate findITerm GCLK] connect $output_net
    $input_net setDoNotTouch $kept
    dict incr ::clone_count $class
    return $gate
}

set array_nets {}
foreach {class name} $::env(CLOCK_GATED_DRIVERS) {
    if {$class eq "array"} {
        lappend array_nets [[[$block findInst $name] findITerm Y] getNet]
    } else {
        replace_with_gate [$block findInst $name] $class
    }
}

set leaves {}
foreach net $array_nets {
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set sinks 0
        foreach iterm [loads $net] {
            if {[is_sink $iterm]} {
                incr sinks
            } else {
                lappend pending [output_net [$iterm getInst]]
            }
        }
        if {$sinks} {
            set driver [lindex [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
            if {[string match clock_array_* [[$driver getInst] getName]]} {
                # A small cluster drives its registers straight from the array driver: a buffer goes
                # between them to become the clone
                lassign [[$driver getInst] getLocation] x y
                set pins [lmap iterm [loads $net] { get_pins "[[$iterm getInst] getName]/CLK" }]
                set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pins \
                                -location [list [expr {$x / $::unit}] [expr {$y / $::unit}]] \
                                -buffer_name clock_array_leaf -net_name clock_array_leaf_net]
                lappend leaves [$block findInst [get_full_name $buffer]]
            } else {
                lappend leaves [$driver getInst]
            }
        }
    }
}
foreach leaf $leaves {
    replace_with_gate $leaf array
}
dict for {class count} $::clone_count {
    puts "Clock gate clones: $count of the $class gate"
}

# TIE-ON GATES
# The free and capture registers' region drivers become gates of the clones' kind with the enable tied
# on and the test enable kept. The timer passes a rising edge through such a gate only with the
# libraries' run-time copies, whose falling arc carries no condition.
set test_enable [[[$block findInst [lindex [dict values $::region_gates] 0]] findITerm SE] getNet]
set tie_on 0
foreach driver [$block getInsts] {
    set name [$driver getName]
    if {![regexp {^clock_region_(\d+|capture)$} $name]} continue
    set input_net [[$driver findITerm A] getNet]
    set output_net [[$driver findITerm Y] getNet]
    lassign [$driver getLocation] x y
    set kept [$input_net isDoNotTouch]
    $input_net setDoNotTouch 0
    $driver setDoNotTouch 0
    odb::dbInst_destroy $driver
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster ICGx5_ASAP7_75t_SL] $name]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    [$gate findITerm CLK] connect $input_net
    [$gate findITerm GCLK] connect $output_net
    [$gate findITerm SE] connect $test_enable
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIEHIx1_ASAP7_75t_SL] ${name}_tie]
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    set tie_net [odb::dbNet_create $block ${name}_tie_net]
    [$tie findITerm H] connect $tie_net
    [$gate findITerm ENA] connect $tie_net
    $tie setDoNotTouch 1
    $tie_net setDoNotTouch 1
    $input_net setDoNotTouch $kept
    incr tie_on
}
puts "Clock gates: $tie_on region drivers tied on"
global_connect
detailed_placement

# REGION BALANCE
# Sizes and flavours only: delay buffers wait for the pass after the SRAM trim, in a fresh session
set balance_delays 0
source $::env(PROJECT_ROOT)/flow/clock_balance.tcl

# The balanced tree is kept from timing repair, which would otherwise size its cells for area
set kept 0
set pending [list [$block findNet clk]]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [loads $net] {
        set inst [$iterm getInst]
        if {![regexp {^(BUF|ICG)} [[$inst getMaster] getName]]} continue
        $inst setDoNotTouch 1
        incr kept
        lappend pending [output_net $inst]
    }
}
puts "Clock tree: $kept cells kept from repair"

detailed_placement
source $::env(PROJECT_ROOT)/flow/cts_finish.tcl
