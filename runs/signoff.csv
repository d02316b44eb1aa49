name,figure,value
l1d,bench_header_cycles,1038
l1d,cell_area_um2,553558
l1d,core_area_um2,3.87899e+06
l1d,die_area_um2,3.91977e+06
l1d,excepted_endpoints,14848
l1d,exceptions,12
l1d,hold_slack_ns,0.11277
l1d,max_delays_ns,26.15
l1d,period_ns,12.15
l1d,power_mw,98.6577
l1d,setup_slack_ns,0.500997
l1d,synth_cells,34798
l1d,timed_endpoints,58389
l1d,wire_length_um,2.38653e+06
l1d_eco,bench_header_cycles,1038
l1d_eco,cell_area_um2,554161
l1d_eco,core_area_um2,3.87899e+06
l1d_eco,die_area_um2,3.91977e+06
l1d_eco,eco_cells_changed,138
l1d_eco,excepted_endpoints,14868
l1d_eco,exceptions,12
l1d_eco,hold_slack_ns,0.112686
l1d_eco,max_delays_ns,26.15
l1d_eco,period_ns,12.15
l1d_eco,power_mw,98.7278
l1d_eco,setup_slack_ns,0.500991
l1d_eco,synth_cells,35231
l1d_eco,timed_endpoints,58437
l1d_eco,wire_length_um,2.3941e+06
