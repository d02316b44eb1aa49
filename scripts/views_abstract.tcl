source [file join [file dirname [info script]] .. flow settings.tcl]

set views_dir $::env(VIEWS_DIR)
read_db $::env(LAYOUT_DIR)/$::env(STAGE).odb
set design [[ord::get_db_block] getName]

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef

# NETLIST
write_verilog -remove_cells [list $tap_master {*}$fill_masters] $views_dir/$design.v
