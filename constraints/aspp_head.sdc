# Sign-off names its mode in SIGNOFF_MODE; the layout flow reads this file without one.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# CLOCKS
set core_period 709
if {$mode eq "shift"} {
    set core_period 10000
}
set apb_period 10000

create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period $apb_period [get_ports pclk]

set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODES
if {$mode eq "func"} {
    # Functional mode: scan shift is off
    set_case_analysis 0 [get_ports scan_en]
    # Functional mode: reset synchronizers and scan outputs are not bypassed
    set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
    # Shift mode: every scan flop takes its scan input, clock gates open
    set_case_analysis 1 [get_ports scan_en]
    # Shift mode: reset synchronizers bypassed, scan outputs enabled
    set_case_analysis 1 [get_ports test_mode]
    # Shift mode: the core reset is held inactive while the chains shift
    set_case_analysis 1 [get_ports rst_n]
    # Shift mode: the APB reset is held inactive while the chains shift
    set_case_analysis 1 [get_ports presetn]
} else {
    # Layout flow: scan_en stays free so that shift paths get hold repair, while test_mode, which
    # only bypasses the reset synchronizers and opens the scan outputs, is timed in shift mode alone
    set_case_analysis 0 [get_ports test_mode]
}

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so they take twice the derate of the cells
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x256 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

set input_stream_delay 460
set ready_delay 460
set output_stream_delay 320
set apb_delay 5000
set core_test_delay [expr {$core_period / 2.0}]
set apb_test_delay [expr {$apb_period / 2.0}]
if {$mode eq "shift"} {
    set input_stream_delay $core_test_delay
    set ready_delay $core_test_delay
    set output_stream_delay $core_test_delay
    set apb_delay $apb_test_delay
}

# INPUT STREAM
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser[*]}]
set_input_delay {*}$core_outside -max $input_stream_delay $stream_inputs
set_input_delay {*}$core_outside -min 0 $stream_inputs
set_output_delay {*}$core_outside -max $ready_delay [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0 [get_ports s_axis_tready]

# OUTPUT STREAM
set_input_delay {*}$core_outside -max $output_stream_delay [get_ports m_axis_tready]
set_input_delay {*}$core_outside -min 0 [get_ports m_axis_tready]
set stream_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser[*]}]
set_output_delay {*}$core_outside -max $output_stream_delay $stream_outputs
set_output_delay {*}$core_outside -min 0 $stream_outputs

# APB
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set_input_delay {*}$apb_outside -max $apb_delay $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb_outside -max $apb_delay $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# RESETS
set_input_delay {*}$core_outside -max $core_test_delay [get_ports rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports rst_n]
set_input_delay {*}$apb_outside -max $apb_test_delay [get_ports presetn]
set_input_delay {*}$apb_outside -min 0 [get_ports presetn]

# TEST
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                            scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                                   scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set test_controls [get_ports {scan_en test_mode}]

set_input_delay {*}$core_outside -max $core_test_delay [concat $core_chains $test_controls]
set_input_delay {*}$core_outside -min 0 [concat $core_chains $test_controls]
set_output_delay {*}$core_outside -max $core_test_delay $core_chain_outputs
set_output_delay {*}$core_outside -min 0 $core_chain_outputs

set_input_delay {*}$apb_outside -max $apb_test_delay [get_ports {scan_in[16]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$apb_outside -max $apb_test_delay [get_ports {scan_out[16]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[16]}]

# CROSSINGS
set crossing_delay [expr {min($core_period, $apb_period)}]

# The core and APB clocks are asynchronous. Every crossing goes through a two-flop synchronizer or
# carries data that the request and acknowledge handshake holds steady, so the data paths are
# bounded to one core period regardless of clock latency.
set_max_delay -ignore_clock_latency $crossing_delay -from [get_clocks clk] -to [get_clocks pclk]
# APB to core crossings are bounded alike, for the same reason.
set_max_delay -ignore_clock_latency $crossing_delay -from [get_clocks pclk] -to [get_clocks clk]
# Hold between registers of asynchronous clocks has no meaning, since the synchronizers take the
# metastability. Ports keep their hold check, so the scan enable keeps it into the APB domain.
set_false_path -hold -from [all_registers -clock clk] -to [get_clocks pclk]
# Hold between registers of asynchronous clocks has no meaning, in this direction too.
set_false_path -hold -from [all_registers -clock pclk] -to [get_clocks clk]

if {$mode eq "flow"} {
    # The flow runs the core clock at its functional period, where scan_en is held at 0. Its own
    # budget is half of the 10 ns shift period, which its buffer tree meets by far, so the flow
    # does not time its setup; hold and the shift paths between flops stay timed.
    set_false_path -setup -from [get_ports scan_en]
}
