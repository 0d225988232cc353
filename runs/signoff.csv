name,figure,value
xbar_slice,bench_busy_end_ns,81465.9
xbar_slice,bench_busy_start_ns,32977.9
xbar_slice,bench_credit_loop_cycles,8
xbar_slice,bench_gated_idle_latency_cycles,12
xbar_slice,bench_idle_end_ns,114801
xbar_slice,bench_idle_latency_cycles,12
xbar_slice,bench_idle_start_ns,89345.2
xbar_slice,bench_port_words_per_cycle,1
xbar_slice,bench_scrub_idle_corrected,8
xbar_slice,bench_starvation_wait_packets,9
xbar_slice,bench_sustained_words_per_cycle,3.1963
xbar_slice,cell_area_um2,194062
xbar_slice,core_area_um2,398167
xbar_slice,die_area_um2,421052
xbar_slice,excepted_endpoints,0
xbar_slice,exceptions,3
xbar_slice,hold_slack_ns,0.025954
xbar_slice,period_ns,12.121
xbar_slice,power_mw,11.6617
xbar_slice,setup_slack_ns,0.084846
xbar_slice,synth_cells,16200
xbar_slice,timed_endpoints,19362
xbar_slice,wire_length_um,1.07021e+06
