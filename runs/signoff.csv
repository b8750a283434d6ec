name,figure,value
tamarack_sac,bench_cycles,12231
tamarack_sac,bench_hit_latency_cycles,5
tamarack_sac,bench_hit_lookups_per_kcycle,1000
tamarack_sac,cell_area_um2,11188.3
tamarack_sac,core_area_um2,36888.7
tamarack_sac,die_area_um2,38071.4
tamarack_sac,excepted_endpoints,324
tamarack_sac,exceptions,24
tamarack_sac,hold_slack_ns,0.003468
tamarack_sac,max_delays_ns,1.111
tamarack_sac,period_ns,1.111
tamarack_sac,power_mw,43.9778
tamarack_sac,setup_slack_ns,0.01443
tamarack_sac,synth_cells,66229
tamarack_sac,timed_endpoints,61237
tamarack_sac,wire_length_um,756193
tamarack_sac_fix,bench_cycles,12231
tamarack_sac_fix,bench_hit_latency_cycles,5
tamarack_sac_fix,bench_hit_lookups_per_kcycle,1000
tamarack_sac_fix,cell_area_um2,11282.6
tamarack_sac_fix,core_area_um2,36888.7
tamarack_sac_fix,die_area_um2,38071.4
tamarack_sac_fix,excepted_endpoints,358
tamarack_sac_fix,exceptions,24
tamarack_sac_fix,hold_slack_ns,0.006479
tamarack_sac_fix,max_delays_ns,1.111
tamarack_sac_fix,period_ns,1.111
tamarack_sac_fix,power_mw,44.0445
tamarack_sac_fix,setup_slack_ns,0.010095
tamarack_sac_fix,synth_cells,66309
tamarack_sac_fix,timed_endpoints,61270
tamarack_sac_fix,wire_length_um,759161
tamarack_sac_ghz,bench_cycles,12587
tamarack_sac_ghz,bench_hit_latency_cycles,5
tamarack_sac_ghz,bench_hit_lookups_per_kcycle,1000
tamarack_sac_ghz,cell_area_um2,11511.7
tamarack_sac_ghz,core_area_um2,36888.7
tamarack_sac_ghz,die_area_um2,38071.4
tamarack_sac_ghz,excepted_endpoints,358
tamarack_sac_ghz,exceptions,24
tamarack_sac_ghz,hold_slack_ns,0.006737
tamarack_sac_ghz,max_delays_ns,1
tamarack_sac_ghz,period_ns,1
tamarack_sac_ghz,power_mw,46.1547
tamarack_sac_ghz,setup_slack_ns,0.006289
tamarack_sac_ghz,synth_cells,68078
tamarack_sac_ghz,timed_endpoints,61754
tamarack_sac_ghz,wire_length_um,755027
tamarack_sac_integration,bench_cycles,12231
tamarack_sac_integration,bench_hit_latency_cycles,5
tamarack_sac_integration,bench_hit_lookups_per_kcycle,1000
tamarack_sac_integration,cell_area_um2,11197.8
tamarack_sac_integration,core_area_um2,36888.7
tamarack_sac_integration,die_area_um2,38071.4
tamarack_sac_integration,excepted_endpoints,358
tamarack_sac_integration,exceptions,24
tamarack_sac_integration,hold_slack_ns,0.006147
tamarack_sac_integration,max_delays_ns,1.111
tamarack_sac_integration,period_ns,1.111
tamarack_sac_integration,power_mw,44.0036
tamarack_sac_integration,setup_slack_ns,0.01483
tamarack_sac_integration,synth_cells,66286
tamarack_sac_integration,timed_endpoints,61270
tamarack_sac_integration,wire_length_um,757401
tamarack_sac_spare,bench_cycles,12231
tamarack_sac_spare,bench_hit_latency_cycles,5
tamarack_sac_spare,bench_hit_lookups_per_kcycle,1000
tamarack_sac_spare,cell_area_um2,11282.6
tamarack_sac_spare,core_area_um2,36888.7
tamarack_sac_spare,die_area_um2,38071.4
tamarack_sac_spare,excepted_endpoints,358
tamarack_sac_spare,exceptions,24
tamarack_sac_spare,hold_slack_ns,0.006144
tamarack_sac_spare,max_delays_ns,1.111
tamarack_sac_spare,period_ns,1.111
tamarack_sac_spare,power_mw,44.0424
tamarack_sac_spare,setup_slack_ns,0.014784
tamarack_sac_spare,synth_cells,66286
tamarack_sac_spare,timed_endpoints,61270
tamarack_sac_spare,wire_length_um,758138
