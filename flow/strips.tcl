# EDGE STRIPS
# Between each macro row and the die's edge lies a strip a few microns high, with no rows, which joins
# the channels' far ends along the die's edge. Routed through it, a spine net climbs one channel, runs
# along the edge and comes down another, so it crosses two mouths that it has no cell behind and the
# routed repair buffers it inside the channels (run r97: ch12 top, the north strip, gap23 top). Over each
# macro named in edge_strip_cuts, the strip is closed on every signal layer between the pins
# of the macro's die-side edge, kept clear of them by strip_pin_clearance, so that each channel's far end
# serves only its own cells and the pins beside it.
proc cut_edge_strips {} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set die [$block getDieArea]
    set layers {}
    set inside 0
    foreach layer [$tech getLayers] {
        if {[$layer getType] ne "ROUTING"} {
            continue
        }
        if {[$layer getName] eq $::min_routing_layer} {
            set inside 1
        }
        if {$inside} {
            lappend layers $layer
        }
        if {[$layer getName] eq $::max_routing_layer} {
            break
        }
    }
    set cuts 0
    set srams [sram_instances]
    foreach slot $::edge_strip_cuts {
        if {![dict exists $srams $slot]} {
            error "edge_strip_cuts names $slot, which is no SRAM slot"
        }
        set inst [dict get $srams $slot]
        set row [lindex [dict get $::sram_slots $slot] 0]
        set box [$inst getBBox]
        if {$row eq "top"} {
            set edge [$box yMax]
            set low $edge
            set high [$die yMax]
        } else {
            set edge [$box yMin]
            set low [$die yMin]
            set high $edge
        }
        # Pins on the die-side edge, as spans along it.
        set spans {}
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                continue
            }
            set pin_box [$iterm getBBox]
            if {[$pin_box yMax] >= $edge - [um 0.5] && [$pin_box yMin] <= $edge + [um 0.5]} {
                lappend spans [list [$pin_box xMin] [$pin_box xMax]]
            }
        }
        # The widest span of the edge free of pins.
        set best {0 0}
        set left [$box xMin]
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span x1 x2
            if {$x1 - $left > [lindex $best 1] - [lindex $best 0]} {
                set best [list $left $x1]
            }
            set left [expr {max($left, $x2)}]
        }
        if {[$box xMax] - $left > [lindex $best 1] - [lindex $best 0]} {
            set best [list $left [$box xMax]]
        }
        set x1 [expr {[lindex $best 0] + [um $::strip_pin_clearance]}]
        set x2 [expr {[lindex $best 1] - [um $::strip_pin_clearance]}]
        if {$x2 <= $x1 || $high <= $low} {
            error "no room to cut the edge strip over $slot"
        }
        foreach layer $layers {
            odb::dbObstruction_create $block $layer $x1 $low $x2 $high
        }
        puts [format "Edge strip over %-30s closed from x = %.2f to %.2f um, y = %.2f to %.2f um, %d pins on its edge" \
            $slot [to_um $x1] [to_um $x2] [to_um $low] [to_um $high] [llength $spans]]
        incr cuts
    }
    return $cuts
}
