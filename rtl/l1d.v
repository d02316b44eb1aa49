// DVB-C2 L1 signalling decoder and data slice extractor.
module l1d #(
    parameter       LANES   = 32,
    parameter [5:0] NODE_ID = 6'd1
) (
    input  wire        clk_core,
    input  wire        rst_core_n,
    input  wire        clk_ring,
    input  wire        rst_ring_n,
    input  wire        scan_en,
    input  wire        test_mode,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [7:0]  scan_in,        // stitched after synthesis
    // verilator lint_on UNUSEDSIGNAL
    output wire [7:0]  scan_out,

    // equalizer cells
    input  wire        eq_valid,
    input  wire        eq_symbol_start,
    input  wire        eq_preamble,
    input  wire [11:0] eq_bin,
    input  wire [11:0] eq_re,
    input  wire [11:0] eq_im,
    input  wire [7:0]  eq_csi,
    input  wire        eq_noise,

    // time de-interleaver
    output wire        tdi_out_valid,
    output wire [31:0] tdi_out_cell,
    output wire        tdi_out_symbol_start,
    output wire        tdi_out_frame_start,
    output wire        tdi_out_set_start,
    output wire        tdi_out_bad,
    input  wire        tdi_out_credit,
    input  wire        tdi_in_valid,
    input  wire [31:0] tdi_in_cell,
    input  wire        tdi_in_frame_start,
    input  wire        tdi_in_set_start,
    output wire        tdi_in_credit,
    output reg         tdi_link_up,
    input  wire        tdi_peer_up,

    // FEC decoder
    output wire        fec_llr_valid,
    output wire [19:0] fec_llr,
    output wire        fec_llr_last,
    input  wire        fec_llr_credit,
    input  wire        fec_bit_valid,
    input  wire [7:0]  fec_bit,
    input  wire        fec_bit_first,
    input  wire        fec_bit_last,
    input  wire        fec_bit_error,
    output reg         fec_link_up,
    input  wire        fec_peer_up,

    // demapper
    output wire        dmp_valid,
    output wire [31:0] dmp_cell,
    output wire        dmp_frame_start,
    output wire [2:0]  dmp_mod,
    output wire [2:0]  dmp_cod,
    output wire        dmp_fec_type,
    input  wire        dmp_credit,
    output reg         dmp_link_up,
    input  wire        dmp_peer_up,

    // register ring
    input  wire [7:0]  ring_in_data,
    input  wire        ring_in_frame,
    output wire [7:0]  ring_out_data,
    output wire        ring_out_frame
);

    // SCAN
    // The chains are stitched after synthesis, which replaces this tie.
    assign scan_out = 8'd0;

    // RESETS
    wire core_rst_n;
    wire ring_rst_n;

    reset_sync u_core_reset_sync (
        .clk       (clk_core),
        .rst_n_in  (rst_core_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n)
    );

    reset_sync u_ring_reset_sync (
        .clk       (clk_ring),
        .rst_n_in  (rst_ring_n),
        .test_mode (test_mode),
        .rst_n_out (ring_rst_n)
    );

    // LINKS
    wire tdi_peer_sync;
    wire fec_peer_sync;
    wire dmp_peer_sync;

    sync_2ff #(.WIDTH(1)) u_tdi_peer_sync (
        .clk   (clk_core),
        .rst_n (core_rst_n),
        .d     (tdi_peer_up),
        .q     (tdi_peer_sync)
    );

    sync_2ff #(.WIDTH(1)) u_fec_peer_sync (
        .clk   (clk_core),
        .rst_n (core_rst_n),
        .d     (fec_peer_up),
        .q     (fec_peer_sync)
    );

    sync_2ff #(.WIDTH(1)) u_dmp_peer_sync (
        .clk   (clk_core),
        .rst_n (core_rst_n),
        .d     (dmp_peer_up),
        .q     (dmp_peer_sync)
    );

    always @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            tdi_link_up <= 1'b0;
            fec_link_up <= 1'b0;
            dmp_link_up <= 1'b0;
        end else begin
            tdi_link_up <= 1'b1;
            fec_link_up <= 1'b1;
            dmp_link_up <= 1'b1;
        end
    end

    wire tdi_up = tdi_link_up && tdi_peer_sync;
    wire fec_up = fec_link_up && fec_peer_sync;
    wire dmp_up = dmp_link_up && dmp_peer_sync;

    // INTERNAL NETS
    wire         cfg_run;
    wire [15:0]  cfg_window_start;
    wire [7:0]   cfg_sel_slice;
    wire [7:0]   cfg_sel_plp;

    wire [2:0]   set_op;
    wire [13:0]  set_word;
    wire         set_new;

    wire         l1h_clear;
    wire         l1h_valid;
    wire [4:0]   l1h_index;
    wire [11:0]  l1h_re;
    wire [11:0]  l1h_im;
    wire         l1h_done;
    wire [15:0]  l1h_msg;

    wire         fh_clear;
    wire         fh_valid;
    wire [4:0]   fh_index;
    wire [11:0]  fh_re;
    wire [11:0]  fh_im;
    wire         fh_done;
    wire [15:0]  fh_msg;

    wire         pre_start;
    wire         pre_done;
    wire [1:0]   pre_num_symbols;
    wire         pre_valid;
    wire [1:0]   pre_symbol;
    wire [11:0]  pre_slot;
    wire [11:0]  pre_re;
    wire [11:0]  pre_im;
    wire [7:0]   pre_csi;

    wire         pw_valid;
    wire [10:0]  pw_word;
    wire [29:0]  pw_data;
    wire         pw_symbol_start;
    wire         pw_preamble_done;
    wire [1:0]   pw_num_symbols;

    wire         sb_end;
    wire         sb_take;
    wire         sb_start;
    wire [11:0]  sb_count;
    wire [1:0]   sb_mode;
    wire         sb_frame_start;
    wire         sb_set_start;
    wire [7:0]   sb_plp_id;
    wire [13:0]  sb_plp_start;
    wire [1:0]   sb_marks_ahead;
    wire         sb_valid;
    wire [31:0]  sb_cell;
    wire         sb_noise;

    wire [7:0]   tbl_select;
    wire         tbl_load;
    wire [55:0]  tbl_data;
    wire         l1_valid;
    wire [7:0]   l1_change_counter;
    wire [3:0]   num_dslice;
    wire [5:0]   num_plp;
    wire [4:0]   num_notch;
    wire [7:0]   l1_count;

    wire         st_l1_fec_error;
    wire         st_parser_unsupported;
    wire         st_reader_unsupported;
    wire         st_slice_overrun;
    wire         st_header_error;
    wire         st_set_missing;
    wire         st_set_changed;
    wire         set_valid;
    wire         tracker_locked;
    wire         hdr_done;

    wire         ring_req;
    wire         ring_ack;
    wire [7:0]   hold_addr;
    wire [7:0]   hold_wdata;
    wire         hold_write;
    wire [7:0]   bank_rdata;

    // CELL MAPPER
    cell_mapper u_cell_mapper (
        .clk              (clk_core),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .eq_valid         (eq_valid),
        .eq_symbol_start  (eq_symbol_start),
        .eq_preamble      (eq_preamble),
        .eq_bin           (eq_bin),
        .eq_re            (eq_re),
        .eq_im            (eq_im),
        .eq_csi           (eq_csi),
        .eq_noise         (eq_noise),
        .cfg_run          (cfg_run),
        .cfg_window_start (cfg_window_start),
        .set_op           (set_op),
        .set_word         (set_word),
        .set_new          (set_new),
        .l1h_clear        (l1h_clear),
        .l1h_valid        (l1h_valid),
        .l1h_index        (l1h_index),
        .l1h_re           (l1h_re),
        .l1h_im           (l1h_im),
        .pre_start        (pre_start),
        .pre_done         (pre_done),
        .pre_num_symbols  (pre_num_symbols),
        .pre_valid        (pre_valid),
        .pre_symbol       (pre_symbol),
        .pre_slot         (pre_slot),
        .pre_re           (pre_re),
        .pre_im           (pre_im),
        .pre_csi          (pre_csi),
        .sb_end           (sb_end),
        .sb_take          (sb_take),
        .sb_start         (sb_start),
        .sb_count         (sb_count),
        .sb_mode          (sb_mode),
        .sb_frame_start   (sb_frame_start),
        .sb_set_start     (sb_set_start),
        .sb_plp_id        (sb_plp_id),
        .sb_plp_start     (sb_plp_start),
        .sb_valid         (sb_valid),
        .sb_cell          (sb_cell),
        .sb_noise         (sb_noise)
    );

    // PREAMBLE STORE
    preamble_writer u_preamble_writer (
        .clk              (clk_core),
        .rst_n            (core_rst_n),
        .pre_start        (pre_start),
        .pre_done         (pre_done),
        .pre_num_symbols  (pre_num_symbols),
        .pre_valid        (pre_valid),
        .pre_symbol       (pre_symbol),
        .pre_slot         (pre_slot),
        .pre_re           (pre_re),
        .pre_im           (pre_im),
        .pre_csi          (pre_csi),
        .pw_valid         (pw_valid),
        .pw_word          (pw_word),
        .pw_data          (pw_data),
        .pw_symbol_start  (pw_symbol_start),
        .pw_preamble_done (pw_preamble_done),
        .pw_num_symbols   (pw_num_symbols)
    );

    preamble_reader u_preamble_reader (
        .clk               (clk_core),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .pw_valid          (pw_valid),
        .pw_word           (pw_word),
        .pw_data           (pw_data),
        .pw_symbol_start   (pw_symbol_start),
        .pw_preamble_done  (pw_preamble_done),
        .pw_num_symbols    (pw_num_symbols),
        .l1h_done          (l1h_done),
        .l1h_msg           (l1h_msg),
        .fec_up            (fec_up),
        .fec_llr_credit    (fec_llr_credit),
        .fec_llr_valid     (fec_llr_valid),
        .fec_llr           (fec_llr),
        .fec_llr_last      (fec_llr_last),
        .st_l1_unsupported (st_reader_unsupported)
    );

    // L1 PART 2 PARSER
    l1_parser u_l1_parser (
        .clk               (clk_core),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .fec_up            (fec_up),
        .fec_bit_valid     (fec_bit_valid),
        .fec_bit           (fec_bit),
        .fec_bit_first     (fec_bit_first),
        .fec_bit_last      (fec_bit_last),
        .fec_bit_error     (fec_bit_error),
        .cfg_sel_slice     (cfg_sel_slice),
        .cfg_sel_plp       (cfg_sel_plp),
        .set_op            (set_op),
        .set_word          (set_word),
        .set_new           (set_new),
        .tbl_select        (tbl_select),
        .tbl_load          (tbl_load),
        .tbl_data          (tbl_data),
        .l1_valid          (l1_valid),
        .l1_change_counter (l1_change_counter),
        .num_dslice        (num_dslice),
        .num_plp           (num_plp),
        .num_notch         (num_notch),
        .l1_count          (l1_count),
        .st_l1_fec_error   (st_l1_fec_error),
        .st_l1_unsupported (st_parser_unsupported),
        .st_set_missing    (st_set_missing),
        .st_set_changed    (st_set_changed),
        .set_valid         (set_valid)
    );

    // SLICE BUFFER
    slice_buffer u_slice_buffer (
        .clk                  (clk_core),
        .rst_n                (core_rst_n),
        .sb_end               (sb_end),
        .sb_take              (sb_take),
        .sb_start             (sb_start),
        .sb_count             (sb_count),
        .sb_mode              (sb_mode),
        .sb_frame_start       (sb_frame_start),
        .sb_set_start         (sb_set_start),
        .sb_valid             (sb_valid),
        .sb_cell              (sb_cell),
        .sb_noise             (sb_noise),
        .sb_marks_ahead       (sb_marks_ahead),
        .tdi_up               (tdi_up),
        .tdi_out_credit       (tdi_out_credit),
        .tdi_out_valid        (tdi_out_valid),
        .tdi_out_cell         (tdi_out_cell),
        .tdi_out_symbol_start (tdi_out_symbol_start),
        .tdi_out_frame_start  (tdi_out_frame_start),
        .tdi_out_set_start    (tdi_out_set_start),
        .tdi_out_bad          (tdi_out_bad),
        .st_slice_overrun     (st_slice_overrun)
    );

    // HEADER TRACKER
    header_tracker u_header_tracker (
        .clk                (clk_core),
        .rst_n              (core_rst_n),
        .tdi_up             (tdi_up),
        .dmp_up             (dmp_up),
        .tdi_in_valid       (tdi_in_valid),
        .tdi_in_cell        (tdi_in_cell),
        .tdi_in_frame_start (tdi_in_frame_start),
        .tdi_in_set_start   (tdi_in_set_start),
        .tdi_in_credit      (tdi_in_credit),
        .dmp_credit         (dmp_credit),
        .dmp_valid          (dmp_valid),
        .dmp_cell           (dmp_cell),
        .dmp_frame_start    (dmp_frame_start),
        .dmp_mod            (dmp_mod),
        .dmp_cod            (dmp_cod),
        .dmp_fec_type       (dmp_fec_type),
        .mark_sent          (sb_set_start),
        .mark_plp_id        (sb_plp_id),
        .mark_plp_start     (sb_plp_start),
        .marks_ahead        (sb_marks_ahead),
        .fh_clear           (fh_clear),
        .fh_valid           (fh_valid),
        .fh_index           (fh_index),
        .fh_re              (fh_re),
        .fh_im              (fh_im),
        .fh_done            (fh_done),
        .fh_msg             (fh_msg),
        .st_header_error    (st_header_error),
        .tracker_locked     (tracker_locked),
        .hdr_done           (hdr_done)
    );

    // RM DECODER
    rm_decoder #(
        .LANES (LANES)
    ) u_rm_decoder (
        .clk       (clk_core),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .l1h_clear (l1h_clear),
        .l1h_valid (l1h_valid),
        .l1h_index (l1h_index),
        .l1h_re    (l1h_re),
        .l1h_im    (l1h_im),
        .fh_clear  (fh_clear),
        .fh_valid  (fh_valid),
        .fh_index  (fh_index),
        .fh_re     (fh_re),
        .fh_im     (fh_im),
        .l1h_done  (l1h_done),
        .l1h_msg   (l1h_msg),
        .fh_done   (fh_done),
        .fh_msg    (fh_msg)
    );

    // REGISTER RING
    ring_node #(
        .NODE_ID (NODE_ID)
    ) u_ring_node (
        .clk            (clk_ring),
        .rst_n          (ring_rst_n),
        .core_rst_n     (rst_core_n),
        .test_mode      (test_mode),
        .ring_in_data   (ring_in_data),
        .ring_in_frame  (ring_in_frame),
        .ring_out_data  (ring_out_data),
        .ring_out_frame (ring_out_frame),
        .req            (ring_req),
        .ack            (ring_ack),
        .hold_addr      (hold_addr),
        .hold_wdata     (hold_wdata),
        .hold_write     (hold_write),
        .rdata          (bank_rdata)
    );

    reg_bank u_reg_bank (
        .clk               (clk_core),
        .rst_n             (core_rst_n),
        .req               (ring_req),
        .hold_addr         (hold_addr),
        .hold_wdata        (hold_wdata),
        .hold_write        (hold_write),
        .ack               (ring_ack),
        .rdata             (bank_rdata),
        .cfg_run           (cfg_run),
        .cfg_window_start  (cfg_window_start),
        .cfg_sel_slice     (cfg_sel_slice),
        .cfg_sel_plp       (cfg_sel_plp),
        .tbl_select        (tbl_select),
        .tbl_load          (tbl_load),
        .tbl_data          (tbl_data),
        .l1_valid          (l1_valid),
        .l1_change_counter (l1_change_counter),
        .num_dslice        (num_dslice),
        .num_plp           (num_plp),
        .num_notch         (num_notch),
        .l1_count          (l1_count),
        .st_l1_fec_error   (st_l1_fec_error),
        .st_l1_unsupported (st_parser_unsupported || st_reader_unsupported),
        .st_slice_overrun  (st_slice_overrun),
        .st_header_error   (st_header_error),
        .st_set_missing    (st_set_missing),
        .st_set_changed    (st_set_changed),
        .set_valid         (set_valid),
        .tracker_locked    (tracker_locked),
        .tdi_up            (tdi_up),
        .fec_up            (fec_up),
        .dmp_up            (dmp_up),
        .hdr_done          (hdr_done)
    );

endmodule
