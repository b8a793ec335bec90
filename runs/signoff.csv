name,figure,value
peony_s3d,bench_cycles,194926
peony_s3d,bench_latency_cycles,11
peony_s3d,bench_pixels_per_cycle,0.9945
peony_s3d,cell_area_um2,14196.8
peony_s3d,core_area_um2,48528.1
peony_s3d,die_area_um2,50461.3
peony_s3d,excepted_endpoints,50418
peony_s3d,exceptions,31
peony_s3d,hold_slack_ns,0.005757
peony_s3d,max_delays_ns,5.909
peony_s3d,period_ns,0.909
peony_s3d,power_mw,76.6019
peony_s3d,setup_slack_ns,0.023134
peony_s3d,synth_cells,63165
peony_s3d,timed_endpoints,133803
peony_s3d,wire_length_um,653657
