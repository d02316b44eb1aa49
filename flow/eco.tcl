source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] slew.tcl]

set base_dir $::env(BASE_LAYOUT)
set ::clock_tree_built 1
read_db $base_dir/13_timing.odb
read_timing_libraries
read_sdc $::env(FLOW_SDC)
set_dont_use $dont_use
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]

set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer share} $route_adjustment {
    set_global_routing_layer_adjustment $layer $share
}
remove_fillers
global_route -start_incremental

# Places the cells that old (a dict of names) lacks, with every other placed cell locked.
proc place_new_cells {old} {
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
    check_placement -verbose
}

proc cell_names {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set names [$inst getName] 1
    }
    return $names
}

# PATCH
set base_cells [cell_names]
proc find {kind name} {
    set object [[ord::get_db_block] find$kind $name]
    if {$object eq "NULL"} {
        error "no [string tolower $kind] $name in the layout"
    }
    return $object
}

set new_cells {}
set touched_nets {}
set freed_nets {}
set patch [open $::env(ECO_PATCH)]
while {[gets $patch line] >= 0} {
    if {[string match {#*} $line]} {
        continue
    }
    set fields [split $line \t]
    switch [lindex $fields 0] {
        net {
            odb::dbNet_create $block [lindex $fields 1]
        }
        cell {
            lassign $fields - name master x y
            set inst [odb::dbInst_create $block [$db findMaster $master] $name]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            dict set new_cells $name $inst
        }
        connect {
            lassign $fields - name pin net_name
            set iterm [[find Inst $name] findITerm $pin]
            if {[$iterm getNet] ne "NULL"} {
                lappend freed_nets [[$iterm getNet] getName]
                lappend touched_nets [[$iterm getNet] getName]
                $iterm disconnect
            }
            $iterm connect [find Net $net_name]
            lappend touched_nets $net_name
        }
        port {
            lassign $fields - name net_name
            set bterm [find BTerm $name]
            lappend freed_nets [[$bterm getNet] getName]
            lappend touched_nets [[$bterm getNet] getName]
            $bterm disconnect
            $bterm connect [find Net $net_name]
            lappend touched_nets $net_name
        }
        remove {
            set inst [find Inst [lindex $fields 1]]
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                    lappend freed_nets [[$iterm getNet] getName]
                    lappend touched_nets [[$iterm getNet] getName]
                }
            }
            odb::dbInst_destroy $inst
        }
        default {
            error "unknown edit: $line"
        }
    }
}
close $patch
global_connect

# DEAD CELLS
# A net that lost its last load takes its driver with it, back through the old cone. Registers,
# clock gates and macros are never removed here.
proc sweep {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    set drivers [lmap iterm [$net getITerms] {$iterm getInst}]
    odb::dbNet_destroy $net
    foreach inst $drivers {
        if {[[$inst getMaster] getType] eq "BLOCK" || [$inst findITerm CLK] ne "NULL" || [$inst findITerm GATE] ne "NULL"} {
            continue
        }
        set inputs {}
        set loaded 0
        foreach iterm [$inst getITerms] {
            set pin_net [$iterm getNet]
            if {$pin_net eq "NULL" || [$pin_net getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                set loaded 1
            } else {
                lappend inputs $pin_net
            }
        }
        if {!$loaded} {
            lappend ::removed_cells [$inst getName]
            odb::dbInst_destroy $inst
            foreach input [lsort -unique $inputs] {
                sweep $input
            }
        }
    }
}

set removed_cells {}
foreach name [lsort -unique $freed_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        sweep $net
    }
}
puts "ECO cells added [dict size $new_cells], removed [llength $removed_cells]"
foreach name $removed_cells {
    puts "  removed $name"
}

# PLACEMENT
# The new cells keep clear of the padded cells, as in the base, since some neighbours break npc.2.
set_placement_padding -masters $padded_masters -left 1 -right 1
place_new_cells $base_cells

# LIMITS ON THE NEW NETS
# The copied gates keep their synthesized sizes, and some now drive wires across the block. Repair may
# buffer and size only the new cells' nets: every other net is held as routed. It keeps a margin, since
# the routes around the crowded spine came out 15% over the placement estimate (1.15 ns, r40).
set eco_slew_margin 30
proc new_cell_nets {cells} {
    set nets {}
    dict for {name inst} $cells {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                dict set nets [$net getName] 1
            }
        }
    }
    return [dict keys $nets]
}
estimate_parasitics -placement
set held [get_nets *]
set_dont_touch $held
foreach name [new_cell_nets $new_cells] {
    unset_dont_touch [get_nets $name]
}
set before_repair [cell_names]
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
unset_dont_touch $held
foreach inst [$block getInsts] {
    if {![dict exists $before_repair [$inst getName]]} {
        dict set new_cells [$inst getName] $inst
    }
}
place_new_cells $before_repair
puts "ECO cells after the repair of their nets [dict size $new_cells]"

dict for {name inst} $new_cells {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            lappend touched_nets [[$iterm getNet] getName]
        }
    }
}

# SCAN CHAINS
# Each new scan flop enters the chain of its clock before the nearest rising-edge flop of that chain, so
# that the chain ends and falling-edge leaders stay as stitched.
proc clock_port {net} {
    foreach bterm [$net getBTerms] {
        return [$bterm getName]
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            foreach input {CLK A} {
                set pin [[$iterm getInst] findITerm $input]
                if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
                    return [clock_port [$pin getNet]]
                }
            }
        }
    }
    error "clock net [$net getName] leads to no port"
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set chains {}
set report [open $base_dir/scan_chains.tsv]
gets $report
while {[gets $report line] >= 0} {
    lassign [split $line \t] chain clock position name
    dict lappend chains $chain [find Inst $name]
    dict set chain_clock $chain $clock
}
close $report

dict for {name inst} $new_cells {
    set scan_in [$inst findITerm SCD]
    if {$scan_in eq "NULL"} {
        continue
    }
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    lassign [centre $inst] x y
    set best {}
    dict for {chain members} $chains {
        if {[dict get $chain_clock $chain] ne $clock} {
            continue
        }
        foreach member $members {
            if {[$member findITerm CLK] eq "NULL" || [dict exists $new_cells [$member getName]]} {
                continue
            }
            lassign [centre $member] member_x member_y
            set distance [expr {abs($member_x - $x) + abs($member_y - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $chain $member]
            }
        }
    }
    if {$best eq ""} {
        error "no chain on $clock for $name"
    }
    lassign $best distance chain member
    set member_scan_in [$member findITerm SCD]
    set previous [$member_scan_in getNet]
    $member_scan_in disconnect
    $scan_in connect $previous
    $member_scan_in connect [[$inst findITerm Q] getNet]
    lappend touched_nets [$previous getName] [[[$inst findITerm Q] getNet] getName]

    set members [dict get $chains $chain]
    set index [lsearch -exact $members $member]
    dict set chains $chain [linsert $members $index $inst]
    puts [format "Scan %s joins chain %s before %s, %.1f um away" $name $chain [$member getName] [to_um $distance]]
}

set report [open $results_dir/scan_chains.tsv w]
puts $report "chain\tclock\tposition\tinstance"
dict for {chain members} $chains {
    set position 0
    foreach inst $members {
        puts $report "$chain\t[dict get $chain_clock $chain]\t$position\t[$inst getName]"
        incr position
    }
}
close $report

# ROUTING
# Nets whose pins changed lose their wires and are routed again. Every other wire stays.
foreach name [lsort -unique $touched_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -allow_congestion -congestion_report_file $results_dir/eco_congestion.rpt

set_thread_count $route_threads
set route_args {}
if {[info exists ::env(ROUTE_ARGS)]} {
    set route_args $::env(ROUTE_ARGS)
}
detailed_route -droute_end_iter $route_iterations -output_drc $results_dir/eco_drc.rpt -verbose 1 {*}$route_args

# ROUTED SLEW OF THE CHANGED NETS
# The repair above sees placement estimates, and routes around the crowded spine can come out far longer. On the
# base layout of commit 8e8372b a copied read-mux gate, placed 63 um east of the gate that it replaced, took a
# 268 um route from a base buffer of size 1 (1.145 ns at ss against the limit of 1.0 ns; sign-off's extraction
# read 1.167 ns). After the route, each changed signal net whose slew at ss passes routed_slew_limit gets the
# smallest drive of its driver's own function that brings it under, and the driver is placed and routed again.
# Clock nets are left as the tree built them.
extract_parasitics -ext_model_file $::env(RC_RULES) -exact
write_spef $results_dir/eco_routed.spef
read_spef $results_dir/eco_routed.spef
set resized_drivers [size_slow_drivers $touched_nets "ECO routed slew"]
if {[llength $resized_drivers]} {
    global_route -start_incremental
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $resized_drivers} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    foreach inst $resized_drivers {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    global_route -end_incremental -allow_congestion -congestion_report_file $results_dir/eco_congestion.rpt
    detailed_route -droute_end_iter $route_iterations -output_drc $results_dir/eco_drc.rpt -verbose 1 {*}$route_args
}

# ANTENNAS
# Repair runs only where the routed wires break a rule. Repair on the global routes would take diodes
# all over the block, where the detailed routes of the base layout need none.
set antenna_rounds 3
set antenna_nets [check_antennas -report_file $results_dir/eco_antennas.rpt]
for {set round 1} {$antenna_nets > 0 && $round <= $antenna_rounds} {incr round} {
    set placed_cells [cell_names]
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    place_new_cells $placed_cells
    detailed_route -droute_end_iter $route_iterations -output_drc $results_dir/eco_drc.rpt -verbose 1 {*}$route_args
    set antenna_nets [check_antennas -report_file $results_dir/eco_antennas.rpt]
}
puts "ECO antenna violations $antenna_nets"

# FILL
filler_placement $fill_masters
check_placement -verbose
global_connect

write_db $results_dir/eco.odb
write_def $results_dir/final.def
write_verilog -remove_cells [list $tap_master {*}$fill_masters] $results_dir/final.v
