source [file join [file dirname [info script]] common.tcl]

# Setup at the slow corner and hold at the fast one, on extracted parasitics.
set ::clock_tree_built 1
open_stage 12_route $repair_corners
source $platform_dir/setRC.tcl
set_false_path -setup -from [get_ports {scan_en test_mode}]
set_thread_count $route_threads

# ROUTED REPAIR
# The last setup, hold and transition misses are mended on the routed database, a few cells at a
# time, with the changed nets routed again. The tool layer names the commands. Tie cells keep their
# free sites, as in every other legalization, since some neighbours break the kit's npc.2 rule.
set_placement_padding -masters $tie_master -left 1 -right 1
source $::env(ROUTED_REPAIR_HOOK)
check_placement -verbose
global_connect

puts "After the routed repair"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3

save_stage 13_timing
write_def $results_dir/final.def
write_verilog -remove_cells [list $tap_master {*}$fill_masters] $results_dir/final.v
