read_db $::env(DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# SUPPLY PINS
# The grid has no supply pins of its own, so the M8 and M9 straps become the VDD and VSS pins
# that a top joins its bumps or grid to. They exist only in this session.
set strap_layers {M8 M9}
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        puts "VIEWS FAIL: no $name net"
        exit 1
    }
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    set bpin [odb::dbBPin_create $bterm]
    $bpin setPlacementStatus FIRM
    set straps 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [$box getTechLayer]
            if {[$layer getName] ni $strap_layers} continue
            odb::dbBox_create $bpin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            incr straps
        }
    }
    if {$straps == 0} {
        puts "VIEWS FAIL: $name has no straps on $strap_layers"
        exit 1
    }
    puts "$name: $straps straps on $strap_layers"
}

# ABSTRACT
# The writer blocks every layer over the whole outline, implants and the strap layers included.
# Its blockage is replaced by one on M1 to M7 alone, over the outline rather than the core,
# because the pins' own wires cross the margin between core and die edge.
set abstract $::env(LEF).abstract
write_abstract_lef -bloat_occupied_layers $abstract
set stream [open $abstract]
set text [read $stream]
close $stream
file delete $abstract

set die [$block getDieArea]
set units [$block getDefUnits]
set outline [format "%.4f %.4f %.4f %.4f" [expr {double([$die xMin]) / $units}] [expr {double([$die yMin]) / $units}] \
                 [expr {double([$die xMax]) / $units}] [expr {double([$die yMax]) / $units}]]
set blockage "  OBS\n"
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    append blockage "    LAYER $layer ;\n      RECT $outline ;\n"
}
append blockage "  END\n"
if {![regsub {\n  OBS\n.*?\n  END\n} $text "\n$blockage" text]} {
    puts "VIEWS FAIL: no blockage section in the written abstract"
    exit 1
}
set stream [open $::env(LEF) w]
puts -nonewline $stream $text
close $stream

# NETLISTS
# Taps, fill and decaps have no signal pins and stay out of the plain netlist
set physical_masters {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signal_pins 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signal_pins
            }
        }
        if {$signal_pins == 0} {
            lappend physical_masters [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_masters $::env(NETLIST)
write_verilog -include_pwr_gnd $::env(POWER_NETLIST)
