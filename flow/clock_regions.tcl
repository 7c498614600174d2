set block [ord::get_db_block]
set ::unit [expr {double([$block getDbUnitsPerMicron])}]
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

proc loads {net} {
    lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

proc is_sink {iterm} {
    set cell [[[$iterm getInst] getMaster] getName]
    expr {[string match SDFH* $cell] || [string match DFF* $cell]}
}

# GATE CLONES
# The depthwise and upsampler drivers become clones of their gates in place, and every leaf of the
# array drivers' subtrees becomes a clone of the array's gate, in place of the buffer that the tree
# builder put there. Each gate's original instance is its first clone.
set ::originals [dict create depthwise u_depthwise.u_clock_gate.u_cell upsampler u_upsampler.u_clock_gate.u_cell \
                   array u_dot_array.u_clock_gate.u_cell]
set ::clone_cells [dict create depthwise ICGx5_ASAP7_75t_SL upsampler ICGx5_ASAP7_75t_SL array ICGx4_ASAP7_75t_SL]
set ::clone_count [dict create depthwise 0 upsampler 0 array 0]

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
global_connect
detailed_placement

# REGION BALANCE
# The tree builder balances each region's subtree on its own, so regions end at different times. Each
# region-level cell is sized, or gets a delay buffer in front, until its registers' mean arrival at the
# slow corner comes within a tolerance of the target. The capture registers' driver is set a
# stated offset ahead of the mean of all registers.
set tolerance 3.0

# The gated classes end about 3 ps earlier at sign-off than this session's estimates show, against
# the free registers (run records of the band tree), so they aim that much later here
set gated_lag 3.0
set capture_offset 20.0
set buffer_variants {}
foreach size {BUFx4 BUFx6f BUFx8 BUFx12f BUFx16f BUFx24} {
    lappend buffer_variants ${size}_ASAP7_75t_SL
}
set gate_variants {}
foreach size {ICGx2 ICGx3 ICGx4 ICGx5} {
    lappend gate_variants ${size}_ASAP7_75t_SL
}
set delay_variants {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}

proc sink_pins {inst} {
    set pins {}
    set pending [list [output_net $inst]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [loads $net] {
            if {[is_sink $iterm]} {
                lappend pins [get_pins "[[$iterm getInst] getName]/CLK"]
            } else {
                lappend pending [output_net [$iterm getInst]]
            }
        }
    }
    return $pins
}

proc mean_arrival {pins} {
    estimate_parasitics -placement
    set times [lmap pin $pins { get_property $pin arrival_max_rise }]
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

set region_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^clock_(region|array)_\d+$} $name] || [regexp {^u_(depthwise|upsampler)\.u_clock_gate\.u_cell} $name]} {
        lappend region_cells $inst
    }
}
foreach inst $region_cells {
    $inst setDoNotTouch 0
}
set samples [dict create]
set all_pins {}
foreach inst $region_cells {
    set pins [sink_pins $inst]
    set sample [lmap {pin skip1 skip2 skip3} $pins { set pin }]
    dict set samples [$inst getName] $sample
    lappend all_pins {*}$sample
}

proc set_best {inst variants target pins} {
    set best [[$inst getMaster] getName]
    set best_error [expr {abs([mean_arrival $pins] - $target)}]
    foreach name $variants {
        $inst swapMaster [[ord::get_db] findMaster $name]
        set error [expr {abs([mean_arrival $pins] - $target)}]
        if {$error < $best_error} {
            set best $name
            set best_error $error
        }
    }
    $inst swapMaster [[ord::get_db] findMaster $best]
    expr {[mean_arrival $pins] - $target}
}

set means [dict create]
foreach inst $region_cells {
    dict set means [$inst getName] [mean_arrival [dict get $samples [$inst getName]]]
}
dict for {name mean} $means {
    puts [format "Region balance: %s %.1f ps, %d registers sampled" $name $mean [llength [dict get $samples $name]]]
}
# The region drivers of the free registers are first made as fast as they go, and the second latest
# of them sets the target, since the gated classes hang higher and can be slowed
set fastest [tcl::mathfunc::min {*}[dict values $means]]
set free_means {}
foreach inst $region_cells {
    if {![regexp {^clock_region_\d+$} [$inst getName]]} continue
    set_best $inst $buffer_variants $fastest [dict get $samples [$inst getName]]
    lappend free_means [mean_arrival [dict get $samples [$inst getName]]]
}
set target [lindex [lsort -real $free_means] end-1]
puts [format "Region balance: region means %.1f to %.1f ps before, target %.1f ps (late, slow corner)" \
          [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]] $target]

# Cells on one net load each other's driver, so a second pass takes up what the first moved
set delays 0
for {set pass 1} {$pass <= 2} {incr pass} {
    foreach inst $region_cells {
        set name [$inst getName]
        set pins [dict get $samples $name]
        set variants [expr {[string match ICG* [[$inst getMaster] getName]] ? $gate_variants : $buffer_variants}]
        # The gated classes' drivers skip the weakest size, whose delay moves most between the corners
        if {![regexp {^clock_region_} $name]} {
            set variants [lrange $variants 1 end]
        }
        set aim [expr {[regexp {^clock_region_} $name] ? $target : $target + $gated_lag}]
        set error [set_best $inst $variants $aim $pins]
        set chain 0
        while {$error < -$tolerance && $chain < 3} {
            incr chain
            set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
            lassign [$inst getLocation] x y
            set pin [$inst findITerm $input]
            set feed [$pin getNet]
            set delay [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $delay_variants 0]] clock_balance_$delays]
            $delay setLocation $x $y
            $delay setPlacementStatus PLACED
            set delay_net [odb::dbNet_create $block clock_balance_${delays}_net]
            $delay_net setSigType CLOCK
            set kept [$feed isDoNotTouch]
            $feed setDoNotTouch 0
            $pin disconnect
            $pin connect $delay_net
            [$delay findITerm A] connect $feed
            [$delay findITerm Y] connect $delay_net
            $feed setDoNotTouch $kept
            incr delays
            set error [set_best $delay $delay_variants $aim $pins]
            set error [set_best $inst $variants $aim $pins]
        }
        if {$pass == 2} {
            puts [format "Region balance: %s %s %+.1f ps from the target" $name [[$inst getMaster] getName] $error]
        }
    }
}
puts "Region balance: $delays delay buffers"
foreach inst [$block getInsts] {
    if {[regexp {^clock_(region|array|balance)_} [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

# CAPTURE DRIVER
set capture [$block findInst clock_region_capture]
$capture setDoNotTouch 0
set capture_pins [sink_pins $capture]
set capture_target [expr {[mean_arrival $all_pins] - $capture_offset}]
set error [set_best $capture $buffer_variants $capture_target $capture_pins]
puts [format "Capture registers: %+.1f ps from %.0f ps ahead of the mean" $error $capture_offset]
$capture setDoNotTouch 1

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
