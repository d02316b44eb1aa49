name,figure,value
l1d,bench_header_cycles,1038
l1d,cell_area_um2,548281
l1d,core_area_um2,3.87899e+06
l1d,die_area_um2,3.91977e+06
l1d,excepted_endpoints,11236
l1d,exceptions,12
l1d,hold_slack_ns,0.10378
l1d,max_delays_ns,26.15
l1d,period_ns,12.15
l1d,power_mw,99.7937
l1d,setup_slack_ns,0.12901
l1d,synth_cells,35429
l1d,timed_endpoints,55271
l1d,wire_length_um,2.34707e+06
l1d_eco,bench_header_cycles,1038
l1d_eco,cell_area_um2,548896
l1d_eco,core_area_um2,3.87899e+06
l1d_eco,die_area_um2,3.91977e+06
l1d_eco,eco_cells_changed,132
l1d_eco,excepted_endpoints,11256
l1d_eco,exceptions,12
l1d_eco,hold_slack_ns,0.103757
l1d_eco,max_delays_ns,26.15
l1d_eco,period_ns,12.15
l1d_eco,power_mw,99.8519
l1d_eco,setup_slack_ns,0.128552
l1d_eco,synth_cells,35500
l1d_eco,timed_endpoints,55319
l1d_eco,wire_length_um,2.35468e+06
