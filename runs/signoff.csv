name,figure,value
acq,bench_block_cycles,9728
acq,bench_transform_cycles,8444
acq,cell_area_um2,699197
acq,core_area_um2,2.47366e+06
acq,die_area_um2,2.52292e+06
acq,excepted_endpoints,0
acq,exceptions,1
acq,hold_slack_ns,0.133577
acq,period_ns,8.51
acq,power_mw,56.8425
acq,setup_slack_ns,0.021157
acq,synth_cells,35605
acq,timed_endpoints,21168
acq,wire_length_um,3.00226e+06
