name,figure,value
moorea_imp,bench_completion_cycles,4
moorea_imp,bench_cycles,1.05278e+06
moorea_imp,bench_pair_rate,1
moorea_imp,bench_record_rate,0.5
moorea_imp,cell_area_um2,29928.6
moorea_imp,core_area_um2,98229.6
moorea_imp,die_area_um2,100956
moorea_imp,excepted_endpoints,584
moorea_imp,exceptions,14
moorea_imp,hold_slack_ns,-0.017637
moorea_imp,max_delays_ns,0.8
moorea_imp,period_ns,0.888
moorea_imp,power_mw,127.845
moorea_imp,setup_slack_ns,-0.283396
moorea_imp,synth_cells,161383
moorea_imp,timed_endpoints,160956
moorea_imp,wire_length_um,1.73162e+06
