source [file join [file dirname [info script]] .. flow settings.tcl]

set corner $::env(CORNER)
set views_dir $::env(VIEWS_DIR)

# DESIGN AND CORNER
read_db $::env(LAYOUT_DIR)/$::env(STAGE).odb
read_liberty $::env(CELL_LIB)
read_liberty $::env(SRAM_LIB)
set design [[ord::get_db_block] getName]

# PARASITICS
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $views_dir/${design}_$corner.spef
read_spef $views_dir/${design}_$corner.spef

# TIMING MODEL
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
foreach clock {clk_core clk_ring} {
    puts [format "%s mean arrival %.3f ns" $clock [mean_clock_arrival $clock]]
}
write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib
