# Worst slew over a net's pins, as the timer reads it with the parasitics loaded.
proc net_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        set slew [get_property [get_pins [$iterm getName]] slew_max]
        if {$slew ne "" && $slew > $worst} {
            set worst $slew
        }
    }
    return $worst
}

# Each signal net among names whose slew passes routed_slew_limit gets the smallest drive of its driver's own
# function that brings it under. Clock buffers count as such a function on a signal net. Drivers that the flow
# holds (the mouth buffers) keep their size, and so do flops: a decoder flop that grew found no room nearer than
# 186 um (commit 1ba3507). The drivers that changed are returned, for placing and routing again.
proc size_slow_drivers {names label} {
    set block [ord::get_db_block]
    set resized {}
    foreach name [lsort -unique $names] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set slew [net_slew $net]
        if {$slew <= $::routed_slew_limit} {
            continue
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        set master [expr {$driver eq "" ? "" : [[$driver getMaster] getName]}]
        if {$driver ne "" && ([$driver isDoNotTouch] || [[$driver getMaster] isSequential])} {
            puts [format "%s %s %.3f ns, driver %s %s held" $label $name $slew [$driver getName] $master]
            continue
        }
        if {![regexp {^(.*__[a-z0-9]+)_([0-9]+)$} $master - family size] || [string match *__sdlclkp* $master]} {
            puts [format "%s %s %.3f ns, driver %s not sized" $label $name $slew $master]
            continue
        }
        set sizes {}
        foreach cell [get_lib_cells */${family}_*] {
            set candidate [get_property $cell name]
            set allowed 1
            foreach pattern $::dont_use {
                if {[string match $pattern $candidate]} {
                    set allowed 0
                }
            }
            if {$allowed && [regexp "^${family}_(\\d+)\$" $candidate - drive] && $drive > $size} {
                lappend sizes [list $drive $candidate]
            }
        }
        set chosen $master
        set chosen_slew $slew
        foreach pair [lsort -integer -index 0 $sizes] {
            replace_cell [get_cells [$driver getName]] [lindex $pair 1]
            set chosen [lindex $pair 1]
            set chosen_slew [net_slew $net]
            if {$chosen_slew <= $::routed_slew_limit} {
                break
            }
        }
        puts [format "%s %s %.3f ns, %s %s to %s: %.3f ns" $label $name $slew [$driver getName] $master $chosen \
            $chosen_slew]
        if {$chosen ne $master} {
            lappend resized $driver
        }
    }
    return $resized
}
