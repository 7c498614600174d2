# The top of the core clock tree is built here, ahead of the tree builder, which then clusters the
# leaves below each region driver. The trunk runs from the clk pin to the middle of the logic band,
# and a binary tree of matched branches over the band ends in 16 region drivers of equal sink count.
set block [ord::get_db_block]
set ::unit [expr {double([$block getDbUnitsPerMicron])}]
set db [ord::get_db]

proc master {name} {
    set found [[ord::get_db] findMaster $name]
    if {$found eq "NULL"} {
        error "No cell $name in the libraries."
    }
    return $found
}

# A net is named after the cell that drives it, with a suffix, since a netlist may not give a cell and
# a net one name
proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
    $net setSigType CLOCK
    return $net
}

proc new_cell {cell name x y} {
    set inst [odb::dbInst_create [ord::get_db_block] [master $cell] $name]
    $inst setLocation [expr {round($x * $::unit)}] [expr {round($y * $::unit)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::unit}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::unit}]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "[$net getName] has no driver."
}

proc loads {net} {
    lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

proc centre {items} {
    set count [llength $items]
    set x [expr {[tcl::mathop::+ {*}[lmap item $items { lindex $item 1 }]] / $count}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $items { lindex $item 2 }]] / $count}]
    list $x $y
}

# SINKS
# Registers on the clock pin's net, and those behind the three logic clock gates, by class. The 28 SRAM
# gates each drive one SRAM.
set clock_net [$block findNet clk]
set clock_pin [lindex [$clock_net getBTerms] 0]
source $::env(PROJECT_ROOT)/flow/clock_classes.tcl
set logic_gates $::logic_gates
set sinks [dict create free {} capture {}]
foreach class [dict keys $logic_gates] {
    dict set sinks $class {}
}
set sram_gates {}

# Capture registers of the input stream, behind each port's own buffer
set capture {}
foreach bterm [$block getBTerms] {
    if {![regexp {^s_axis_t(data|valid|last|user)} [$bterm getName]]} continue
    set buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match SDFH* [[$inst getMaster] getName]]} {
            lappend capture [$inst getName]
        }
    }
}
if {![llength $capture]} {
    error "No capture registers found behind the input stream's port buffers."
}

proc register_item {iterm} {
    set inst [$iterm getInst]
    concat [list $iterm] [location $inst]
}

foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    set name [$inst getName]
    set cell [[$inst getMaster] getName]
    if {[string match ICG* $cell]} {
        set class [lindex [dict filter $logic_gates value $name] 0]
        if {$class eq ""} {
            lappend sram_gates $inst
            continue
        }
        foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
            if {[$load isInputSignal]} {
                dict lappend sinks $class [register_item $load]
            }
        }
    } elseif {$name in $capture} {
        dict lappend sinks capture [register_item $iterm]
    } else {
        dict lappend sinks free [register_item $iterm]
    }
}
dict for {class items} $sinks {
    puts "Clock sinks: [llength $items] $class registers"
}
if {[llength $sram_gates] != 28} {
    error "[llength $sram_gates] SRAM clock gates found on clk, not 28."
}
if {[llength [dict get $sinks capture]] != [llength $capture]} {
    error "Capture registers found off the clock pin's net."
}

# REGIONS
# Every register but the capture registers, in 16 regions of equal count
set region_count 16
set region_depth 4
set band_items {}
foreach class [concat free [dict keys $logic_gates]] {
    lappend band_items {*}[dict get $sinks $class]
}
set class_of [dict create]
foreach class [concat free [dict keys $logic_gates]] {
    foreach item [dict get $sinks $class] {
        dict set class_of [lindex $item 0] $class
    }
}

# The binary tree of the top follows the halving of the regions: each node stands midway between its
# two children, which puts every region driver at the same wire length from the root
proc top_tree {items depth} {
    if {$depth == 0} {
        return [list leaf $items [centre $items]]
    }
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                         [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -real -index $index $items]
    set half [expr {[llength $sorted] / 2}]
    set low [top_tree [lrange $sorted 0 [expr {$half - 1}]] [expr {$depth - 1}]]
    set high [top_tree [lrange $sorted $half end] [expr {$depth - 1}]]
    lassign [lindex $low 2] low_x low_y
    lassign [lindex $high 2] high_x high_y
    list node [list $low $high] [list [expr {($low_x + $high_x) / 2.0}] [expr {($low_y + $high_y) / 2.0}]]
}
set tree [top_tree $band_items $region_depth]

# NON-DEFAULT RULE
# The top's nets are routed at double spacing on M6 and M7. The router wrote a double-width rule at the
# least width, so no width is asked for that the estimates would then count.
create_ndr -name clock_top -spacing {M6:M7 *2}
set ::top_nets {}

# TRUNK
# The first driver stands at the foot of the pin channel next to the pin, since the pin itself lies
# under an SRAM of the south row
# The top's cells are SLVT, since every register shares their delay
set trunk_cell BUFx24_ASAP7_75t_SL
set ::top_cell BUFx24_ASAP7_75t_SL
set ::region_cell BUFx16f_ASAP7_75t_SL
set ::branch_cell BUFx12f_ASAP7_75t_SL
set pin_box [$clock_pin getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $::unit}]
set trunk_x $pin_x
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set left [expr {[$box xMin] / $::unit}]
    set right [expr {[$box xMax] / $::unit}]
    if {$pin_x > $left && $pin_x < $right} {
        set trunk_x [expr {$pin_x - $left < $right - $pin_x ? $left - 3.0 : $right + 3.0}]
    }
}
set trunk [new_cell $trunk_cell clock_trunk $trunk_x 2.0]
$clock_net setSigType CLOCK
foreach iterm [$clock_net getITerms] {
    $iterm disconnect
}
[$trunk findITerm A] connect $clock_net
set trunk_net [new_net clock_trunk]
[$trunk findITerm Y] connect $trunk_net
lappend ::top_nets $trunk_net

# TOP LEVELS
# Nodes are numbered by level from the root, and region drivers by their place in the halving. The
# level-2 nodes drive four region drivers each, along the wire of the halving below them, which saves
# a stage.
set ::region_drivers {}
set ::regions {}
set ::open_level 3
proc build {node level index parent_net} {
    lassign $node kind content point
    lassign $point x y
    if {$level == $::open_level} {
        lassign $content low high
        build $low [expr {$level + 1}] [expr {2 * $index}] $parent_net
        build $high [expr {$level + 1}] [expr {2 * $index + 1}] $parent_net
        return
    }
    if {$kind eq "leaf"} {
        set region [llength $::region_drivers]
        set driver [new_cell $::region_cell clock_region_$region $x $y]
        [$driver findITerm A] connect $parent_net
        set net [new_net clock_region_$region]
        [$driver findITerm Y] connect $net
        lappend ::region_drivers $driver
        lappend ::regions $content
        return
    }
    # The root is two drivers side by side, one for each half, which halves the wire that each drives
    lassign $content low high
    if {$level == 0} {
        foreach child [list $low $high] side {0 1} {
            set buffer [new_cell $::top_cell clock_top_0_$side [expr {$x - 1.0 + 2.0 * $side}] $y]
            [$buffer findITerm A] connect $parent_net
            set net [new_net clock_top_0_$side]
            [$buffer findITerm Y] connect $net
            lappend ::top_nets $net
            build $child 1 $side $net
        }
        return
    }
    set buffer [new_cell $::top_cell clock_top_${level}_$index $x $y]
    [$buffer findITerm A] connect $parent_net
    set net [new_net clock_top_${level}_$index]
    [$buffer findITerm Y] connect $net
    lappend ::top_nets $net
    build $low [expr {$level + 1}] [expr {2 * $index}] $net
    build $high [expr {$level + 1}] [expr {2 * $index + 1}] $net
}
build $tree 0 0 $trunk_net
puts "Clock top: [llength $::top_nets] nets, [llength $::region_drivers] region drivers"

# BRANCHES
# Every region-level cell is a clock gate: a clone on gated paths, a gate with its enable tied on for
# the free and capture registers. A gate takes longer than a buffer, so they all hang one level higher
# than the level-2 nodes, on branches from the root drivers beside them. Gated and free registers then
# share parent, upper path and cell kind, and shrink alike from the slow corner to the fast one.
set gated_branches {}
foreach net $::top_nets {
    if {![regexp {^clock_top_2_(\d+)_net$} [$net getName] -> index]} continue
    set node [$block findInst clock_top_2_$index]
    lassign [location $node] x y
    set root_net [[[$block findInst clock_top_1_[expr {$index / 2}]] findITerm A] getNet]
    set branch [new_cell $::branch_cell clock_gated_branch_$index $x [expr {$y - 2.0}]]
    [$branch findITerm A] connect $root_net
    set branch_net [new_net clock_gated_branch_$index]
    [$branch findITerm Y] connect $branch_net
    lappend gated_branches $branch
}
foreach branch $gated_branches {
    lappend ::top_nets [[$branch findITerm Y] getNet]
}

proc nearest_branch {x y} {
    set best ""
    set best_distance inf
    foreach branch $::gated_branches_list {
        lassign [location $branch] branch_x branch_y
        set distance [expr {abs($branch_x - $x) + abs($branch_y - $y)}]
        if {$distance < $best_distance} {
            set best $branch
            set best_distance $distance
        }
    }
    [$best findITerm Y] getNet
}
set ::gated_branches_list $gated_branches
for {set region 0} {$region < $region_count} {incr region} {
    set driver [lindex $::region_drivers $region]
    lassign [location $driver] x y
    set input [$driver findITerm A]
    $input disconnect
    $input connect [nearest_branch $x $y]
}

# REGION SINKS
# Free registers hang on the region driver. The depthwise, upsampler and array registers of a region
# each get a driver of their own beside it, so that the tree builder clusters each class apart. Once it
# has, the depthwise and upsampler drivers become clones of their gates, one beside each region
# driver, and the array's leaves become clones of its gate, so that every clone still stops the
# levels below it in idle cycles.
set clock_nets {}
set gated_drivers {}
proc move_sinks {items net} {
    foreach item $items {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $net
    }
}

# A gated class with few registers in a region joins the same class in the nearest region that has
# many, since a subtree of a few registers is far shorter than the others and would need long delays
set smallest_group 64
set groups [dict create]
for {set region 0} {$region < $region_count} {incr region} {
    foreach class [concat free [dict keys $logic_gates]] {
        dict set groups $region $class {}
    }
    foreach item [lindex $::regions $region] {
        dict with groups $region {
            lappend [dict get $class_of [lindex $item 0]] $item
        }
    }
}
foreach class [dict keys $logic_gates] {
    # A class that has no region of that many keeps its largest group
    set largest 0
    for {set region 0} {$region < $region_count} {incr region} {
        set largest [expr {max($largest, [llength [dict get $groups $region $class]])}]
    }
    set floor [expr {min($smallest_group, $largest)}]
    for {set region 0} {$region < $region_count} {incr region} {
        set items [dict get $groups $region $class]
        if {![llength $items] || [llength $items] >= $floor} continue
        lassign [location [lindex $::region_drivers $region]] x y
        set best ""
        set best_distance inf
        for {set other 0} {$other < $region_count} {incr other} {
            if {[llength [dict get $groups $other $class]] < $floor} continue
            lassign [location [lindex $::region_drivers $other]] other_x other_y
            set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
            if {$distance < $best_distance} {
                set best $other
                set best_distance $distance
            }
        }
        dict set groups $best $class [concat [dict get $groups $best $class] $items]
        dict set groups $region $class {}
    }
}

for {set region 0} {$region < $region_count} {incr region} {
    set driver [lindex $::region_drivers $region]
    set region_net [[$driver findITerm Y] getNet]
    set parent_net [[$driver findITerm A] getNet]
    lassign [location $driver] x y
    lappend clock_nets [$region_net getName]
    set by_class [dict get $groups $region]
    move_sinks [dict get $by_class free] $region_net
    foreach class [dict keys $logic_gates] {
        set items [dict get $by_class $class]
        if {![llength $items]} continue
        set class_driver [new_cell $::region_cell clock_${class}_$region $x $y]
        [$class_driver findITerm A] connect [nearest_branch $x $y]
        set class_net [new_net clock_${class}_$region]
        [$class_driver findITerm Y] connect $class_net
        move_sinks $items $class_net
        lappend clock_nets [$class_net getName]
        lappend gated_drivers $class [$class_driver getName]
        lappend ::region_drivers $class_driver
    }
}

# The original gates keep their enables for the clones, and stay unconnected until the first clone of
# each takes their place
dict for {class name} $logic_gates {
    set gate [$block findInst $name]
    [$gate findITerm CLK] disconnect
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            error "[$gate getName] still drives [[$iterm getInst] getName]."
        }
    }
}
set ::env(CLOCK_GATED_DRIVERS) $gated_drivers
puts "Clock gates: [expr {[llength $gated_drivers] / 2}] drivers of gated classes beside the region drivers"

# CAPTURE REGISTERS
# The input stream's capture registers get a region driver of their own on the nearest branch, a gate
# like the others, whose lighter subtree clocks them ahead of the mean. Fed from the root net above the
# branch, its long wire to the west edge delayed every region below that root (run C10).
set capture_items [dict get $sinks capture]
lassign [centre $capture_items] capture_x capture_y
set nearest [nearest_branch $capture_x $capture_y]
set capture_driver [new_cell $::region_cell clock_region_capture $capture_x $capture_y]
[$capture_driver findITerm A] connect $nearest
set capture_net [new_net clock_region_capture]
[$capture_driver findITerm Y] connect $capture_net
move_sinks $capture_items $capture_net
lappend clock_nets [$capture_net getName]
puts "Capture registers: [llength $capture_items] on [$capture_driver getName], driven from [$nearest getName]"

# SRAM TAPS
# Every SRAM gate has a tap of its own on the nearest of four SRAM branches, one beside each level-2
# node. The branches hang on two SRAM roots beside the root drivers, on the trunk's net, so that the
# SRAM is clocked ahead of the registers that feed it, and a tap lifted onto a root loads no register's
# path. Fed from the root drivers as before, ten to fifteen SRAMs needed their taps on the root nets,
# which delayed the regions below them by up to 40 ps (runs C6 and C10). The taps drive the long way to
# the gate, which moves next to its SRAM's clock pin and is sized up for the pin's 25 fF. A branch's
# taps stand in two rows across it, those of the north SRAMs above and those of the south SRAMs below,
# in the order of their pins, 10 um apart and 8 um off the node: taps beside their branch stood seven
# together in run B3, and their current made the worst VSS drop (2.52%).
set sram_cell BUFx12f_ASAP7_75t_SL
set tap_pitch 10.0
set tap_row 8.0
set level_one {}
set sram_root_nets {}
foreach side {0 1} {
    lassign [location [$block findInst clock_top_0_$side]] root_x root_y
    set sram_root [new_cell $::top_cell clock_sram_root_$side $root_x [expr {$root_y + 2.0}]]
    [$sram_root findITerm A] connect $trunk_net
    set sram_root_net [new_net clock_sram_root_$side]
    [$sram_root findITerm Y] connect $sram_root_net
    lappend ::top_nets $sram_root_net
    lappend sram_root_nets $sram_root_net
    lappend gated_branches $sram_root
}
foreach index {0 1 2 3} {
    set node [$block findInst clock_top_2_$index]
    lassign [location $node] x y
    set branch [new_cell $::branch_cell clock_sram_branch_$index $x [expr {$y + 2.0}]]
    [$branch findITerm A] connect [lindex $sram_root_nets [expr {$index / 2}]]
    set branch_net [new_net clock_sram_branch_$index]
    [$branch findITerm Y] connect $branch_net
    lappend ::top_nets $branch_net
    lappend level_one $branch_net
    lappend gated_branches $branch
}
set rows [dict create]
foreach gate [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $sram_gates] {
    set sram_pin [lindex [lmap iterm [[[$gate findITerm GCLK] getNet] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
    lassign [$sram_pin getAvgXY] found pin_x pin_y
    set pin_x [expr {$pin_x / $::unit}]
    set pin_y [expr {$pin_y / $::unit}]
    set inward [expr {$pin_y < 100.0 ? 1.0 : -1.0}]
    $gate setLocation [expr {round($pin_x * $::unit)}] [expr {round(($pin_y + 3.0 * $inward) * $::unit)}]
    $gate swapMaster [master ICGx5_ASAP7_75t_SL]

    set best ""
    set best_distance inf
    foreach net $level_one {
        set node [[lindex [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] getInst]
        lassign [location $node] x y
        set distance [expr {abs($x - $pin_x)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    dict lappend rows [list $best $inward] [list $pin_x $gate]
}
set taps {}
dict for {row members} $rows {
    lassign $row net inward
    set node [[lindex [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] getInst]
    lassign [location $node] x y
    set members [lsort -real -index 0 $members]
    set first [expr {$x - $tap_pitch * ([llength $members] - 1) / 2.0}]
    foreach member $members position [lsearch -all $members *] {
        set gate [lindex $member 1]
        set index [llength $taps]
        set tap [new_cell $sram_cell clock_sram_tap_$index [expr {$first + $tap_pitch * $position}] [expr {$y - $tap_row * $inward}]]
        lappend taps $tap
        [$tap findITerm A] connect $net
        set tap_net [new_net clock_sram_tap_$index]
        [$tap findITerm Y] connect $tap_net
        [$gate findITerm CLK] connect $tap_net
        lappend ::top_nets $tap_net
    }
}
foreach net $level_one {
    puts "SRAM taps: [llength [lmap iterm [$net getITerms] { expr {[string match clock_sram_tap_* [[$iterm getInst] getName]] ? 1 : [continue]} }]] on [$net getName]"
}

# UNUSED NODES
# The level-1 and level-2 nodes of the halving are left without loads once the region drivers hang on
# the branches
foreach level {2 1} {
    foreach net $::top_nets {
        if {![regexp "^clock_top_${level}_\\d+_net\$" [$net getName]]} continue
        if {[llength [loads $net]]} {
            error "[$net getName] still drives [llength [loads $net]] pins."
        }
        set node [[net_driver $net] getInst]
        odb::dbInst_destroy $node
        set index [lsearch -exact $::top_nets $net]
        set ::top_nets [lreplace $::top_nets $index $index]
        odb::dbNet_destroy $net
    }
}

# RULES AND LAYERS
foreach net $::top_nets {
    assign_ndr -ndr clock_top -net [$net getName]
}
foreach driver $::region_drivers {
    assign_ndr -ndr clock_top -net [[[$driver findITerm A] getNet] getName]
}
set_routing_layers -clock M6-M7

foreach inst [concat [list $trunk] $::region_drivers $gated_branches $taps [list $capture_driver]] {
    $inst setDoNotTouch 1
}
foreach net $::top_nets {
    $net setDoNotTouch 1
}
global_connect
detailed_placement

# LEAF CLUSTERS
# The tree builder clusters the registers below each region driver and gated clone, on default rules
set leaf_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$clock_nets pclk} -apply_ndr none -buf_list {$leaf_buffers}"
