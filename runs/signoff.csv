name,figure,value
gdeflate_frontend,bench_idle_end_ns,15622.8
gdeflate_frontend,bench_idle_start_ns,12622.8
gdeflate_frontend,bench_load_end_ns,9331.9
gdeflate_frontend,bench_load_start_ns,6903.1
gdeflate_frontend,bench_symbols_per_cycle,7.9983
gdeflate_frontend,bench_tile_symbols_per_cycle,6.163
gdeflate_frontend,cell_area_um2,12316
gdeflate_frontend,core_area_um2,33034.2
gdeflate_frontend,die_area_um2,33872.8
gdeflate_frontend,excepted_endpoints,8
gdeflate_frontend,exceptions,9
gdeflate_frontend,hold_slack_ns,0.00307
gdeflate_frontend,max_delays_ns,3.75
gdeflate_frontend,period_ns,1.25
gdeflate_frontend,power_mw,77.7708
gdeflate_frontend,setup_slack_ns,0.01211
gdeflate_frontend,synth_cells,72534
gdeflate_frontend,timed_endpoints,82304
gdeflate_frontend,wire_length_um,586104
gdeflate_frontend_short,bench_idle_end_ns,15622.8
gdeflate_frontend_short,bench_idle_start_ns,12622.8
gdeflate_frontend_short,bench_load_end_ns,9331.9
gdeflate_frontend_short,bench_load_start_ns,6903.1
gdeflate_frontend_short,bench_symbols_per_cycle,7.9983
gdeflate_frontend_short,bench_tile_symbols_per_cycle,6.163
gdeflate_frontend_short,cell_area_um2,12181.6
gdeflate_frontend_short,core_area_um2,30664.7
gdeflate_frontend_short,die_area_um2,31483.5
gdeflate_frontend_short,excepted_endpoints,8
gdeflate_frontend_short,exceptions,9
gdeflate_frontend_short,hold_slack_ns,0.003159
gdeflate_frontend_short,max_delays_ns,3.75
gdeflate_frontend_short,period_ns,1.25
gdeflate_frontend_short,power_mw,77.3635
gdeflate_frontend_short,setup_slack_ns,0.016412
gdeflate_frontend_short,synth_cells,72534
gdeflate_frontend_short,timed_endpoints,82304
gdeflate_frontend_short,wire_length_um,564679
