# LAYOUT FLOW
# scan_en and test_mode stay free here, so that placement and repair see shift paths with hold and give scan_en
# its own buffer tree. Sign-off holds them in each mode by case analysis.
set core_period 12.15
source [file join [file dirname [info script]] clocks.sdc]
source [file join [file dirname [info script]] ports.sdc]
