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
