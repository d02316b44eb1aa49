source [file join [file dirname [info script]] common.tcl]

open_stage 2_pins
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master \
    -halo_width_x $row_halo_x -halo_width_y $row_halo_y -row_min_width $row_min_width

# SUPPLY NETS
add_global_connection -net $power_net -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net $ground_net -pin_pattern {^(VGND|VNB)$} -ground
add_global_connection -net $power_net -inst_pattern .* -pin_pattern {^vccd1$} -power
add_global_connection -net $ground_net -inst_pattern .* -pin_pattern {^vssd1$} -ground
global_connect

# SRAM SUPPLY PINS
# Shapes of a macro's supply pin in design coordinates: {layer x1 y1 x2 y2}.
proc pin_shapes {inst pin} {
    set shapes {}
    set transform [$inst getTransform]
    foreach mpin [[[$inst getMaster] findMTerm $pin] getMPins] {
        foreach box [$mpin getGeometry] {
            set rect [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            $transform apply $rect
            lappend shapes [list [[$box getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
    }
    return $shapes
}

# ABSTRACT CHECK
# The joins cross the macro's edge, so the abstract must be the opened copy. Any obstruction of the
# macro on a join's layer that touches the join is an error.
proc joins_clear {inst shapes} {
    set transform [$inst getTransform]
    foreach obstruction [[$inst getMaster] getObstructions] {
        set layer [[$obstruction getTechLayer] getName]
        set rect [odb::Rect [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]]
        $transform apply $rect
        foreach shape $shapes {
            lassign $shape shape_layer x1 y1 x2 y2
            if {$shape_layer eq $layer && [$rect xMin] < $x2 && [$rect xMax] > $x1 && [$rect yMin] < $y2 && [$rect yMax] > $y1} {
                error "[$inst getName]: the SRAM abstract is closed where its ring is joined on $layer"
            }
        }
    }
}

# Each macro's ring is joined on its spine side, where the abstract is open. The power sides on
# the bar layer are extended across the edge to a power bar that the power straps cross, and the
# ground straps are extended onto the ground side after the grid is built. The bar leaves a gap
# at the control pins, which are reached from below on the same layer.
set bar_layer [$tech findLayer $power_bar_layer]
set power_wire [odb::dbSWire_create [$block findNet $power_net] ROUTED]
set spine_edges {}
dict for {slot inst} [sram_instances] {
    set box [$inst getBBox]
    set top_row [expr {[lindex [dict get $sram_slots $slot] 0] eq "top"}]
    set edge [expr {$top_row ? [$box yMin] : [$box yMax]}]
    set outward [expr {$top_row ? -1 : 1}]

    set control_low [$box xMax]
    set control_high [$box xMin]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        set pin_box [$iterm getBBox]
        if {[$pin_box yMin] == $edge || [$pin_box yMax] == $edge} {
            set control_low [expr {min($control_low, [$pin_box xMin])}]
            set control_high [expr {max($control_high, [$pin_box xMax])}]
        }
    }
    set control_low [expr {$control_low - [um $control_pin_clearance]}]
    set control_high [expr {$control_high + [um $control_pin_clearance]}]

    set bar_near [expr {$edge + $outward * [um $power_bar_gap]}]
    set bar_far [expr {$bar_near + $outward * [um $power_bar_width]}]
    set bar_y1 [expr {min($bar_near, $bar_far)}]
    set bar_y2 [expr {max($bar_near, $bar_far)}]
    odb::dbSBox_create $power_wire $bar_layer [$box xMin] $bar_y1 $control_low $bar_y2 STRIPE
    odb::dbSBox_create $power_wire $bar_layer $control_high $bar_y1 [$box xMax] $bar_y2 STRIPE

    set stubs 0
    set joins {}
    foreach shape [pin_shapes $inst vccd1] {
        lassign $shape layer x1 y1 x2 y2
        if {$layer ne $power_bar_layer || $y2 - $y1 < $x2 - $x1} {
            continue
        }
        if {$top_row} {
            set stub [list $x1 $bar_y1 $x2 [expr {$y1 + [um $power_bar_width]}]]
        } else {
            set stub [list $x1 [expr {$y2 - [um $power_bar_width]}] $x2 $bar_y2]
        }
        odb::dbSBox_create $power_wire $bar_layer {*}$stub STRIPE
        lappend joins [list $power_bar_layer {*}$stub]
        if {$x2 > $control_low && $x1 < $control_high} {
            error "$slot: a power ring side lies at the control pins"
        }
        incr stubs
    }
    if {$stubs != 2} {
        error "$slot: found $stubs power ring sides on $power_bar_layer across the spine edge"
    }

    set ground_side {}
    foreach shape [pin_shapes $inst vssd1] {
        lassign $shape layer x1 y1 x2 y2
        if {$layer eq $strap_layer && $x2 - $x1 > $y2 - $y1 && ($y1 - $edge) * $outward <= 0} {
            if {$ground_side eq "" || abs($y1 - $edge) < abs([lindex $ground_side 1] - $edge)} {
                set ground_side [list $x1 $y1 $x2 $y2]
            }
        }
    }
    dict set spine_edges $slot [list $edge $outward $control_low $control_high $ground_side]
    joins_clear $inst $joins
}

# PORT ROW STRAPS
# The core straps alternate every half pitch from the offset, ground first. The port rows are
# narrower than a pitch, so a net that misses them gets a strap of its own halfway between two
# core straps. A strap of each net then runs the length of the feedthrough half, from the port rows
# to the spine, where it joins the grid.
set core_x [to_um [[$block getCoreArea] xMin]]
set step [expr {$strap_pitch / 2.0}]
set port_rows [port_row_boxes]
set port_straps {}
set extra_straps {}
foreach {key port_box} $port_rows {
    lassign $port_box x1 - x2 -
    set low [expr {$x1 + $strap_halo_side + $strap_width / 2.0}]
    set high [expr {$x2 - $strap_halo_side - $strap_width / 2.0}]
    set first [expr {int(floor(($low - $core_x - $strap_offset) / $step))}]
    set found {}
    set free {}
    for {set index $first} {$core_x + $strap_offset + $index * $step <= $high} {incr index} {
        set x [expr {$core_x + $strap_offset + $index * $step}]
        if {$x >= $low} {
            dict set found [expr {$index % 2 ? $power_net : $ground_net}] $x
        }
        set x [expr {$x + $step / 2.0}]
        if {$x >= $low && $x <= $high} {
            lappend free $x
        }
    }
    foreach net [list $power_net $ground_net] {
        if {![dict exists $found $net]} {
            if {$free eq ""} {
                error "port rows $key: no room for a $net strap"
            }
            dict set found $net [lindex $free 0]
            set free [lrange $free 1 end]
            if {[list [dict get $found $net] $net] ni $extra_straps} {
                lappend extra_straps [list [dict get $found $net] $net]
            }
        }
    }
    dict set port_straps $key [dict values $found]
}

# FEEDTHROUGHS
# Straps are kept out of the feedthrough channels, whose tracks are for the port wires, but for the
# straps of the port rows.
set strap_layer_db [$tech findLayer $strap_layer]
set gap_blocks {}
set spine [spine_box]
dict for {name box} [channel_boxes] {
    if {$name ni $feedthrough_channels} {
        continue
    }
    lassign $box x1 y1 x2 y2
    foreach {half low high} [list south $y1 [lindex $spine 1] north [lindex $spine 3] $y2] {
        set openings {}
        if {[dict exists $port_straps ${name}_$half]} {
            set openings [lsort -real [dict get $port_straps ${name}_$half]]
        }
        # Each opening is a strap width wider than the strap, since the grid keeps its spacing from
        # an obstruction and would narrow a strap in an opening of its own width.
        set left $x1
        foreach x $openings {
            set right [expr {$x - $strap_width}]
            lappend gap_blocks [odb::dbObstruction_create $block $strap_layer_db [um $left] [um $low] [um $right] [um $high]]
            set left [expr {$x + $strap_width}]
        }
        lappend gap_blocks [odb::dbObstruction_create $block $strap_layer_db [um $left] [um $low] [um $x2] [um $high]]
    }
}

# GRID
set top_orients {}
set bottom_orients {}
dict for {slot inst} [sram_instances] {
    if {[lindex [dict get $sram_slots $slot] 0] eq "top"} {
        lappend top_orients [$inst getOrient]
    } else {
        lappend bottom_orients [$inst getOrient]
    }
}

set_voltage_domain -power $power_net -ground $ground_net
define_pdn_grid -name core -pins $strap_layer
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -pitch $strap_pitch -offset $strap_offset
foreach strap $extra_straps {
    lassign $strap x net
    add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -pitch $strap_pitch \
        -offset [expr {$x - $core_x}] -number_of_straps 1 -nets $net
    puts [format "Port row strap %s at x %.2f um" $net $x]
}
add_pdn_connect -grid core -layers [list met1 $strap_layer]
add_pdn_connect -grid core -layers [list $power_bar_layer $strap_layer]


# The macro grids set where the straps stop, just short of the spine side (halos are left, bottom,
# right and top).
define_pdn_grid -name sram_top -macro -cells $sram_master -orient [lsort -unique $top_orients] \
    -halo [list $strap_halo_side $strap_halo_spine $strap_halo_side $strap_halo_side]
add_pdn_connect -grid sram_top -layers [list $power_bar_layer $strap_layer]
define_pdn_grid -name sram_bottom -macro -cells $sram_master -orient [lsort -unique $bottom_orients] \
    -halo [list $strap_halo_side $strap_halo_side $strap_halo_side $strap_halo_spine]
add_pdn_connect -grid sram_bottom -layers [list $power_bar_layer $strap_layer]

define_pdn_grid -name sram_joins -existing
add_pdn_connect -grid sram_joins -layers [list $power_bar_layer $strap_layer]

pdngen

foreach obstruction $gap_blocks {
    odb::dbObstruction_destroy $obstruction
}

foreach {key port_box} $port_rows {
    lassign [lmap value $port_box {um $value}] x1 y1 x2 y2
    foreach net [list $power_net $ground_net] {
        set crossing 0
        foreach swire [[$block findNet $net] getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq $strap_layer &&
                    [$sbox xMin] >= $x1 && [$sbox xMax] <= $x2 && [$sbox yMin] <= $y1 && [$sbox yMax] >= $y2} {
                    set crossing 1
                }
            }
        }
        if {!$crossing} {
            error "port rows $key: no $net strap crosses them"
        }
    }
}

# The macro grids also put vias on the ring's corners, inside the macro, where the macro has its
# own. Those are removed, since two sets of cuts on one corner break the cut rules.
set macro_boxes [lmap inst [dict values [sram_instances]] {$inst getBBox}]
set removed 0
foreach net [list $power_net $ground_net] {
    foreach swire [[$block findNet $net] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} {
                continue
            }
            foreach box $macro_boxes {
                if {[$sbox xCenter] > [$box xMin] && [$sbox xCenter] < [$box xMax] &&
                    [$sbox yCenter] > [$box yMin] && [$sbox yCenter] < [$box yMax]} {
                    odb::dbSBox_destroy $sbox
                    incr removed
                    break
                }
            }
        }
    }
}
puts "Removed $removed vias on the SRAM ring corners"

# GROUND JOINS
# Ground straps that end at a macro's spine side are run on to its ground ring side.
set ground_wire [odb::dbSWire_create [$block findNet $ground_net] ROUTED]
dict for {slot join} $spine_edges {
    lassign $join edge outward control_low control_high ground_side
    lassign $ground_side side_x1 side_y1 side_x2 side_y2
    set reach [um [expr {$strap_halo_spine + 0.01}]]
    set extensions {}
    foreach swire [[$block findNet $ground_net] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne $strap_layer} {
                continue
            }
            set x1 [$sbox xMin]
            set x2 [$sbox xMax]
            if {$x1 < $side_x1 || $x2 > $side_x2 || ($x2 > $control_low && $x1 < $control_high)} {
                continue
            }
            if {$outward < 0 && [$sbox yMax] < $edge && $edge - [$sbox yMax] <= $reach} {
                set extension [list $x1 [$sbox yMax] $x2 $side_y2]
            } elseif {$outward > 0 && [$sbox yMin] > $edge && [$sbox yMin] - $edge <= $reach} {
                set extension [list $x1 $side_y1 $x2 [$sbox yMin]]
            } else {
                continue
            }
            odb::dbSBox_create $ground_wire $strap_layer_db {*}$extension STRIPE
            lappend extensions [list $strap_layer {*}$extension]
        }
    }
    if {$extensions eq ""} {
        error "$slot: no ground strap reaches the spine side"
    }
    joins_clear [dict get [sram_instances] $slot] $extensions
    puts [format "SRAM %-28s %2d ground straps joined" $slot [llength $extensions]]
}

# CHECK
check_power_grid -net $power_net
check_power_grid -net $ground_net

save_stage 3_grid
