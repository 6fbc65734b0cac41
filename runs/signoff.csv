name,figure,value
cpl_slice,bench_cpl_beats_pct,97.2
cpl_slice,bench_cycles,6970
cpl_slice,bench_read_latency_cycles,11
cpl_slice,cell_area_um2,1723.356
cpl_slice,core_area_um2,6471.65376
cpl_slice,die_area_um2,6900.4224
cpl_slice,excepted_endpoints,0
cpl_slice,exceptions,1
cpl_slice,hold_slack_ns,0.00494
cpl_slice,period_ns,0.941
cpl_slice,power_mw,61.025732
cpl_slice,setup_slack_ns,0.001613
cpl_slice,synth_cells,7581
cpl_slice,timed_endpoints,11798
cpl_slice,wire_length_um,132705.807
suricate_cpl,bench_cpl_beats_pct,97.2
suricate_cpl,bench_cycles,6970
suricate_cpl,bench_read_latency_cycles,11
suricate_cpl,cell_area_um2,7202.07
suricate_cpl,core_area_um2,82199.4
suricate_cpl,die_area_um2,83531.6
suricate_cpl,excepted_endpoints,589
suricate_cpl,exceptions,15
suricate_cpl,hold_slack_ns,0.001787
suricate_cpl,max_delays_ns,10.941
suricate_cpl,period_ns,0.941
suricate_cpl,power_mw,506.094
suricate_cpl,setup_slack_ns,0.006248
suricate_cpl,synth_cells,25518
suricate_cpl,timed_endpoints,58057
suricate_cpl,wire_length_um,1.09134e+06
