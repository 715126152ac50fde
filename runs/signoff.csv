name,figure,value
narew_acl,bench_latency_cycles,12
narew_acl,bench_mpps,500
narew_acl,bench_power_from_ns,28758
narew_acl,bench_power_to_ns,45719
narew_acl,cell_area_um2,7728.2
narew_acl,core_area_um2,40777.3
narew_acl,die_area_um2,42578.3
narew_acl,excepted_endpoints,336
narew_acl,exceptions,14
narew_acl,hold_slack_ns,0.004787
narew_acl,max_delays_ns,1
narew_acl,period_ns,1
narew_acl,power_mw,101.628
narew_acl,setup_slack_ns,0.018338
narew_acl,synth_cells,39517
narew_acl,timed_endpoints,32924
narew_acl,wire_length_um,538330
