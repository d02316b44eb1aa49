source [file join [file dirname [info script]] common.tcl]

open_stage 8_repair
set block [ord::get_db_block]
source $platform_dir/setRC.tcl

proc cell_count {} {
    return [llength [[ord::get_db_block] getInsts]]
}

proc is_clock_gate {inst} {
    return [string match $::clock_gate_master [[$inst getMaster] getName]]
}

# Loads of a net other than the buffers and inverters of a tree.
proc direct_sinks {net} {
    set sinks {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            continue
        }
        set master [[$term getInst] getMaster]
        if {![regexp {__(clk)?(buf|inv|bufinv)} [$master getName]]} {
            lappend sinks $term
        }
    }
    return $sinks
}

set cells_before [cell_count]

# CLOCK GATES
# Placement leaves each gate beside its enable logic, which put the decoder's lane gate 1.3 mm from the
# lanes. Each gate moves to the centre of its registers, so that its branch starts among them.
foreach inst [$block getInsts] {
    if {![is_clock_gate $inst]} {
        continue
    }
    set x 0
    set y 0
    set loads 0
    foreach term [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$term getInst] ne $inst} {
            lassign [[$term getInst] getLocation] load_x load_y
            incr x $load_x
            incr y $load_y
            incr loads
        }
    }
    lassign [$inst getLocation] old_x old_y
    set x [expr {$x / $loads}]
    set y [expr {$y / $loads}]
    $inst setLocation $x $y
    puts [format "Clock gate %s, %d registers, moved %.0f um" [$inst getName] $loads \
        [to_um [expr {abs($x - $old_x) + abs($y - $old_y)}]]]
}
set_placement_padding -masters $padded_masters -left 1 -right 1
detailed_placement
estimate_parasitics -placement

# TREES
# The tool layer adds the skew limit, without which the tree builder spends skew on timing.
set tree_args {}
if {[info exists ::env(CLOCK_TREE_ARGS)]} {
    set tree_args $::env(CLOCK_TREE_ARGS)
}
clock_tree_synthesis {*}$tree_args

# BRANCHES WITHOUT A TREE
# The tree builder may leave a small gated clock on its gate. Each clock net that still drives
# registers from a port or a gate gets a leaf buffer of its own.
set roots {}
foreach port {clk_core clk_ring} {
    lappend roots [$block findNet $port]
}
foreach inst [$block getInsts] {
    if {[is_clock_gate $inst]} {
        lappend roots [[$inst findITerm GCLK] getNet]
    }
}
set leaves 0
foreach net $roots {
    if {![llength [direct_sinks $net]]} {
        continue
    }
    set name [$net getName]
    puts "Clock net $name drives [llength [direct_sinks $net]] registers directly, buffered"
    insert_buffer -net $name -buffer_cell $leaf_buffer -buffer_name ${name}_leaf -net_name ${name}_leaf
    incr leaves
}
puts "Leaf buffers added by hand: $leaves"

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_cts
puts "Cells added by the tree: [expr {[cell_count] - $cells_before}]"

save_stage 9_cts
