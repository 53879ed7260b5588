name,figure,value
kirksville_reg,bench_frame_cycles,33686
kirksville_reg,bench_frame_end_ns,30592
kirksville_reg,bench_frame_start_ns,679
kirksville_reg,cell_area_um2,15413.2
kirksville_reg,core_area_um2,41493.5
kirksville_reg,die_area_um2,43308.4
kirksville_reg,excepted_endpoints,328
kirksville_reg,exceptions,20
kirksville_reg,hold_slack_ns,0.005272
kirksville_reg,max_delays_ns,5.888
kirksville_reg,period_ns,0.888
kirksville_reg,power_mw,64.909
kirksville_reg,setup_slack_ns,0.004166
kirksville_reg,synth_cells,93148
kirksville_reg,timed_endpoints,58804
kirksville_reg,wire_length_um,667470
kirksville_reg_eco,bench_frame_cycles,33686
kirksville_reg_eco,bench_frame_end_ns,30592
kirksville_reg_eco,bench_frame_start_ns,679
kirksville_reg_eco,cell_area_um2,15455.7
kirksville_reg_eco,core_area_um2,41493.5
kirksville_reg_eco,die_area_um2,43308.4
kirksville_reg_eco,excepted_endpoints,328
kirksville_reg_eco,exceptions,20
kirksville_reg_eco,hold_slack_ns,0.005001
kirksville_reg_eco,max_delays_ns,5.888
kirksville_reg_eco,period_ns,0.888
kirksville_reg_eco,power_mw,64.587
kirksville_reg_eco,setup_slack_ns,0.004981
kirksville_reg_eco,synth_cells,92814
kirksville_reg_eco,timed_endpoints,58848
kirksville_reg_eco,wire_length_um,664698
