name,figure,value
l2p,bench_sustained_commits_per_kcycle,1943
l2p,bench_uncontended_latency_cycles,7
l2p,cell_area_um2,20246
l2p,core_area_um2,58134
l2p,die_area_um2,60235.9
l2p,die_aspect_ratio,1
l2p,excepted_endpoints,0
l2p,exceptions,1
l2p,hold_slack_ns,0.002772
l2p,period_ns,0.909
l2p,power_mw,285.115
l2p,setup_slack_ns,0.037775
l2p,synth_cells,107495
l2p,timed_endpoints,155713
l2p,wire_length_um,1.2318e+06
l2p_b4,bench_sustained_commits_per_kcycle,1693
l2p_b4,bench_uncontended_latency_cycles,7
l2p_b4,cell_area_um2,10412.1
l2p_b4,core_area_um2,31180.5
l2p_b4,die_area_um2,32724.8
l2p_b4,die_aspect_ratio,1
l2p_b4,excepted_endpoints,0
l2p_b4,exceptions,1
l2p_b4,hold_slack_ns,0.002284
l2p_b4,period_ns,0.909
l2p_b4,power_mw,150.811
l2p_b4,setup_slack_ns,0.064566
l2p_b4,synth_cells,54686
l2p_b4,timed_endpoints,82490
l2p_b4,wire_length_um,556193
