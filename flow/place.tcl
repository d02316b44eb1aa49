source [file join [file dirname [info script]] common.tcl]

open_stage 4_scan
set block [ord::get_db_block]
set core [$block getCoreArea]
set spine [spine_box]
lassign $spine spine_x1 spine_y1 spine_x2 spine_y2
set srams [sram_instances]
set channels [channel_boxes]

proc cell_area {inst} {
    set master [$inst getMaster]
    return [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
}

# Row area inside a box in microns.
proc row_area {box} {
    lassign $box x1 y1 x2 y2
    set area 0.0
    foreach row [[ord::get_db_block] getRows] {
        set row_box [$row getBBox]
        set dx [expr {min($x2, [to_um [$row_box xMax]]) - max($x1, [to_um [$row_box xMin]])}]
        set dy [expr {min($y2, [to_um [$row_box yMax]]) - max($y1, [to_um [$row_box yMin]])}]
        if {$dx > 0 && $dy > 0} {
            set area [expr {$area + $dx * $dy}]
        }
    }
    return $area
}

proc add_region {name boxes members} {
    set region [odb::dbRegion_create [ord::get_db_block] $name]
    foreach box $boxes {
        odb::dbBox_create $region {*}[lmap value $box {um $value}]
    }
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
        $group addInst $inst
    }
}

# Tie nets are split per load later, so they join no cells to a channel.
proc tie_net {net} {
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq $::tie_master} {
            return 1
        }
    }
    return 0
}

# TAPS
# Taps already stand in the rows and take their share of every region.
set tap_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_master} {
        set tap_area [expr {$tap_area + [cell_area $inst]}]
    }
}
set tap_density [expr {$tap_area / [row_area [list [to_um [$core xMin]] [to_um [$core yMin]] [to_um [$core xMax]] [to_um [$core yMax]]]]}]
# Placed cell area that a box of rows may take, with the tree and repair still to come.
set fill_share [expr {($region_density_aim - $tap_density) / $region_growth}]

# CHANNEL GROUPS
# The cells that share a net with a macro's pin-edge pins (capture flops, write data registers),
# the gates that take at least half their inputs from them (the read select) and the registers
# named in the settings are kept in the channel beside the pins. Nets of the control pins on the short edge at the spine stay out, and
# so do gates fed from the pins of another channel or driving a port, which belong to the spine.
# Clock, reset and scan enable nets are too wide to count.
proc pin_edge_nets {inst facing} {
    set box [$inst getBBox]
    set pin_edge [expr {$facing eq "east" ? [$box xMax] : [$box xMin]}]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 64 || [tie_net $net]} {
            continue
        }
        if {[[$iterm getBBox] xMin] == $pin_edge || [[$iterm getBBox] xMax] == $pin_edge} {
            lappend nets $net [$iterm getBBox]
        }
    }
    return $nets
}

proc sequential {inst} {
    return [expr {[$inst findITerm CLK] ne "NULL" || [$inst findITerm CLK_N] ne "NULL" || [$inst findITerm GATE] ne "NULL"}]
}

proc drives_port {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]] > 0} {
            return 1
        }
    }
    return 0
}

set grouped {}
set group_members {}
set pin_span {}
dict for {name box} $channels {
    if {$name in $feedthrough_channels} {
        continue
    }
    foreach row {top bottom} {
        set members {}
        set low [um [lindex $box 3]]
        set high [um [lindex $box 1]]
        dict for {slot inst} $srams {
            lassign [dict get $sram_slots $slot] slot_row column facing
            set index [expr {$facing eq "east" ? $column : $column - 1}]
            if {$slot_row ne $row || [lindex $channel_order [expr {$index - 1}]] ne $name} {
                continue
            }
            foreach {net pin_box} [pin_edge_nets $inst $facing] {
                set low [expr {min($low, [$pin_box yMin])}]
                set high [expr {max($high, [$pin_box yMax])}]
                foreach other [$net getITerms] {
                    set cell [$other getInst]
                    if {![[$cell getMaster] isBlock] && ![dict exists $grouped $cell]} {
                        dict set grouped $cell ${name}_$row
                        lappend members $cell
                    }
                }
            }
        }
        dict set group_members ${name}_$row $members
        dict set pin_span ${name}_$row [list $low $high]
    }
}

# Nets driven by each group's pin cells.
set driven_by {}
dict for {group members} $group_members {
    foreach cell $members {
        foreach iterm [$cell getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                dict set driven_by [$iterm getNet] $group
            }
        }
    }
}
# A gate that joins passes its outputs on, so that a select tree of several levels between the
# capture flops and a named register stays whole in the channel.
set frontier $driven_by
while {[dict size $frontier] > 0} {
    set next {}
    dict for {net group} $frontier {
        foreach iterm [$net getITerms] {
            set cell [$iterm getInst]
            if {[dict exists $grouped $cell] || [[$cell getMaster] isBlock] || ![$iterm isInputSignal] || [sequential $cell] || [drives_port $cell]} {
                continue
            }
            set inputs 0
            set fed {}
            foreach input [$cell getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    incr inputs
                    if {[dict exists $driven_by [$input getNet]]} {
                        dict incr fed [dict get $driven_by [$input getNet]]
                    }
                }
            }
            if {[dict size $fed] == 1 && 2 * [lindex [dict values $fed] 0] >= $inputs} {
                set joined [lindex [dict keys $fed] 0]
                dict set grouped $cell $joined
                dict lappend group_members $joined $cell
                foreach output [$cell getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        dict set driven_by [$output getNet] $joined
                        dict set next [$output getNet] $joined
                    }
                }
            }
        }
    }
    set frontier $next
}

# Named registers join their group last, so that they pull no further gates in.
foreach inst [$block getInsts] {
    if {[dict exists $grouped $inst] || ![sequential $inst]} {
        continue
    }
    set inst_name [string map {/ .} [$inst getName]]
    foreach {group patterns} $group_registers {
        set matched [lmap pattern $patterns {string match $pattern $inst_name}]
        if {1 ni $matched} {
            continue
        }
        dict set grouped $inst $group
        dict lappend group_members $group $inst
        break
    }
}

set channel_free {}
set edge_free {}
dict for {name box} $channels {
    if {$name in $feedthrough_channels} {
        continue
    }
    lassign $box x1 y1 x2 y2
    foreach row {top bottom} {
        set members [dict get $group_members ${name}_$row]
        lassign [dict get $pin_span ${name}_$row] low high
        set half_box [expr {$row eq "top" ? [list $x1 $spine_y2 $x2 $y2] : [list $x1 $y1 $x2 $spine_y1]}]
        if {$members eq ""} {
            dict set channel_free ${name}_$row [list $half_box]
            dict set edge_free ${name}_$row $half_box
            continue
        }

        # The group's region lies against the pins, centred on them. What is left of the channel
        # half, towards the spine and towards the core edge, is free for a unit region.
        set area 0.0
        foreach cell $members {
            set area [expr {$area + [cell_area $cell]}]
        }
        lassign $half_box - half_low - half_high
        set rows_per_micron [expr {[row_area $half_box] / ($half_high - $half_low)}]
        set length [expr {min([to_um [expr {$high - $low}]], $area / $fill_share / $rows_per_micron / $group_packing)}]
        set centre [to_um [expr {($low + $high) / 2}]]
        set group_low [expr {$centre - $length / 2.0}]
        set group_high [expr {$centre + $length / 2.0}]
        add_region "${name}_$row" [list [list $x1 $group_low $x2 $group_high]] $members
        dict set channel_free ${name}_$row [list [list $x1 $half_low $x2 $group_low] [list $x1 $group_high $x2 $half_high]]
        dict set edge_free ${name}_$row [expr {$row eq "top" ? [list $x1 $group_high $x2 $half_high] : [list $x1 $half_low $x2 $group_low]}]
        puts [format "Region %-14s %6d cells, %8.0f um2, y %.1f to %.1f um" "${name}_$row" [llength $members] $area $group_low $group_high]
    }
}

# UNIT MEMBERS
# Registers join a unit by name. Synthesis leaves the logic between registers unnamed, so each
# such cell joins the unit of the nearest register that it feeds, found by a search back from the
# registers' data inputs that stops at registers, clock gates, macros and ports.
set unit_patterns {}
foreach {name patterns place spare} $place_regions {
    lappend unit_patterns $name $patterns
}
foreach {name half patterns} $channel_units {
    lappend unit_patterns $name $patterns
}
set region_of {}
foreach inst [$block getInsts] {
    if {[dict exists $grouped $inst] || [$inst findITerm CLK] eq "NULL" && [$inst findITerm CLK_N] eq "NULL"} {
        continue
    }
    set inst_name [string map {/ .} [$inst getName]]
    foreach {name patterns} $unit_patterns {
        foreach pattern $patterns {
            if {[string match $pattern $inst_name]} {
                dict set region_of $inst $name
                break
            }
        }
        if {[dict exists $region_of $inst]} {
            break
        }
    }
}

set frontier [dict keys $region_of]
while {$frontier ne ""} {
    set next {}
    foreach cell $frontier {
        set name [dict get $region_of $cell]
        foreach iterm [$cell getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [[$iterm getMTerm] getName] in {CLK CLK_N RESET_B SET_B SCD SCE GATE}} {
                continue
            }
            foreach source [$net getITerms] {
                set driver [$source getInst]
                if {![$source isOutputSignal] || [dict exists $region_of $driver] || [dict exists $grouped $driver]} {
                    continue
                }
                if {[[$driver getMaster] isBlock] || [$driver findITerm CLK] ne "NULL" || [$driver findITerm CLK_N] ne "NULL"} {
                    continue
                }
                dict set region_of $driver $name
                lappend next $driver
            }
        }
    }
    set frontier $next
}

# UNIT REGIONS
# A unit first fills the channel halves named for it, then takes the length of spine that the
# rest needs. The west and east units hold the ends of the spine, and a unit under given columns
# is centred on them and slid along the spine, if it must, to clear the ends.
set spine_rows [list $spine_x1 [expr {$spine_y1 + $row_halo_y}] $spine_x2 [expr {$spine_y2 - $row_halo_y}]]
set spine_height [expr {[lindex $spine_rows 3] - [lindex $spine_rows 1]}]
set lengths {}
set unit_boxes {}
set unit_members {}

# A unit in the spine is packed as densely as the spine on average, so that the rest keeps the same density.
# Sparser units only moved the overflow into the rest of the spine (r56, r57).
set spine_cells 0.0
foreach inst [$block getInsts] {
    if {![dict exists $grouped $inst] && ![[$inst getMaster] isBlock] && ![$inst isFixed]} {
        set spine_cells [expr {$spine_cells + [cell_area $inst]}]
    }
}
set unit_fill [expr {$spine_cells / [row_area $spine_rows]}]
puts [format "Spine fill %.1f %% of its rows before the tree and repair" [expr {100.0 * $unit_fill}]]
foreach {name patterns place spare} $place_regions {
    set members {}
    set area 0.0
    dict for {inst unit} $region_of {
        if {$unit eq $name} {
            lappend members $inst
            set area [expr {$area + [cell_area $inst]}]
        }
    }
    if {$members eq ""} {
        puts "Region $name: no instance matches $patterns, left out"
        continue
    }
    set boxes {}
    set rest $area
    foreach half $spare {
        foreach box [dict get $channel_free $half] {
            lappend boxes $box
            set rest [expr {$rest - [row_area $box] * $fill_share}]
        }
        dict unset channel_free $half
    }
    dict set lengths $name [expr {max(0.0, $rest / $unit_fill / $spine_height)}]
    dict set unit_boxes $name $boxes
    dict set unit_members $name $members
    puts [format "Region %-14s %6d cells, %8.0f um2, %.1f um of spine" $name [llength $members] $area [dict get $lengths $name]]
}

# Units at the same end stack inwards in the order given.
set west_end $spine_x1
set east_end $spine_x2
set end_x1 {}
foreach {name patterns place spare} $place_regions {
    if {[dict exists $lengths $name] && $place eq "west"} {
        dict set end_x1 $name $west_end
        set west_end [expr {$west_end + [dict get $lengths $name]}]
    } elseif {[dict exists $lengths $name] && $place eq "east"} {
        set east_end [expr {$east_end - [dict get $lengths $name]}]
        dict set end_x1 $name $east_end
    }
}
set unit_spine_boxes {}
foreach {name patterns place spare} $place_regions {
    if {![dict exists $lengths $name]} {
        continue
    }
    set length [dict get $lengths $name]
    switch [lindex $place 0] {
        west -
        east {set x1 [dict get $end_x1 $name]}
        columns {
            set column_boxes [lmap column [lrange $place 1 end] {
                [dict get $srams [lindex [dict keys [dict filter $sram_slots script {slot entry} {expr {[lindex $entry 1] == $column}}]] 0]] getBBox
            }]
            set centre [to_um [expr {([[lindex $column_boxes 0] xMin] + [[lindex $column_boxes end] xMax]) / 2}]]
            set x1 [expr {min(max($centre - $length / 2.0, $west_end), $east_end - $length)}]
            if {$x1 < $west_end - 0.001} {
                error "the spine is [format %.0f [expr {$west_end - $x1}]] um too short for the regions"
            }
        }
    }
    set boxes [dict get $unit_boxes $name]
    if {$length > 0.0} {
        lappend boxes [list $x1 [lindex $spine_rows 1] [expr {$x1 + $length}] [lindex $spine_rows 3]]
        lappend unit_spine_boxes [list $x1 [expr {$x1 + $length}]]
        puts [format "Region %-14s spine x %.1f to %.1f um" $name $x1 [expr {$x1 + $length}]]
    }
    dict set unit_boxes $name $boxes
}

# CHANNEL UNITS
# A unit with a narrow interface to the spine takes the free rows of one channel half beyond its
# group, towards the die edge. The part between the group and the mouth stays blocked, so the
# mouth carries the unit's interface and no spine logic.
foreach {name half patterns} $channel_units {
    set members {}
    set area 0.0
    dict for {inst unit} $region_of {
        if {$unit eq $name} {
            lappend members $inst
            set area [expr {$area + [cell_area $inst]}]
        }
    }
    if {$members eq ""} {
        error "channel unit $name: no register matches $patterns"
    }
    set box [dict get $edge_free $half]
    dict set channel_free $half [lsearch -all -inline -not -exact [dict get $channel_free $half] $box]
    set rows [row_area $box]
    add_region $name [list $box] $members
    puts [format "Region %-14s %6d cells, %8.0f um2 on %8.0f um2 of rows in %s, y %.1f to %.1f um, %.1f %% with tree and repair" \
        $name [llength $members] $area $rows $half [lindex $box 1] [lindex $box 3] [expr {100.0 * ($area / $rows + $tap_density) * $region_growth}]]
}

# CHANNEL BLOCKAGES
# What no region takes of a channel gets a soft blockage, so that global placement keeps other
# logic out and the mouths carry only the macros' own wires.
dict for {half boxes} $channel_free {
    foreach box $boxes {
        create_blockage -region $box -soft
    }
}

# PORT ROWS
# The first register of every input of a pin group at a feedthrough's end is placed in the port
# rows beside the pins, so that only its output crosses the mouth. Where the settings name a port
# row in port_stage_rows, the output registers go there too, each with its hold gate, so that only
# their new data and enable cross. Elsewhere they stay in the spine, in a box at the gap's end,
# because the hold loop of a register placed alone in the rows crossed the mouth twice (r23), and
# placed anywhere along the spine their long wires were buffered on the way up the nearest channel.
proc hold_gate {cell} {
    set d_pin [$cell findITerm D]
    set q_pin [$cell findITerm Q]
    if {$d_pin eq "NULL" || $q_pin eq "NULL" || [$d_pin getNet] eq "NULL" || [$q_pin getNet] eq "NULL"} {
        return ""
    }
    set driver [[$d_pin getNet] getFirstOutput]
    if {$driver eq "NULL" || [sequential [$driver getInst]]} {
        return ""
    }
    foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq [$q_pin getNet]} {
            return [$driver getInst]
        }
    }
    return ""
}

set at_ports {}
set output_boxes {}
set port_rows [port_row_boxes]
foreach {key box} $port_rows {
    regexp {^(.*)_(north|south)$} $key -> anchor edge
    set names {}
    foreach {side group_anchor ports} $pin_groups {
        if {$side eq $edge && $group_anchor eq $anchor} {
            lappend names {*}$ports
        }
    }
    set members {}
    set area 0.0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || [regsub {\[\d+\]$} [$bterm getName] {}] ni $names || $net eq "NULL" ||
            [llength [$net getITerms]] > 64} {
            continue
        }
        foreach iterm [$net getITerms] {
            set cell [$iterm getInst]
            if {[[$iterm getMTerm] getName] ne "D" || ![sequential $cell] || [dict exists $grouped $cell] ||
                [dict exists $region_of $cell] || [dict exists $at_ports $cell]} {
                continue
            }
            dict set at_ports $cell $key
            lappend members $cell
            set area [expr {$area + [cell_area $cell]}]
        }
    }

    set outputs {}
    set output_area 0.0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "OUTPUT" || [regsub {\[\d+\]$} [$bterm getName] {}] ni $names || $net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            set cell [$iterm getInst]
            if {![$iterm isOutputSignal] || ![sequential $cell] || [dict exists $grouped $cell] ||
                [dict exists $region_of $cell] || [dict exists $at_ports $cell]} {
                continue
            }
            dict set at_ports $cell $key
            lappend outputs $cell
            set output_area [expr {$output_area + [cell_area $cell]}]
            set gate [hold_gate $cell]
            if {$key in $port_stage_rows && $gate ne "" && ![dict exists $at_ports $gate]} {
                dict set at_ports $gate $key
                lappend outputs $gate
                set output_area [expr {$output_area + [cell_area $gate]}]
            }
        }
    }
    if {$key in $port_stage_rows} {
        lappend members {*}$outputs
        set area [expr {$area + $output_area}]
        set outputs {}
    }
    if {$members ne ""} {
        add_region port_$key [list $box] $members
        puts [format "Region %-14s %6d cells, %8.0f um2 on %6.0f um2 of rows" port_$key [llength $members] $area [row_area $box]]
    }

    if {$outputs ne ""} {
        # The box is widened beyond the gap where the registers need it. They are packed to three
        # quarters of the fill share, since the legalizer failed on a box this narrow at the full share.
        lassign $box x1 - x2 -
        set width [expr {max($x2 - $x1, $output_area / (0.75 * $fill_share) / ($port_register_depth - $row_halo_y))}]
        set x1 [expr {($x1 + $x2 - $width) / 2.0}]
        set x2 [expr {$x1 + $width}]
        if {$edge eq "north"} {
            set output_box [list $x1 [expr {$spine_y2 - $port_register_depth}] $x2 $spine_y2]
        } else {
            set output_box [list $x1 $spine_y1 $x2 [expr {$spine_y1 + $port_register_depth}]]
        }
        lappend output_boxes $output_box
        add_region outputs_$key [list $output_box] $outputs
        puts [format "Region %-14s %6d cells, %8.0f um2 on %6.0f um2 of rows" outputs_$key [llength $outputs] $output_area [row_area $output_box]]
    }
}

# The unit regions leave the output register boxes free, since the tree and repair of those registers
# went late and crowded once decoder cells filled the box at gap45 (r55).
proc cut_around {box holes} {
    set pieces [list $box]
    foreach hole $holes {
        lassign $hole hole_x1 hole_y1 hole_x2 hole_y2
        set next {}
        foreach piece $pieces {
            lassign $piece x1 y1 x2 y2
            if {$hole_x2 <= $x1 || $hole_x1 >= $x2 || $hole_y2 <= $y1 || $hole_y1 >= $y2} {
                lappend next $piece
                continue
            }
            if {$hole_x1 > $x1} {
                lappend next [list $x1 $y1 $hole_x1 $y2]
            }
            if {$hole_x2 < $x2} {
                lappend next [list $hole_x2 $y1 $x2 $y2]
            }
            if {$hole_y1 > $y1} {
                lappend next [list [expr {max($x1, $hole_x1)}] $y1 [expr {min($x2, $hole_x2)}] $hole_y1]
            }
            if {$hole_y2 < $y2} {
                lappend next [list [expr {max($x1, $hole_x1)}] $hole_y2 [expr {min($x2, $hole_x2)}] $y2]
            }
        }
        set pieces $next
    }
    return $pieces
}

# TRANSFORM TILES
# A transform unit placed freely spreads its butterflies over the whole unit, and the nets of its
# level registers pass through 1,791 of the 3,007 congested gcells over the units (r72). A unit named
# in transform_tiles has its region cut into one tile of rows per transform position, in position
# order, in tile_columns columns along the spine. A register whose name gives its position joins that
# position's tile, each gate joins the tile of the register that it feeds, and what is left joins the
# tile that most of its neighbours took. Each butterfly then spans tiles, and a tile's own nets stay
# inside it. No unit is tiled: both forms tried raised the overflow (r75, r76).
proc tile_position {name} {
    set name [string map {\\ ""} $name]
    foreach {pattern position} $::tile_keys {
        set groups [regexp -inline -- $pattern $name]
        if {$groups ne ""} {
            lassign $groups - a b
            return [expr [string map [list {$1} $a {$2} $b] $position]]
        }
    }
    return ""
}

# Rows of the pieces between two heights, in um2.
proc pieces_rows {pieces y1 y2} {
    set area 0.0
    foreach piece $pieces {
        lassign $piece px1 py1 px2 py2
        if {min($py2, $y2) > max($py1, $y1)} {
            set area [expr {$area + [row_area [list $px1 [expr {max($py1, $y1)}] $px2 [expr {min($py2, $y2)}]]]}]
        }
    }
    return $area
}

proc tile_unit {name pieces members} {
    set tile {}
    set frontier {}
    foreach inst $members {
        dict set member $inst 1
        set position [tile_position [$inst getName]]
        if {$position ne ""} {
            dict set tile $inst $position
            lappend frontier $inst
        }
    }
    # Gates take the stripe of the register that they feed.
    while {$frontier ne ""} {
        set next {}
        foreach cell $frontier {
            foreach iterm [$cell getITerms] {
                set net [$iterm getNet]
                if {![$iterm isInputSignal] || $net eq "NULL" || [[$iterm getMTerm] getName] in {CLK CLK_N RESET_B SET_B SCD SCE GATE}} {
                    continue
                }
                foreach source [$net getITerms] {
                    set driver [$source getInst]
                    if {![$source isOutputSignal] || ![dict exists $member $driver] || [dict exists $tile $driver] ||
                        [sequential $driver]} {
                        continue
                    }
                    dict set tile $driver [dict get $tile $cell]
                    lappend next $driver
                }
            }
        }
        set frontier $next
    }
    # The rest joins the stripe that most of its neighbours took, or the middle one.
    set rest [lmap inst $members {expr {[dict exists $tile $inst] ? [continue] : $inst}}]
    for {set pass 0} {$pass < 4 && $rest ne ""} {incr pass} {
        set left {}
        foreach inst $rest {
            set votes {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [llength [$net getITerms]] > 64} {
                    continue
                }
                foreach other [$net getITerms] {
                    set cell [$other getInst]
                    if {$cell ne $inst && [dict exists $tile $cell]} {
                        dict incr votes [dict get $tile $cell]
                    }
                }
            }
            if {$votes eq ""} {
                lappend left $inst
                continue
            }
            set best [lindex [lsort -integer -decreasing -stride 2 -index 1 $votes] 0]
            dict set tile $inst $best
        }
        set rest $left
    }
    foreach inst $rest {
        dict set tile $inst [expr {$::tile_positions / 2}]
    }

    # The unit is cut into tile_columns columns along the spine, and each column into one tile of rows per
    # position, in position order: the low bits of the position pick the row, the high bits the column.
    # Each tile gets the share of its column's rows that its cells take.
    set areas [lrepeat $::tile_positions 0.0]
    dict for {inst position} $tile {
        lset areas $position [expr {[lindex $areas $position] + [cell_area $inst]}]
    }
    set per_column [expr {$::tile_positions / $::tile_columns}]
    set x1 [tcl::mathfunc::min {*}[lmap piece $pieces {lindex $piece 0}]]
    set x2 [tcl::mathfunc::max {*}[lmap piece $pieces {lindex $piece 2}]]
    set y1 [tcl::mathfunc::min {*}[lmap piece $pieces {lindex $piece 1}]]
    set y2 [tcl::mathfunc::max {*}[lmap piece $pieces {lindex $piece 3}]]
    set site_width 0.46
    set site_height 2.72
    for {set column 0} {$column < $::tile_columns} {incr column} {
        set cx1 [expr {$x1 + round(($x2 - $x1) * $column / $::tile_columns / $site_width) * $site_width}]
        set cx2 [expr {$column == $::tile_columns - 1 ? $x2 : $x1 + round(($x2 - $x1) * ($column + 1) / $::tile_columns / $site_width) * $site_width}]
        set column_pieces {}
        foreach piece $pieces {
            lassign $piece px1 py1 px2 py2
            if {min($px2, $cx2) > max($px1, $cx1)} {
                lappend column_pieces [list [expr {max($px1, $cx1)}] $py1 [expr {min($px2, $cx2)}] $py2]
            }
        }
        set first [expr {$column * $per_column}]
        set total [tcl::mathop::+ {*}[lrange $areas $first [expr {$first + $per_column - 1}]]]
        set rows [pieces_rows $column_pieces $y1 $y2]
        set low $y1
        set taken 0.0
        for {set position $first} {$position < $first + $per_column} {incr position} {
            set taken [expr {$taken + [lindex $areas $position]}]
            if {$position == $first + $per_column - 1} {
                set high $y2
            } else {
                # The first row boundary above which the tiles so far hold their share of the rows.
                set high $low
                while {$high < $y2 && [pieces_rows $column_pieces $y1 $high] < $rows * $taken / $total} {
                    set high [expr {$high + $site_height}]
                }
            }
            set boxes {}
            foreach piece $column_pieces {
                lassign $piece px1 py1 px2 py2
                if {min($py2, $high) > max($py1, $low)} {
                    lappend boxes [list $px1 [expr {max($py1, $low)}] $px2 [expr {min($py2, $high)}]]
                }
            }
            set cells [dict keys [dict filter $tile value $position]]
            if {$boxes eq "" || $cells eq ""} {
                error "transform tiles: tile $position of $name is empty"
            }
            add_region ${name}_tile$position $boxes $cells
            lappend ::tile_regions ${name}_tile$position
            puts [format "Region %-20s %5d cells, %7.0f um2, x %.1f to %.1f, y %.1f to %.1f um" ${name}_tile$position \
                [llength $cells] [lindex $areas $position] $cx1 $cx2 $low $high]
            set low $high
        }
    }
}

set tile_regions {}
dict for {name boxes} $unit_boxes {
    set pieces {}
    foreach box $boxes {
        lappend pieces {*}[cut_around $box $output_boxes]
    }
    if {$name in $transform_tiles} {
        tile_unit $name $pieces [dict get $unit_members $name]
    } else {
        add_region $name $pieces [dict get $unit_members $name]
    }
}

# SPINE REGION
# The soft blockages leak: gates of the slice read merge, fed from several channels, were placed
# at the far end of a channel and took the read data of other channels along the die edge. Every
# cell that no group takes is therefore held in a region over the spine rows during global
# placement. The region is removed afterwards, since repair adds cells that belong to no region.
set members {}
foreach inst [$block getInsts] {
    if {![dict exists $grouped $inst] && ![dict exists $region_of $inst] && ![dict exists $at_ports $inst] &&
        ![[$inst getMaster] isBlock] && ![$inst isFixed]} {
        lappend members $inst
    }
}
# The spine is cut around the output register boxes and the unit regions.
set cuts [lsort -real -unique [concat $spine_x1 $spine_x2 [lmap box $output_boxes {lindex $box 0}] [lmap box $output_boxes {lindex $box 2}] \
    {*}$unit_spine_boxes]]
set spine_boxes {}
foreach left [lrange $cuts 0 end-1] right [lrange $cuts 1 end] {
    set in_unit 0
    foreach span $unit_spine_boxes {
        lassign $span unit_x1 unit_x2
        if {$left >= $unit_x1 - 0.001 && $right <= $unit_x2 + 0.001} {
            set in_unit 1
        }
    }
    if {$in_unit} {
        continue
    }
    set low $spine_y1
    set high $spine_y2
    foreach box $output_boxes {
        lassign $box x1 y1 x2 y2
        if {$x1 <= $left && $x2 >= $right && $y1 == $spine_y1} {
            set low $y2
        } elseif {$x1 <= $left && $x2 >= $right} {
            set high $y1
        }
    }
    lappend spine_boxes [list $left $low $right $high]
}
add_region spine $spine_boxes $members

# GLOBAL PLACEMENT
# Nets are weighted by timing but the netlist is left as synthesis wrote it, so that the measured
# cell area holds the scan flops and taps and nothing that repair adds later.
set timing [info exists ::env(FLOW_SDC)]
if {$timing} {
    source $platform_dir/setRC.tcl
    global_placement -density $place_density -timing_driven -keep_resize_below_overflow 0
} else {
    global_placement -density $place_density
}

# ECO ROOM
# The ECO revision adds its cells beside the slice write stage, in the densest part of the spine. A partial
# blockage centred on the stage's registers caps the density there, and placement goes on from where the
# cells stand. The legalizer counts the taps under a blockage as misplaced, so it goes again afterwards, and
# the box is written beside the database for the room check.
set room_x 0.0
set room_y 0.0
set anchors 0
foreach inst [$block getInsts] {
    set inst_name [string map {/ .} [$inst getName]]
    foreach pattern $eco_room_registers {
        if {[string match $pattern $inst_name]} {
            set bbox [$inst getBBox]
            set room_x [expr {$room_x + [to_um [expr {([$bbox xMin] + [$bbox xMax]) / 2}]]}]
            set room_y [expr {$room_y + [to_um [expr {([$bbox yMin] + [$bbox yMax]) / 2}]]}]
            incr anchors
            break
        }
    }
}
if {!$anchors} {
    error "ECO room: no register matches $eco_room_registers"
}
set half [expr {$eco_room_size / 2.0}]
set room_x [expr {$room_x / $anchors}]
set room_y [expr {min(max($room_y / $anchors, $spine_y1 + $row_halo_y + $half), $spine_y2 - $row_halo_y - $half)}]
set eco_room [list [expr {$room_x - $half}] [expr {$room_y - $half}] [expr {$room_x + $half}] [expr {$room_y + $half}]]
set room_blockage [create_blockage -region $eco_room -max_density $eco_room_density]
if {$timing} {
    global_placement -incremental -density $place_density -timing_driven -keep_resize_below_overflow 0
} else {
    global_placement -incremental -density $place_density
}
puts [format "ECO room %.1f %.1f %.1f %.1f um around %d registers, density at most %d %%" {*}$eco_room $anchors \
    $eco_room_density]
odb::dbBlockage_destroy $room_blockage
set room_file [open $results_dir/eco_room.txt w]
puts $room_file "$eco_room $eco_room_density"
close $room_file

# The port, output register and unit regions go too, since the legalizer keeps every other cell out of a
# region, and the buffers of the port wires belong in the port rows.
foreach region [$block getRegions] {
    set name [$region getName]
    if {$name eq "spine" || [string match port_* $name] || [string match outputs_* $name] || [dict exists $unit_members $name] ||
        $name in $tile_regions} {
        odb::dbGroup_destroy [$block findGroup $name]
        odb::dbRegion_destroy $region
    }
}

# REPORT
set cell_area 0.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        set cell_area [expr {$cell_area + [cell_area $inst]}]
    }
}
set macro_area 0.0
dict for {slot inst} $srams {
    set macro_area [expr {$macro_area + [cell_area $inst]}]
}
set free_area [expr {[to_um [$core dx]] * [to_um [$core dy]] - $macro_area}]
puts [format "Placed cell area S %.0f um2, utilization %.2f %% of the core less the macros" $cell_area [expr {100.0 * $cell_area / $free_area}]]

# Density of every region: all cells whose centre lies in its boxes, over their rows.
foreach region [$block getRegions] {
    set inside 0.0
    set rows 0.0
    foreach box [$region getBoundaries] {
        set rows [expr {$rows + [row_area [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]]}]
        foreach inst [$block getInsts] {
            set bbox [$inst getBBox]
            set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
            set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
            if {![[$inst getMaster] isBlock] && $x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                set inside [expr {$inside + [cell_area $inst]}]
            }
        }
    }
    set density [expr {$inside / $rows}]
    set flag [expr {$density * $region_growth > $region_density_max ? ", above the limit" : ""}]
    puts [format "Region %-14s density %5.1f %%, %5.1f %% with tree and repair%s" [$region getName] [expr {100.0 * $density}] [expr {100.0 * $density * $region_growth}] $flag]
}

# Density of the spine in windows of its own height, the unit regions' place when there are none.
set window [expr {$spine_y2 - $spine_y1}]
set window_area {}
foreach inst [$block getInsts] {
    set bbox [$inst getBBox]
    set x [to_um [expr {([$bbox xMin] + [$bbox xMax]) / 2}]]
    set y [to_um [expr {([$bbox yMin] + [$bbox yMax]) / 2}]]
    if {![[$inst getMaster] isBlock] && $y >= $spine_y1 && $y < $spine_y2} {
        set index [expr {int(($x - $spine_x1) / $window)}]
        if {![dict exists $window_area $index]} {
            dict set window_area $index 0.0
        }
        dict set window_area $index [expr {[dict get $window_area $index] + [cell_area $inst]}]
    }
}
set densest 0.0
dict for {index area} $window_area {
    set x1 [expr {$spine_x1 + $index * $window}]
    set rows [row_area [list $x1 $spine_y1 [expr {min($spine_x2, $x1 + $window)}] $spine_y2]]
    if {$rows > 0} {
        set densest [expr {max($densest, $area / $rows)}]
    }
}
set flag [expr {$densest * $region_growth > $region_density_max ? ", above the limit" : ""}]
puts [format "Spine densest window %5.1f %%, %5.1f %% with tree and repair%s" [expr {100.0 * $densest}] [expr {100.0 * $densest * $region_growth}] $flag]

if {$timing} {
    estimate_parasitics -placement
    report_worst_slack -max
    report_tns
}

save_stage 5_global
