# MOUTH BUFFERS
# A net between the spine and a channel half crosses the mouth once. Its loads on the far side of the mouth get
# one buffer there, so that the buffers that repair adds later split those loads on the far side and never send a
# branch of their own across. A single far load gets one too where the net has other loads, since repair would
# otherwise group it with loads in another channel and cross the mouth twice. The buffers are kept from removal
# and sizing.

proc terminal_point {iterm} {
    set box [$iterm getBBox]
    return [list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc bterm_point {bterm} {
    set box [$bterm getBBox]
    return [list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Channel halves in microns, {name {x1 y1 x2 y2} ...}, widened by a track's worth at the macro edges so that
# macro pins on the pin edge count as inside.
proc channel_halves {} {
    lassign [spine_box] sx1 sy1 sx2 sy2
    set halves {}
    dict for {name box} [channel_boxes] {
        lassign $box x1 y1 x2 y2
        dict set halves "$name top" [list [expr {$x1 - 1.0}] $sy2 [expr {$x2 + 1.0}] $y2]
        dict set halves "$name bottom" [list [expr {$x1 - 1.0}] $y1 [expr {$x2 + 1.0}] $sy1]
    }
    return $halves
}

proc inside {point box} {
    lassign $point x y
    lassign $box x1 y1 x2 y2
    return [expr {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2}]
}

proc insert_mouth_buffers {buffer_master} {
    set block [ord::get_db_block]
    set halves [channel_halves]
    set added 0
    set counts {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set driver {}
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [list iterm $iterm [terminal_point $iterm]]
            } elseif {[$iterm isInputSignal] && ![[$iterm getInst] isDoNotTouch]} {
                lappend loads [list iterm $iterm [terminal_point $iterm]]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set driver [list bterm $bterm [bterm_point $bterm]]
            } else {
                lappend loads [list bterm $bterm [bterm_point $bterm]]
            }
        }
        if {$driver eq "" || [llength $loads] < 2} {
            continue
        }
        set inserted 0
        set driver_point [lindex $driver 2]
        dict for {half box} $halves {
            set driver_in [inside $driver_point $box]
            set far {}
            foreach load $loads {
                if {[lindex $load 0] eq "iterm" && [inside [lindex $load 2] $box] != $driver_in} {
                    lappend far $load
                }
            }
            if {[llength $far] == 0 || [llength $far] == 1 && [llength $loads] + $inserted == 1} {
                continue
            }
            # The buffer stands at the mouth on the far side, above the far loads' mean x. Placed at the loads'
            # centre it let repair join far groups of two channels by a wire through the macros between them.
            set pins {}
            set sum_x 0.0
            foreach load $far {
                lappend pins [get_pins [[lindex $load 1] getName]]
                set sum_x [expr {$sum_x + [lindex $load 2 0]}]
            }
            lassign $box x1 y1 x2 y2
            set x [expr {min(max($sum_x / [llength $far], $x1 + $::mouth_offset), $x2 - $::mouth_offset)}]
            set into [expr {[string match "* top" $half] ? 1 : -1}]
            set mouth [expr {$into > 0 ? $y1 : $y2}]
            set side [expr {$driver_in ? -$into : $into}]
            set y [expr {$mouth + $side * $::mouth_offset}]
            set name mouth_[string map {" " _} $half]
            set buffer [insert_buffer -buffer_cell $buffer_master -load_pins $pins -location [list $x $y] \
                -buffer_name $name -net_name ${name}_net]
            set_dont_touch $buffer
            incr added
            incr inserted
            dict incr counts $half
            # Loads that this buffer took are no longer on the net.
            set kept {}
            foreach load $loads {
                if {$load ni $far} {
                    lappend kept $load
                }
            }
            set loads $kept
            if {[llength $loads] == 0} {
                break
            }
        }
    }
    puts "Mouth buffers: $added"
    dict for {half count} $counts {
        puts [format "  %-14s %5d" $half $count]
    }
}
