name,figure,value
field_regulator,bench_activity_from_ns,835931
field_regulator,bench_activity_to_ns,1.94077e+06
field_regulator,bench_latency_ns,140.5
field_regulator,bench_update_cycles,32773
field_regulator,cell_area_um2,1.21152e+06
field_regulator,core_area_um2,4.03e+06
field_regulator,die_area_um2,4.09303e+06
field_regulator,excepted_endpoints,14824
field_regulator,exceptions,52
field_regulator,hold_slack_ns,0.090028
field_regulator,max_delays_ns,84.242
field_regulator,period_ns,8.333
field_regulator,power_mw,35.9856
field_regulator,setup_slack_ns,0.448814
field_regulator,synth_cells,60468
field_regulator,timed_endpoints,82398
field_regulator,wire_length_um,4.31842e+06
