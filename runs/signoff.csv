name,figure,value
ths_chip,bench_hits_per_cycle,1
ths_chip,cell_area_um2,1.39778e+06
ths_chip,core_area_um2,4.01056e+06
ths_chip,die_area_um2,7.701e+06
ths_chip,excepted_endpoints,2148
ths_chip,exceptions,8
ths_chip,hold_slack_ns,0.081763
ths_chip,max_delays_ns,8
ths_chip,period_ns,8.333
ths_chip,power_mw,40.6874
ths_chip,setup_slack_ns,0.063781
ths_chip,synth_cells,57712
ths_chip,timed_endpoints,55986
ths_chip,wire_length_um,5.0097e+06
ths_chip_eco1,bench_hits_per_cycle,1
ths_chip_eco1,cell_area_um2,1.399e+06
ths_chip_eco1,core_area_um2,4.01056e+06
ths_chip_eco1,die_area_um2,7.701e+06
ths_chip_eco1,excepted_endpoints,2148
ths_chip_eco1,exceptions,8
ths_chip_eco1,hold_slack_ns,0.081763
ths_chip_eco1,max_delays_ns,8
ths_chip_eco1,period_ns,8.333
ths_chip_eco1,power_mw,40.7095
ths_chip_eco1,setup_slack_ns,0.063781
ths_chip_eco1,synth_cells,57643
ths_chip_eco1,timed_endpoints,55986
ths_chip_eco1,wire_length_um,5.02327e+06
ths_chip_eco2,bench_hits_per_cycle,1
ths_chip_eco2,cell_area_um2,1.39909e+06
ths_chip_eco2,core_area_um2,4.01056e+06
ths_chip_eco2,die_area_um2,7.701e+06
ths_chip_eco2,excepted_endpoints,2148
ths_chip_eco2,exceptions,8
ths_chip_eco2,hold_slack_ns,0.081763
ths_chip_eco2,max_delays_ns,8
ths_chip_eco2,period_ns,8.333
ths_chip_eco2,power_mw,40.7092
ths_chip_eco2,setup_slack_ns,0.063781
ths_chip_eco2,synth_cells,57415
ths_chip_eco2,timed_endpoints,55986
ths_chip_eco2,wire_length_um,5.02607e+06
ths_chip_eco3,bench_full_rate_from_ns,30763
ths_chip_eco3,bench_full_rate_to_ns,61444
ths_chip_eco3,bench_hits_per_cycle,1
ths_chip_eco3,cell_area_um2,1.40027e+06
ths_chip_eco3,core_area_um2,4.00799e+06
ths_chip_eco3,die_area_um2,7.701e+06
ths_chip_eco3,excepted_endpoints,2148
ths_chip_eco3,exceptions,8
ths_chip_eco3,hold_slack_ns,0.097485
ths_chip_eco3,max_delays_ns,8
ths_chip_eco3,period_ns,8.333
ths_chip_eco3,power_mw,46.7877
ths_chip_eco3,setup_slack_ns,0.061105
ths_chip_eco3,synth_cells,57327
ths_chip_eco3,timed_endpoints,56258
ths_chip_eco3,wire_length_um,5.00844e+06
ths_chip_eco4,bench_full_rate_from_ns,30763
ths_chip_eco4,bench_full_rate_to_ns,61444
ths_chip_eco4,bench_hits_per_cycle,1
ths_chip_eco4,cell_area_um2,1.41004e+06
ths_chip_eco4,core_area_um2,4.00799e+06
ths_chip_eco4,die_area_um2,7.701e+06
ths_chip_eco4,excepted_endpoints,2166
ths_chip_eco4,exceptions,8
ths_chip_eco4,hold_slack_ns,0.094956
ths_chip_eco4,max_delays_ns,8
ths_chip_eco4,period_ns,8.333
ths_chip_eco4,power_mw,46.9175
ths_chip_eco4,setup_slack_ns,0.048554
ths_chip_eco4,synth_cells,57643
ths_chip_eco4,timed_endpoints,56307
ths_chip_eco4,wire_length_um,5.07988e+06
