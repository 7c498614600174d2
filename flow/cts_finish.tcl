set block [ord::get_db_block]
set ::clock_tree_built 1

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# SCAN CHAIN ORDER
# Chains were stitched by place before the tree existed, so half their links join flops on different
# leaves of the tree, where shift hold needs buffers for the skew and the derates that the two clock
# paths do not share. Each chain keeps its flops and its two ends, and takes the flops in between
# leaf by leaf, the leaves in the order in which the chain first reaches them.
proc chain_source {pin} {
    set net [$pin getNet]
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            return $inst
        }
        if {![regexp {^(BUF|HB|INV)} $master]} {
            return ""
        }
        set net [[lindex [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0] getNet]
    }
    return ""
}

set previous [dict create]
set next [dict create]
set scan_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lappend scan_flops $inst
    set source [chain_source [$inst findITerm SI]]
    if {$source ne ""} {
        dict set previous $inst $source
        dict set next $source $inst
    }
}

set relinked 0
foreach head $scan_flops {
    if {[dict exists $previous $head]} continue
    set chain [list $head]
    while {[dict exists $next [lindex $chain end]]} {
        lappend chain [dict get $next [lindex $chain end]]
    }
    if {[llength $chain] < 4} continue

    set leaves [dict create]
    foreach flop [lrange $chain 1 end-1] {
        dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
    }
    set order [list [lindex $chain 0]]
    dict for {leaf flops} $leaves {
        lappend order {*}$flops
    }
    lappend order [lindex $chain end]

    for {set index 1} {$index < [llength $order]} {incr index} {
        set flop [lindex $order $index]
        set source [lindex $order [expr {$index - 1}]]
        if {[dict get $previous $flop] eq $source} continue
        set scan_input [$flop findITerm SI]
        set old_net [$scan_input getNet]
        $scan_input disconnect
        $scan_input connect [[$source findITerm QN] getNet]
        incr relinked

        # Buffers and inverters that carried only this link
        set net $old_net
        while {$net ne "NULL" && [llength [$net getITerms]] == 1} {
            set driver [net_driver $net]
            if {$driver eq ""} break
            set inst [$driver getInst]
            if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} break
            set input_net [[lindex [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0] getNet]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            set net $input_net
        }
    }
}
puts "Scan chains: $relinked links taken leaf by leaf."

# TIMING REPAIR
# The SDC is read again, so that the port budgets' reference register is picked on the tree as it now
# stands. Picked before the SRAM gates moved, it had drifted 22 ps from the mean at FF by the end of
# run 8, and the flow padded the stream inputs for hold that much too far. Hold waits for global
# routing, whose estimate came nearer sign-off's extraction: placement estimates read hold 7 ps low on
# average (release 1.2), and the cells that they added were never taken out again.
source $::env(CONSTRAINTS_SDC)
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
