source [file join [file dirname [info script]] common.tcl]

open_stage 6_stitch

# DETAILED PLACEMENT
# Cells that break the kit's npc.2 rule beside some neighbours keep a site free on each side.
set_placement_padding -masters $padded_masters -left 1 -right 1
detailed_placement
check_placement -verbose

save_stage 7_detail
write_def $results_dir/place.def
write_verilog -remove_cells $tap_master $results_dir/place.v

# CONSTRAINT CHECK
# The listing is read by scripts/check_constraints.py, which fails the stage on an unconstrained
# endpoint that no max delay bounds, or on a constraint that matches nothing.
puts "check_setup begin"
check_setup -verbose
puts "check_setup end"
