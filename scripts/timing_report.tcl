source [file join [file dirname [info script]] .. flow settings.tcl]

set mode $::env(MODE)
set corner $::env(CORNER)
set stage $::env(STAGE)
set_thread_count $threads

# DESIGN AND CORNER
# Late paths are timed at the slow corner and early paths at the fast one. The SRAM has a typical
# view only, which the constraints derate.
read_db $::env(LAYOUT_DIR)/$stage.odb
if {$corner eq "slow"} {
    read_liberty $slow_lib
    set delay max
} else {
    read_liberty $fast_lib
    set delay min
}
if {[info exists ::env(SRAM_LIB)]} {
    set sram_lib $::env(SRAM_LIB)
}
read_liberty $sram_lib
source $platform_dir/setRC.tcl

# With a tree the constraints propagate the clocks and take the mean arrivals, which need the wires
# estimated first. Port loads count only after the next estimate.
set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE)] && $::env(CLOCK_TREE)}]
estimate_parasitics -placement
read_sdc [file join [file dirname [info script]] .. constraints $mode.sdc]
estimate_parasitics -placement
set clocks [expr {$::clock_tree_built ? "propagated clocks" : "ideal clocks"}]

puts "Stage $stage, mode $mode, corner $corner, [expr {$delay eq "max" ? "setup" : "hold"}], $clocks, placement parasitics"
report_worst_slack -$delay -digits 3
report_tns -$delay -digits 3

# UNITS
# Each endpoint under the report limit is charged to the unit that holds its register or macro,
# and ports and the top level's own registers to "top".
proc unit_of {pin} {
    set name [get_full_name $pin]
    if {[regexp {^(u_[a-z0-9_]+)[./]} $name -> unit]} {
        return $unit
    }
    return top
}

proc logic_depth {path} {
    set depth 0
    foreach point [lrange [get_property $path points] 1 end] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output" && [string match */* [get_full_name $pin]]} {
            incr depth
        }
    }
    return $depth
}

set report_limit [expr {$delay eq "max" ? $report_slack_setup : $report_slack_hold}]
set paths [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $report_limit -sort_by_slack]
set units {}
foreach path $paths {
    set unit [unit_of [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $units $unit]} {
        dict set units $unit [list $slack 0 0 0.0]
    }
    lassign [dict get $units $unit] worst ends failing total
    incr ends
    if {$slack < 0} {
        incr failing
        set total [expr {$total + $slack}]
    }
    dict set units $unit [list [expr {min($worst, $slack)}] $ends $failing $total]
}

puts ""
puts [format "Endpoints under %.2f ns by unit" $report_limit]
puts [format "%-20s %9s %8s %8s %10s" unit worst ends failing tns]
set order [lsort -real -index 1 [lmap {unit entry} $units {list $unit [lindex $entry 0]}]]
foreach item $order {
    set unit [lindex $item 0]
    lassign [dict get $units $unit] worst ends failing total
    puts [format "%-20s %9.3f %8d %8d %10.3f" $unit $worst $ends $failing $total]
}

# WORST PATHS
puts ""
puts "Worst $report_path_count endpoints"
puts [format "%9s %5s  %-60s %s" slack depth startpoint endpoint]
foreach path [lrange $paths 0 [expr {$report_path_count - 1}]] {
    puts [format "%9.3f %5d  %-60s %s" [get_property $path slack] [logic_depth $path] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

puts ""
report_checks -path_delay $delay -group_path_count $report_full_paths -fields {fanout capacitance slew} -digits 3
