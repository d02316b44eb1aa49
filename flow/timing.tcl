source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] slew.tcl]

# Setup at the slow corner and hold at the fast one, on extracted parasitics.
set ::clock_tree_built 1
open_stage 12_route $repair_corners
set block [ord::get_db_block]
source $platform_dir/setRC.tcl
set_false_path -setup -from [get_ports {scan_en test_mode}]
set_thread_count $route_threads

# Sign-off's extraction read one long wire's slew 12% above the repair's own (1.068 against 0.955 ns
# in run r48), so the routed repair holds data nets 10% under the 1.0 ns limit.
set_max_transition $routed_max_transition [current_design]

remove_fillers
set_placement_padding -masters $padded_masters -left 1 -right 1

# Cells that change on the routed database move alone, each with its nets routed again.
proc place_and_route_again {cells} {
    set block [ord::get_db_block]
    set moving {}
    foreach inst $cells {
        dict set moving [$inst getName] $inst
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
}

# MACRO CLOCKS
# Each macro's clk0 should lie within the plan's 0.15 ns of the registers that capture its read data. The
# tree builder brought clk0 to the east column's macros up to 0.21 ns ahead of their capture flops, which
# hang behind the east channel's mouth buffers (r63). A macro whose clk0 leads its earliest capture by more
# than macro_clock_lead gets a clock buffer at the pin, of the size that brings clk0 nearest the middle of
# its captures. The route stage may leave violations, so the design is routed to the end before it is
# extracted, since clock wires routed again around them came out slower (r61).
detailed_route -droute_end_iter $route_iterations -output_drc $results_dir/13_macro_clock_drc.rpt -verbose 1
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $results_dir/13_macro_clock.spef
read_spef $results_dir/13_macro_clock.spef

proc clk0_offset {macro} {
    set captures {}
    foreach pin [get_fanout -from [get_pins $macro/dout0*] -endpoints_only -flat] {
        set cell [get_cells -of_objects $pin]
        set clock_pins [get_pins -of_objects $cell -filter "is_clock == 1"]
        if {![get_property $cell is_macro] && [llength $clock_pins]} {
            lappend captures [get_property [lindex $clock_pins 0] arrival_max_rise]
        }
    }
    set time [get_property [get_pins $macro/clk0] arrival_max_rise]
    return [list [expr {$time - [tcl::mathfunc::min {*}$captures]}] [expr {$time - [tcl::mathfunc::max {*}$captures]}]]
}

global_route -start_incremental
set clock_buffers {}
foreach macro [lsort [lmap cell [get_cells -hierarchical *u_macro] {get_full_name $cell}]] {
    lassign [clk0_offset $macro] from_earliest from_latest
    if {$from_earliest >= -$macro_clock_lead} {
        continue
    }
    set pin [sta::sta_to_db_pin [get_pins $macro/clk0]]
    lassign [$pin getAvgXY] - x y
    set buffer [insert_buffer -load_pins [get_pins $macro/clk0] -buffer_cell [lindex $macro_clock_buffers 0] \
        -location [list [to_um $x] [to_um $y]] -buffer_name [string map {. _} $macro]_clk0]
    set best ""
    foreach master $macro_clock_buffers {
        replace_cell $buffer $master
        lassign [clk0_offset $macro] low high
        set middle [expr {abs($low + $high) / 2.0}]
        if {$best eq "" || $middle < [lindex $best 1]} {
            set best [list $master $middle $low $high]
        }
    }
    replace_cell $buffer [lindex $best 0]
    puts [format "Macro clock %s: clk0 from %+.3f to %+.3f ns of its captures, %s added: %+.3f to %+.3f ns" $macro \
        $from_earliest $from_latest [lindex $best 0] [lindex $best 2] [lindex $best 3]]
    lappend clock_buffers [sta::sta_to_db_inst $buffer]
}
if {[llength $clock_buffers]} {
    place_and_route_again $clock_buffers
}
global_route -end_incremental
if {[llength $clock_buffers]} {
    detailed_route -droute_end_iter $route_iterations -output_drc $results_dir/13_macro_clock_drc.rpt -verbose 1
}

# CLOCK BRANCHES BEHIND MOUTH BUFFERS
# The mouth repair runs before the tree and buffers a gated clock net where it crosses a channel mouth, and the
# tree builder then builds the branch behind that buffer as a tree of its own. In the layout of commit 8e8372b
# the ten preamble reader registers behind mouth_ch34_top45909 reached their clock at ss 39 ps ahead of every
# other register and set the skew to 0.308 ns, over the plan's 0.3 ns. A mouth buffer whose branch's earliest
# register leads all other registers by more than branch_clock_lead takes the size among mouth_branch_buffers
# that brings that register nearest the others' earliest, without its branch's latest register passing the
# others' latest. The router may also take such a branch along an edge strip: with the strips over 1T to 4T
# closed (flow/strips.tcl), the fourteen parser registers behind mouth_gap23_top45958, whose branch ran from ch12
# top along the north strip to gap23 top in r97, were reached through the spine, came 0.10 ns after every other
# register at ss and set the skew to 0.312 ns (r100). A branch whose latest register lags all others by more than branch_clock_lead likewise takes the size
# that brings that register nearest the others' latest, without its earliest register passing the others'
# earliest.
proc clock_register_pins {} {
    set pins {}
    foreach pin [all_registers -clock clk_core -rise_clock clk_core -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro]} {
            continue
        }
        if {[string match $::clock_gate_master [get_property [get_lib_cells -of_objects $cell] name]]} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        lappend pins "[[$iterm getInst] getName]/CLK" [get_full_name $pin]
    }
    return $pins
}

# Register clock pins behind an instance, through buffers and inverters.
proc branch_pins {inst} {
    set found {}
    set nets [list [[$inst findITerm X] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set master [[$load getMaster] getName]
            if {[regexp {__(clk)?(buf|inv)_} $master] && $pin eq "A"} {
                foreach out [$load getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
            } elseif {$pin eq "CLK"} {
                lappend found "[$load getName]/CLK"
            }
        }
    }
    return $found
}

proc arrival_range {pins} {
    set times [lmap pin $pins {get_property [get_pins $pin] arrival_max_rise}]
    return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# Register clock pins by their database name, each with its timing name.
set registers [clock_register_pins]
set branches {}
set behind {}
foreach inst [$block getInsts] {
    if {[string match mouth_* [$inst getName]]} {
        set pins {}
        foreach pin [branch_pins $inst] {
            if {[dict exists $registers $pin]} {
                lappend pins [dict get $registers $pin]
                dict set behind $pin 1
            }
        }
        if {[llength $pins]} {
            dict set branches [$inst getName] $pins
        }
    }
}
set others {}
dict for {pin name} $registers {
    if {![dict exists $behind $pin]} {
        lappend others $name
    }
}
lassign [arrival_range $others] others_low others_high
puts [format "Clock branches behind mouth buffers: %d, other registers %.3f to %.3f ns" [dict size $branches] \
    $others_low $others_high]
global_route -start_incremental
set resized {}
dict for {name pins} $branches {
    lassign [arrival_range $pins] low high
    set leads [expr {$low < $others_low - $branch_clock_lead}]
    set lags [expr {$high > $others_high + $branch_clock_lead}]
    if {!$leads && !$lags} {
        continue
    }
    set buffer [get_cells $name]
    set original [get_property [get_lib_cells -of_objects $buffer] name]
    unset_dont_touch $buffer
    set best ""
    foreach master $mouth_branch_buffers {
        replace_cell $buffer $master
        lassign [arrival_range $pins] try_low try_high
        if {$leads} {
            if {$try_high > $others_high} {
                continue
            }
            set distance [expr {abs($try_low - $others_low)}]
        } else {
            if {$try_low < $others_low} {
                continue
            }
            set distance [expr {abs($try_high - $others_high)}]
        }
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $master $distance $try_low $try_high]
        }
    }
    if {$best eq ""} {
        set best [list $original 0.0 $low $high]
    }
    replace_cell $buffer [lindex $best 0]
    set_dont_touch $buffer
    puts [format "Clock branch %s, %d registers: %.3f to %.3f ns, %s to %s: %.3f to %.3f ns" $name [llength $pins] \
        $low $high $original [lindex $best 0] [lindex $best 2] [lindex $best 3]]
    if {[lindex $best 0] ne $original} {
        lappend resized [sta::sta_to_db_inst $buffer]
    }
}
if {[llength $resized]} {
    place_and_route_again $resized
}
global_route -end_incremental
if {[llength $resized]} {
    detailed_route -droute_end_iter $route_iterations -output_drc $results_dir/13_macro_clock_drc.rpt -verbose 1
}

# ROUTED REPAIR
# The last setup, hold and transition misses are mended on the routed database, a few cells at a
# time, with the changed nets routed again. The tool layer names the commands. The padded cells keep
# their free sites, as in every other legalization, since some neighbours break the kit's npc.2 rule.
source $::env(ROUTED_REPAIR_HOOK)

# PADDING AFTER THE REPAIR
# The routed repair places and sizes its cells without the padding: in r48 one of its buffers abutted
# an and2_0 and broke npc.2. Every cell that now touches a padded cell, or is one and touches another
# cell, is placed again with the padding and every other cell locked, and its nets are routed again.
proc padded {inst} {
    return [expr {[[$inst getMaster] getName] in $::padded_masters}]
}
set rows {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
}
set crowded {}
dict for {y entries} $rows {
    set entries [lsort -integer -index 0 $entries]
    foreach left [lrange $entries 0 end-1] right [lrange $entries 1 end] {
        lassign $left - left_x2 left_inst
        lassign $right right_x1 - right_inst
        if {$left_x2 != $right_x1 || !([padded $left_inst] || [padded $right_inst])} {
            continue
        }
        # The plain cell of the pair moves, or the padded ones where there is no movable plain cell.
        set movers {}
        foreach cell [list $left_inst $right_inst] {
            if {![$cell isFixed] && ![padded $cell]} {
                lappend movers $cell
            }
        }
        if {![llength $movers]} {
            foreach cell [list $left_inst $right_inst] {
                if {![$cell isFixed]} {
                    lappend movers $cell
                }
            }
        }
        foreach cell $movers {
            dict set crowded [$cell getName] $cell
        }
    }
}
puts "Cells beside a padded cell after the routed repair: [dict size $crowded]"
if {[dict size $crowded]} {
    global_route -start_incremental
    place_and_route_again [dict values $crowded]
    global_route -end_incremental
    detailed_route -droute_end_iter $route_iterations -output_drc $results_dir/13_timing_drc.rpt -verbose 1
}

# ROUTED SLEW
# The last round of the routed repair places its new buffers where their wires went round and routes them, and
# nothing reads those wires again. In the layout of commit ad0e001 one of them, a clkbuf_4 in the row at the south
# edge, drove 1,160 um of wire to a buffer in the spine, 1.11 ns at ss in sign-off's extraction against 1.0 ns. Every
# signal net is read again on its extracted wires, and one over routed_slew_limit gets a stronger driver of its own
# function, which is placed and routed again. Every net is priced exactly here: the quick reading of most nets gave
# another net of 1,160 um 0.853 ns where the exact one gave 0.926 ns and sign-off's 1.141 ns (commit fb2922b). The
# limit keeps room for the rest of that difference. At 0.72 ns on the quick reading 611 drivers grew, and one flop
# that found no room moved 186 um and left its input at 1.569 ns (commit dc18b16).
extract_parasitics -ext_model_file $::env(RC_RULES) -exact
write_spef $results_dir/13_routed_slew.spef
read_spef $results_dir/13_routed_slew.spef
set signal_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL"} {
        lappend signal_nets [$net getName]
    }
}
set slow_drivers [size_slow_drivers $signal_nets "Routed slew"]
puts "Drivers sized for routed slew: [llength $slow_drivers]"
if {[llength $slow_drivers]} {
    global_route -start_incremental
    place_and_route_again $slow_drivers
    global_route -end_incremental
    detailed_route -droute_end_iter $route_iterations -output_drc $results_dir/13_timing_drc.rpt -verbose 1
}

# ANTENNAS
# Nets that the repair routed again can break the antenna rules anew (five into SRAM inputs in r39).
# Diodes are placed with every other cell locked, and their nets routed again.
proc place_added_cells {old} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $old [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
set antenna_nets [check_antennas -report_file $results_dir/13_timing_antennas.rpt]
for {set round 1} {$antenna_nets > 0 && $round <= 3} {incr round} {
    set placed {}
    foreach inst [$block getInsts] {
        dict set placed [$inst getName] 1
    }
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    place_added_cells $placed
    detailed_route -droute_end_iter $route_iterations -output_drc $results_dir/13_timing_drc.rpt -verbose 1
    set antenna_nets [check_antennas -report_file $results_dir/13_timing_antennas.rpt]
}
puts "Antenna violations after the routed repair: $antenna_nets"

# FILL
filler_placement $fill_masters
check_placement -verbose
global_connect

puts "After the routed repair"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3

save_stage 13_timing
write_def $results_dir/final.def
write_verilog -remove_cells [list $tap_master {*}$fill_masters] $results_dir/final.v
