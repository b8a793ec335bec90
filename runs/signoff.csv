name,figure,value
peony_s3d,bench_cycles,200317
peony_s3d,bench_latency_cycles,11
peony_s3d,bench_pixels_per_cycle,0.9945
peony_s3d,cell_area_um2,14406.1
peony_s3d,core_area_um2,48528.1
peony_s3d,die_area_um2,50461.3
peony_s3d,excepted_endpoints,49992
peony_s3d,exceptions,31
peony_s3d,hold_slack_ns,0.005707
peony_s3d,max_delays_ns,5.909
peony_s3d,period_ns,0.909
peony_s3d,power_mw,76.1975
peony_s3d,setup_slack_ns,0.073446
peony_s3d,synth_cells,63221
peony_s3d,timed_endpoints,133553
peony_s3d,wire_length_um,713247
