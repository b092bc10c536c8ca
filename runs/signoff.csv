name,figure,value
l2p,bench_sustained_commits_per_kcycle,1943
l2p,bench_uncontended_latency_cycles,7
l2p,cell_area_um2,20199.5
l2p,core_area_um2,58134
l2p,die_area_um2,60235.9
l2p,die_aspect_ratio,1
l2p,excepted_endpoints,0
l2p,exceptions,1
l2p,hold_slack_ns,0.002565
l2p,period_ns,0.909
l2p,power_mw,284.913
l2p,setup_slack_ns,0.037036
l2p,synth_cells,107346
l2p,timed_endpoints,155117
l2p,wire_length_um,1.22924e+06
