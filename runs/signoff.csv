name,figure,value
rebun_tlp,bench_patch_beats_per_cycle,1
rebun_tlp,bench_workload_end_ns,7589.93
rebun_tlp,bench_workload_start_ns,1589.05
rebun_tlp,bench_write_latency_cycles,10
rebun_tlp,cell_area_um2,9793.65
rebun_tlp,core_area_um2,23384
rebun_tlp,die_area_um2,24760.3
rebun_tlp,excepted_endpoints,5820
rebun_tlp,exceptions,8
rebun_tlp,hold_slack_ns,0.00105
rebun_tlp,max_delays_ns,1
rebun_tlp,period_ns,1.0416
rebun_tlp,power_mw,56.298
rebun_tlp,setup_slack_ns,0.061124
rebun_tlp,synth_cells,52788
rebun_tlp,timed_endpoints,52422
rebun_tlp,wire_length_um,409865
rebun_tlp_compact,bench_patch_beats_per_cycle,1
rebun_tlp_compact,bench_workload_end_ns,7589.93
rebun_tlp_compact,bench_workload_start_ns,1589.05
rebun_tlp_compact,bench_write_latency_cycles,10
rebun_tlp_compact,cell_area_um2,10025.4
rebun_tlp_compact,core_area_um2,18761.5
rebun_tlp_compact,die_area_um2,19997.2
rebun_tlp_compact,excepted_endpoints,5820
rebun_tlp_compact,exceptions,8
rebun_tlp_compact,hold_slack_ns,0.011863
rebun_tlp_compact,max_delays_ns,1
rebun_tlp_compact,period_ns,1.0416
rebun_tlp_compact,power_mw,57.4058
rebun_tlp_compact,setup_slack_ns,0.074087
rebun_tlp_compact,synth_cells,52788
rebun_tlp_compact,timed_endpoints,52422
rebun_tlp_compact,wire_length_um,413571
rebun_tlp_compact_metal,bench_patch_beats_per_cycle,1
rebun_tlp_compact_metal,bench_workload_end_ns,7589.93
rebun_tlp_compact_metal,bench_workload_start_ns,1589.05
rebun_tlp_compact_metal,bench_write_latency_cycles,10
rebun_tlp_compact_metal,cell_area_um2,10025.4
rebun_tlp_compact_metal,core_area_um2,18761.5
rebun_tlp_compact_metal,die_area_um2,19997.2
rebun_tlp_compact_metal,excepted_endpoints,5820
rebun_tlp_compact_metal,exceptions,8
rebun_tlp_compact_metal,hold_slack_ns,0.011862
rebun_tlp_compact_metal,max_delays_ns,1
rebun_tlp_compact_metal,period_ns,1.0416
rebun_tlp_compact_metal,power_mw,57.4065
rebun_tlp_compact_metal,setup_slack_ns,0.074029
rebun_tlp_compact_metal,synth_cells,52111
rebun_tlp_compact_metal,timed_endpoints,52422
rebun_tlp_compact_metal,wire_length_um,414068
rebun_tlp_eco,bench_patch_beats_per_cycle,1
rebun_tlp_eco,bench_workload_end_ns,7343
rebun_tlp_eco,bench_workload_start_ns,1584
rebun_tlp_eco,bench_write_latency_cycles,10
rebun_tlp_eco,cell_area_um2,9793.65
rebun_tlp_eco,core_area_um2,23384
rebun_tlp_eco,die_area_um2,24760.3
rebun_tlp_eco,excepted_endpoints,5820
rebun_tlp_eco,exceptions,8
rebun_tlp_eco,hold_slack_ns,0.00105
rebun_tlp_eco,max_delays_ns,1
rebun_tlp_eco,period_ns,1
rebun_tlp_eco,power_mw,57.4635
rebun_tlp_eco,setup_slack_ns,0.026576
rebun_tlp_eco,synth_cells,59956
rebun_tlp_eco,timed_endpoints,52422
rebun_tlp_eco,wire_length_um,409865
rebun_tlp_fast,bench_patch_beats_per_cycle,1
rebun_tlp_fast,bench_workload_end_ns,7071.46
rebun_tlp_fast,bench_workload_start_ns,1588.89
rebun_tlp_fast,bench_write_latency_cycles,10
rebun_tlp_fast,cell_area_um2,9794.26
rebun_tlp_fast,core_area_um2,23384
rebun_tlp_fast,die_area_um2,24760.3
rebun_tlp_fast,excepted_endpoints,5820
rebun_tlp_fast,exceptions,8
rebun_tlp_fast,hold_slack_ns,0.005781
rebun_tlp_fast,max_delays_ns,1
rebun_tlp_fast,period_ns,0.9524
rebun_tlp_fast,power_mw,61.2029
rebun_tlp_fast,setup_slack_ns,0.022109
rebun_tlp_fast,synth_cells,59956
rebun_tlp_fast,timed_endpoints,52422
rebun_tlp_fast,wire_length_um,409877
rebun_tlp_stepping2,bench_patch_beats_per_cycle,1
rebun_tlp_stepping2,bench_workload_end_ns,7343
rebun_tlp_stepping2,bench_workload_start_ns,1584
rebun_tlp_stepping2,bench_write_latency_cycles,10
rebun_tlp_stepping2,cell_area_um2,9908.1
rebun_tlp_stepping2,core_area_um2,18761.5
rebun_tlp_stepping2,die_area_um2,19997.2
rebun_tlp_stepping2,excepted_endpoints,5820
rebun_tlp_stepping2,exceptions,8
rebun_tlp_stepping2,hold_slack_ns,0.009422
rebun_tlp_stepping2,max_delays_ns,1
rebun_tlp_stepping2,period_ns,1
rebun_tlp_stepping2,power_mw,56.2671
rebun_tlp_stepping2,setup_slack_ns,0.037776
rebun_tlp_stepping2,synth_cells,52626
rebun_tlp_stepping2,timed_endpoints,52422
rebun_tlp_stepping2,wire_length_um,407570
