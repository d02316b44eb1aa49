source [file join [file dirname [info script]] common.tcl]

open_stage 5_global
set block [ord::get_db_block]

# CLOCK DOMAINS
# A flop's clock is traced back through clock gates and buffers to its port.
proc clock_port {net} {
    global clock_of
    if {[info exists clock_of($net)]} {
        return $clock_of($net)
    }
    set port ""
    foreach bterm [$net getBTerms] {
        set port [$bterm getName]
    }
    if {$port eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set driver [$iterm getInst]
            foreach input {CLK A} {
                set pin [$driver findITerm $input]
                if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
                    set port [clock_port [$pin getNet]]
                    break
                }
            }
        }
    }
    if {$port eq ""} {
        error "clock net [$net getName] leads to no port"
    }
    set clock_of($net) $port
    return $port
}

set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    set falling 0
    if {$clock_pin eq "NULL"} {
        set clock_pin [$inst findITerm CLK_N]
        set falling 1
    }
    set port [clock_port [$clock_pin getNet]]
    set box [$inst getBBox]
    lappend flops [list $inst $port $falling [to_um [$box xMin]] [to_um [$box yMin]]]
}

# ORDER
# Flops are taken in columns of a fixed width, up one column and down the next, and each clock's
# sequence is cut into chains of equal length. Falling-edge flops lead their chain, so that each
# still shifts one place per rising edge.
set column_width 40.0
proc serpentine {a b} {
    set column_a [expr {int([lindex $a 3] / $::column_width)}]
    set column_b [expr {int([lindex $b 3] / $::column_width)}]
    if {$column_a != $column_b} {
        return [expr {$column_a - $column_b}]
    }
    set up [expr {$column_a % 2 == 0 ? 1 : -1}]
    return [expr {$up * ([lindex $a 4] > [lindex $b 4] ? 1 : ([lindex $a 4] < [lindex $b 4] ? -1 : 0))}]
}

set chains {}
foreach {clock count first} [list $scan_core_clock $scan_core_chains 0 $scan_ring_clock 1 $scan_core_chains] {
    set members [lsort -command serpentine [lsearch -all -inline -index 1 $flops $clock]]
    if {[llength $members] < $count} {
        error "$clock has [llength $members] flops for $count chains"
    }
    set length [expr {int(ceil([llength $members] / double($count)))}]
    for {set chain 0} {$chain < $count} {incr chain} {
        set part [lrange $members [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
        set part [concat [lsearch -all -inline -index 2 $part 1] [lsearch -all -inline -index 2 $part 0]]

        # A synchronizer's first stage may not end a chain.
        set last [expr {[llength $part] - 1}]
        for {set index $last} {$index >= 0} {incr index -1} {
            set name [string map {/ .} [[lindex $part $index 0] getName]]
            set excluded 0
            foreach pattern $scan_no_end {
                if {[string match $pattern $name]} {
                    set excluded 1
                }
            }
            if {!$excluded} {
                break
            }
        }
        if {$index < 0} {
            error "chain [expr {$first + $chain}] has only synchronizer first stages"
        }
        set part [concat [lreplace $part $index $index] [list [lindex $part $index]]]
        dict set chains [expr {$first + $chain}] [list $clock [lmap flop $part {lindex $flop 0}]]
    }
}
if {[llength $flops] != [llength [concat {*}[lmap {chain entry} $chains {lindex $entry 1}]]]} {
    error "flops on clocks other than $scan_core_clock and $scan_ring_clock"
}

# STITCH
proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
        $iterm connect $net
    }
    return [$iterm getNet]
}

# Removes cells whose outputs no longer reach anything, such as the ties behind the scan outputs.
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
            odb::dbInst_destroy $inst
            foreach input [lsort -unique $inputs] {
                sweep $input
            }
        }
    }
}

set report [open $results_dir/scan_chains.tsv w]
puts $report "chain\tclock\tposition\tinstance"
dict for {chain entry} $chains {
    lassign $entry clock members
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $previous
    }
    set position 0
    foreach inst $members {
        [$inst findITerm SCD] connect $previous
        set previous [output_net $inst Q]
        puts $report "$chain\t$clock\t$position\t[$inst getName]"
        incr position
    }

    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$old_net ne "NULL"} {
        sweep $old_net
    }
    puts [format "Chain %d on %-9s %6d flops, ends at %s" $chain $clock [llength $members] [[lindex $members end] getName]]
}
close $report

save_stage 6_stitch
