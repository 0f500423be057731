name,figure,value
field_regulator,bench_activity_from_ns,839151
field_regulator,bench_activity_to_ns,1.95999e+06
field_regulator,bench_latency_ns,140.5
field_regulator,bench_update_cycles,32773
field_regulator,cell_area_um2,1.24615e+06
field_regulator,core_area_um2,4.03e+06
field_regulator,die_area_um2,4.09303e+06
field_regulator,excepted_endpoints,14848
field_regulator,exceptions,52
field_regulator,hold_slack_ns,0.085565
field_regulator,max_delays_ns,84.242
field_regulator,period_ns,8.333
field_regulator,power_mw,37.1849
field_regulator,setup_slack_ns,1.00881
field_regulator,synth_cells,62816
field_regulator,timed_endpoints,81351
field_regulator,wire_length_um,4.37855e+06
field_regulator_135,bench_activity_from_ns,836071
field_regulator_135,bench_activity_to_ns,1.85329e+06
field_regulator_135,bench_latency_ns,133.9
field_regulator_135,bench_update_cycles,32773
field_regulator_135,cell_area_um2,1.24615e+06
field_regulator_135,core_area_um2,4.03e+06
field_regulator_135,die_area_um2,4.09303e+06
field_regulator_135,excepted_endpoints,14848
field_regulator_135,exceptions,52
field_regulator_135,hold_slack_ns,0.085565
field_regulator_135,max_delays_ns,81.547
field_regulator_135,period_ns,7.407
field_regulator_135,power_mw,38.8785
field_regulator_135,setup_slack_ns,0.294766
field_regulator_135,synth_cells,62816
field_regulator_135,timed_endpoints,81351
field_regulator_135,wire_length_um,4.37855e+06
