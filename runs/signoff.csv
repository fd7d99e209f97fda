name,figure,value
polar_part,bench_frame_cycles,7038
polar_part,cell_area_um2,6160.95
polar_part,core_area_um2,17934.6
polar_part,die_area_um2,18517.8
polar_part,excepted_endpoints,84
polar_part,exceptions,14
polar_part,hold_slack_ns,0.010016
polar_part,max_delays_ns,11.176
polar_part,period_ns,1.176
polar_part,power_mw,32.6533
polar_part,setup_slack_ns,0.01041
polar_part,synth_cells,51105
polar_part,timed_endpoints,25149
polar_part,wire_length_um,399103
polar_top,bench_throughput_mbps,989.8
polar_top,bench_window_end_ns,25030
polar_top,bench_window_start_ns,16753.3
polar_top,cell_area_um2,5316.54
polar_top,core_area_um2,198441
polar_top,die_area_um2,200470
polar_top,excepted_endpoints,1752
polar_top,exceptions,28
polar_top,hold_slack_ns,0.006087
polar_top,max_delays_ns,31.176
polar_top,period_ns,1.176
polar_top,power_mw,280.425
polar_top,setup_slack_ns,0.049301
polar_top,synth_cells,21381
polar_top,timed_endpoints,45168
polar_top,wire_length_um,730689
