source [file join [file dirname [info script]] .. flow settings.tcl]

set corner $::env(CORNER)
set stage $::env(STAGE)
set_thread_count $threads

# DESIGN AND CORNER
set libraries [dict create slow $slow_lib typical $typical_lib fast $fast_lib]
read_db $::env(LAYOUT_DIR)/$stage.odb
read_liberty [dict get $libraries $corner]
read_liberty $::env(SRAM_LIB)
source $platform_dir/setRC.tcl
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints flow.sdc]
estimate_parasitics -placement

puts "Stage $stage, corner $corner, propagated clocks, placement parasitics, late rising arrivals in ns"

# SINKS
# Registers of each clock, without clock gates and macros, as the port budgets count them.
proc arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

proc register_pins {clock} {
    set pins {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro]} {
            continue
        }
        if {[string match *sdlclkp* [get_property [get_lib_cells -of_objects $cell] name]]} {
            continue
        }
        lappend pins $pin
    }
    return $pins
}

proc spread {pins} {
    set times [lmap pin $pins {arrival $pin}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    return [list [llength $times] $low $mean $high]
}

# INSERTION AND SKEW
puts ""
puts [format "%-10s %6s %7s %7s %7s %7s %7s" clock sinks min mean max skew slew]
set means {}
foreach clock {clk_core clk_ring} {
    set pins [register_pins $clock]
    lassign [spread $pins] count low mean high
    dict set means $clock $mean
    set slew [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]]
    puts [format "%-10s %6d %7.3f %7.3f %7.3f %7.3f %7.3f" $clock $count $low $mean $high [expr {$high - $low}] $slew]
}

# MACROS
# Each macro's clk0 against the registers that take its read data.
puts ""
puts [format "%-36s %7s %8s %7s %7s %7s %7s" macro clk0 captures min mean max "clk0 off"]
foreach macro [lsort [lmap cell [get_cells -hierarchical *u_macro] {get_full_name $cell}]] {
    set clock_pin [get_pins $macro/clk0]
    set captures {}
    foreach pin [get_fanout -from [get_pins $macro/dout*] -endpoints_only -flat] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro]} {
            continue
        }
        set clock_pins [get_pins -of_objects $cell -filter "is_clock == 1"]
        if {[llength $clock_pins]} {
            lappend captures [lindex $clock_pins 0]
        }
    }
    set captures [lsort -unique $captures]
    lassign [spread $captures] count low mean high
    set time [arrival $clock_pin]
    puts [format "%-36s %7.3f %8d %7.3f %7.3f %7.3f %+7.3f" $macro $time $count $low $mean $high [expr {$time - $mean}]]
}

# PORT REGISTERS
# The registers behind input ports and ahead of output ports, against the mean of their clock.
puts ""
puts [format "%-10s %9s %9s %9s" clock registers early late]
set data_inputs {}
foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni {scan_en test_mode rst_core_n rst_ring_n}} {
        lappend data_inputs $port
    }
}
foreach clock {clk_core clk_ring} {
    set mean [dict get $means $clock]
    set pins {}
    foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] {
        lappend pins {*}[get_pins -of_objects [get_cells -of_objects $pin] -filter "is_clock == 1"]
    }
    foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
        lappend pins {*}[get_pins -of_objects [get_cells -of_objects $pin] -filter "is_clock == 1"]
    }
    set own [register_pins $clock]
    set offsets {}
    foreach pin [lsort -unique $pins] {
        if {$pin in $own} {
            lappend offsets [expr {[arrival $pin] - $mean}]
        }
    }
    puts [format "%-10s %9d %+9.3f %+9.3f" $clock [llength $offsets] [tcl::mathfunc::min {*}$offsets] \
        [tcl::mathfunc::max {*}$offsets]]
}
