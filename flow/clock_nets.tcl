proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc loads {net} {
    lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

proc is_sink {iterm} {
    set cell [[[$iterm getInst] getMaster] getName]
    expr {[string match SDFH* $cell] || [string match DFF* $cell]}
}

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

# Nominal mean arrival at the slow and the fast corner, as the clock report gives it. With both
# corners loaded the late arrival is the slow corner's and the early one the fast corner's, and the
# constraints derate every clock cell and wire by 1.05 late and 0.95 early.
set ::late_derate 1.05
set ::early_derate 0.95
# A session that has read sign-off's extraction keeps it
if {![info exists ::estimate_wires]} {
    set ::estimate_wires 1
}
proc mean_arrivals {pins} {
    if {$::estimate_wires} {
        estimate_parasitics -placement
    }
    set slow [lmap pin $pins { get_property $pin arrival_max_rise }]
    set fast [lmap pin $pins { get_property $pin arrival_min_rise }]
    list [expr {[tcl::mathop::+ {*}$slow] / [llength $slow] / $::late_derate}] \
        [expr {[tcl::mathop::+ {*}$fast] / [llength $fast] / $::early_derate}]
}

# The variant with the least weighted square error against both targets. Returns the two errors.
proc set_best_pair {inst variants slow_target fast_target pins {slow_weight 1.0} {fast_weight 1.0}} {
    set best [[$inst getMaster] getName]
    lassign [mean_arrivals $pins] slow fast
    set best_cost [expr {$slow_weight * ($slow - $slow_target) ** 2 + $fast_weight * ($fast - $fast_target) ** 2}]
    foreach name $variants {
        $inst swapMaster [[ord::get_db] findMaster $name]
        lassign [mean_arrivals $pins] slow fast
        set cost [expr {$slow_weight * ($slow - $slow_target) ** 2 + $fast_weight * ($fast - $fast_target) ** 2}]
        if {$cost < $best_cost} {
            set best $name
            set best_cost $cost
        }
    }
    $inst swapMaster [[ord::get_db] findMaster $best]
    lassign [mean_arrivals $pins] slow fast
    list [expr {$slow - $slow_target}] [expr {$fast - $fast_target}]
}
