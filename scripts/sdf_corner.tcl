source [file join [file dirname [info script]] .. flow settings.tcl]

set corner $::env(CORNER)
set views_dir $::env(VIEWS_DIR)

# DESIGN AND CORNER
read_db $::env(LAYOUT_DIR)/$::env(STAGE).odb
read_liberty $::env(CELL_LIB)
read_liberty $::env(SRAM_LIB)
set design [[ord::get_db_block] getName]

# PARASITICS
read_spef $views_dir/${design}_$corner.spef

# PORT ARRIVALS
# The bench delays each input by the latest (or earliest) arrival that the port budgets allow, counted from the
# clock edge at the port, so the mission-mode constraints are read with the tree in place.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
foreach clock {clk_core clk_ring} {
    puts [format "%s mean arrival %.3f ns" $clock [mean_clock_arrival $clock]]
}
set inputs [open $::env(SDF_INPUTS) w]
foreach port [all_inputs -no_clocks] {
    set late [get_property $port arrival_max_rise]
    set early [get_property $port arrival_min_rise]
    if {$late eq "" || $early eq "" || abs($late) > 1e6 || abs($early) > 1e6} continue
    puts $inputs [format "%s %.3f %.3f" [get_full_name $port] $late $early]
}
close $inputs

# DELAYS
write_sdf $views_dir/${design}_$corner.sdf
puts "SDF $views_dir/${design}_$corner.sdf"
