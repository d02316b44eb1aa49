# ROUTED REPAIR
# laypnr's repair_routed_timing extracts the routed design, repairs setup, hold, transition and load,
# routes the changed nets again and undoes a round that loses. The flow takes the fill out before it.
repair_routed_timing -setup_margin $::routed_setup_margin -hold_margin $::hold_margin \
    -extract_args [list -ext_model_file $::env(RC_RULES)] -route_args [list -droute_time_limit 1800]
