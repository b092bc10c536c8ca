name,figure,value
l2p,bench_sustained_commits_per_kcycle,1943
l2p,bench_uncontended_latency_cycles,7
l2p,cell_area_um2,20316.1
l2p,core_area_um2,58134
l2p,die_area_um2,60235.9
l2p,die_aspect_ratio,1
l2p,excepted_endpoints,0
l2p,exceptions,1
l2p,hold_slack_ns,0.001568
l2p,period_ns,0.909
l2p,power_mw,285.407
l2p,setup_slack_ns,0.046228
l2p,synth_cells,107735
l2p,timed_endpoints,155633
l2p,wire_length_um,1.2287e+06
l2p_b4,bench_sustained_commits_per_kcycle,1701
l2p_b4,bench_uncontended_latency_cycles,7
l2p_b4,cell_area_um2,10426.7
l2p_b4,core_area_um2,31180.5
l2p_b4,die_area_um2,32724.8
l2p_b4,die_aspect_ratio,1
l2p_b4,excepted_endpoints,0
l2p_b4,exceptions,1
l2p_b4,hold_slack_ns,0.002186
l2p_b4,period_ns,0.909
l2p_b4,power_mw,150.751
l2p_b4,setup_slack_ns,0.045584
l2p_b4,synth_cells,54968
l2p_b4,timed_endpoints,82450
l2p_b4,wire_length_um,553040
