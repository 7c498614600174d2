read_lef $::env(TECH_LEF)
read_lef $::env(LEF)

set master [[ord::get_db] findMaster aspp_head]
if {$master eq "NULL"} {
    puts "READ-LEF FAIL: no macro aspp_head in $::env(LEF)"
    exit 1
}
set units [[ord::get_db_tech] getDbUnitsPerMicron]
puts [format "macro %s, class %s, %.3f x %.3f um" [$master getName] [$master getType] \
          [expr {double([$master getWidth]) / $units}] [expr {double([$master getHeight]) / $units}]]

# PINS
set failures 0
set signal_pins 0
set layers [dict create]
foreach mterm [$master getMTerms] {
    set shapes 0
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            dict incr layers "[$mterm getSigType] [[$box getTechLayer] getName]"
            incr shapes
        }
    }
    if {$shapes == 0} {
        puts "READ-LEF FAIL: pin [$mterm getName] has no shape"
        incr failures
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
        puts "supply pin [$mterm getName]: [$mterm getSigType], $shapes shapes"
    } else {
        incr signal_pins
    }
}
puts "signal pins: $signal_pins"
dict for {key count} $layers {
    puts "pin shapes, $key: $count"
}
foreach name {VDD VSS} {
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
        puts "READ-LEF FAIL: no $name pin"
        incr failures
        continue
    }
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] ni {M8 M9}} {
                puts "READ-LEF FAIL: $name has a shape on [[$box getTechLayer] getName]"
                incr failures
            }
        }
    }
}
# Port bits of the netlist, whose declarations come ahead of its first wire
set port_bits 0
set stream [open $::env(NETLIST)]
while {[gets $stream line] >= 0} {
    if {[regexp {^\s*wire\s} $line]} break
    if {[regexp {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?\S+\s*;} $line -> direction range high low]} {
        incr port_bits [expr {$range eq "" ? 1 : abs($high - $low) + 1}]
    }
}
close $stream
if {$signal_pins != $port_bits} {
    puts "READ-LEF FAIL: $signal_pins signal pins against $port_bits port bits in the netlist"
    incr failures
}

# BLOCKAGES
set blocked {}
foreach box [$master getObstructions] {
    lappend blocked [[$box getTechLayer] getName]
    puts [format "blockage %s: %.3f %.3f %.3f %.3f" [[$box getTechLayer] getName] [expr {double([$box xMin]) / $units}] \
              [expr {double([$box yMin]) / $units}] [expr {double([$box xMax]) / $units}] [expr {double([$box yMax]) / $units}]]
}
if {[lsort $blocked] ne {M1 M2 M3 M4 M5 M6 M7}} {
    puts "READ-LEF FAIL: blockages on [lsort $blocked], not on M1 to M7 alone"
    incr failures
}

if {$failures} {
    puts "READ-LEF FAIL: $failures faults"
    exit 1
}
puts "READ-LEF PASS"
