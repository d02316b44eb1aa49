# DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_4 -pin X [get_ports {clk_core clk_ring}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs -no_clocks]

set north_outputs [get_ports {fec_llr_valid fec_llr[*] fec_llr_last fec_link_up dmp_valid dmp_cell[*] dmp_frame_start dmp_mod[*] dmp_cod[*] dmp_fec_type dmp_link_up}]
set_load 0.020 $north_outputs
set_load 0.010 [get_ports {tdi_out_* tdi_in_credit tdi_link_up ring_out_* scan_out[*]}]

# Budgets count from the mean arrival of each clock at its registers.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set ring_clock [at_mean_arrival clk_ring]

# EQUALIZER, WEST
set_input_delay {*}$core_clock -max 4.9 [get_ports eq_*]
set_input_delay {*}$core_clock -min 0.0 [get_ports eq_*]

# TIME DE-INTERLEAVER, EAST
set tdi_inputs [get_ports {tdi_out_credit tdi_in_valid tdi_in_cell[*] tdi_in_frame_start tdi_in_set_start}]
set_input_delay {*}$core_clock -max 4.9 $tdi_inputs
set_input_delay {*}$core_clock -min 0.0 $tdi_inputs

set tdi_outputs [get_ports {tdi_out_valid tdi_out_cell[*] tdi_out_symbol_start tdi_out_frame_start tdi_out_set_start tdi_out_bad tdi_in_credit tdi_link_up}]
set_output_delay {*}$core_clock -max 4.9 $tdi_outputs
set_output_delay {*}$core_clock -min 0.0 $tdi_outputs

# FEC AND DEMAPPER, NORTH
set north_inputs [get_ports {fec_llr_credit fec_bit_valid fec_bit[*] fec_bit_first fec_bit_last fec_bit_error dmp_credit}]
set_input_delay {*}$core_clock -max 6.1 $north_inputs
set_input_delay {*}$core_clock -min 0.0 $north_inputs

set_output_delay {*}$core_clock -max 6.1 $north_outputs
set_output_delay {*}$core_clock -min 0.0 $north_outputs

# LINK PARTNERS
# A partner raises and drops peer_up from its own clock and reset, so the input only needs a bound into its
# sync_2ff first stage.
set peer_inputs [get_ports {tdi_peer_up fec_peer_up dmp_peer_up}]
set_max_delay -ignore_clock_latency 6.0 -from $peer_inputs
set_false_path -hold -from $peer_inputs ;# asynchronous to clk_core, caught by a synchronizer

# REGISTER RING, SOUTH
set_input_delay {*}$ring_clock -max 16.0 [get_ports {ring_in_data[*] ring_in_frame}]
set_input_delay {*}$ring_clock -min 0.0 [get_ports {ring_in_data[*] ring_in_frame}]
set_output_delay {*}$ring_clock -max 16.0 [get_ports {ring_out_data[*] ring_out_frame}]
set_output_delay {*}$ring_clock -min 0.0 [get_ports {ring_out_data[*] ring_out_frame}]

# TEST, SOUTH
# The tester takes 40% of the shift period, and the same share of the core period is kept in the other modes.
set test_budget [expr {0.4 * $core_period}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_en test_mode}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max $test_budget $core_scan_inputs
set_input_delay {*}$core_clock -min 0.0 $core_scan_inputs
set_output_delay {*}$core_clock -max $test_budget $core_scan_outputs
set_output_delay {*}$core_clock -min 0.0 $core_scan_outputs

set_input_delay {*}$ring_clock -max 16.0 [get_ports {scan_in[7]}]
set_input_delay {*}$ring_clock -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_clock -max 16.0 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_clock -min 0.0 [get_ports {scan_out[7]}]

# RESETS
# Both resets assert asynchronously. In functional mode they reach only the reset synchronizers, and under test_mode
# they drive every register of their domain, so the bound leaves room for that tree.
set reset_inputs [get_ports {rst_core_n rst_ring_n}]
set_max_delay -ignore_clock_latency 8.0 -from $reset_inputs
set_false_path -hold -from $reset_inputs ;# asynchronous reset ports, released through reset_sync

# CLOCK CROSSINGS
# clk_core and clk_ring are asynchronous. The ring handshake passes req and ack through sync_2ff, and the held
# address, data and read words are stable for two cycles of the receiving clock before they are sampled, so one
# core period bounds every crossing.
set_max_delay -ignore_clock_latency 12.15 -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core] ;# no common edge between the two clocks
set_max_delay -ignore_clock_latency 12.15 -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring] ;# no common edge between the two clocks

# TRANSITION LIMITS
# Data nets may reach 1.0 ns, two thirds of the cell library's own limit, which leaves room for extracted wire over
# the placement estimate (derived in the plan's timing budgets). The SRAM inputs keep the 0.5 ns of their view. Its
# 0.04 ns on address and mask pins is met by no cell, so layout and sign-off read a copy of the view with 0.5 ns on
# those pins too, since a transition limit here binds only a whole design, a port or a clock. Clocks get no limit of
# their own: with 0.5 ns on the clock paths the tree builder aimed its leaves at 326 ps and the routed tree reached
# 280 ps at tt, against 150 ps (r38); without it, it aims at the libraries' pace.
set_max_transition 1.0 [current_design]
