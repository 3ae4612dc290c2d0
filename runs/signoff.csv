name,figure,value
vtx_tile,cell_area_um2,294504
vtx_tile,core_area_um2,449563
vtx_tile,die_area_um2,462645
vtx_tile,excepted_endpoints,0
vtx_tile,exceptions,5
vtx_tile,hold_slack_ns,0.071237
vtx_tile,period_ns,7.27
vtx_tile,power_mw,23.2527
vtx_tile,setup_slack_ns,0.294498
vtx_tile,synth_cells,19369
vtx_tile,timed_endpoints,9692
vtx_tile,wire_length_um,749176
vtx_top,bench_decision_latency_cycles,72
vtx_top,bench_event_interval_cycles,35
vtx_top,bench_small_event_interval_cycles,4
vtx_top,cell_area_um2,311335
vtx_top,core_area_um2,3.24483e+06
vtx_top,die_area_um2,3.40021e+06
vtx_top,excepted_endpoints,6
vtx_top,exceptions,9
vtx_top,hold_slack_ns,0.058605
vtx_top,max_delays_ns,7.27
vtx_top,period_ns,7.27
vtx_top,power_mw,123.373
vtx_top,setup_slack_ns,0.212627
vtx_top,synth_cells,13951
vtx_top,timed_endpoints,14510
vtx_top,wire_length_um,1.45749e+06
