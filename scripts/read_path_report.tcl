# The SRAM paths of the routed design at one corner, on its own extraction: each macro's inputs, its read data
# launched at the falling edge into the capture flops, and the slice read path stage by stage to the tdi_out port.
source [file join [file dirname [info script]] .. flow settings.tcl]

set corner $::env(CORNER)
set mode $::env(MODE)
set delay $::env(DELAY)
set_thread_count $threads

# REQUIRED_SLACK may raise the slack that every group must reach, to see the report fail.
set required 0.0
if {[info exists ::env(REQUIRED_SLACK)]} {
    set required $::env(REQUIRED_SLACK)
}
set misses 0
proc miss {text} {
    global misses
    puts "FAIL  $text"
    incr misses
}

# DESIGN, CORNER AND PARASITICS
read_db $::env(LAYOUT_DIR)/$::env(STAGE).odb
read_liberty $::env(CELL_LIB)
read_liberty $::env(SRAM_LIB)
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $::env(SPEF)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints $mode.sdc]

puts "Routed stage $::env(STAGE), mode $mode, corner $corner, [expr {$delay eq "max" ? "setup" : "hold"}],\
    extracted parasitics, slack in ns"

# One line for each group of paths: its worst slack, the number of endpoints, and the worst path's ends.
proc paths_line {label from to {falling 0}} {
    global delay
    if {![llength $from] || ![llength $to]} {
        miss "$label: no pins to time"
        return
    }
    set paths [find_timing_paths -path_delay $delay -from $from -to $to -group_path_count 100000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {![llength $paths]} {
        miss "$label: no timed path"
        return
    }
    set worst [lindex $paths 0]
    foreach path $paths {
        if {[get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    set slack [get_property $worst slack]
    set arrival [get_property $worst arrival]
    puts [format "%-34s %8.3f %8.3f %6d  %s -> %s" $label $slack $arrival [llength $paths] \
        [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
    if {$slack < $::required} {
        miss [format "%s: slack %.3f ns" $label $slack]
    }

    # Read data that arrives within half a period of the rising edge was not launched at the falling one.
    set half [expr {[get_property [get_clocks clk_core] period] / 2.0}]
    if {$falling && $arrival < $half} {
        miss [format "%s: arrives at %.3f ns, before the falling edge at %.3f ns" $label $arrival $half]
    }
}

proc register_data_pins {pattern} {
    set pins {}
    foreach cell [get_cells $pattern] {
        lappend pins {*}[get_pins -of_objects $cell -filter "direction == input && is_clock == 0" \
            -quiet]
    }
    set data {}
    foreach pin $pins {
        if {[regexp {/(D|DE)$} [get_full_name $pin]]} {
            lappend data $pin
        }
    }
    return $data
}

proc register_clocks {pattern} {
    set pins {}
    foreach cell [get_cells $pattern] {
        lappend pins {*}[get_pins -of_objects $cell -filter "is_clock == 1"]
    }
    return $pins
}

puts ""
puts [format "%-34s %8s %8s %6s  %s" group slack arrival ends "worst path"]

# MACROS
# Address, controls and write data into each macro at its rising edge, and read data out of it, launched after
# the falling edge, into the wrapper's capture flops at the next rising edge.
foreach macro [lsort [lmap cell [get_cells -hierarchical *u_macro] {get_full_name $cell}]] {
    set wrapper [string range $macro 0 end-[string length .u_macro]]
    set short [lindex [split $wrapper .] end]
    set inputs [get_pins -quiet "$macro/addr0* $macro/csb0 $macro/web0 $macro/din0*"]
    paths_line "$short inputs" [all_registers -clock_pins] $inputs
    paths_line "$short read capture" [get_pins $macro/clk0] [register_data_pins "$wrapper.rdata*"] 1
}

# SLICE READ PATH
# Four cycles from the bank address registers to the tdi_out registers, then the port budget.
set buffer u_slice_buffer
puts ""
paths_line "slice read 1: address to macro" [register_clocks "$buffer.bank_addr_*"] \
    [get_pins -quiet [lmap macro {1t 2t 1b 2b 3b 4b 5b} {list $buffer.u_sram_$macro.u_macro/addr0*}]]
paths_line "slice read 2: macro to capture" \
    [get_pins [lmap macro {1t 2t 1b 2b 3b 4b 5b} {list $buffer.u_sram_$macro.u_macro/clk0}]] \
    [register_data_pins "$buffer.u_sram_*.rdata*"] 1
paths_line "slice read 3: capture to merge" [register_clocks "$buffer.u_sram_*.rdata*"] \
    [register_data_pins "$buffer.merged_*"]
paths_line "slice read 4: merge to port register" [register_clocks "$buffer.merged_*"] \
    [register_data_pins "$buffer.tdi_out_cell*"]
paths_line "slice read port: tdi_out_cell" [register_clocks "$buffer.tdi_out_cell*"] \
    [get_ports tdi_out_cell*]

puts ""
if {$misses} {
    puts "Read path report, $mode at $corner: $misses misses"
    exit 1
}
puts "Read path report, $mode at $corner: every group timed and met"
