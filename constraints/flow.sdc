# LAYOUT FLOW
# scan_en and test_mode stay free here, so that placement and repair see shift paths with hold and give scan_en
# its own buffer tree. Sign-off holds them in each mode by case analysis.
set core_period 12.15
source [file join [file dirname [info script]] clocks.sdc]
source [file join [file dirname [info script]] ports.sdc]

# LAYOUT TRANSITION LIMIT
# Placement repair and the tree builder aim at 1.0 ns, two thirds of the cell library's own limit, which leaves room
# for extracted wire over the placement estimate. With 0.5 ns the tree builder aimed its leaves at 326 ps and the
# routed tree reached 280 ps at tt, against 150 ps (r38), and an earlier design-wide 0.5 ns took 9% more cell area in
# repair. The SRAM pins keep 0.5 ns through the flow's copy of their view, and the routed stage holds data nets under
# the sign-off limit.
set_max_transition 1.0 [current_design]
