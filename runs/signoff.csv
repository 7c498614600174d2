name,figure,value
aspp_head,bench_pixel_cycles,384
aspp_head,bench_workload_end_ns,247217
aspp_head,bench_workload_start_ns,125246
aspp_head,cell_area_um2,15049.4
aspp_head,core_area_um2,94998.6
aspp_head,die_area_um2,96353.6
aspp_head,excepted_endpoints,338
aspp_head,exceptions,10
aspp_head,hold_slack_ns,0.010142
aspp_head,max_delays_ns,10.709
aspp_head,period_ns,0.709
aspp_head,power_mw,130.029
aspp_head,setup_slack_ns,0.012475
aspp_head,synth_cells,84231
aspp_head,timed_endpoints,85790
aspp_head,wire_length_um,1.11393e+06
