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

# PORT BUFFERS
# Every switching port gets a buffer of its own, which later repairs keep. A port that met its first
# register directly lost the buffer that repair had given its wire, once the routed repair found the
# wire short enough (r39).
set before_ports [lmap inst [$block getInsts] {$inst getName}]
buffer_ports -buffer_cell $port_buffer
foreach inst [$block getInsts] {
    if {[$inst getName] ni $before_ports} {
        set_dont_touch $inst
    }
}

# SRAM INPUT BUFFERS
# An SRAM input whose driver stands far from it gets a buffer at the pin, so that the long wire ends on a
# cell's gate. The sign-off antenna check gives a macro input no credit for the driver's diffusion, and it
# found the long met4 wires of five write data nets to the macro pins over the rule, where the router's own
# check, which gives that credit, saw none (r39).
set sram_buffers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [[$driver getInst] getMaster] eq [[ord::get_db] findMaster $tie_master]} {
            continue
        }
        set pin_box [$iterm getBBox]
        set driver_box [$driver getBBox]
        set reach [to_um [expr {abs([$pin_box xMin] - [$driver_box xMin]) + abs([$pin_box yMin] - [$driver_box yMin])}]]
        if {$reach <= $sram_pin_reach} {
            continue
        }
        set macro_box [$inst getBBox]
        set x [to_um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
        set y [to_um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
        set x [expr {[$pin_box xMin] <= [$macro_box xMin] ? $x - $row_halo_x - 1.0 : $x + $row_halo_x + 1.0}]
        set buffer [insert_buffer -buffer_cell $sram_pin_buffer -load_pins [get_pins [$iterm getName]] \
            -location [list $x $y] -buffer_name sram_pin -net_name sram_pin_net]
        set_dont_touch $buffer
        incr sram_buffers
    }
}
puts "SRAM input buffers: $sram_buffers"

insert_mouth_buffers $mouth_buffer

# BUFFER TREES AND LIMITS
# The fanout limit builds the trees of the reset, scan enable and other wide data nets. It is set
# here and not in the constraints, so sign-off keeps the limits of the cells.
set_max_fanout $max_fanout [current_design]
repair_design -max_wire_length $max_wire_length -slew_margin $repair_slew_margin

# The padded cells keep a free site on each side, as in detailed placement.
set_placement_padding -masters $padded_masters -left 1 -right 1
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
