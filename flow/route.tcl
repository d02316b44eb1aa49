source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] strips.tcl]

# Setup is repaired at the slow corner and hold at the fast one, in one session.
set ::clock_tree_built 1
open_stage 10_cts_repair $repair_corners
source $platform_dir/setRC.tcl

# GLOBAL ROUTE
set_routing_layers -signal $min_routing_layer-$max_routing_layer
cut_edge_strips
foreach {layer share} $route_adjustment {
    set_global_routing_layer_adjustment $layer $share
}
global_route -allow_congestion

# TIMING ON THE GLOBAL ROUTES
# Routes around the crowded spine are longer than the placement estimate: in r28 the parser lost
# about 1.1 ns and 164 nets broke the transition limit once routed. The test ports stay out of setup
# repair, as after the tree.
estimate_parasitics -global_routing
set_false_path -setup -from [get_ports {scan_en test_mode}]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
repair_design
set repair_args {}
if {[info exists ::env(REPAIR_TIMING_ARGS)]} {
    set repair_args $::env(REPAIR_TIMING_ARGS)
}
repair_timing -setup -setup_margin $route_setup_margin {*}$repair_args
repair_timing -hold -hold_margin $hold_margin
set_placement_padding -masters $padded_masters -left 1 -right 1
detailed_placement
global_route -allow_congestion -congestion_report_file $results_dir/12_route_congestion.rpt
estimate_parasitics -global_routing
puts "After repair on the global routes"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -violators

# ANTENNAS
# The macro LEF copy gives each SRAM input a gate area, so nets into the macros are repaired too.
repair_antennas $antenna_diode -ratio_margin $antenna_margin
set_placement_padding -masters $padded_masters -left 1 -right 1
detailed_placement
check_placement -verbose

# DETAILED ROUTE
# The iteration count is capped, and the tool layer may add a wall time limit, so that a route that
# cannot close ends with its violations written out rather than running on.
set_thread_count $route_threads
set route_args {}
if {[info exists ::env(ROUTE_ARGS)]} {
    set route_args $::env(ROUTE_ARGS)
}
detailed_route -droute_end_iter $route_iterations -output_drc $results_dir/12_route_drc.rpt -verbose 1 {*}$route_args
check_antennas -report_file $results_dir/12_route_antennas.rpt

# FILL
filler_placement $fill_masters
check_placement -verbose
global_connect

save_stage 12_route
write_def $results_dir/route.def
