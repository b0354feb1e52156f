name,figure,value
dpi_slice,bench_inorder_bytes_per_cycle,7
dpi_slice,bench_mbist_cycles,2567
dpi_slice,bench_rescan_bytes_per_cycle,6.066
dpi_slice,bench_run_slot_bytes_per_cycle,0.5
dpi_slice,bench_short32_bytes_per_cycle,3.974
dpi_slice,bench_short32_cycles_per_segment,8.04
dpi_slice,bench_short64_bytes_per_cycle,6.992
dpi_slice,bench_short64_cycles_per_segment,9.16
dpi_slice,cell_area_um2,28551.5
dpi_slice,core_area_um2,107517
dpi_slice,die_area_um2,108963
dpi_slice,excepted_endpoints,1020
dpi_slice,exceptions,26
dpi_slice,hold_slack_ns,0.004242
dpi_slice,max_delays_ns,0.709
dpi_slice,period_ns,0.709
dpi_slice,power_mw,245.322
dpi_slice,setup_slack_ns,0.00083
dpi_slice,synth_cells,118127
dpi_slice,timed_endpoints,310896
dpi_slice,wire_length_um,1.74811e+06
