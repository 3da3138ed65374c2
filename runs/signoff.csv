name,figure,value
keady_dmc,bench_ctl_cycles_per_line,2.937
keady_dmc,bench_head_to_command_cycles,5
keady_dmc,bench_rddata_to_return_cycles,4
keady_dmc,cell_area_um2,1.22908e+06
keady_dmc,core_area_um2,2.90406e+06
keady_dmc,die_area_um2,2.98737e+06
keady_dmc,excepted_endpoints,8628
keady_dmc,exceptions,18
keady_dmc,hold_slack_ns,0.018261
keady_dmc,max_delays_ns,35
keady_dmc,period_ns,7.5
keady_dmc,power_mw,132.713
keady_dmc,setup_slack_ns,0.316888
keady_dmc,synth_cells,100835
keady_dmc,timed_endpoints,43318
keady_dmc,wire_length_um,6.34286e+06
