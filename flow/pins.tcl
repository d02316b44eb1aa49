source [file join [file dirname [info script]] common.tcl]

open_stage 1_floorplan
set block [ord::get_db_block]
set die [$block getDieArea]
set channels [channel_boxes]
set spine [spine_box]

# PORT BITS
# A bus is placed from bit 0 up, and every port must belong to a group.
proc port_bits {name} {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set port [$bterm getName]
        if {$port eq $name} {
            lappend bits [list 0 $port]
        } elseif {[regexp "^${name}\\\[(\\d+)\\\]$" $port -> index]} {
            lappend bits [list $index $port]
        }
    }
    if {$bits eq ""} {
        error "port $name is not in the netlist"
    }
    return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

set placed {}
foreach {edge anchor names} $pin_groups {
    set ports {}
    foreach name $names {
        lappend ports {*}[port_bits $name]
    }
    foreach port $ports {
        dict set placed $port $edge
    }

    # TRACKS
    if {$edge in {north south}} {
        set layer $pin_layer_vertical
        set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer $layer]] getGridX]
        lassign [dict get $channels $anchor] low - high -
    } else {
        set layer $pin_layer_horizontal
        set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer $layer]] getGridY]
        lassign $spine - low - high
    }
    set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
    set centre [um [expr {($low + $high) / 2.0}]]
    set room [um [expr {$high - $low}]]

    set step $pin_spacing_tracks
    if {([llength $ports] - 1) * $step * $pitch > $room} {
        set step 1
    }
    if {([llength $ports] - 1) * $step * $pitch > $room} {
        error "[llength $ports] pins do not fit on the $edge edge at $anchor"
    }

    # POSITIONS
    set first [expr {round(($centre - ([llength $ports] - 1) * $step * $pitch / 2.0 - [lindex $tracks 0]) / double($pitch))}]
    set index 0
    foreach port $ports {
        set along [lindex $tracks [expr {$first + $index * $step}]]
        switch $edge {
            north {set location [list $along [$die yMax]]}
            south {set location [list $along [$die yMin]]}
            west  {set location [list [$die xMin] $along]}
            east  {set location [list [$die xMax] $along]}
        }
        place_pin -pin_name $port -layer $layer -location [lmap value $location {to_um $value}] -force_to_die_boundary
        incr index
    }
    puts [format "Pins %-5s at %-6s %3d on %s, %d tracks apart" $edge $anchor [llength $ports] $layer $step]
}

foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    if {![dict exists $placed [$bterm getName]]} {
        error "port [$bterm getName] belongs to no pin group"
    }
}

save_stage 2_pins
