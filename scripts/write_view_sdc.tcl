# Both corners stay loaded, so that each port budget's reference register is the one nearest the
# mean clock arrival at every corner, as sign-off finds it one corner at a time
set corners {SS FF}
define_corners {*}$corners
foreach corner $corners {
    foreach library $::env(LIBERTY_$corner) {
        read_liberty -corner $corner $library
    }
}
read_verilog $::env(NETLIST)
link_design aspp_head
foreach corner $corners {
    read_spef -corner $corner $::env(SPEF_$corner)
}

# EXCEPTION REASONS
# Each exception call is recorded with the comment above it in the project SDC. The SDC is sourced
# rather than read with read_sdc, because only a sourced file tells the line of each call.
namespace eval ::reasons {
    variable commands {set_case_analysis set_false_path set_max_delay set_min_delay set_multicycle_path
                       set_disable_timing set_clock_groups set_clock_sense set_data_check}
    variable calls {}
    variable sdc [file normalize $::env(SDC)]
    variable lines [split [read [set stream [open $sdc]]] \n]
    close $stream
}

proc ::reasons::comment {line} {
    variable lines
    set text {}
    for {set index [expr {$line - 2}]} {$index >= 0} {incr index -1} {
        set above [string trim [lindex $lines $index]]
        if {![string match #* $above]} break
        set text [linsert $text 0 [string trim [string range $above 1 end]]]
    }
    if {![llength $text] && [regexp {;\s*#\s*(.*)$} [lindex $lines $line-1] -> after]} {
        set text [list $after]
    }
    return $text
}

# Object lists become names marked with @, so that calls and written lines compare alike
proc ::reasons::names {word} {
    set flat $word
    while {[set inner [concat {*}$flat]] ne $flat} {
        set flat $inner
    }
    if {![llength $flat] || [lsearch -not -glob $flat @*] >= 0} {
        return ""
    }
    lsort -unique [lmap name $flat { string map {\\ {}} [string range $name 1 end] }]
}

proc ::reasons::parse {words} {
    set flags {}
    set values {}
    set objects [dict create]
    for {set index 0} {$index < [llength $words]} {incr index} {
        set word [lindex $words $index]
        if {[string match -* $word] && ![string is double -strict $word]} {
            set names [names [lindex $words $index+1]]
            if {$names ne ""} {
                dict set objects $word $names
                incr index
            } else {
                lappend flags $word
            }
        } elseif {[set names [names $word]] ne ""} {
            dict set objects positional $names
        } elseif {[string is double -strict $word]} {
            lappend values [format %.4f $word]
        } else {
            lappend values $word
        }
    }
    list [lsort $flags] [lsort $values] $objects
}

proc ::reasons::marked {word} {
    set handles [regexp -all -inline {_[0-9a-f]+_p_[A-Za-z]+} $word]
    if {![llength $handles] || [llength $handles] != [llength $word]} {
        return $word
    }
    lmap handle $handles {
        if {[catch {get_full_name $handle} name]} {
            set name [get_name $handle]
        }
        string cat @ $name
    }
}

proc ::reasons::record {command words} {
    variable calls
    variable sdc
    for {set level [info frame]} {$level > 0} {incr level -1} {
        set frame [info frame $level]
        if {[dict get $frame type] eq "source" && [file normalize [dict get $frame file]] eq $sdc} {
            set line [dict get $frame line]
            lappend calls [list $command [parse [lmap word $words { marked $word }]] [comment $line] $line]
            return
        }
    }
}

# OpenSTA reads the command text of each frame as a list, so the wrapper's lines must be lists
foreach command $::reasons::commands {
    rename ::$command ::reasons::original_$command
    proc ::$command {args} [format {
        ::reasons::record %1$s $args
        uplevel 1 [linsert $args 0 ::reasons::original_%1$s]
    } $command]
}

# CONSTRAINTS
set ::env(SIGNOFF_MODE) $::env(MODE)
set ::clock_tree_built 1
source $::env(SDC)
write_sdc -no_timestamp $::env(OUTPUT).flat

# REASONS INTO THE FLAT FILE
# Written lines are parsed in an interpreter of their own, where object queries return marked names
set parser [interp create]
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    $parser eval [list proc $query {args} {lmap name [concat {*}$args] { string cat @ $name }}]
}
foreach command $::reasons::commands {
    $parser eval [list proc $command {args} {return $args}]
}

proc ::reasons::matches {written call} {
    lassign $written flags values objects
    lassign $call call_flags call_values call_objects
    if {$flags ne $call_flags || $values ne $call_values} {
        return 0
    }
    if {[lsort [dict keys $objects]] ne [lsort [dict keys $call_objects]]} {
        return 0
    }
    dict for {option names} $objects {
        set known [dict get $call_objects $option]
        foreach name $names {
            if {$name ni $known} {
                return 0
            }
        }
    }
    return 1
}

set input [open $::env(OUTPUT).flat]
set output [open $::env(OUTPUT) w]
set text ""
set annotated 0
set failures 0
while {[gets $input line] >= 0} {
    append text $line \n
    if {![info complete $text] || [string index $line end] eq "\\"} continue
    regexp {^\s*(\S*)} $text -> command
    if {$command in $::reasons::commands} {
        set written [::reasons::parse [$parser eval $text]]
        set found {}
        foreach call $::reasons::calls {
            if {[lindex $call 0] eq $command && [::reasons::matches $written [lindex $call 1]]} {
                lappend found $call
            }
        }
        set reasons [lsort -unique [lmap call $found { lindex $call 2 }]]
        set lines [lmap call $found { lindex $call 3 }]
        if {![llength $found]} {
            puts "SDC-VIEW FAIL: no project line matches [string range $text 0 120]"
            incr failures
        } elseif {[llength $reasons] != 1} {
            puts "SDC-VIEW FAIL: project lines $lines give different reasons for [string range $text 0 120]"
            incr failures
        } elseif {![llength [lindex $reasons 0]]} {
            puts "SDC-VIEW FAIL: no comment at project line $lines for [string range $text 0 120]"
            incr failures
        } else {
            foreach reason [lindex $reasons 0] {
                puts $output "# $reason"
            }
            incr annotated
        }
    }
    puts -nonewline $output $text
    set text ""
}
close $input
close $output
file delete $::env(OUTPUT).flat
interp delete $parser

if {$failures} {
    puts "SDC-VIEW FAIL: $failures exceptions without a reason in $::env(OUTPUT)"
    exit 1
}
puts "SDC-VIEW: $::env(MODE) written with reasons on $annotated exceptions from [llength $::reasons::calls] project lines"
