source [file join [file dirname [info script]] .. flow settings.tcl]

set mode $::env(MODE)

# DESIGN AT THE SLOW CORNER
read_db $::env(LAYOUT_DIR)/$::env(STAGE).odb
read_liberty $slow_lib
read_liberty $::env(SRAM_LIB)
read_spef $::env(SPEF)
set design [[ord::get_db_block] getName]
set written $::env(VIEWS_DIR)/${design}_$mode.sdc
set record $::env(VIEWS_WORK)/${design}_$mode.slack

# CONSTRAINTS
# The second pass reads the written file back, which must time the design exactly as the project's
# constraints did, because write_sdc leaves some commands out without an error.
set ::clock_tree_built 1
set read_back [expr {[info exists ::env(READ_BACK)] && $::env(READ_BACK)}]
if {$read_back} {
    read_sdc $written
} else {
    read_sdc [file join [file dirname [info script]] .. constraints $mode.sdc]
}

# Slack and the counts of slew, load and fanout misses, since the limits set no slack.
set figures {}
foreach side {max min} {
    lappend figures [format %.4f [worst_slack -$side]] [format %.4f [total_negative_slack -$side]]
}
foreach limit {slew capacitance fanout} {
    lappend figures [sta::max_${limit}_violation_count]
}
puts "Mode $mode, [expr {$read_back ? "written" : "project"}] constraints: setup worst and total,\
hold worst and total, slew, load and fanout misses: $figures"

if {!$read_back} {
    write_sdc -digits 6 $written
    set channel [open $record w]
    puts $channel $figures
    close $channel
    exit 0
}

set channel [open $record]
set expected [string trim [read $channel]]
close $channel
if {$figures ne $expected} {
    error "$written times the design as $figures, the constraints as $expected"
}
puts "$written times the design as the constraints do"
