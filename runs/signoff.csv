name,figure,value
rsq_slice,bench_latency_cycles,10
rsq_slice,bench_slice_gbps,271
rsq_slice,cell_area_um2,6162.3
rsq_slice,core_area_um2,24567.9
rsq_slice,die_area_um2,25264.2
rsq_slice,excepted_endpoints,12
rsq_slice,exceptions,12
rsq_slice,hold_slack_ns,0.000252
rsq_slice,max_delays_ns,10.943
rsq_slice,period_ns,0.943
rsq_slice,power_mw,81.6779
rsq_slice,setup_slack_ns,0.004887
rsq_slice,synth_cells,35595
rsq_slice,timed_endpoints,72315
rsq_slice,wire_length_um,298336
rsq_top,bench_planes_gbps,1085
rsq_top,bench_steady_end_ns,2187.29
rsq_top,bench_steady_start_ns,301.289
rsq_top,cell_area_um2,10510.1
rsq_top,core_area_um2,307697
rsq_top,die_area_um2,310332
rsq_top,excepted_endpoints,1054
rsq_top,exceptions,27
rsq_top,hold_slack_ns,-0.231264
rsq_top,max_delays_ns,30.943
rsq_top,period_ns,0.943
rsq_top,power_mw,694.871
rsq_top,setup_slack_ns,-0.174721
rsq_top,synth_cells,35668
rsq_top,timed_endpoints,172985
rsq_top,wire_length_um,1.68256e+06
