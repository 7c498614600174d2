set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($unit)}]
set core_bottom [expr {[$core yMin] / double($unit)}]
set core_right [expr {[$core xMax] / double($unit)}]
set core_top [expr {[$core yMax] / double($unit)}]
set die [$block getDieArea]
set die_right [expr {[$die xMax] / double($unit)}]
set core_width [expr {$core_right - $core_left}]

# The middle band lies between the two macro rows, each 84 um tall
set macro_height 84.0
set band_bottom [expr {$core_bottom + $macro_height}]
set band_top [expr {$core_top - $macro_height}]
set band_middle [expr {($band_bottom + $band_top) / 2}]

# Places the ports in order along one edge at a fixed pitch, centred on a point, on the layer's track grid
proc place_row {names edge layer centre pitch track} {
    upvar die_right die_right
    set count [llength $names]
    set start [expr {$centre - ($count - 1) * $pitch / 2}]
    set index 0
    foreach name $names {
        set along [expr {round(($start + $index * $pitch - 0.012) / $track) * $track + 0.012}]
        switch $edge {
            west { place_pin -pin_name $name -layer $layer -location [list 0 $along] -force_to_die_boundary }
            east { place_pin -pin_name $name -layer $layer -location [list $die_right $along] -force_to_die_boundary }
            south { place_pin -pin_name $name -layer $layer -location [list $along 0] -force_to_die_boundary }
        }
        incr index
    }
}

proc bus {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

# INPUT STREAM, WEST EDGE
set input_stream [concat [bus s_axis_tdata 256] s_axis_tvalid s_axis_tlast [bus s_axis_tuser 3] s_axis_tready]
place_row $input_stream west M4 $band_middle 0.288 0.048

# OUTPUT STREAM, EAST EDGE
set output_stream [concat [bus m_axis_tdata 128] m_axis_tvalid m_axis_tlast [bus m_axis_tuser 3] m_axis_tready]
place_row $output_stream east M4 $band_middle 0.576 0.048

# APB, CLOCKS AND RESETS, SOUTH EDGE
# The APB bridge sits south of the centre; the core clock enters east of it, below the array
set apb [concat pclk presetn [bus apb_paddr 12] apb_psel apb_penable apb_pwrite [bus apb_pwdata 32] \
             [bus apb_pstrb 4] [bus apb_pprot 3] [bus apb_prdata 32] apb_pready apb_pslverr]
set apb_centre [expr {$core_left + 0.45 * $core_width}]
place_row $apb south M5 $apb_centre 0.384 0.048
set core_controls {rst_n clk scan_en test_mode}
place_row $core_controls south M5 [expr {$core_left + 0.62 * $core_width}] 1.92 0.048

# SCAN, SOUTH EDGE
# Each core chain covers one sixteenth of the width, so its ports sit at the foot of that strip,
# or beside the APB ports where the strip's foot falls among them
set apb_reach [expr {[llength $apb] * 0.384 / 2 + 4.0}]
for {set chain 0} {$chain < 16} {incr chain} {
    set foot [expr {$core_left + ($chain + 0.5) * $core_width / 16}]
    if {abs($foot - $apb_centre) < $apb_reach} {
        set foot [expr {$foot < $apb_centre ? $apb_centre - $apb_reach : $apb_centre + $apb_reach}]
    }
    place_row [list "scan_in\[$chain\]" "scan_out\[$chain\]"] south M5 $foot 0.96 0.048
}
place_row [list "scan_in\[16\]" "scan_out\[16\]"] south M5 [expr {$apb_centre - $apb_reach - 4.0}] 0.96 0.048
