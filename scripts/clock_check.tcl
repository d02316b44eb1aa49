# Clock tree of the routed design at one corner, on its own extraction: insertion and skew of each clock's
# registers, and each macro's clk0 against the flops that capture its read data, held to the plan's budgets.
source [file join [file dirname [info script]] .. flow settings.tcl]

set corner $::env(CORNER)
set_thread_count $threads

# Budgets of the plan (Clocking and resets): 3.0 ns of insertion at ss, held at the latest register, 0.3 ns of
# skew, and each macro's clk0 within 0.15 ns of its capture flops. A leaf in the ECO room needs 30 ps of slew to
# spare at tt. CLOCK_BUDGETS may replace them, to see the check fail.
array set budget {insertion 3.0 skew 0.3 clk0 0.15 leaf_slew 0.12}
if {[info exists ::env(CLOCK_BUDGETS)]} {
    array set budget $::env(CLOCK_BUDGETS)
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
read_sdc [file join [file dirname [info script]] .. constraints func.sdc]

# The budgets are for the tree itself, so the arrivals are taken without the constraints' derates.
unset_timing_derate

puts "Routed stage $::env(STAGE), corner $corner, extracted parasitics, func mode, no derate, rising arrivals in ns"

proc arrival {pin} {
    set time [get_property $pin arrival_max_rise]
    if {$time eq "" || $time eq "INF" || $time eq "-INF"} {
        miss "no clock arrival at [get_full_name $pin]"
        return 0.0
    }
    return $time
}

# Registers of a clock, without clock gates and macros.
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

# INSERTION AND SKEW
puts ""
puts [format "%-10s %6s %7s %7s %7s %7s" clock sinks min mean max skew]
foreach clock {clk_core clk_ring} {
    set pins [register_pins $clock]
    if {[llength $pins] == 0} {
        miss "$clock reaches no register"
        continue
    }
    set times [lmap pin $pins {arrival $pin}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set skew [expr {$high - $low}]
    puts [format "%-10s %6d %7.3f %7.3f %7.3f %7.3f" $clock [llength $pins] $low $mean $high $skew]
    if {$clock eq "clk_core"} {
        if {$corner eq "ss_100C_1v60" && $high > $budget(insertion)} {
            miss [format "%s insertion %.3f ns over the budget of %.3f ns" $clock $high $budget(insertion)]
        }
        if {$skew > $budget(skew)} {
            miss [format "%s skew %.3f ns over the budget of %.3f ns" $clock $skew $budget(skew)]
        }
    }
}

# MACROS
# Each macro's clk0 against every register that takes its read data.
puts ""
puts [format "%-36s %7s %8s %7s %7s %9s" macro clk0 captures min max "worst off"]
set macros [lsort [lmap cell [get_cells -hierarchical *u_macro] {get_full_name $cell}]]
if {[llength $macros] != 10} {
    miss "[llength $macros] macros found where the block has 10"
}
foreach macro $macros {
    set captures {}
    foreach pin [get_fanout -from [get_pins $macro/dout0*] -endpoints_only -flat] {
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
    if {[llength $captures] == 0} {
        miss "$macro: no register captures its read data"
        continue
    }
    set time [arrival [get_pins $macro/clk0]]
    set times [lmap pin $captures {arrival $pin}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set off [expr {abs($time - $low) > abs($time - $high) ? $time - $low : $time - $high}]
    puts [format "%-36s %7.3f %8d %7.3f %7.3f %+9.3f" $macro $time [llength $captures] $low $high $off]
    if {abs($off) > $budget(clk0)} {
        miss [format "%s clk0 %+.3f ns from a capture flop, over the budget of %.3f ns" $macro $off $budget(clk0)]
    }
}

# ECO ROOM
# The ECO revision puts at most two new flops on one leaf of the free-running core tree. Each leaf with a
# register in the room is listed with its sinks and worst clock slew, and at least four must stay at or under
# the slew that leaves room for two more loads below sign-off's clock slew limit at tt.
set room_file $::env(LAYOUT_DIR)/eco_room.txt
if {$corner eq "tt_025C_1v80"} {
    if {![file exists $room_file]} {
        miss "no ECO room in $room_file"
    } else {
        set handle [open $room_file]
        lassign [read $handle] room_x1 room_y1 room_x2 room_y2
        close $handle
        set leaves {}
        foreach net [get_nets clknet_leaf_*_clk_core] {
            set sinks [get_pins -of_objects $net -filter "direction == input"]
            foreach pin $sinks {
                set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
                lassign [$inst getLocation] x y
                set x [expr {$x / 1000.0}]
                set y [expr {$y / 1000.0}]
                if {$x >= $room_x1 && $x < $room_x2 && $y >= $room_y1 && $y < $room_y2} {
                    set slew [tcl::mathfunc::max {*}[lmap sink $sinks {get_property $sink slew_max}]]
                    lappend leaves [list [get_full_name $net] [llength $sinks] $slew]
                    break
                }
            }
        }
        puts ""
        puts [format "%-30s %6s %7s" "ECO room leaf" sinks slew]
        set open_leaves 0
        foreach leaf [lsort -index 0 $leaves] {
            lassign $leaf name count slew
            puts [format "%-30s %6d %7.3f" $name $count $slew]
            if {$slew <= $budget(leaf_slew)} {
                incr open_leaves
            }
        }
        if {$open_leaves < 4} {
            miss [format "%d leaves in the ECO room at or under %.3f ns of slew, where the ECO needs 4" $open_leaves \
                $budget(leaf_slew)]
        }
    }
}

puts ""
if {$misses} {
    puts "Clock check at $corner: $misses misses"
    exit 1
}
puts "Clock check at $corner: every budget met"
