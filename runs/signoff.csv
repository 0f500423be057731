name,figure,value
field_regulator,bench_activity_from_ns,835931
field_regulator,bench_activity_to_ns,1.94077e+06
field_regulator,bench_latency_ns,140.5
field_regulator,bench_update_cycles,32773
field_regulator,cell_area_um2,1.22629e+06
field_regulator,core_area_um2,4.03e+06
field_regulator,die_area_um2,4.09303e+06
field_regulator,excepted_endpoints,18532
field_regulator,exceptions,52
field_regulator,hold_slack_ns,0.08142
field_regulator,max_delays_ns,84.242
field_regulator,period_ns,8.333
field_regulator,power_mw,51.6556
field_regulator,setup_slack_ns,0.306156
field_regulator,synth_cells,64783
field_regulator,timed_endpoints,80787
field_regulator,wire_length_um,4.36932e+06
field_regulator_eco1,bench_activity_from_ns,835931
field_regulator_eco1,bench_activity_to_ns,1.94077e+06
field_regulator_eco1,bench_latency_ns,140.5
field_regulator_eco1,bench_update_cycles,32773
field_regulator_eco1,cell_area_um2,1.22629e+06
field_regulator_eco1,core_area_um2,4.03e+06
field_regulator_eco1,die_area_um2,4.09303e+06
field_regulator_eco1,excepted_endpoints,18540
field_regulator_eco1,exceptions,52
field_regulator_eco1,hold_slack_ns,0.081279
field_regulator_eco1,max_delays_ns,84.242
field_regulator_eco1,period_ns,8.333
field_regulator_eco1,power_mw,51.6564
field_regulator_eco1,setup_slack_ns,0.306156
field_regulator_eco1,synth_cells,64491
field_regulator_eco1,timed_endpoints,80805
field_regulator_eco1,wire_length_um,4.37227e+06
