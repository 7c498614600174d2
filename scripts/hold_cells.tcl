source [file join [file dirname [info script]] power_common.tcl]

set failures 0
proc fail {message} {
    global failures
    puts "HOLD-CELLS FAIL: $message"
    incr failures
}

if {![info exists ::env(DATABASE)] || ![file isfile $::env(DATABASE)]} {
    puts "HOLD-CELLS FAIL: DATABASE is not given or does not exist"
    exit 1
}
read_db $::env(DATABASE)
set block [ord::get_db_block]

# Registers that the input stream's pins reach through their port buffers
set capture [dict create]
foreach bterm [$block getBTerms] {
    if {![regexp {^s_axis_t(data|valid|last|user)} [$bterm getName]]} continue
    set pending [list [$bterm getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master]} {
                dict set capture [$inst getName] 1
            } elseif {[regexp {^(BUF|HB)} $master]} {
                lappend pending [output_net $inst]
            }
        }
    }
}
if {![dict size $capture]} {
    puts "HOLD-CELLS FAIL: no capture registers behind the input stream's pins"
    exit 1
}

# ENDPOINT CLASS
# A delay cell is counted for the first load past the delay cells that follow it
proc endpoint_class {inst} {
    global capture
    set pending [list [output_net $inst]]
    set seen 0
    while {[llength $pending] && $seen < 64} {
        incr seen
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]]} {
            return output_port
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            set master [$load getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[$master isBlock]} {
                return sram_input
            }
            if {[is_delay $load] || [regexp {^(BUF|HB)} [$master getName]]} {
                lappend pending [output_net $load]
                continue
            }
            if {[string match SDFH* [$master getName]]} {
                if {$pin eq "SI"} {
                    return scan_input
                }
                if {[dict exists $capture [$load getName]]} {
                    return stream_capture
                }
                return register
            }
            return logic
        }
    }
    return ""
}

set classes {sram_input stream_capture register scan_input output_port logic}
foreach kind [dict keys $delay_patterns] {
    foreach class $classes {
        set count($kind,$class) 0
    }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set kind [delay_kind $name]
    if {$kind eq ""} continue
    set class [endpoint_class $inst]
    if {$class eq ""} {
        fail "$name reaches no endpoint"
        continue
    }
    incr count($kind,$class)
}

puts "\nHOLD DELAY CELLS BY ENDPOINT CLASS"
puts [format "%-16s %9s %9s" class flow eco]
set totals [dict create flow 0 eco 0]
foreach class $classes {
    puts [format "%-16s %9d %9d" $class $count(flow,$class) $count(eco,$class)]
    dict incr totals flow $count(flow,$class)
    dict incr totals eco $count(eco,$class)
}
puts [format "%-16s %9d %9d" total [dict get $totals flow] [dict get $totals eco]]
if {[dict get $totals flow] == 0} {
    fail "no hold delay cells of the flow found: the names may have changed"
}
if {[info exists ::env(LIMIT)] && [dict get $totals flow] + [dict get $totals eco] > $::env(LIMIT)} {
    fail "[expr {[dict get $totals flow] + [dict get $totals eco]}] hold delay cells in all, above $::env(LIMIT)"
}

# CLOCK CLASS OF EACH REGISTER
# A register's clock pin is traced up through the tree's buffers to the first region-level cell or logic
# clock gate: a region driver (free), the capture registers' driver (capture), a clone of one of the
# region-level gates (gated, by gate) or a clone of the array's gate (array). The APB registers reach
# the pclk port.
source [file join [file dirname [info script]] .. flow clock_classes.tcl]
set gate_of [dict create]
dict for {gate name} $::region_gates {
    dict set gate_of $name $gate
}
set array_gate [dict get $::logic_gates array]

proc is_register {master} {
    regexp {^(SDF|DFF|ASYNC_DFF|DHL|DLL)} [$master getName]
}

proc clock_class {inst} {
    global gate_of array_gate
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [expr {[$bterm getName] eq "pclk" ? "pclk" : ""}]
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
        set name [$driver getName]
        regsub {_clone_\d+$} $name {} original
        if {[regexp {^clock_region_\d+$} $name]} {
            return free
        } elseif {$name eq "clock_region_capture"} {
            return capture
        } elseif {[dict exists $gate_of $original]} {
            return gated:[dict get $gate_of $original]
        } elseif {$original eq $array_gate} {
            return array
        } elseif {![regexp {^(BUF|HB|INV|CKINV)} [[$driver getMaster] getName]]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

set classified 1
if {[$block findNet clk] eq "NULL"} {
    fail "no clock net clk in $::env(DATABASE)"
    set classified 0
} elseif {![llength [lmap inst [$block getInsts] { expr {[string match clock_region_* [$inst getName]] ? 1 : [continue]} }]]} {
    fail "no region drivers clock_region_N in $::env(DATABASE): the clock tree is not built"
    set classified 0
}
set register_class [dict create]
set unclassified {}
if {$classified} {
    foreach inst [$block getInsts] {
        if {![is_register [$inst getMaster]]} continue
        set class [clock_class $inst]
        if {$class eq ""} {
            lappend unclassified [plain_name $inst]
        }
        dict set register_class [plain_name $inst] $class
    }
}
if {[llength $unclassified]} {
    fail "[llength $unclassified] registers of no clock class, such as [join [lrange $unclassified 0 2] {, }]"
    set classified 0
}

# PATHS THROUGH EACH HOLD CELL
# Endpoints past the cell through any logic, and launches before it. test_mode is held constant in
# every mode, so it launches nothing.
proc path_endpoints {inst} {
    set found {}
    set pending [list [output_net $inst]]
    set seen [dict create]
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            lappend found [list [$bterm getName] port "" ""]
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            set master [$load getMaster]
            set pin [[$iterm getMTerm] getName]
            set name [plain_name $load]/$pin
            if {[$master isBlock]} {
                lappend found [list $name sram "" $pin]
            } elseif {[is_register $master]} {
                lappend found [list $name register [plain_name $load] $pin]
            } elseif {[string match ICG* [$master getName]]} {
                lappend found [list $name gate "" $pin]
            } else {
                foreach output [$load getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return [lsort -unique $found]
}

proc path_launches {inst} {
    set registers [dict create]
    set others [dict create]
    set pending [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]} }]
    set seen [dict create]
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] ne "test_mode"} {
                dict set others [$bterm getName] port
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            set master [$driver getMaster]
            if {[$master isBlock]} {
                dict set others [plain_name $driver] sram
            } elseif {[is_register $master]} {
                dict set registers [plain_name $driver] 1
            } elseif {[string match ICG* [$master getName]]} {
                dict set others [plain_name $driver] gate
            } elseif {![string match TIE* [$master getName]]} {
                foreach input [$driver getITerms] {
                    if {[$input isInputSignal]} {
                        lappend pending [$input getNet]
                    }
                }
            }
        }
    }
    list [dict keys $registers] $others
}

# SIGN-OFF HOLD TIMING
# Worst hold slack and its startpoint at each register and SRAM data pin, from hold_estimate.tcl on the
# layout with sign-off's extraction
set timing [dict create]
if {[info exists ::env(TIMING)] && $::env(TIMING) ne ""} {
    if {![file isfile $::env(TIMING)]} {
        fail "TIMING $::env(TIMING) does not exist"
        set classified 0
    } else {
        set file [open $::env(TIMING)]
        set lines [split [string trimright [read $file] \n] \n]
        close $file
        if {[lindex $lines 0] ne "endpoint\thold_slack_ps\tstartpoint"} {
            fail "$::env(TIMING) does not begin with the header endpoint hold_slack_ps startpoint"
            set classified 0
        }
        set number 1
        foreach line [lrange $lines 1 end] {
            incr number
            set fields [split $line \t]
            if {[llength $fields] != 3 || ![string is double -strict [lindex $fields 1]]} {
                fail "$::env(TIMING) line $number does not parse: $line"
                set classified 0
                continue
            }
            dict set timing [lindex $fields 0] [lrange $fields 1 2]
        }
        if {![dict size $timing]} {
            fail "$::env(TIMING) holds no endpoints"
            set classified 0
        }
    }
}

# PATH CLASS
# A register-to-register path goes by the clock classes of its launch and capture registers. A
# register's path to itself (the hold loop of an enabled register) has no skew and is left out. Where
# the launches are of several classes, the startpoint of the endpoint's worst hold path in TIMING
# picks the launch when it is one of them.
set scan_ports {^(scan_in|scan_en)}
set resolved [dict create]
proc path_class {endpoint launch_registers launch_others} {
    global register_class capture_plain scan_ports timing resolved
    lassign $endpoint name kind register pin
    if {$kind eq "sram"} {
        return sram_input
    }
    if {$kind ne "register"} {
        return rest
    }
    if {$pin in {SI SE}} {
        return scan
    }
    if {$pin ne "D"} {
        return rest
    }
    if {[dict exists $capture_plain $register]} {
        return capture
    }
    foreach {other kind} $launch_others {
        if {$kind eq "port" && [regexp $scan_ports $other]} {
            return scan
        }
    }
    set launches [lsearch -all -inline -exact -not $launch_registers $register]
    set classes [lsort -unique [lmap launch $launches { dict get $register_class $launch }]]
    if {([llength $classes] > 1 || [dict size $launch_others]) && [dict exists $timing $name]} {
        set start [lindex [dict get $timing $name] 1]
        regsub {/[^/]*$} $start {} start_register
        if {$start_register in $launches} {
            set classes [list [dict get $register_class $start_register]]
            set launch_others {}
            dict set resolved $name 1
        } elseif {[dict exists $launch_others $start]} {
            return rest
        }
    }
    if {[dict size $launch_others] || ![llength $classes]} {
        return rest
    }
    if {[llength $classes] > 1} {
        return several_launch_classes
    }
    set launch [lindex $classes 0]
    set capture [dict get $register_class $register]
    if {"pclk" in [list $launch $capture]} {
        return rest
    }
    if {"array" in [list $launch $capture]} {
        return array
    }
    if {$launch eq "capture"} {
        return capture_to_core
    }
    if {$launch eq "free"} {
        return [expr {$capture eq "free" ? "free_to_free" : "free_to_gated"}]
    }
    if {$capture eq "free"} {
        return gated_to_free
    }
    return [expr {$launch eq $capture ? "gated_same_gate" : "gated_other_gate"}]
}

if {$classified} {
    set capture_plain [dict create]
    foreach name [dict keys $capture] {
        dict set capture_plain [string map {\\ {}} $name] 1
    }
    set path_classes {capture sram_input scan free_to_free free_to_gated gated_to_free gated_same_gate
                      gated_other_gate capture_to_core array several_launch_classes rest mixed}
    foreach class $path_classes {
        set cells($class) 0
    }
    set endpoint_classes [dict create]
    set endpoint_kinds [dict create]
    set delay_count 0
    foreach inst [$block getInsts] {
        if {![is_delay $inst]} continue
        incr delay_count
        set endpoints [path_endpoints $inst]
        if {![llength $endpoints]} {
            fail "[plain_name $inst] delays no endpoint"
            continue
        }
        lassign [path_launches $inst] launch_registers launch_others
        set classes {}
        foreach endpoint $endpoints {
            set class [path_class $endpoint $launch_registers $launch_others]
            lappend classes $class
            dict lappend endpoint_classes [lindex $endpoint 0] $class
            dict set endpoint_kinds [lindex $endpoint 0] [lrange $endpoint 1 end]
        }
        set classes [lsort -unique $classes]
        incr cells([expr {[llength $classes] == 1 ? [lindex $classes 0] : "mixed"}])
    }

    # An endpoint delayed by cells on paths of different classes is mixed too
    foreach class $path_classes {
        set endpoints_of($class) {}
    }
    dict for {endpoint classes} $endpoint_classes {
        set classes [lsort -unique $classes]
        set class [expr {[llength $classes] == 1 ? [lindex $classes 0] : "mixed"}]
        dict set endpoint_classes $endpoint $class
        lappend endpoints_of($class) $endpoint
    }

    # Slack at the register and SRAM data pins; scan enables, ports and gate enables are not in TIMING
    set untimed {}
    if {[dict size $timing]} {
        dict for {endpoint kind} $endpoint_kinds {
            lassign $kind type register pin
            if {($type eq "register" && $pin in {D SI} || $type eq "sram") && ![dict exists $timing $endpoint]} {
                lappend untimed $endpoint
            }
        }
        if {[llength $untimed]} {
            fail "[llength $untimed] delayed endpoints are not in $::env(TIMING), such as [join [lrange $untimed 0 2] {, }]"
        }
    }

    puts "\nHOLD DELAY CELLS BY PATH CLASS"
    puts "A cell whose endpoints are of different classes counts as mixed, and so does an endpoint whose cells are."
    if {[dict size $timing]} {
        puts "Sign-off hold slack at FF at the endpoints, from $::env(TIMING); the launch of [dict size $resolved] endpoints taken from their worst path."
        puts [format "%-24s %7s %9s %9s %9s" class cells endpoints worst_ps mean_ps]
    } else {
        puts [format "%-24s %7s %9s" class cells endpoints]
    }
    set total 0
    foreach class $path_classes {
        incr total $cells($class)
        set line [format "%-24s %7d %9d" $class $cells($class) [llength $endpoints_of($class)]]
        if {[dict size $timing]} {
            set slacks [lmap endpoint $endpoints_of($class) { expr {[dict exists $timing $endpoint] ? [lindex [dict get $timing $endpoint] 0] : [continue]} }]
            if {[llength $slacks]} {
                append line [format " %9.2f %9.2f" [tcl::mathfunc::min {*}$slacks] [expr {[tcl::mathop::+ {*}$slacks] / [llength $slacks]}]]
            } else {
                append line [format " %9s %9s" - -]
            }
        }
        puts $line
    }
    puts [format "%-24s %7d %9d" total $total [dict size $endpoint_classes]]
    puts "capture_to_core paths start at the capture registers. rest holds ports (the resets among them), the pclk"
    puts "domain, SRAM outputs and gate enables."
    if {$total != $delay_count} {
        fail "the classes hold $total cells, not the $delay_count hold delay cells"
    }

    if {[info exists ::env(OUTPUT)] && $::env(OUTPUT) ne ""} {
        set output [open $::env(OUTPUT) w]
        puts $output "endpoint\tclass"
        foreach endpoint [lsort [dict keys $endpoint_classes]] {
            puts $output "$endpoint\t[dict get $endpoint_classes $endpoint]"
        }
        close $output
        puts "Endpoint classes written to $::env(OUTPUT)"
    }
}

if {$failures} {
    puts "HOLD-CELLS FAIL: $failures failures"
    exit 1
}
puts "HOLD-CELLS PASS"
