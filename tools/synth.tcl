set netlist [lindex $argv 0]
set report_dir [lindex $argv 1]
set sources [lrange $argv 2 end]
set library_dir $::env(LIB_DIR)

set_thread_count $::env(THREADS)

# LIBRARIES
foreach vt {LVT RVT SLVT} {
    read_liberty $library_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $library_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $library_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $library_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $library_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $library_dir/fakeram_256x128.lib
read_liberty $library_dir/fakeram7_256x256.lib
read_liberty $library_dir/fakeram7_64x256.lib

# DFFHQx4 has no scan twin, and registers stay on LVT
set_dont_use {DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL}

# REGISTERS
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The reset synchronizers keep their borders, so their test-mode bypass stays a multiplexer of its
# own that case analysis can hold, instead of merging into the clock-gate enables and resets
set_keep_hierarchy -ports aspp_reset_sync

# DESIGN
read_rtl -top aspp_head {*}$sources
link_design
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Synthesis cuts paths only at the pin that a case analysis holds, so the reset pins' test-mode
# bypass, which test_mode holds off in every timed mode, would still set the pace here
set_false_path -from [get_ports {rst_n presetn}]

# Clock gates stay, the ones that are always open in some build too
set_dont_touch [get_cells -hierarchical *u_cell]

# The reset synchronizers' test-mode bypass cells stay as instantiated
set_dont_touch [get_cells -hierarchical {*u_pin_cell *u_test_mode_cell *u_logic_select_cell *u_port_select_cell}]

# SYNTHESIS
synthesize -effort high

write_netlist $netlist
report_cell_usage > $report_dir/cells.txt
report_estimate > $report_dir/estimate.txt
report_checks -path_count 20 > $report_dir/paths.txt
