name,figure,value
rsq_slice,bench_latency_cycles,10
rsq_slice,bench_slice_gbps,271
rsq_slice,cell_area_um2,6281.72
rsq_slice,core_area_um2,24567.9
rsq_slice,die_area_um2,25264.2
rsq_slice,excepted_endpoints,12
rsq_slice,exceptions,12
rsq_slice,hold_slack_ns,-0.000126
rsq_slice,max_delays_ns,10.943
rsq_slice,period_ns,0.943
rsq_slice,power_mw,82.7997
rsq_slice,setup_slack_ns,0.003627
rsq_slice,synth_cells,35595
rsq_slice,timed_endpoints,72315
rsq_slice,wire_length_um,306699
rsq_top,bench_planes_gbps,1085
rsq_top,bench_steady_end_ns,2187.29
rsq_top,bench_steady_start_ns,301.289
rsq_top,cell_area_um2,11262.8
rsq_top,core_area_um2,306774
rsq_top,die_area_um2,309405
rsq_top,excepted_endpoints,1074
rsq_top,exceptions,23
rsq_top,hold_slack_ns,-0.041787
rsq_top,max_delays_ns,30.943
rsq_top,period_ns,0.943
rsq_top,power_mw,703.665
rsq_top,setup_slack_ns,-0.050195
rsq_top,synth_cells,35728
rsq_top,timed_endpoints,173310
rsq_top,wire_length_um,1.37578e+06
