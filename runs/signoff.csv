name,figure,value
dpi_slice,bench_inorder_bytes_per_cycle,6.985
dpi_slice,bench_mbist_cycles,2567
dpi_slice,bench_rescan_bytes_per_cycle,6.09
dpi_slice,cell_area_um2,27170.3
dpi_slice,core_area_um2,107517
dpi_slice,die_area_um2,108963
dpi_slice,excepted_endpoints,1020
dpi_slice,exceptions,26
dpi_slice,hold_slack_ns,0.008798
dpi_slice,max_delays_ns,0.709
dpi_slice,period_ns,0.709
dpi_slice,power_mw,348.906
dpi_slice,setup_slack_ns,0.010311
dpi_slice,synth_cells,114580
dpi_slice,timed_endpoints,295929
dpi_slice,wire_length_um,1.62905e+06
