name,figure,value
acq,bench_block_cycles,9503
acq,bench_product_cycles,521
acq,bench_transform_cycles,7698
acq,cell_area_um2,714908
acq,core_area_um2,2.47366e+06
acq,die_area_um2,2.52292e+06
acq,excepted_endpoints,0
acq,exceptions,1
acq,hold_slack_ns,0.120137
acq,period_ns,8.51
acq,power_mw,45.8664
acq,setup_slack_ns,0.29335
acq,synth_cells,31952
acq,timed_endpoints,24408
acq,wire_length_um,2.92605e+06
acq_quad,cell_area_um2,4347.3
acq_quad,core_area_um2,1.03783e+07
acq_quad,die_area_um2,1.04086e+07
acq_quad,excepted_endpoints,0
acq_quad,exceptions,1
acq_quad,hold_slack_ns,0.064023
acq_quad,period_ns,8.51
acq_quad,power_mw,183.662
acq_quad,setup_slack_ns,0.591258
acq_quad,synth_cells,2
acq_quad,timed_endpoints,528
acq_quad,wire_length_um,47565.9
