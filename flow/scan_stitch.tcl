# SCAN CHAINS
# Sixteen chains on the core clock and one on the APB clock, stitched by location after global
# placement. Each core chain takes an equal share of the core flops in a strip from west to east,
# runs north on the strip's west half and back south on its east half, so that both ends lie near
# the chain's ports on the south edge.
set block [ord::get_db_block]

proc clock_source {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[string match BUF* $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# The net that a port reaches past the buffer that the flow put on it
proc inner_net {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    return $net
}

proc x_of {inst} { lindex [$inst getLocation] 0 }
proc y_of {inst} { lindex [$inst getLocation] 1 }

# FLOPS BY CLOCK
set core_flops {}
set apb_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    switch [clock_source [[$inst findITerm CLK] getNet]] {
        clk { lappend core_flops $inst }
        pclk { lappend apb_flops $inst }
        default { error "Scan flop [$inst getName] is clocked by neither clk nor pclk." }
    }
}

# ORDER
proc u_turn {flops} {
    set by_x [lsort -command {apply {{a b} { expr {[x_of $a] - [x_of $b]} }}} $flops]
    set half [expr {[llength $by_x] / 2}]
    set west [lsort -command {apply {{a b} { expr {[y_of $a] - [y_of $b]} }}} [lrange $by_x 0 [expr {$half - 1}]]]
    set east [lsort -command {apply {{a b} { expr {[y_of $b] - [y_of $a]} }}} [lrange $by_x $half end]]
    set chain [concat $west $east]

    # A chain must not end on a synchronizer, whose first stage would then feed the scan output
    set last [expr {[llength $chain] - 1}]
    for {set k $last} {$k >= 0} {incr k -1} {
        if {![regexp {u_sync|stage} [[lindex $chain $k] getName]]} break
    }
    if {$k < 0} {
        error "Chain of synchronizer stages alone"
    }
    if {$k != $last} {
        set tail [lindex $chain $k]
        set chain [concat [lreplace $chain $k $k] [list $tail]]
    }
    return $chain
}

set chains {}
set core_by_x [lsort -command {apply {{a b} { expr {[x_of $a] - [x_of $b]} }}} $core_flops]
set count [llength $core_by_x]
for {set chain 0} {$chain < 16} {incr chain} {
    set first [expr {$chain * $count / 16}]
    set last [expr {($chain + 1) * $count / 16 - 1}]
    lappend chains [u_turn [lrange $core_by_x $first $last]]
}
lappend chains [u_turn $apb_flops]

# STITCH
set chain 0
foreach flops $chains {
    set scan_in [inner_net "scan_in\[$chain\]"]

    # The bypass gate at the scan output reads the chain's tail in place of the scan input
    set tail [lindex $flops end]
    set tail_net [[$tail findITerm QN] getNet]
    if {$tail_net eq "NULL"} {
        set tail_net [odb::dbNet_create $block "scan_tail_$chain"]
        [$tail findITerm QN] connect $tail_net
    }
    foreach iterm [$scan_in getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $tail_net
        }
    }

    set previous $scan_in
    set index 0
    foreach flop $flops {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_link_${chain}_$index"]
            [$flop findITerm QN] connect $previous
        }
        incr index
    }
    puts "Scan chain $chain: [llength $flops] flops"
    incr chain
}
