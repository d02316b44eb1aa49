source [file join [file dirname [info script]] settings.tcl]

set results_dir $::env(LAYOUT_DIR)
if {[info exists ::env(SRAM_LEF)]} {
    set sram_lef $::env(SRAM_LEF)
} else {
    set sram_lef $results_dir/sram/$sram_master.lef
}
if {[info exists ::env(SRAM_LIB)]} {
    set sram_lib $::env(SRAM_LIB)
}
set_thread_count $threads

# With corners named (slow, fast), each reads its own cell library and the SRAM's typical view.
proc read_timing_libraries {{corners {}}} {
    if {![llength $corners]} {
        read_liberty $::slow_lib
        read_liberty $::sram_lib
        return
    }
    define_corners {*}$corners
    foreach corner $corners {
        read_liberty -corner $corner [set ::${corner}_lib]
        read_liberty -corner $corner $::sram_lib
    }
}

proc read_libraries {} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    read_lef $::sram_lef
    read_timing_libraries
}

# The database holds its own technology and cell abstracts.
proc open_stage {name {corners {}}} {
    read_db $::results_dir/$name.odb
    read_timing_libraries $corners
    if {[info exists ::env(FLOW_SDC)]} {
        read_sdc $::env(FLOW_SDC)
    }
    set_dont_use $::dont_use
}

proc save_stage {name} {
    write_db $::results_dir/$name.odb
}

proc um {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc to_um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# SRAM instances by master, keyed by their slot name (u_slice_buffer.u_sram_1t and so on).
# The netlist may separate hierarchy with dots or slashes.
proc sram_instances {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $::sram_master} {
            continue
        }
        set name [string map {/ .} [$inst getName]]
        if {![regexp {^(.*)\.u_macro$} $name -> slot] || ![dict exists $::sram_slots $slot]} {
            error "SRAM instance [$inst getName] has no slot"
        }
        dict set found $slot $inst
    }
    if {[dict size $found] != [dict size $::sram_slots]} {
        error "found [dict size $found] SRAM instances for [dict size $::sram_slots] slots"
    }
    return $found
}

# Channel boxes in microns, from the placed macros: {name {x1 y1 x2 y2}}. Each channel runs the
# height of the core beside the columns that bound it.
proc channel_boxes {} {
    set core [[ord::get_db_block] getCoreArea]
    set edges {}
    dict for {slot inst} [sram_instances] {
        set column [lindex [dict get $::sram_slots $slot] 1]
        set box [$inst getBBox]
        dict set edges $column [list [to_um [$box xMin]] [to_um [$box xMax]]]
    }
    set boxes {}
    set y1 [to_um [$core yMin]]
    set y2 [to_um [$core yMax]]
    foreach name $::channel_order column {1 2 3 4 5} {
        set left [lindex [dict get $edges $column] 1]
        if {$column < 5} {
            set right [lindex [dict get $edges [expr {$column + 1}]] 0]
        } else {
            set right [to_um [$core xMax]]
        }
        dict set boxes $name [list $left $y1 $right $y2]
    }
    return $boxes
}

# Spine box in microns, between the two macro rows.
proc spine_box {} {
    set core [[ord::get_db_block] getCoreArea]
    set low [$core yMin]
    set high [$core yMax]
    dict for {slot inst} [sram_instances] {
        set box [$inst getBBox]
        if {[lindex [dict get $::sram_slots $slot] 0] eq "top"} {
            set high [expr {min($high, [$box yMin])}]
        } else {
            set low [expr {max($low, [$box yMax])}]
        }
    }
    return [list [to_um [$core xMin]] [to_um $low] [to_um [$core xMax]] [to_um $high]]
}

# Port rows in microns, {channel {x1 y1 x2 y2} ...}: the ends of the feedthroughs at which a group of
# pins sits, port_row_depth deep from the core edge.
proc port_row_boxes {} {
    set channels [channel_boxes]
    set boxes {}
    foreach {edge anchor names} $::pin_groups {
        if {$anchor ni $::feedthrough_channels || $edge ni {north south}} {
            continue
        }
        lassign [dict get $channels $anchor] x1 y1 x2 y2
        if {$edge eq "south"} {
            lappend boxes ${anchor}_$edge [list $x1 $y1 $x2 [expr {$y1 + $::port_row_depth}]]
        } else {
            lappend boxes ${anchor}_$edge [list $x1 [expr {$y2 - $::port_row_depth}] $x2 $y2]
        }
    }
    return $boxes
}
