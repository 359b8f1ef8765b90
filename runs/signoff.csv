name,figure,value
rmg_port,bench_cycles,9349
rmg_port,bench_link_flits_per_kcycle,1000
rmg_port,bench_read_beats_per_kcycle,1000
rmg_port,bench_write_beats_per_kcycle,1000
rmg_port,cell_area_um2,4712.71
rmg_port,core_area_um2,7367.92
rmg_port,die_area_um2,7766.36
rmg_port,excepted_endpoints,1216
rmg_port,exceptions,16
rmg_port,hold_slack_ns,0.000573
rmg_port,max_delays_ns,0.8888
rmg_port,period_ns,0.8888
rmg_port,power_mw,8.12488
rmg_port,setup_slack_ns,0.030615
rmg_port,synth_cells,20257
rmg_port,timed_endpoints,33042
rmg_port,wire_length_um,199780
rmg_top,bench_cycles,9349
rmg_top,bench_link_flits_per_kcycle,1000
rmg_top,bench_read_beats_per_kcycle,1000
rmg_top,bench_write_beats_per_kcycle,1000
rmg_top,cell_area_um2,11978
rmg_top,core_area_um2,151098
rmg_top,die_area_um2,154993
rmg_top,excepted_endpoints,11148
rmg_top,exceptions,20
rmg_top,hold_slack_ns,0.004955
rmg_top,max_delays_ns,0.8888
rmg_top,multicycles,7
rmg_top,period_ns,0.8888
rmg_top,power_mw,295.034
rmg_top,setup_slack_ns,0.0113
rmg_top,synth_cells,56023
rmg_top,timed_endpoints,77306
rmg_top,wire_length_um,1.07647e+06
