set block [ord::get_db_block]
set ::unit [expr {double([$block getDbUnitsPerMicron])}]
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)

source $::env(PROJECT_ROOT)/flow/clock_nets.tcl

# REGION BALANCE AGAIN
# The tree step's own session misjudged the classes by a few ps against sign-off, where a fresh session
# agreed, so the balance runs again here. It runs ahead of the SRAM trim, whose targets follow the
# registers, since a tap lifted by the trim loads only an SRAM root, on no register's path.
source $::env(PROJECT_ROOT)/flow/clock_classes.tcl
set balance_delays 1
source $::env(PROJECT_ROOT)/flow/clock_balance.tcl

# SRAM CLOCKS
# Each SRAM's tap and gate are sized, and delay stages go between them, until the SRAM is clocked the
# wanted offset ahead of the registers that feed it. This runs in a session of its own after the tree
# step, whose estimates match sign-off's extraction: within the tree step's session, the estimates of
# the SRAM paths read about 20 ps faster against the registers than sign-off then found (band tree
# runs). Arrivals are the late ones at the slow corner, so the offset is 1.05 times the nominal 40 ps,
# and 6 ps more, since sign-off's extraction read the SRAMs 6 to 10 ps less ahead than this session
# did (run C7).
set sram_offset 48.0
set sram_tolerance 5.0
set tap_variants {}
foreach size {BUFx4 BUFx6f BUFx8 BUFx12f BUFx16f BUFx24} {
    lappend tap_variants ${size}_ASAP7_75t_SL
}
set gate_variants {}
foreach size {ICGx2 ICGx3 ICGx4 ICGx5} {
    lappend gate_variants ${size}_ASAP7_75t_SL
}
set delay_variants {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}
# Sign-off read a few SRAMs up to 9 ps later than this session did (runs B5 and B6), so a tap that
# stays over 5 ps late goes a level up
set lift_threshold 5.0
set lifted_variants {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL}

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

set stages 0
set lifts 0
# Targets are taken for every SRAM first, on the tree as it stands
estimate_parasitics -placement
set targets [dict create]
foreach sram [$block getInsts] {
    if {[[$sram getMaster] isBlock]} {
        dict set targets [$sram getName] [expr {[feeding_mean $sram] - $sram_offset}]
    }
}

foreach sram [$block getInsts] {
    if {![[$sram getMaster] isBlock]} continue
    set sram_pin [get_pins "[$sram getName]/clk"]
    set gate [[lindex [lmap iterm [[[$sram findITerm clk] getNet] getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] getInst]
    set tap [[lindex [lmap iterm [[[$gate findITerm CLK] getNet] getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] getInst]
    $tap setDoNotTouch 0
    $gate setDoNotTouch 0
    set target [dict get $targets [$sram getName]]
    set error [set_best $tap $tap_variants $target [list $sram_pin]]
    set error [set_best $gate $gate_variants $target [list $sram_pin]]

    # An SRAM that stays well late takes its tap one level up, onto the SRAM root that feeds its
    # branch, as a small cell that loads the root little, and is then trimmed back by stages. The tap
    # moves next to the branch, where the root's wire already runs. A second lift, onto the trunk's net,
    # took eleven taps there and delayed every register by about 15 ps (run C9), so none goes higher.
    set lifted 0
    if {$error > $lift_threshold} {
        set tap_input [$tap findITerm A]
        set branch [[lindex [lmap iterm [[$tap_input getNet] getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] getInst]
        set feed [[$branch findITerm A] getNet]
        set branch_net [$tap_input getNet]
        set kept [$feed isDoNotTouch]
        $feed setDoNotTouch 0
        $branch_net setDoNotTouch 0
        $tap_input disconnect
        $tap_input connect $feed
        $tap setLocation {*}[$branch getLocation]
        $feed setDoNotTouch $kept
        $branch_net setDoNotTouch $kept
        incr lifted
        incr lifts
        set error [set_best $tap $lifted_variants $target [list $sram_pin]]
        set error [set_best $gate $gate_variants $target [list $sram_pin]]
    }

    set chain 0
    while {$error < -$sram_tolerance && $chain < 3} {
        incr chain
        set pin [$gate findITerm CLK]
        set feed [$pin getNet]
        lassign [$gate getLocation] x y
        set delay [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $delay_variants 0]] clock_sram_stage_$stages]
        $delay setLocation $x $y
        $delay setPlacementStatus PLACED
        set stage_net [odb::dbNet_create $block clock_sram_stage_${stages}_net]
        $stage_net setSigType CLOCK
        set kept [$feed isDoNotTouch]
        $feed setDoNotTouch 0
        $pin disconnect
        $pin connect $stage_net
        [$delay findITerm A] connect $feed
        [$delay findITerm Y] connect $stage_net
        $feed setDoNotTouch $kept
        incr stages
        set error [set_best $delay $delay_variants $target [list $sram_pin]]
        set error [set_best $tap $tap_variants $target [list $sram_pin]]
    }
    $tap setDoNotTouch 1
    $gate setDoNotTouch 1
    puts [format "SRAM clock %s: %s%s, %s, %d stages, %+.1f ps from %.0f ps ahead" [$sram getName] \
              [[$tap getMaster] getName] [expr {$lifted ? " a level up" : ""}] [[$gate getMaster] getName] \
              $chain $error $sram_offset]
}
puts "SRAM taps: $lifts a level up, $stages delay stages"
foreach inst [$block getInsts] {
    if {[string match clock_sram_stage_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

detailed_placement

# HOLD AIMS
# Global routing's repair pads hold to its own estimate, which read release 1.2's hold higher than
# sign-off's extraction did by up to 13 ps at the capture registers, 1 ps at the SRAM inputs and about
# 5 ps elsewhere (95th percentiles). Each class aims at sign-off's 5 ps plus its difference: the flow's
# hold margin of 10 ps serves the registers, and the capture registers' and SRAMs' clock pins get a
# hold uncertainty of their own, 8 ps more and 4 ps less than the constraints' 8 ps. The repair's
# hook afterwards takes these off again.
source $::env(CONSTRAINTS_SDC)
set ::aim_pins [dict create]
dict set ::aim_pins capture [sink_pins [$block findInst clock_region_capture]]
dict set ::aim_pins sram [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*" *] -filter "name == clk"]
dict for {class pins} $::aim_pins {
    if {![llength $pins]} {
        error "No $class clock pins for the hold aims."
    }
}
set_clock_uncertainty -hold 16 [dict get $::aim_pins capture]
set_clock_uncertainty -hold 4 [dict get $::aim_pins sram]
puts "Hold aims: [llength [dict get $::aim_pins capture]] capture registers at 18 ps, [llength [dict get $::aim_pins sram]] SRAMs at 6 ps, the rest at 10 ps"
estimate_parasitics -placement
