# SCAN FLOPS
# The scan flop of each size has the same data, clock and inverted output pins as the plain flop,
# plus a scan enable and a scan input; registers with an asynchronous reset stay as they are.
set block [ord::get_db_block]
set database [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> size flavour]} continue
    set scan_master [$database findMaster SDFHx${size}_ASAP7_75t_$flavour]

    set name [$inst getName]
    set location [$inst getLocation]
    set connections {}
    foreach pin {D CLK QN} {
        lappend connections $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    $scan_inst setLocation {*}$location
    foreach {pin net} $connections {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}
puts "Replaced $swapped flops by scan flops."

# Exceptions that named the replaced flops went with them, so the constraints are read again
read_sdc $::env(CONSTRAINTS_SDC)
