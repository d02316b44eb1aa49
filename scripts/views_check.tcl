source [file join [file dirname [info script]] .. flow settings.tcl]

set views_dir $::env(VIEWS_DIR)
read_db $::env(LAYOUT_DIR)/$::env(STAGE).odb
set block [ord::get_db_block]
set design [$block getName]
set faults 0

proc fault {text} {
    puts "FAIL  $text"
    incr ::faults
}

proc plain {name} {
    regsub -all {\\(.)} $name {\1}
}

# Names in want that are missing from have, and the other way round, each list cut to five.
proc compare {what want have} {
    set missing [lmap name $want {expr {[dict exists $have $name] ? [continue] : $name}}]
    set extra [lmap name [dict keys $have] {expr {$name in $want ? [continue] : $name}}]
    if {[llength $missing]} {
        fault "$what lacks [llength $missing]: [lrange $missing 0 4]"
    }
    if {[llength $extra]} {
        fault "$what has [llength $extra] unknown: [lrange $extra 0 4]"
    }
}

proc lines {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    split $text \n
}

# DATABASE
set signal_ports {}
set supply_ports {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        lappend supply_ports [$bterm getName]
    } else {
        lappend signal_ports [plain [$bterm getName]]
    }
}
set physical_masters [list $tap_master {*}$fill_masters]
set cells 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $physical_masters} {
        incr cells
    }
}
set routed_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend routed_nets [plain [$net getName]]
    }
}
puts "$design: [llength $signal_ports] signal ports, supplies $supply_ports, $cells cells without taps and fill,\
[llength $routed_nets] nets of two pins or more"

# SIZES
foreach path [lsort [glob -nocomplain -types f $views_dir/*]] {
    puts [format "%12d  %s" [file size $path] [file tail $path]]
    if {[file size $path] == 0} {
        fault "[file tail $path] is empty"
    }
}

# ABSTRACT
set pins {}
set shapes {}
set pin ""
foreach line [lines $views_dir/$design.lef] {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
        dict set pins [plain $pin] {}
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
        set pin ""
    } elseif {$pin ne "" && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
        dict set pins $pin [lsort -unique [concat [dict get $pins $pin] $layer]]
    } elseif {$pin ne "" && [regexp {^\s*RECT\s} $line]} {
        dict incr shapes $pin
    }
}
compare "LEF pins" [concat $signal_ports $supply_ports] $pins
foreach supply $supply_ports {
    if {![dict exists $pins $supply]} continue
    if {[dict get $pins $supply] ne $strap_layer} {
        fault "LEF pin $supply lies on [dict get $pins $supply], not $strap_layer alone"
    }
    puts "LEF pin $supply: [dict get $shapes $supply] shapes on [dict get $pins $supply]"
}
puts "LEF: [dict size $pins] pins"

# TIMING MODELS
# Every port is a pin of the model, and every output has an arc.
set clock_outs {}
foreach path [lsort [glob -nocomplain $views_dir/*.lib]] {
    set pins {}
    set directions {}
    set pin ""
    set latency {}
    set kind ""
    set arc_type ""
    set table ""
    set clock_out {}
    foreach line [lines $path] {
        if {[regexp {^\s*pin\s*\("?([^")]+)"?\)} $line -> pin]} {
            set pin [plain $pin]
            dict set pins $pin 0
        } elseif {[regexp {^\s*direction\s*:\s*(\w+)} $line -> way] && $pin ne ""} {
            dict set directions $pin $way
        } elseif {[regexp {^\s*timing\s*\(} $line] && $pin ne ""} {
            dict incr pins $pin
            set arc_type ""
            set table ""
        } elseif {[regexp {timing_type\s*:\s*(min|max)_clock_tree_path} $line -> kind]} {
            continue
        } elseif {[regexp {^\s*timing_type\s*:\s*"?(\w+)"?} $line -> arc_type]} {
            continue
        } elseif {[regexp {^\s*(cell_rise|cell_fall)\s*\(} $line -> table]} {
            continue
        } elseif {$kind ne "" && [regexp {values\("([0-9.eE+-]+)} $line -> value]} {
            dict lappend latency "$pin $kind" $value
            set kind ""
        } elseif {$table ne "" && [regexp {values\("([0-9.eE+-]+)} $line -> value]} {
            # Clock-to-output: the larger of rise and fall at the least slew and load.
            if {$arc_type in {rising_edge falling_edge}
                && (![dict exists $clock_out $pin] || $value > [dict get $clock_out $pin])} {
                dict set clock_out $pin $value
            }
            set table ""
        }
    }
    if {[regexp {_(ss|tt|ff)_[^_]+_[^_]+\.lib$} [file tail $path] -> corner]} {
        dict set clock_outs $corner $clock_out
    }
    compare "[file tail $path] pins" $signal_ports $pins
    foreach {name arcs} $pins {
        if {[dict exists $directions $name] && [dict get $directions $name] eq "output" && !$arcs} {
            fault "[file tail $path]: output $name has no arc"
        }
    }
    set bare [lmap {name arcs} $pins {expr {$arcs ? [continue] : $name}}]
    puts "[file tail $path]: [dict size $pins] pins, [llength $bare] without arcs [lrange $bare 0 9]"
    dict for {key values} $latency {
        puts "[file tail $path]: $key [lindex $values 0] ns at the least input slew"
    }
}

# CORNER ORDER
# Each model's clock-to-output must fall from ss to tt to ff at every output. A model written with a slower
# corner loaded beside its own carries the slower delays, and would hide hold misses at the chip level.
set corners {ss tt ff}
set present [lmap corner $corners {expr {[dict exists $clock_outs $corner] ? $corner : [continue]}}]
if {$present ne $corners} {
    fault "timing models: clock-to-output found for corners {$present}, want {$corners}"
} else {
    set compared 0
    set disordered {}
    foreach {name ss} [dict get $clock_outs ss] {
        if {![dict exists $clock_outs tt $name] || ![dict exists $clock_outs ff $name]} {
            fault "timing models: output $name has a clock-to-output arc at ss only"
            continue
        }
        set tt [dict get $clock_outs tt $name]
        set ff [dict get $clock_outs ff $name]
        incr compared
        if {!($ff < $tt && $tt < $ss)} {
            lappend disordered "$name ss $ss tt $tt ff $ff"
        }
    }
    foreach corner {tt ff} {
        foreach name [dict keys [dict get $clock_outs $corner]] {
            if {![dict exists $clock_outs ss $name]} {
                fault "timing models: output $name has a clock-to-output arc at $corner but not at ss"
            }
        }
    }
    if {!$compared} {
        fault "timing models: no clock-to-output arc found"
    }
    if {[llength $disordered]} {
        fault "timing models: [llength $disordered] of $compared outputs lack ss > tt > ff:\
[lrange $disordered 0 2]"
    } elseif {$compared} {
        puts "clock-to-output falls from ss to tt to ff at $compared outputs"
    }
    foreach corner $corners {
        set values [dict values [dict get $clock_outs $corner]]
        if {[llength $values]} {
            puts [format "clock-to-output at %s: %d outputs, %.3f to %.3f ns" $corner [llength $values] \
                [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
        }
    }
}

# PARASITICS
foreach path [lsort [glob -nocomplain $views_dir/*.spef]] {
    set names {}
    set nets {}
    set section ""
    set channel [open $path]
    while {[gets $channel line] >= 0} {
        if {[string index $line 0] ne "*"} continue
        if {[regexp {^\*(NAME_MAP|PORTS|D_NET)} $line -> section]} {
            if {$section eq "D_NET"} {
                set name [lindex $line 1]
                if {[dict exists $names $name]} {
                    set name [dict get $names $name]
                }
                dict set nets [plain $name] 1
            }
        } elseif {$section eq "NAME_MAP" && [regexp {^(\*\d+)\s+(\S+)} $line -> index name]} {
            dict set names $index $name
        }
    }
    close $channel
    set wanted [dict create {*}[concat {*}[lmap net $routed_nets {list $net 1}]]]
    set missing [lmap net $routed_nets {expr {[dict exists $nets $net] ? [continue] : $net}}]
    if {[llength $missing]} {
        fault "[file tail $path] lacks [llength $missing] nets: [lrange $missing 0 4]"
    }
    set unknown 0
    foreach net [dict keys $nets] {
        if {![dict exists $wanted $net] && [$block findNet $net] eq "NULL"} {
            incr unknown
        }
    }
    if {$unknown} {
        fault "[file tail $path] has $unknown nets that the database lacks"
    }
    puts "[file tail $path]: [dict size $nets] nets"
}

# NETLIST
set ports {}
set instances 0
set physical 0
foreach line [lines $views_dir/$design.v] {
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;\s]+)\s*;} $line -> - high low name]} {
        if {$high eq ""} {
            dict set ports [plain $name] 1
        } else {
            for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
                dict set ports [plain $name]\[$bit\] 1
            }
        }
    } elseif {[regexp {^\s*(sky130_\S+)\s+\S+\s*\(} $line -> master]} {
        incr instances
        if {$master in $physical_masters} {
            incr physical
        }
    }
}
compare "netlist ports" $signal_ports $ports
if {$physical} {
    fault "netlist holds $physical tap or fill cells"
}
if {$instances != $cells} {
    fault "netlist holds $instances cells, the database $cells without taps and fill"
}
puts "netlist: [dict size $ports] ports, $instances cells"

foreach mode {func shift} {
    if {![file exists $views_dir/${design}_$mode.sdc]} {
        fault "no constraints for mode $mode"
    }
}

if {$faults} {
    error "$faults faults in the views of $views_dir"
}
puts "views of $views_dir agree with the database"
