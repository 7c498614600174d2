set failures 0
proc fail {message} {
    global failures
    puts "IR-LAYERS FAIL: $message"
    incr failures
}

# INPUTS
foreach name {DEF PLATFORM_DIR POWER_TABLE REPORT LIMITS BUMPS NET OUTPUT} {
    if {![info exists ::env($name)]} {
        puts "IR-LAYERS FAIL: $name is not given"
        exit 1
    }
}
foreach name {DEF POWER_TABLE REPORT LIMITS BUMPS} {
    if {![file isfile $::env($name)]} {
        puts "IR-LAYERS FAIL: $name $::env($name) does not exist"
        exit 1
    }
}
set net_name $::env(NET)
set step [expr {[info exists ::env(STEP)] ? $::env(STEP) : 0.05}]
source [file join [file dirname [info script]] read_layout.tcl]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set net [$block findNet $net_name]
if {$net eq "NULL"} {
    puts "IR-LAYERS FAIL: no net $net_name in $::env(DEF)"
    exit 1
}

# SIGN-OFF DROP
# The rail's worst drop and its place, from the sign-off run whose power table is read
set reader {
import json, re, sys
report = json.load(open(sys.argv[1]))
items = report.get("checks", {}).get("ir", {}).get("items", [])
for item in items:
    if item.get("name") == "drop/" + sys.argv[2]:
        found = re.match(r"([0-9.]+) % .*, ([0-9.]+) mV at (\S+) \(([0-9.]+), ([0-9.]+)\)", item.get("text", ""))
        if not found:
            sys.exit("unparsed drop item: " + item.get("text", ""))
        print(" ".join(found.groups()))
        sys.exit(0)
sys.exit("no item drop/" + sys.argv[2] + " in the ir check of " + sys.argv[1])
}
if {[catch {exec python3 -c $reader $::env(REPORT) $net_name} signoff_drop]} {
    puts "IR-LAYERS FAIL: [lindex [split $signoff_drop \n] end]"
    exit 1
}
lassign $signoff_drop signoff_pct signoff_mv signoff_place

# SHEET RESISTANCE
# The platform gives each routing layer's resistance per micron at its minimum width, and each cut's
# resistance. M8 and M9 have none there and take M7's sheet resistance.
set channel [open $platform/setRC.tcl]
set rc [read $channel]
close $channel
set ohms [dict create]
foreach line [split $rc \n] {
    if {[regexp {^set_layer_rc -layer (M\d) -resistance (\S+)} $line -> layer per_micron]} {
        set width [expr {[[$tech findLayer $layer] getWidth] / $unit}]
        dict set ohms $layer [expr {1000.0 * $per_micron * $width}]
    } elseif {[regexp {^set_layer_rc -via (V\d) -resistance (\S+)} $line -> layer per_cut]} {
        dict set ohms $layer [expr {1000.0 * $per_cut}]
    }
}
foreach layer {M8 M9} {
    dict set ohms $layer [dict get $ohms M7]
}
foreach layer {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6 V7 V8} {
    if {![dict exists $ohms $layer]} {
        puts "IR-LAYERS FAIL: no resistance for $layer in $platform/setRC.tcl"
        exit 1
    }
}
proc set_resistances {ohms layer scale} {
    dict for {name value} $ohms {
        [[ord::get_db_tech] findLayer $name] setResistance [expr {$name eq $layer ? $value * $scale : $value}]
    }
}

# SUPPLIES
foreach other [$block getNets] {
    if {[$other getSigType] eq "POWER"} {
        set_pdnsim_net_voltage -net [$other getName] -voltage 0.7
    } elseif {[$other getSigType] eq "GROUND"} {
        set_pdnsim_net_voltage -net [$other getName] -voltage 0.0
    }
}
set supply [expr {[$net getSigType] eq "POWER" ? 0.7 : 0.0}]

# CELL POWER
# The table names instances without the layout's escapes
set layout_names [dict create]
foreach inst [$block getInsts] {
    dict set layout_names [string map {\\ {}} [$inst getName]] [$inst getName]
}
set channel [open $::env(POWER_TABLE)]
gets $channel header
if {[split $header \t] ne {instance cell internal_w switching_w leakage_w total_w}} {
    puts "IR-LAYERS FAIL: unexpected columns in $::env(POWER_TABLE): $header"
    exit 1
}
set total_w 0.0
set powers [dict create]
while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
        puts "IR-LAYERS FAIL: unparsed line in $::env(POWER_TABLE): $line"
        exit 1
    }
    lassign $fields name cell
    set watts [lindex $fields 5]
    if {$watts == 0.0} continue
    if {![dict exists $layout_names $name]} {
        puts "IR-LAYERS FAIL: $name of the power table is not in the layout"
        exit 1
    }
    set name [dict get $layout_names $name]
    set_pdnsim_inst_power -inst $name -power $watts
    dict set powers $name $watts
    set total_w [expr {$total_w + $watts}]
}
close $channel

# SRAM ACCESS
# The specification's access power of each SRAM is added to its Liberty power, as for sign-off's drop
set reader {
import sys, tomllib
figures = tomllib.load(open(sys.argv[1], "rb")).get("power", {}).get("macro_mw")
if not figures:
    sys.exit("no [power] macro_mw in " + sys.argv[1])
for name, value in figures.items():
    print(name, value)
}
if {[catch {exec python3 -c $reader $::env(LIMITS)} macro_mw]} {
    puts "IR-LAYERS FAIL: [lindex [split $macro_mw \n] end]"
    exit 1
}
set macro_mw [string map {\n " "} $macro_mw]
set access_w 0.0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} continue
    if {![dict exists $macro_mw $master]} {
        puts "IR-LAYERS FAIL: no access power for the SRAM $master"
        exit 1
    }
    set name [$inst getName]
    set watts [expr {1e-3 * [dict get $macro_mw $master] + ([dict exists $powers $name] ? [dict get $powers $name] : 0.0)}]
    set_pdnsim_inst_power -inst $name -power $watts
    dict set powers $name $watts
    set access_w [expr {$access_w + 1e-3 * [dict get $macro_mw $master]}]
}
set total_w [expr {$total_w + $access_w}]
puts [format "Cell power: %.1f mW on %d cells, SRAM access %.1f mW among it" [expr {1000.0 * $total_w}] [dict size $powers] [expr {1000.0 * $access_w}]]

# SOURCES
# Each bump feeds the rail at its points on the M9 straps, each a square as wide as its strap
set channel [open $::env(BUMPS)]
set text [read $channel]
close $channel
if {![regexp "sources\\.$net_name = \\\[(.*?)\\n\\\]" $text -> listed]} {
    puts "IR-LAYERS FAIL: no sources.$net_name in $::env(BUMPS)"
    exit 1
}
set points [regexp -all -inline {\["(M\d)", ([0-9.]+), ([0-9.]+)\]} $listed]
if {![llength $points]} {
    puts "IR-LAYERS FAIL: no source points under sources.$net_name"
    exit 1
}
set straps {}
foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
        if {![$box isVia]} {
            lappend straps [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
set port [odb::dbBTerm_create $net ${net_name}_source]
set pin [odb::dbBPin_create $port]
foreach {match layer x y} $points {
    set x [expr {round($x * $unit)}]
    set y [expr {round($y * $unit)}]
    set half 0
    foreach strap $straps {
        lassign $strap strap_layer left bottom right top
        if {$strap_layer eq $layer && $x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
            set half [expr {min($right - $left, $top - $bottom) / 2}]
            break
        }
    }
    if {!$half} {
        puts "IR-LAYERS FAIL: the source point ($x, $y) lies on no $layer strap of $net_name"
        exit 1
    }
    odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
}
$pin setPlacementStatus FIRM
puts "Sources: [expr {[llength $points] / 4}] points on $net_name"

# SOLVE
# Drop at every cell pin of the rail, in mV, keyed by instance
proc solve {net_name supply file} {
    analyze_power_grid -net $net_name -voltage_file $file
    set channel [open $file]
    gets $channel
    set drops [dict create]
    while {[gets $channel line] >= 0} {
        lassign [split $line ,] inst terminal layer x y volts
        set drop [expr {1000.0 * abs($volts - $supply)}]
        if {![dict exists $drops $inst] || $drop > [lindex [dict get $drops $inst] 0]} {
            dict set drops $inst [list $drop $x $y]
        }
    }
    close $channel
    return $drops
}
file mkdir $::env(OUTPUT)
set_resistances $ohms "" 1.0
set base [solve $net_name $supply $::env(OUTPUT)/$net_name.base.csv]

# WORST POINTS
# The worst pin of a cell that draws current, and the worst such pin at least 10 um from it. A fill
# cell beside it can read the same drop.
set ranked [lsort -real -decreasing -index 1 [lmap {inst value} $base {
    expr {[dict exists $powers $inst] ? [list $inst [lindex $value 0] [lindex $value 1] [lindex $value 2]] : [continue]}
}]]
set worst [lindex $ranked 0]
lassign $worst worst_inst worst_mv worst_x worst_y
set second ""
foreach entry $ranked {
    lassign $entry inst mv x y
    if {hypot($x - $worst_x, $y - $worst_y) >= 10.0} {
        set second $entry
        break
    }
}
puts [format "Worst drop: %.2f mV at %s (%.1f, %.1f); sign-off read %.2f mV at %s" $worst_mv $worst_inst $worst_x $worst_y $signoff_mv $signoff_place]
if {abs($worst_mv - $signoff_mv) > 0.01 * $signoff_mv} {
    fail [format "the solve gives %.2f mV, sign-off %.2f mV" $worst_mv $signoff_mv]
}
if {$worst_inst ne $signoff_place} {
    fail "the worst pin is on $worst_inst, sign-off's on $signoff_place"
}

# LAYER SPLIT
# The drop is proportional to the resistances at fixed cell currents, so it is the sum over layers
# of each layer's resistance times the drop's derivative by it. Each layer's share is taken from two
# solves, with that layer's resistance raised and lowered by STEP (a central difference). A raise
# alone read every share low, since the current turns away from a layer made worse: on release
# 1.3's layout the shares at the worst VDD point summed to 96.7% of the drop.
# LAYERS may name fewer, or none for the drop alone
set layers {M9 V8 M8 V7 M7 V6 M6 V5 M5 V4 M4 V3 M3 V2 M2 V1 M1}
if {[info exists ::env(LAYERS)]} {
    set layers $::env(LAYERS)
}
set shares [dict create]
foreach layer $layers {
    set_resistances $ohms $layer [expr {1.0 + $step}]
    set raised [solve $net_name $supply $::env(OUTPUT)/$net_name.raised.csv]
    set_resistances $ohms $layer [expr {1.0 - $step}]
    set lowered [solve $net_name $supply $::env(OUTPUT)/$net_name.raised.csv]
    foreach point [list $worst $second] {
        set inst [lindex $point 0]
        set rise [lindex [dict get $raised $inst] 0]
        set fall [lindex [dict get $lowered $inst] 0]
        dict set shares $inst $layer [expr {($rise - $fall) / (2.0 * $step)}]
    }
    puts [format "Layer %s: %.3f mV at %s" $layer [dict get $shares $worst_inst $layer] $worst_inst]
}
set_resistances $ohms "" 1.0
file delete $::env(OUTPUT)/$net_name.raised.csv

# CURRENT NEARBY
proc nearby {powers x y radius} {
    set block [ord::get_db_block]
    set unit [expr {double([$block getDbUnitsPerMicron])}]
    set total 0.0
    set cells {}
    dict for {name watts} $powers {
        set box [[$block findInst $name] getBBox]
        set cx [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
        set cy [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
        if {hypot($cx - $x, $cy - $y) > $radius} continue
        set total [expr {$total + $watts}]
        lappend cells [list $name [[[$block findInst $name] getMaster] getName] $watts]
    }
    list $total [lrange [lsort -real -decreasing -index 2 $cells] 0 4]
}

# REPORT
set table [open $::env(OUTPUT)/$net_name.layers.tsv w]
puts $table "point\tinstance\tx_um\ty_um\tdrop_mv\tlayer\tlayer_mv"
set rank 0
foreach point [list $worst $second] {
    incr rank
    lassign $point inst mv x y
    set sum 0.0
    puts [format "\n%s point %d: %s at (%.1f, %.1f), %.2f mV" $net_name $rank $inst $x $y $mv]
    puts [format "  %-6s %8s %7s" layer mV share]
    foreach layer $layers {
        set part [dict get $shares $inst $layer]
        set sum [expr {$sum + $part}]
        puts [format "  %-6s %8.3f %6.1f%%" $layer $part [expr {100.0 * $part / $mv}]]
        puts $table [join [list $rank $inst $x $y [format %.3f $mv] $layer [format %.4f $part]] \t]
    }
    puts [format "  %-6s %8.3f %6.1f%%" sum $sum [expr {100.0 * $sum / $mv}]]
    if {[llength $layers] == 17 && abs($sum - $mv) > 0.03 * $mv} {
        fail [format "the layer shares at %s add up to %.2f mV, not %.2f mV" $inst $sum $mv]
    }
    lassign [nearby $powers $x $y 10.0] watts cells
    puts [format "  cells within 10 um: %.2f mA (%.3f mW)" [expr {1000.0 * $watts / 0.7}] [expr {1000.0 * $watts}]]
    foreach cell $cells {
        lassign $cell name master cell_watts
        puts [format "    %-40s %-24s %.3f mA" $name $master [expr {1000.0 * $cell_watts / 0.7}]]
    }
}
close $table

if {$failures} {
    puts "IR-LAYERS FAIL: $failures failures"
    exit 1
}
puts "IR-LAYERS PASS: $net_name at its two worst points, split over [llength $layers] layers"
