name,figure,value
vtx_tile,cell_area_um2,295783
vtx_tile,core_area_um2,449563
vtx_tile,die_area_um2,462645
vtx_tile,excepted_endpoints,0
vtx_tile,exceptions,5
vtx_tile,hold_slack_ns,0.06254
vtx_tile,period_ns,7.27
vtx_tile,power_mw,23.3277
vtx_tile,setup_slack_ns,0.791081
vtx_tile,synth_cells,19369
vtx_tile,timed_endpoints,9692
vtx_tile,wire_length_um,750744
vtx_tile_150,cell_area_um2,295783
vtx_tile_150,core_area_um2,449563
vtx_tile_150,die_area_um2,462645
vtx_tile_150,excepted_endpoints,0
vtx_tile_150,exceptions,5
vtx_tile_150,hold_slack_ns,0.06254
vtx_tile_150,period_ns,6.666
vtx_tile_150,power_mw,25.4411
vtx_tile_150,setup_slack_ns,0.187082
vtx_tile_150,synth_cells,19369
vtx_tile_150,timed_endpoints,9692
vtx_tile_150,wire_length_um,750744
vtx_top,bench_decision_latency_cycles,73
vtx_top,bench_event_interval_cycles,35
vtx_top,bench_small_event_interval_cycles,4
vtx_top,cell_area_um2,317694
vtx_top,core_area_um2,3.24483e+06
vtx_top,die_area_um2,3.40021e+06
vtx_top,excepted_endpoints,18
vtx_top,exceptions,10
vtx_top,hold_slack_ns,0.060762
vtx_top,max_delays_ns,7.27
vtx_top,period_ns,7.27
vtx_top,power_mw,125.08
vtx_top,setup_slack_ns,0.762165
vtx_top,synth_cells,14234
vtx_top,timed_endpoints,14843
vtx_top,wire_length_um,1.47954e+06
vtx_top_150,bench_decision_latency_cycles,73
vtx_top_150,bench_event_interval_cycles,35
vtx_top_150,bench_small_event_interval_cycles,4
vtx_top_150,cell_area_um2,317694
vtx_top_150,core_area_um2,3.24483e+06
vtx_top_150,die_area_um2,3.40021e+06
vtx_top_150,excepted_endpoints,18
vtx_top_150,exceptions,10
vtx_top_150,hold_slack_ns,0.060762
vtx_top_150,max_delays_ns,6.666
vtx_top_150,period_ns,6.666
vtx_top_150,power_mw,136.412
vtx_top_150,setup_slack_ns,0.22173
vtx_top_150,synth_cells,14234
vtx_top_150,timed_endpoints,14843
vtx_top_150,wire_length_um,1.47954e+06
