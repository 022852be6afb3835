name,figure,value
tcam_stage,bench_busy_from_ns,37735.5
tcam_stage,bench_busy_to_ns,68973.5
tcam_stage,bench_cycles,69011
tcam_stage,bench_latency_cycles,7
tcam_stage,bench_lookups_per_ns,1
tcam_stage,bench_rule_write_free_cycles,132
tcam_stage,cell_area_um2,8869
tcam_stage,core_area_um2,63509.9
tcam_stage,die_area_um2,64670.5
tcam_stage,excepted_endpoints,0
tcam_stage,exceptions,2
tcam_stage,hold_slack_ns,0.004848
tcam_stage,period_ns,1
tcam_stage,power_mw,132.264
tcam_stage,setup_slack_ns,0.011715
tcam_stage,synth_cells,56226
tcam_stage,timed_endpoints,52148
tcam_stage,wire_length_um,910105
tcam_stage_counters,bench_busy_from_ns,37735.5
tcam_stage_counters,bench_busy_to_ns,68973.5
tcam_stage_counters,bench_cycles,69011
tcam_stage_counters,bench_latency_cycles,7
tcam_stage_counters,bench_lookups_per_ns,1
tcam_stage_counters,bench_rule_write_free_cycles,132
tcam_stage_counters,cell_area_um2,8978.04
tcam_stage_counters,core_area_um2,63509.9
tcam_stage_counters,die_area_um2,64670.5
tcam_stage_counters,excepted_endpoints,0
tcam_stage_counters,exceptions,2
tcam_stage_counters,hold_slack_ns,0.005366
tcam_stage_counters,period_ns,1
tcam_stage_counters,power_mw,132.573
tcam_stage_counters,setup_slack_ns,0.013149
tcam_stage_counters,synth_cells,56222
tcam_stage_counters,timed_endpoints,52148
tcam_stage_counters,wire_length_um,948948
