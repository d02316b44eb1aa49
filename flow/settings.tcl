# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set kit_dir $::env(PDK_ROOT)/sky130A/libs.ref
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set slow_lib $kit_dir/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set fast_lib $kit_dir/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
set typical_lib $kit_dir/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set sram_lib $kit_dir/sky130_sram_macros/lib/${sram_master}_TT_1p8V_25C.lib
set site_name unithd
set tie_master sky130_fd_sc_hd__conb_1
# The npc layer of these cells breaks the kit's npc.2 rule beside some neighbours (conb_1 beside
# o21ai_0 or and3_1, and2_0 beside buf_1 in run r48), so each keeps a free site on either side.
set padded_masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0}
set threads 4
# The clock_gate wrapper holds sdlclkp_1 or _2, so the tree builder may not size a gate beyond that.
set dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__sdlclkp_4}

# FLOORPLAN
set utilization 0.48
set die_aspect 1.4
set core_margin_x 4.6                  ;# die edge to core, ten sites
set core_margin_y 5.44                 ;# two rows
set spine_min 200.0                    ;# least spine height that the fit check accepts
set row_halo_x 3.0                     ;# rows kept from the long macro sides
set row_halo_y 6.0                     ;# and from the spine side, clear of the power bars
set row_min_width 14.0                 ;# narrower pieces would get no tap
set channel_order {ch12 gap23 ch34 gap45 east}
set feedthrough_channels {gap23 gap45} ;# wires only, but for the port rows
# Rows kept at each end of a feedthrough with pins, for the input registers and the buffers that
# repair puts on the port wires. Without them those buffers went to the nearest channel rows and
# their nets crossed that channel's mouth twice.
set port_row_depth 140.0

# Macro slots: row, column and the side that the pin edge faces.
set sram_slots {
    u_slice_buffer.u_sram_1t    {top 1 east}
    u_slice_buffer.u_sram_2t    {top 2 west}
    u_preamble_reader.u_sram_3t {top 3 east}
    u_preamble_reader.u_sram_4t {top 4 west}
    u_preamble_reader.u_sram_5t {top 5 east}
    u_slice_buffer.u_sram_1b    {bottom 1 east}
    u_slice_buffer.u_sram_2b    {bottom 2 west}
    u_slice_buffer.u_sram_3b    {bottom 3 east}
    u_slice_buffer.u_sram_4b    {bottom 4 west}
    u_slice_buffer.u_sram_5b    {bottom 5 east}
}
set sram_data_pin {dout0[0]}           ;# marks the pin edge
set sram_control_pin clk0              ;# marks the short edge that must face the spine

# PINS
# Ports of each group are placed in this order, bus bits from 0 up, west to east or south to north,
# centred on the group's anchor.
set pin_groups {
    west  spine {eq_valid eq_symbol_start eq_preamble eq_bin eq_re eq_im eq_csi eq_noise}
    east  spine {tdi_out_valid tdi_out_cell tdi_out_symbol_start tdi_out_frame_start tdi_out_set_start
                 tdi_out_bad tdi_out_credit tdi_in_valid tdi_in_cell tdi_in_frame_start tdi_in_set_start
                 tdi_in_credit tdi_link_up tdi_peer_up}
    north gap23 {fec_llr_valid fec_llr fec_llr_last fec_llr_credit fec_bit_valid fec_bit fec_bit_first
                 fec_bit_last fec_bit_error fec_link_up fec_peer_up}
    north gap45 {dmp_valid dmp_cell dmp_frame_start dmp_mod dmp_cod dmp_fec_type dmp_credit dmp_link_up
                 dmp_peer_up}
    south gap23 {clk_core rst_core_n clk_ring rst_ring_n scan_en test_mode scan_in scan_out ring_in_data
                 ring_in_frame ring_out_data ring_out_frame}
}
set pin_layer_horizontal met3          ;# west and east edges
set pin_layer_vertical met2            ;# north and south edges
set pin_spacing_tracks 2               ;# one track where a group would not fit its anchor

# GRID
set power_net VPWR
set ground_net VGND
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14                    ;# the kit's rule is 15 um from any cell
set rail_width 0.48
set strap_layer met4
set strap_width 1.6
set strap_pitch 27.2
set strap_offset 13.6
set strap_halo_side 3.0                ;# straps end this far from the long macro sides
set strap_halo_spine 1.0               ;# and from the spine side, so that they cross the power bar
set power_bar_layer met3
set power_bar_gap 2.26                 ;# from the macro edge to the bar
set power_bar_width 1.74               ;# as the ring sides
set control_pin_clearance 4.0          ;# bars and ground straps keep off the control pins

# SCAN
set scan_enable_port scan_en
set scan_core_clock clk_core
set scan_ring_clock clk_ring
set scan_core_chains 7                 ;# scan_in[0..6], the ring chain is the last
set scan_no_end {*stage1_reg*}         ;# synchronizer first stages

# PLACEMENT
set place_density 0.58
set region_growth 1.10                 ;# clock tree and repair on top of the placed cells
set region_density_max 0.65            ;# limit, with the tree and repair
set region_density_aim 0.62            ;# what the regions are sized for
set group_packing 0.95                 ;# channel groups pack above the aim, so get 5% more length
# Registers that join a channel group by name. Each channel's read select register is loaded
# from the capture flops of its macros and stays beside them, so that only its outputs leave, and
# the write register takes the write data a byte or cell at a time across the mouth.
set group_registers {
    ch12_top    {u_slice_buffer.merged_1t2t* u_slice_buffer.wr_1t2t_*}
    ch12_bottom {u_slice_buffer.merged_1b2b* u_slice_buffer.wr_1b2b_*}
    ch34_bottom {u_slice_buffer.merged_3b4b* u_slice_buffer.wr_3b4b_*}
    east_bottom {u_slice_buffer.merged_5b* u_slice_buffer.wr_5b_*}
    ch34_top    {u_preamble_reader.cell_3t4t* u_preamble_reader.wr_3t4t_*}
    east_top    {u_preamble_reader.cell_5t* u_preamble_reader.wr_5t_*}
}
# Unit regions: instance patterns of the unit's registers, where it lies along the spine (west
# end, east end or centred under columns) and the channel halves that it fills first, as in
#     west {u_cell_mapper.* u_l1_parser.*} {west} {ch12_top ch12_bottom}
# The decoder's two transform units are joined only by their store write ports and the step count, so
# each holds its own stretch of the spine's east end, where each cut crosses one unit's transform and
# not both (r55).
set place_regions {
    decoder_unit1 {u_rm_decoder.lane_unit*1*.u_fht.*} east {}
    decoder_unit0 {u_rm_decoder.lane_unit*0*.u_fht.*} east {}
}
# Units that leave the spine for the free rows of one channel half beyond its group, towards the
# die edge: name, channel half and register patterns, as in
#     header_tracker east_top {u_header_tracker.*}
# Each unit tried took its mouth far above the limit, so none are set.
set channel_units {}
# Units whose region is cut into one tile of rows per transform position, in tile_columns columns
# along the spine, and how a register's name gives its position: the store entry of codeword bit i
# feeds position i mod 16, the level registers hold 16 values of 10 + level bits, and a peak search
# node of tree level k (15 + k bits) joins the middle of its positions. Tiled transform units took the
# spine's overflow from 10,144 to 23,053 horizontal tracks in one column and to 27,641 in four, and
# lost up to 2.7 ns of setup (r75, r76), so none are set.
set transform_tiles {}
set tile_positions 16
set tile_columns 4
set tile_keys {
    {u_fht\.u_(?:l1|fh)_store\.entry\[(\d+)\]()}                   {$1 % 16}
    {u_fht\.level\[(\d+)\]\.registered\.held\[(\d+)\]}           {$2 / (10 + $1)}
    {u_fht\.u_peak\.tree\[(\d+)\]\.registered\.held\[(\d+)\]}    {(($2 / (15 + $1)) << $1) + (1 << $1) / 2}
}
set port_register_depth 60.0           ;# um of spine at a feedthrough's end for its output registers
set port_stage_rows {}                    ;# port rows that also take the output stages (none, r34 and r38)
# Room for the ECO revision at the slice write stage: the registers that it changes or reads, and the
# density cap of a square centred on them.
set eco_room_registers {u_slice_buffer.cell_bytes* u_slice_buffer.cell_noise* u_slice_buffer.write_* u_reg_bank.status*
    u_reg_bank.rdata*}
set eco_room_size 110.0               ;# um
set eco_room_density 40               ;# percent, against about 53% for the whole block after repair

# REPAIR
set tie_ports {HI LO}
set max_fanout 20                      ;# flow limit, builds the reset and scan enable trees
set max_wire_length 1000               ;# um, slew limits cut most wires well before this
# The buffer trees keep 30% of each slew limit in hand. Built to the limit itself, the decoder's
# source select reached the transform unit's muxes through three buffers of 0.8 ns slew in a row, and
# the setup repair could not take back the 1.0 ns that they lost (r111).
set repair_slew_margin 30
set port_buffer sky130_fd_sc_hd__buf_4
set sram_pin_buffer sky130_fd_sc_hd__buf_2
set sram_pin_reach 40.0                ;# um from driver to SRAM input beyond which the pin gets a buffer
set mouth_buffer sky130_fd_sc_hd__buf_4
set mouth_offset 8.0                   ;# um from the mouth line to a mouth buffer
set setup_margin 0.0
set report_slack_setup 2.0             ;# ns, endpoints listed by unit in the timing reports
set report_slack_hold 0.2
set report_path_count 40
set report_full_paths 2

# CTS
set clock_gate_master sky130_fd_sc_hd__sdlclkp_*
set leaf_buffer sky130_fd_sc_hd__clkbuf_4 ;# for a clock net that the tree builder leaves bare
set repair_corners {slow fast}
set tree_setup_margin 0.2              ;# ns, for the routes and extraction to come
set hold_margin 0.1
set macro_clock_lead 0.1               ;# ns at ss, clk0 ahead of its earliest capture flop before it gets a buffer
set macro_clock_buffers {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8}

# ROUTING
set min_routing_layer met1
set max_routing_layer met4
set route_adjustment {met1 0.45 met2 0.35 met3 0.2 met4 0.15}
# Macros whose strip to the die's edge is closed (flow/strips.tcl). The bottom strips carry both clock roots
# from the pin under gap23 to ch12 and ch34, and the strip over 5T the tree's branch from the east channel to
# two registers at gap45 top, which came 0.30 ns after every other register with that strip closed (r98).
set edge_strip_cuts {u_slice_buffer.u_sram_1t u_slice_buffer.u_sram_2t u_preamble_reader.u_sram_3t
    u_preamble_reader.u_sram_4t}
set strip_pin_clearance 10.0           ;# um kept open beside the pins of a macro's die-side edge
set channel_max_use 0.75
set route_setup_margin 0.1             ;# ns, for extraction after the detailed route
set routed_setup_margin 0.05           ;# ns, aimed at by the repair on the routed design
set routed_max_transition 0.9          ;# ns, data nets in the routed repair, for sign-off's heavier extraction
set antenna_diode sky130_fd_sc_hd__diode_2
set antenna_margin 30                  ;# percent kept below the antenna ratios
set route_threads 8                    ;# detailed route only, pinned so that runs repeat
set route_iterations 20
set fill_masters {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

# BRANCHES
# Sizes of the mouth buffers in gated clock branches on the routed database (flow/timing.tcl).
set branch_clock_lead 0.02             ;# ns, a mouth buffer's clock branch ahead of or behind every other register before it is sized
set mouth_branch_buffers {sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_6 sky130_fd_sc_hd__buf_8}

# SLEW
# Drivers sized after the routed repair and in the ECO stage (flow/slew.tcl).
set routed_slew_limit 0.8              ;# ns, nets read again, every net priced exactly, after the routed repair and in the ECO stage

# MEASURED
source [file join [file dirname [info script]] area.tcl]
source [file join [file dirname [info script]] channels.tcl]
