name,figure,value
keady_dmc,bench_ctl_cycles_per_line,2.969
keady_dmc,bench_head_to_command_cycles,5
keady_dmc,bench_rddata_to_return_cycles,4
keady_dmc,cell_area_um2,1.23694e+06
keady_dmc,core_area_um2,2.90406e+06
keady_dmc,die_area_um2,2.98737e+06
keady_dmc,excepted_endpoints,8262
keady_dmc,exceptions,18
keady_dmc,hold_slack_ns,0.027348
keady_dmc,max_delays_ns,35
keady_dmc,period_ns,7.5
keady_dmc,power_mw,132.545
keady_dmc,setup_slack_ns,0.212414
keady_dmc,synth_cells,99853
keady_dmc,timed_endpoints,43044
keady_dmc,wire_length_um,6.0731e+06
keady_dmc_eco1,bench_ctl_cycles_per_line,2.937
keady_dmc_eco1,bench_head_to_command_cycles,5
keady_dmc_eco1,bench_rddata_to_return_cycles,4
keady_dmc_eco1,cell_area_um2,1.22172e+06
keady_dmc_eco1,core_area_um2,2.90406e+06
keady_dmc_eco1,die_area_um2,2.98737e+06
keady_dmc_eco1,excepted_endpoints,8622
keady_dmc_eco1,exceptions,18
keady_dmc_eco1,hold_slack_ns,0.037751
keady_dmc_eco1,max_delays_ns,35
keady_dmc_eco1,period_ns,7.5
keady_dmc_eco1,power_mw,132.343
keady_dmc_eco1,setup_slack_ns,0.307089
keady_dmc_eco1,synth_cells,99879
keady_dmc_eco1,timed_endpoints,43315
keady_dmc_eco1,wire_length_um,6.13705e+06
