# SCAN SHIFT MODE
set core_period 40.0
source [file join [file dirname [info script]] clocks.sdc]

# CASE ANALYSIS
set_case_analysis 1 [get_ports scan_en] ;# shift, every flop loads scan data and every clock gate is open
set_case_analysis 1 [get_ports test_mode] ;# resets come straight from the ports during test

source [file join [file dirname [info script]] ports.sdc]
