source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] strips.tcl]

set ::clock_tree_built 1
open_stage 10_cts_repair

# TRIAL GLOBAL ROUTE
set_routing_layers -signal $min_routing_layer-$max_routing_layer
cut_edge_strips
foreach {layer share} $route_adjustment {
    set_global_routing_layer_adjustment $layer $share
}
set congestion_file $results_dir/11_groute_congestion.rpt
file delete $congestion_file
global_route -allow_congestion -congestion_report_file $congestion_file

# OVERFLOW BY CHANNEL
# Each congested gcell of the report is charged to the channel half or spine that holds its centre.
set areas {}
set spine [spine_box]
dict for {name box} [channel_boxes] {
    lassign $box x1 y1 x2 y2
    dict set areas "$name bottom" [list $x1 $y1 $x2 [lindex $spine 1]]
    dict set areas "$name top" [list $x1 [lindex $spine 3] $x2 $y2]
}
dict set areas spine $spine
set totals {}
dict for {name box} $areas {
    dict set totals $name {0 0 0 0}
}

if {[file exists $congestion_file]} {
    set report [open $congestion_file]
    set direction ""
    set overflow 0
    while {[gets $report line] >= 0} {
        if {[regexp {violation type: (\w+) congestion} $line -> direction]} {
            continue
        }
        if {[regexp {usage:(\d+) congestion:(\d+)} $line -> usage overflow]} {
            continue
        }
        if {![regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x1 y1 x2 y2]} {
            continue
        }
        set x [expr {($x1 + $x2) / 2.0}]
        set y [expr {($y1 + $y2) / 2.0}]
        dict for {name box} $areas {
            lassign $box bx1 by1 bx2 by2
            if {$x >= $bx1 && $x < $bx2 && $y >= $by1 && $y < $by2} {
                lassign [dict get $totals $name] horizontal vertical cells worst
                if {$direction eq "Horizontal"} {
                    incr horizontal $overflow
                } else {
                    incr vertical $overflow
                }
                dict set totals $name [list $horizontal $vertical [incr cells] [expr {max($worst, $overflow)}]]
                break
            }
        }
    }
    close $report
}

set out [open $results_dir/11_groute_channels.txt w]
puts $out [format "%-14s %12s %12s %10s %10s" area horizontal vertical gcells worst]
dict for {name total} $totals {
    puts $out [format "%-14s %12d %12d %10d %10d" $name {*}$total]
}
close $out
puts [exec cat $results_dir/11_groute_channels.txt]

save_stage 11_groute
