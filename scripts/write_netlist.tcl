read_db $::env(DATABASE)

# Taps, fill and decaps have no signal pins and stay out of the netlist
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
