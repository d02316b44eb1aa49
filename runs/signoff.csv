name,figure,value
l1d,bench_header_cycles,1038
l1d,cell_area_um2,541441
l1d,core_area_um2,3.87899e+06
l1d,die_area_um2,3.91977e+06
l1d,excepted_endpoints,14848
l1d,exceptions,12
l1d,hold_slack_ns,0.106784
l1d,max_delays_ns,26.15
l1d,period_ns,12.15
l1d,power_mw,98.7952
l1d,setup_slack_ns,0.188073
l1d,synth_cells,34008
l1d,timed_endpoints,58389
l1d,wire_length_um,2.45569e+06
l1d_eco,bench_header_cycles,1038
l1d_eco,cell_area_um2,542021
l1d_eco,core_area_um2,3.87899e+06
l1d_eco,die_area_um2,3.91977e+06
l1d_eco,eco_cells_changed,95
l1d_eco,excepted_endpoints,14868
l1d_eco,exceptions,12
l1d_eco,hold_slack_ns,0.106784
l1d_eco,max_delays_ns,26.15
l1d_eco,period_ns,12.15
l1d_eco,power_mw,98.8596
l1d_eco,setup_slack_ns,0.188073
l1d_eco,synth_cells,34097
l1d_eco,timed_endpoints,58437
l1d_eco,wire_length_um,2.46141e+06
