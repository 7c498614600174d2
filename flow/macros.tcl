set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($unit)}]
set core_bottom [expr {[$core yMin] / double($unit)}]
set core_right [expr {[$core xMax] / double($unit)}]
set core_top [expr {[$core yMax] / double($unit)}]
set site 0.054
set row 0.27

# MACROS BY UNIT AND BANK
set banks [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[regexp {^(u_line_buffer|u_weight_mem|u_row_store)\W+g_bank\\?\[(\d+)\\?\]} $name -> unit_name bank]} {
        dict set banks $unit_name$bank $inst
    } elseif {[regexp {^u_pool\W} $name]} {
        dict set banks u_pool $inst
    } else {
        error "Macro $name belongs to no unit of the floorplan."
    }
}
if {[dict size $banks] != 28} {
    error "Found [dict size $banks] of the 28 SRAMs."
}

# ROWS
# Facing pairs share one pin channel: the west macro is mirrored so that both pin edges face the
# channel, and read data ends face the middle band (MY and R0 in the north, R180 and MX in the south).
set north_pairs {
    {u_line_buffer0 u_line_buffer1} {u_line_buffer2 u_line_buffer3} {u_line_buffer4 u_line_buffer5}
    {u_line_buffer6 u_line_buffer7} {u_line_buffer8 u_line_buffer9} {u_weight_mem0 u_weight_mem1}
    {u_row_store0 u_pool}
}
set south_pairs {
    {u_line_buffer10 u_line_buffer11} {u_line_buffer12 u_line_buffer13} {u_line_buffer14 u_line_buffer15}
    {u_line_buffer16 u_line_buffer17} {u_line_buffer18 u_line_buffer19} {u_weight_mem2 u_weight_mem3}
    {u_row_store1 u_row_store2}
}

set channels {}
foreach {pairs orientations side} [list $north_pairs {MY R0} north $south_pairs {R180 MX} south] {
    set used 0.0
    foreach pair $pairs {
        foreach key $pair {
            set used [expr {$used + [[[dict get $banks $key] getMaster] getWidth] / double($unit)}]
        }
    }

    # The pin channels share out the row's free width; each macro edge is rounded up to a site.
    # Neighbouring pairs stand back to back a little apart, since their M4 supply stripes would
    # break the spacing rule where the macros abut.
    set back_gap 0.54
    set slack [expr {2 * [llength $pairs] * $site + ([llength $pairs] - 1) * $back_gap}]
    set channel [expr {floor(($core_right - $core_left - $used - $slack) / [llength $pairs] / $site) * $site}]

    set x $core_left
    foreach pair $pairs {
        foreach key $pair orientation $orientations {
            set inst [dict get $banks $key]
            set width [expr {[[$inst getMaster] getWidth] / double($unit)}]
            set height [expr {[[$inst getMaster] getHeight] / double($unit)}]
            if {$side eq "north"} {
                set y [expr {$core_bottom + floor(($core_top - $core_bottom - $height) / $row) * $row}]
            } else {
                set y $core_bottom
            }
            place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
            $inst setPlacementStatus FIRM
            if {$orientation eq [lindex $orientations 0]} {
                set channel_left [expr {$x + $width}]
                set x [expr {$x + $width + $channel}]
            } else {
                lappend channels [list $channel_left $y $x [expr {$y + $height}]]
                set x [expr {$x + $width + $back_gap}]
            }
            set x [expr {$core_left + ceil(($x - $core_left) / $site - 1e-6) * $site}]
        }
    }
    puts "The $side row has pin channels of $channel um."
}

# CHANNELS
# Soft blockages keep the placer's logic out of the pin channels, which stay free for the SRAM
# inputs' hold buffers and the routes that leave the pins
foreach box $channels {
    lassign $box left bottom right top
    set blockage [odb::dbBlockage_create $block [expr {round($left * $unit)}] [expr {round($bottom * $unit)}] \
                      [expr {round($right * $unit)}] [expr {round($top * $unit)}]]
    $blockage setSoft
}
