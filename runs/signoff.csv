name,figure,value
tcam_stage,bench_busy_from_ns,37723.5
tcam_stage,bench_busy_to_ns,68961.5
tcam_stage,bench_cycles,68979
tcam_stage,bench_latency_cycles,7
tcam_stage,bench_lookups_per_ns,1
tcam_stage,bench_rule_write_free_cycles,132
tcam_stage,cell_area_um2,8857.18
tcam_stage,core_area_um2,63509.9
tcam_stage,die_area_um2,64670.5
tcam_stage,excepted_endpoints,0
tcam_stage,exceptions,2
tcam_stage,hold_slack_ns,0.002398
tcam_stage,period_ns,1
tcam_stage,power_mw,132.365
tcam_stage,setup_slack_ns,0.009947
tcam_stage,synth_cells,57010
tcam_stage,timed_endpoints,51728
tcam_stage,wire_length_um,929156
