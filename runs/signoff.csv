name,figure,value
l1d,bench_header_cycles,1038
l1d,cell_area_um2,563040
l1d,core_area_um2,3.87899e+06
l1d,die_area_um2,3.91977e+06
l1d,excepted_endpoints,15072
l1d,exceptions,12
l1d,hold_slack_ns,0.110099
l1d,max_delays_ns,26.15
l1d,period_ns,12.15
l1d,power_mw,100.069
l1d,setup_slack_ns,0.201354
l1d,synth_cells,35800
l1d,timed_endpoints,59109
l1d,wire_length_um,2.45221e+06
l1d_eco,bench_header_cycles,1038
l1d_eco,cell_area_um2,563674
l1d_eco,core_area_um2,3.87899e+06
l1d_eco,die_area_um2,3.91977e+06
l1d_eco,eco_cells_changed,142
l1d_eco,excepted_endpoints,15092
l1d_eco,exceptions,12
l1d_eco,hold_slack_ns,0.110112
l1d_eco,max_delays_ns,26.15
l1d_eco,period_ns,12.15
l1d_eco,power_mw,100.149
l1d_eco,setup_slack_ns,0.201354
l1d_eco,synth_cells,35453
l1d_eco,timed_endpoints,59157
l1d_eco,wire_length_um,2.46049e+06
