name,figure,value
mrt_tile,bench_power_from_ns,15945
mrt_tile,bench_power_to_ns,36888
mrt_tile,bench_sample_interval,25
mrt_tile,cell_area_um2,6538.59
mrt_tile,core_area_um2,10869.7
mrt_tile,die_area_um2,11107.6
mrt_tile,excepted_endpoints,0
mrt_tile,exceptions,2
mrt_tile,hold_slack_ns,0.007916
mrt_tile,period_ns,1.111
mrt_tile,power_mw,1.88109
mrt_tile,setup_slack_ns,0.014529
mrt_tile,synth_cells,48740
mrt_tile,timed_endpoints,17550
mrt_tile,wire_length_um,304293
mrt_top,bench_power_from_ns,15945
mrt_top,bench_power_to_ns,36888
mrt_top,bench_sample_interval,25
mrt_top,cell_area_um2,4219.07
mrt_top,core_area_um2,147962
mrt_top,die_area_um2,149152
mrt_top,excepted_endpoints,594
mrt_top,exceptions,12
mrt_top,hold_slack_ns,0.009447
mrt_top,max_delays_ns,11.111
mrt_top,period_ns,1.111
mrt_top,power_mw,98.6302
mrt_top,setup_slack_ns,0.021463
mrt_top,synth_cells,17451
mrt_top,timed_endpoints,27817
mrt_top,wire_length_um,419375
