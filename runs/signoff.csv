name,figure,value
rsq_slice,bench_latency_cycles,10
rsq_slice,bench_slice_gbps,271
rsq_slice,cell_area_um2,6407.74
rsq_slice,core_area_um2,24651.2
rsq_slice,die_area_um2,25348.4
rsq_slice,excepted_endpoints,12
rsq_slice,exceptions,12
rsq_slice,hold_slack_ns,-0.001759
rsq_slice,max_delays_ns,10.943
rsq_slice,period_ns,0.943
rsq_slice,power_mw,81.5779
rsq_slice,setup_slack_ns,0.013662
rsq_slice,synth_cells,35681
rsq_slice,timed_endpoints,71951
rsq_slice,wire_length_um,303848
