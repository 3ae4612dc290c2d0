name,figure,value
vtx_tile,cell_area_um2,305835
vtx_tile,core_area_um2,449563
vtx_tile,die_area_um2,462645
vtx_tile,excepted_endpoints,0
vtx_tile,exceptions,5
vtx_tile,hold_slack_ns,0.076512
vtx_tile,period_ns,7.27
vtx_tile,power_mw,26.9064
vtx_tile,setup_slack_ns,0.049469
vtx_tile,synth_cells,19369
vtx_tile,timed_endpoints,9692
vtx_tile,wire_length_um,758987
vtx_top,bench_decision_latency_cycles,72
vtx_top,bench_event_interval_cycles,35
vtx_top,bench_small_event_interval_cycles,4
vtx_top,cell_area_um2,326734
vtx_top,core_area_um2,3.24483e+06
vtx_top,die_area_um2,3.40021e+06
vtx_top,excepted_endpoints,6
vtx_top,exceptions,9
vtx_top,hold_slack_ns,0.057403
vtx_top,max_delays_ns,7.27
vtx_top,period_ns,7.27
vtx_top,power_mw,140.525
vtx_top,setup_slack_ns,0.0668
vtx_top,synth_cells,13974
vtx_top,timed_endpoints,14481
vtx_top,wire_length_um,1.51458e+06
vtx_top_match,bench_decision_latency_cycles,72
vtx_top_match,bench_event_interval_cycles,35
vtx_top_match,bench_small_event_interval_cycles,4
vtx_top_match,cell_area_um2,327209
vtx_top_match,core_area_um2,3.24483e+06
vtx_top_match,die_area_um2,3.40021e+06
vtx_top_match,excepted_endpoints,6
vtx_top_match,exceptions,9
vtx_top_match,hold_slack_ns,0.057462
vtx_top_match,max_delays_ns,7.27
vtx_top_match,period_ns,7.27
vtx_top_match,power_mw,140.557
vtx_top_match,setup_slack_ns,0.0668
vtx_top_match,synth_cells,13951
vtx_top_match,timed_endpoints,14510
vtx_top_match,wire_length_um,1.51822e+06
