source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] mouths.tcl]

open_stage 7_detail
set block [ord::get_db_block]
source $platform_dir/setRC.tcl
estimate_parasitics -placement

puts "Before repair"
report_worst_slack -max
report_tns

# TIE CELLS
# Every constant input gets a tie cell of its own before the buffers are planned.
set tie_library [get_name [get_property [lindex [get_lib_cells */$tie_master] 0] library]]
foreach port $tie_ports {
    repair_tie_fanout $tie_library/$tie_master/$port
}

insert_mouth_buffers $mouth_buffer

# BUFFER TREES AND LIMITS
# The fanout limit builds the trees of the reset, scan enable and other wide data nets. It is set
# here and not in the constraints, so sign-off keeps the limits of the cells.
set_max_fanout $max_fanout [current_design]
repair_design -max_wire_length $max_wire_length

# The tie cells keep a free site on each side, as in detailed placement.
set_placement_padding -masters $tie_master -left 1 -right 1
detailed_placement
estimate_parasitics -placement

puts "After repair_design"
report_worst_slack -max
report_tns

# SETUP
# The tool layer may add options that keep the repair to the cells of failing paths.
set repair_args {}
if {[info exists ::env(REPAIR_TIMING_ARGS)]} {
    set repair_args $::env(REPAIR_TIMING_ARGS)
}
repair_timing -setup -setup_margin $setup_margin {*}$repair_args
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORT
puts "After repair_timing"
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

set count 0
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set area [expr {$area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
        incr count
    }
}
puts [format "Cells and taps after repair %d, %.0f um2" $count $area]

save_stage 8_repair
write_def $results_dir/repair.def
write_verilog -remove_cells $tap_master $results_dir/repair.v
