# FUNCTIONAL MODE
set core_period 12.15
source [file join [file dirname [info script]] clocks.sdc]

# CASE ANALYSIS
set_case_analysis 0 [get_ports scan_en] ;# mission mode, scan shift off and clock gates under GATE alone
set_case_analysis 0 [get_ports test_mode] ;# mission mode, resets come from reset_sync

source [file join [file dirname [info script]] ports.sdc]
