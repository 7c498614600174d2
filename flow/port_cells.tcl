# PORT BUFFERS
# Every port keeps a buffer of its own between the pin and the logic. The placer's port buffers are
# set dont_touch with their port nets, since setup repair would otherwise take some of them out and
# hold repair would put its delays on the port net beside them. Ports that got none, the scan outputs
# that are constant in the flow's mode among them, get one here. Clock ports keep their tree.
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set port_buffer_cell BUFx4_ASAP7_75t_L

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

proc is_buffer {inst} {
    regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

set kept 0
set inserted 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || $name in $clock_ports} continue
    set iterms [$net getITerms]
    if {![llength $iterms]} continue

    if {[$bterm getIoType] eq "INPUT"} {
        set buffered [expr {[llength $iterms] == 1 && [is_buffer [[lindex $iterms 0] getInst]]}]
    } else {
        set drivers [lmap iterm $iterms { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
        set buffered [expr {[llength $iterms] == 1 && [llength $drivers] == 1 && [is_buffer [[lindex $drivers 0] getInst]]}]
    }

    if {$buffered} {
        set buffer [[lindex $iterms 0] getInst]
        incr kept
    } else {
        set box [$bterm getBBox]
        set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]]
        set buffer_name [string map {[ _ ] _} $name]_buffer
        set buffer [insert_buffer -buffer_cell $port_buffer_cell -net [get_nets [$net getName]] -location $location \
                        -buffer_name $buffer_name -net_name ${buffer_name}_net]
        set buffer [$block findInst [get_full_name $buffer]]
        incr inserted
    }
    $buffer setDoNotTouch 1
    [$bterm getNet] setDoNotTouch 1
}
puts "Port buffers: $kept kept, $inserted inserted."

# STREAM PORTS
# The stream buffers move to their pins on the west and east edges, and each input's capture
# register beside its buffer, so that the registers stay within the stream's short budget of the
# pins. Global placement had pulled a few of them over 100 um inwards, towards their loads.
set core [$block getCoreArea]
set offset [expr {round(1.0 * $unit)}]
set register_offset [expr {round(3.0 * $unit)}]
set moved 0
foreach bterm [$block getBTerms] {
    if {![regexp {^(s|m)_axis_} [$bterm getName]]} continue
    set box [$bterm getBBox]
    set y [$box yMin]
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "INPUT"} {
        set buffer [[lindex [$net getITerms] 0] getInst]
    } else {
        set buffer [[lindex [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] getInst]
    }
    if {[$box xMin] <= [$core xMin]} {
        $buffer setLocation [expr {[$core xMin] + $offset}] $y
    } else {
        $buffer setLocation [expr {[$core xMax] - $offset - [[$buffer getMaster] getWidth]}] $y
    }
    incr moved

    if {[$bterm getIoType] ne "INPUT"} continue
    set loads [lmap iterm [[[$buffer findITerm Y] getNet] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] != 1} continue
    set register [[lindex $loads 0] getInst]
    if {![string match SDFH* [[$register getMaster] getName]]} continue
    $register setLocation [expr {[$core xMin] + $register_offset}] $y
    incr moved
}
puts "Stream ports: $moved buffers and capture registers moved to their pins."

# STREAM OUTPUT REGISTERS
# TREADY, TVALID and the output stream come straight from registers, through an inverter where the
# scan flop's inverted output needs one. Each register goes next to its port buffer.
proc net_driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

set moved 0
foreach bterm [$block getBTerms] {
    if {![regexp {^(s|m)_axis_} [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} continue
    set buffer [net_driver_inst [$bterm getNet]]
    lassign [$buffer getLocation] x y
    set cells {}
    set driver [net_driver_inst [[$buffer findITerm A] getNet]]
    if {$driver ne "" && [string match INV* [[$driver getMaster] getName]]} {
        lappend cells $driver
        set driver [net_driver_inst [[$driver findITerm A] getNet]]
    }
    if {$driver eq "" || ![string match SDFH* [[$driver getMaster] getName]]} continue
    lappend cells $driver
    set step [expr {round(2.0 * $unit)}]
    foreach cell $cells {
        if {$x > [$core xMin] + $offset} {
            set x [expr {$x - $step - [[$cell getMaster] getWidth]}]
        } else {
            set x [expr {$x + $step + [[$buffer getMaster] getWidth]}]
        }
        $cell setLocation $x $y
        incr moved
    }
}
puts "Stream outputs: $moved registers and inverters moved to their port buffers."
