name,figure,value
lsq_bank-a,bench_cycles,2052
lsq_bank-a,cell_area_um2,7492.18
lsq_bank-a,core_area_um2,14464.8
lsq_bank-a,die_area_um2,14702.2
lsq_bank-a,excepted_endpoints,0
lsq_bank-a,exceptions,1
lsq_bank-a,hold_slack_ns,0.01241
lsq_bank-a,period_ns,1.111
lsq_bank-a,power_mw,27.034
lsq_bank-a,setup_slack_ns,0.024345
lsq_bank-a,synth_cells,34995
lsq_bank-a,timed_endpoints,55473
lsq_bank-a,wire_length_um,346167
lsq_bank-b,bench_cycles,2052
lsq_bank-b,cell_area_um2,7492.18
lsq_bank-b,core_area_um2,14464.8
lsq_bank-b,die_area_um2,14702.2
lsq_bank-b,excepted_endpoints,0
lsq_bank-b,exceptions,1
lsq_bank-b,hold_slack_ns,0.01241
lsq_bank-b,period_ns,1.111
lsq_bank-b,power_mw,27.034
lsq_bank-b,setup_slack_ns,0.024345
lsq_bank-b,synth_cells,34995
lsq_bank-b,timed_endpoints,55473
lsq_bank-b,wire_length_um,346167
lsq_bank_950,bench_cycles,2052
lsq_bank_950,cell_area_um2,7537.8
lsq_bank_950,core_area_um2,14464.8
lsq_bank_950,die_area_um2,14702.2
lsq_bank_950,excepted_endpoints,0
lsq_bank_950,exceptions,1
lsq_bank_950,hold_slack_ns,0.010103
lsq_bank_950,period_ns,1.0526
lsq_bank_950,power_mw,28.4422
lsq_bank_950,setup_slack_ns,0.027463
lsq_bank_950,synth_cells,34749
lsq_bank_950,timed_endpoints,55473
lsq_bank_950,wire_length_um,343972
lsq_bank_base-b,bench_cycles,2052
lsq_bank_base-b,cell_area_um2,7341.74
lsq_bank_base-b,core_area_um2,14464.8
lsq_bank_base-b,die_area_um2,14702.2
lsq_bank_base-b,excepted_endpoints,0
lsq_bank_base-b,exceptions,1
lsq_bank_base-b,hold_slack_ns,0.012106
lsq_bank_base-b,period_ns,1.111
lsq_bank_base-b,power_mw,26.5989
lsq_bank_base-b,setup_slack_ns,0.02014
lsq_bank_base-b,synth_cells,34306
lsq_bank_base-b,timed_endpoints,54733
lsq_bank_base-b,wire_length_um,342637
lsq_top-a,bench_forward_latency,8
lsq_top-a,bench_loads_per_cycle,3
lsq_top-a,bench_stores_per_cycle,2
lsq_top-a,bench_verdict_latency,7
lsq_top-a,bench_violation_latency,8
lsq_top-a,cell_area_um2,2912.19
lsq_top-a,core_area_um2,185807
lsq_top-a,die_area_um2,189849
lsq_top-a,excepted_endpoints,7062
lsq_top-a,exceptions,14
lsq_top-a,hold_slack_ns,0.005045
lsq_top-a,max_delays_ns,11.111
lsq_top-a,period_ns,1.111
lsq_top-a,power_mw,230.923
lsq_top-a,setup_slack_ns,0.004776
lsq_top-a,synth_cells,7454
lsq_top-a,timed_endpoints,20485
lsq_top-a,wire_length_um,848065
lsq_top-b,bench_forward_latency,8
lsq_top-b,bench_loads_per_cycle,3
lsq_top-b,bench_stores_per_cycle,2
lsq_top-b,bench_verdict_latency,7
lsq_top-b,bench_violation_latency,8
lsq_top-b,cell_area_um2,2803.76
lsq_top-b,core_area_um2,163621
lsq_top-b,die_area_um2,167514
lsq_top-b,excepted_endpoints,7062
lsq_top-b,exceptions,14
lsq_top-b,hold_slack_ns,0.00541
lsq_top-b,max_delays_ns,11.111
lsq_top-b,period_ns,1.111
lsq_top-b,power_mw,230.821
lsq_top-b,setup_slack_ns,0.020716
lsq_top-b,synth_cells,7454
lsq_top-b,timed_endpoints,20485
lsq_top-b,wire_length_um,883821
lsq_top_950,bench_forward_latency,8
lsq_top_950,bench_loads_per_cycle,3
lsq_top_950,bench_stores_per_cycle,2
lsq_top_950,bench_verdict_latency,7
lsq_top_950,bench_violation_latency,8
lsq_top_950,cell_area_um2,2676.17
lsq_top_950,core_area_um2,163621
lsq_top_950,die_area_um2,167514
lsq_top_950,excepted_endpoints,7062
lsq_top_950,exceptions,14
lsq_top_950,hold_slack_ns,0.004241
lsq_top_950,max_delays_ns,11.0526
lsq_top_950,period_ns,1.0526
lsq_top_950,power_mw,242.986
lsq_top_950,setup_slack_ns,0.033301
lsq_top_950,synth_cells,7468
lsq_top_950,timed_endpoints,20485
lsq_top_950,wire_length_um,886551
lsq_top_base-b,bench_forward_latency,8
lsq_top_base-b,bench_loads_per_cycle,3
lsq_top_base-b,bench_stores_per_cycle,2
lsq_top_base-b,bench_verdict_latency,7
lsq_top_base-b,bench_violation_latency,8
lsq_top_base-b,cell_area_um2,2754.63
lsq_top_base-b,core_area_um2,163621
lsq_top_base-b,die_area_um2,167514
lsq_top_base-b,excepted_endpoints,7051
lsq_top_base-b,exceptions,14
lsq_top_base-b,hold_slack_ns,0.00603
lsq_top_base-b,max_delays_ns,11.111
lsq_top_base-b,period_ns,1.111
lsq_top_base-b,power_mw,227.496
lsq_top_base-b,setup_slack_ns,0.039406
lsq_top_base-b,synth_cells,7457
lsq_top_base-b,timed_endpoints,20471
lsq_top_base-b,wire_length_um,895239
