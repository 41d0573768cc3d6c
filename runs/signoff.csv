name,figure,value
lomond_swz,bench_cycles,3067
lomond_swz,bench_idle_from_ns,964.3
lomond_swz,bench_idle_to_ns,3784.3
lomond_swz,bench_latency_cycles,10
lomond_swz,bench_one_slice_gbps,64
lomond_swz,bench_peak_from_ns,1127.5
lomond_swz,bench_peak_to_ns,2980.5
lomond_swz,bench_throughput_gbps,256
lomond_swz,cell_area_um2,2878.91
lomond_swz,core_area_um2,76504.2
lomond_swz,die_area_um2,77543.7
lomond_swz,excepted_endpoints,324
lomond_swz,exceptions,12
lomond_swz,hold_slack_ns,0.004019
lomond_swz,max_delays_ns,1
lomond_swz,period_ns,1
lomond_swz,power_mw,456.179
lomond_swz,setup_slack_ns,0.013111
lomond_swz,synth_cells,8674
lomond_swz,timed_endpoints,25016
lomond_swz,wire_length_um,496009
swz_part,bench_cycles,3067
swz_part,bench_idle_from_ns,964.3
swz_part,bench_idle_to_ns,3784.3
swz_part,bench_latency_cycles,10
swz_part,bench_one_slice_gbps,64
swz_part,bench_peak_from_ns,1127.5
swz_part,bench_peak_to_ns,2980.5
swz_part,bench_throughput_gbps,256
swz_part,cell_area_um2,3505.78
swz_part,core_area_um2,11824.5
swz_part,die_area_um2,12130.6
swz_part,excepted_endpoints,0
swz_part,exceptions,4
swz_part,hold_slack_ns,0.009557
swz_part,period_ns,1
swz_part,power_mw,89.988
swz_part,setup_slack_ns,0.067284
swz_part,synth_cells,21751
swz_part,timed_endpoints,20036
swz_part,wire_length_um,191191
