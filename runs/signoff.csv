name,figure,value
rxeq_slice,bench_block_latency_cycles,187
rxeq_slice,bench_cycles,5753
rxeq_slice,bench_samples_per_cycle,1.5
rxeq_slice,bench_steady_end_ns,2631.59
rxeq_slice,bench_steady_start_ns,1697.94
rxeq_slice,cell_area_um2,9446.63
rxeq_slice,core_area_um2,22171.7
rxeq_slice,die_area_um2,23514.7
rxeq_slice,excepted_endpoints,3112
rxeq_slice,exceptions,19
rxeq_slice,hold_slack_ns,0.003066
rxeq_slice,max_delays_ns,0.9
rxeq_slice,period_ns,0.941176
rxeq_slice,power_mw,100.635
rxeq_slice,setup_slack_ns,0.057737
rxeq_slice,synth_cells,64036
rxeq_slice,timed_endpoints,48465
rxeq_slice,wire_length_um,267850
rxeq_slice-fast,bench_cycles,6289
rxeq_slice-fast,cell_area_um2,9446.63
rxeq_slice-fast,core_area_um2,22171.7
rxeq_slice-fast,die_area_um2,23514.7
rxeq_slice-fast,excepted_endpoints,3112
rxeq_slice-fast,exceptions,19
rxeq_slice-fast,hold_slack_ns,0.003066
rxeq_slice-fast,max_delays_ns,0.9
rxeq_slice-fast,period_ns,0.903529
rxeq_slice-fast,setup_slack_ns,0.02119
rxeq_slice-fast,synth_cells,64036
rxeq_slice-fast,timed_endpoints,48465
rxeq_slice-fast,wire_length_um,267850
