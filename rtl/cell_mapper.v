// Cell mapper: sorts equalized cells into L1 header, L1 part 2 and data slice cells.
module cell_mapper (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         eq_valid,
    input  wire         eq_symbol_start,
    input  wire         eq_preamble,
    input  wire [11:0]  eq_bin,
    input  wire [11:0]  eq_re,
    input  wire [11:0]  eq_im,
    input  wire [7:0]   eq_csi,
    input  wire         eq_noise,

    input  wire         cfg_run,
    input  wire [15:0]  cfg_window_start,

    input  wire [2:0]   set_op,          // active set delivery from the parser
    input  wire [13:0]  set_word,
    output reg          set_new,

    output reg          l1h_clear,
    output reg          l1h_valid,
    output reg  [4:0]   l1h_index,
    output reg  [11:0]  l1h_re,
    output reg  [11:0]  l1h_im,

    output reg          pre_start,       // preamble symbol begins, number in pre_symbol
    output reg          pre_done,        // preamble ended
    output reg  [1:0]   pre_num_symbols,
    output reg          pre_valid,
    output reg  [1:0]   pre_symbol,
    output reg  [11:0]  pre_slot,
    output reg  [11:0]  pre_re,
    output reg  [11:0]  pre_im,
    output reg  [7:0]   pre_csi,

    output reg          sb_end,          // open data symbol has no more cells
    output reg          sb_take,         // active set taken over
    output reg          sb_start,        // data symbol begins
    output reg  [11:0]  sb_count,
    output reg  [1:0]   sb_mode,         // 0: 1024, 1: 2048, 2: 4096
    output reg          sb_frame_start,
    output reg          sb_set_start,
    output reg  [7:0]   sb_plp_id,       // of the set in use
    output reg  [13:0]  sb_plp_start,
    output reg          sb_valid,
    output reg  [31:0]  sb_cell,
    output reg          sb_noise
);

    localparam [11:0] BLOCK_LAST = 12'd3407;

    localparam [2:0] SET_WORD   = 3'd1;
    localparam [2:0] SET_CHECK  = 3'd2;
    localparam [2:0] SET_CANCEL = 3'd3;
    localparam [2:0] SET_DROP   = 3'd4;

    // INPUT REGISTER
    reg         in_valid;
    reg         in_start;
    reg         in_preamble;
    reg  [11:0] in_bin;
    reg  [11:0] in_re;
    reg  [11:0] in_im;
    reg  [7:0]  in_csi;
    reg         in_noise;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid    <= 1'b0;
            in_start    <= 1'b0;
            in_preamble <= 1'b0;
            in_bin      <= 12'd0;
            in_re       <= 12'd0;
            in_im       <= 12'd0;
            in_csi      <= 8'd0;
            in_noise    <= 1'b0;
        end else begin
            in_valid    <= eq_valid;
            in_start    <= eq_symbol_start;
            in_preamble <= eq_preamble;
            in_bin      <= eq_bin;
            in_re       <= eq_re;
            in_im       <= eq_im;
            in_csi      <= eq_csi;
            in_noise    <= eq_noise;
        end
    end

    // SYMBOL BOOKKEEPING
    // Symbols are counted whether or not RUN is set, so the frame position
    // stays right across a stop. RUN only decides which cells go on.
    reg         prev_preamble;
    reg  [1:0]  pre_index;      // s, saturating at 3
    reg  [1:0]  phase;          // l mod 4
    reg         frame_known;    // a preamble has been seen since reset
    reg         pre_open;       // accepted preamble in progress
    reg  [1:0]  pre_count;      // accepted preamble symbols, at most 2
    reg         data_open;      // data symbol sent to the slice buffer in progress
    reg         symbol_ok;      // cells of this symbol go on
    reg  [15:0] window_start;
    reg  [15:0] window_request;     // cfg_window_start one cycle late
    reg         set_start_pending;

    reg         set_valid;
    reg  [15:0] set_slice_start;
    reg  [15:0] set_slice_end;
    reg         set_dx;
    reg  [11:0] set_count0;
    reg  [11:0] set_count1;
    reg  [11:0] set_count2;
    reg  [11:0] set_count3;
    reg  [447:0] set_notches;       // start in [15:0] and width in [27:16] of each 28 bits

    reg  [573:0] shadow;
    reg         shadow_valid;
    reg         shadow_dirty;       // a delivery was cut short
    reg         shadow_pending;     // a new set waits for the next data symbol start
    reg         shadow_loading;
    reg         shadow_differs;

    wire        start_seen = in_valid & in_start;
    wire        take_now = start_seen & ~in_preamble & shadow_pending & ~shadow_loading;
    wire        valid_next = take_now ? shadow_valid : set_valid;
    wire [1:0]  pre_index_next = ~prev_preamble ? 2'd0 :
                                 (pre_index == 2'd3) ? 2'd3 : pre_index + 2'd1;
    wire        known_next = frame_known | prev_preamble;
    wire        send_preamble = cfg_run & in_preamble;
    wire        send_data = cfg_run & ~in_preamble & known_next & valid_next;

    // EVENTS
    reg         ev_end;
    reg         ev_take;
    reg         ev_start;
    reg         ev_frame_start;
    reg         ev_set_start;
    reg         ev_pre_start;
    reg         ev_pre_done;
    reg  [1:0]  ev_pre_num;
    reg  [1:0]  ev_symbol;
    reg         ev_clear;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            prev_preamble     <= 1'b0;
            pre_index         <= 2'd0;
            phase             <= 2'd0;
            frame_known       <= 1'b0;
            pre_open          <= 1'b0;
            pre_count         <= 2'd0;
            data_open         <= 1'b0;
            symbol_ok         <= 1'b0;
            window_start      <= 16'd0;
            window_request    <= 16'd0;
            set_start_pending <= 1'b0;
            ev_end            <= 1'b0;
            ev_take           <= 1'b0;
            ev_start          <= 1'b0;
            ev_frame_start    <= 1'b0;
            ev_set_start      <= 1'b0;
            ev_pre_start      <= 1'b0;
            ev_pre_done       <= 1'b0;
            ev_pre_num        <= 2'd0;
            ev_symbol         <= 2'd0;
            ev_clear          <= 1'b0;
        end else begin
            ev_end       <= 1'b0;
            ev_take      <= 1'b0;
            ev_start     <= 1'b0;
            ev_pre_start <= 1'b0;
            ev_pre_done  <= 1'b0;
            ev_clear     <= 1'b0;

            window_request <= cfg_window_start;

            if (in_valid & ~cfg_run) begin
                symbol_ok <= 1'b0;
            end

            if (start_seen) begin
                window_start  <= window_request;
                prev_preamble <= in_preamble;
                ev_end        <= data_open;
                ev_pre_done   <= pre_open & ~send_preamble;
                ev_pre_num    <= pre_count;
                data_open     <= 1'b0;

                if (in_preamble) begin
                    pre_index    <= pre_index_next;
                    symbol_ok    <= send_preamble;
                    ev_pre_start <= send_preamble;
                    ev_symbol    <= pre_index_next;
                    ev_clear     <= send_preamble & (pre_index_next == 2'd0);
                    pre_open     <= send_preamble;
                    if (send_preamble) begin
                        pre_count <= (~pre_open) ? 2'd1 : 2'd2;
                    end
                end else begin
                    phase          <= prev_preamble ? 2'd0 : phase + 2'd1;
                    frame_known    <= known_next;
                    pre_open       <= 1'b0;
                    symbol_ok      <= send_data;
                    data_open      <= send_data;
                    ev_take        <= take_now;
                    ev_start       <= send_data;
                    ev_frame_start <= prev_preamble;
                    ev_set_start   <= (take_now & shadow_valid) | (~take_now & set_start_pending);
                    if (take_now) begin
                        set_start_pending <= shadow_valid & ~send_data;
                    end else if (send_data) begin
                        set_start_pending <= 1'b0;
                    end
                end
            end
        end
    end

    // SHADOW SET
    // The 41 words of a set shift through the shadow, and each is compared
    // with the word of the previous set that falls out. Notch count and frame
    // length sit above bit 528 for that comparison only. PLP_START and PLP_ID
    // also go with the set in use, so that the tracker queues each set mark
    // with the set it was mapped under.
    wire        shadow_shift = (set_op == SET_WORD);
    wire        shadow_check = (set_op == SET_CHECK);
    wire        shadow_fresh = shadow_differs | shadow_dirty | ~shadow_valid;
    wire        shadow_clk;

    clock_gate u_gate_shadow (
        .CLK  (clk),
        .GATE (shadow_shift),
        .SCE  (scan_en),
        .GCLK (shadow_clk)
    );

    always @(posedge shadow_clk or negedge rst_n) begin
        if (!rst_n) begin
            shadow <= 574'd0;
        end else begin
            shadow <= {set_word, shadow[573:14]};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            shadow_valid   <= 1'b0;
            shadow_dirty   <= 1'b0;
            shadow_pending <= 1'b0;
            shadow_loading <= 1'b0;
            shadow_differs <= 1'b0;
            set_new        <= 1'b0;
        end else begin
            set_new <= shadow_check & shadow_fresh;

            if (shadow_shift) begin
                shadow_loading <= 1'b1;
                if (set_word != shadow[13:0]) begin
                    shadow_differs <= 1'b1;
                end
            end

            if (take_now) begin
                shadow_pending <= 1'b0;
            end

            if (shadow_check) begin
                shadow_loading <= 1'b0;
                shadow_differs <= 1'b0;
                shadow_dirty   <= 1'b0;
                if (shadow_fresh) begin
                    shadow_valid   <= 1'b1;
                    shadow_pending <= 1'b1;
                end
            end

            if (set_op == SET_CANCEL) begin
                shadow_loading <= 1'b0;
                shadow_differs <= 1'b0;
                shadow_dirty   <= 1'b1;
                shadow_pending <= 1'b0;
            end

            if (set_op == SET_DROP) begin
                shadow_valid   <= 1'b0;
                shadow_pending <= 1'b1;
            end
        end
    end

    // SET IN USE
    // Loaded from the shadow only at a data symbol start, so a symbol is
    // mapped under one set from its first cell to its last.
    wire        set_clk;

    clock_gate u_gate_set (
        .CLK  (clk),
        .GATE (take_now),
        .SCE  (scan_en),
        .GCLK (set_clk)
    );

    always @(posedge set_clk or negedge rst_n) begin
        if (!rst_n) begin
            set_valid       <= 1'b0;
            set_notches     <= 448'd0;
            set_slice_start <= 16'd0;
            set_slice_end   <= 16'd0;
            set_count0      <= 12'd0;
            set_count1      <= 12'd0;
            set_count2      <= 12'd0;
            set_count3      <= 12'd0;
            set_dx          <= 1'b0;
            sb_plp_id       <= 8'd0;
            sb_plp_start    <= 14'd0;
        end else begin
            set_valid       <= shadow_valid;
            set_notches     <= shadow[447:0];
            set_slice_start <= shadow[463:448];
            set_slice_end   <= shadow[479:464];
            set_count0      <= shadow[491:480];
            set_count1      <= shadow[503:492];
            set_count2      <= shadow[515:504];
            set_count3      <= shadow[527:516];
            set_dx          <= shadow[528];
            sb_plp_id       <= shadow[567:560];
            sb_plp_start    <= shadow[559:546];
        end
    end

    // SYMBOL TOKENS
    reg         tk_end;
    reg         tk_take;
    reg         tk_start;
    reg         tk_frame_start;
    reg         tk_set_start;
    reg         tk_pre_start;
    reg         tk_pre_done;
    reg  [1:0]  tk_pre_num;
    reg  [1:0]  tk_symbol;
    reg         tk_clear;

    wire        over_1024 = (set_count0 > 12'd1024) | (set_count1 > 12'd1024) |
                            (set_count2 > 12'd1024) | (set_count3 > 12'd1024);
    wire        over_2048 = (set_count0 > 12'd2048) | (set_count1 > 12'd2048) |
                            (set_count2 > 12'd2048) | (set_count3 > 12'd2048);
    reg  [11:0] phase_count;

    always @(*) begin
        case (phase)
            2'd0:    phase_count = set_count0;
            2'd1:    phase_count = set_count1;
            2'd2:    phase_count = set_count2;
            default: phase_count = set_count3;
        endcase
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tk_end         <= 1'b0;
            tk_take        <= 1'b0;
            tk_start       <= 1'b0;
            tk_frame_start <= 1'b0;
            tk_set_start   <= 1'b0;
            tk_pre_start   <= 1'b0;
            tk_pre_done    <= 1'b0;
            tk_pre_num     <= 2'd0;
            tk_symbol      <= 2'd0;
            tk_clear       <= 1'b0;
            sb_end         <= 1'b0;
            sb_take        <= 1'b0;
            sb_start       <= 1'b0;
            sb_count       <= 12'd0;
            sb_mode        <= 2'd0;
            sb_frame_start <= 1'b0;
            sb_set_start   <= 1'b0;
            pre_start      <= 1'b0;
            pre_done       <= 1'b0;
            pre_num_symbols <= 2'd0;
            l1h_clear      <= 1'b0;
        end else begin
            tk_end         <= ev_end;
            tk_take        <= ev_take;
            tk_start       <= ev_start;
            tk_frame_start <= ev_frame_start;
            tk_set_start   <= ev_set_start;
            tk_pre_start   <= ev_pre_start;
            tk_pre_done    <= ev_pre_done;
            tk_pre_num     <= ev_pre_num;
            tk_symbol      <= ev_symbol;
            tk_clear       <= ev_clear;

            sb_end         <= tk_end;
            sb_take        <= tk_take;
            sb_start       <= tk_start;
            sb_frame_start <= tk_start & tk_frame_start;
            sb_set_start   <= tk_start & tk_set_start;
            if (tk_start) begin
                sb_count <= phase_count;
                sb_mode  <= over_2048 ? 2'd2 : over_1024 ? 2'd1 : 2'd0;
            end
            pre_start       <= tk_pre_start;
            pre_done        <= tk_pre_done;
            pre_num_symbols <= tk_pre_num;
            l1h_clear       <= tk_clear;
        end
    end

    // CELL HOLD AND POSITION DIVIDER
    // Every cell waits eight cycles here, so cells keep their spacing. The
    // first cell of a symbol uses the wait to find p = k mod 3408 by five
    // restoring steps and p div 6 by a two-cycle radix-2 chain.
    reg         hold_valid;
    reg         hold_first;
    reg  [2:0]  hold_wait;
    reg  [15:0] hold_carrier;
    reg  [11:0] hold_re;
    reg  [11:0] hold_im;
    reg  [7:0]  hold_csi;
    reg         hold_noise;
    reg         hold_preamble;
    reg  [1:0]  hold_symbol;
    reg  [1:0]  hold_phase;

    reg  [15:0] div_rest;
    reg  [5:0]  div_quotient_high;
    reg  [2:0]  div_partial;
    reg  [5:0]  div_quotient_low;
    reg  [2:0]  div_remainder;

    wire        cell_pass = in_valid & cfg_run & (in_start ? (send_preamble | send_data) : symbol_ok);
    wire [15:0] cell_carrier = (in_start ? window_request : window_start) + {4'd0, in_bin};

    reg  [15:0] step_base;
    reg  [15:0] step_modulus;
    wire [16:0] step_difference = {1'b0, step_base} - {1'b0, step_modulus};
    wire [15:0] step_result = step_difference[16] ? step_base : step_difference[15:0];

    always @(*) begin
        step_base = div_rest;
        case (hold_wait)
            3'd0: begin
                step_base    = hold_carrier;
                step_modulus = 16'd54528;
            end
            3'd1:    step_modulus = 16'd27264;
            3'd2:    step_modulus = 16'd13632;
            3'd3:    step_modulus = 16'd6816;
            default: step_modulus = 16'd3408;
        endcase
    end

    function [8:0] divide6;         // {quotient[5:0], remainder[2:0]} of six dividend bits
        input [2:0] remainder_in;
        input [5:0] bits;
        integer n;
        reg [3:0] partial;
        reg [5:0] quotient;
        begin
            partial = {1'b0, remainder_in};
            quotient = 6'd0;
            for (n = 5; n >= 0; n = n - 1) begin
                partial = {partial[2:0], bits[n]};
                if (partial >= 4'd6) begin
                    partial = partial - 4'd6;
                    quotient[n] = 1'b1;
                end
            end
            divide6 = {quotient, partial[2:0]};
        end
    endfunction

    wire [8:0]  divide_high = divide6(3'd0, div_rest[11:6]);
    wire [8:0]  divide_low = divide6(div_partial, div_rest[5:0]);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_valid        <= 1'b0;
            hold_first        <= 1'b0;
            hold_wait         <= 3'd0;
            hold_carrier      <= 16'd0;
            hold_re           <= 12'd0;
            hold_im           <= 12'd0;
            hold_csi          <= 8'd0;
            hold_noise        <= 1'b0;
            hold_preamble     <= 1'b0;
            hold_symbol       <= 2'd0;
            hold_phase        <= 2'd0;
            div_rest          <= 16'd0;
            div_quotient_high <= 6'd0;
            div_partial       <= 3'd0;
            div_quotient_low  <= 6'd0;
            div_remainder     <= 3'd0;
        end else begin
            if (in_valid) begin
                hold_first    <= in_start;
                hold_carrier  <= cell_carrier;
                hold_re       <= in_re;
                hold_im       <= in_im;
                hold_csi      <= in_csi;
                hold_noise    <= in_noise;
            end
            if (start_seen) begin
                hold_preamble <= in_preamble;
                hold_symbol   <= pre_index_next;
                hold_phase    <= prev_preamble ? 2'd0 : phase + 2'd1;
            end

            if (cell_pass) begin
                hold_valid    <= 1'b1;
                hold_wait     <= 3'd0;
            end else if (hold_valid) begin
                hold_wait <= hold_wait + 3'd1;
                if (hold_wait == 3'd7) begin
                    hold_valid <= 1'b0;
                end
            end

            if (hold_valid & hold_first) begin
                if (hold_wait <= 3'd4) begin
                    div_rest <= step_result;
                end
                if (hold_wait == 3'd5) begin
                    div_quotient_high <= divide_high[8:3];
                    div_partial       <= divide_high[2:0];
                end
                if (hold_wait == 3'd6) begin
                    div_quotient_low <= divide_low[8:3];
                    div_remainder    <= divide_low[2:0];
                end
            end
        end
    end

    // POSITION STAGE
    // p, p mod 6 and c = p - floor(p/6) step by one per cell. A non-pilot
    // cell has L1 cell index j = c - 1. Where k passes 65535 it restarts at
    // 0 and so does p.
    reg         pos_valid;
    reg  [15:0] pos_carrier;
    reg  [11:0] pos_block;          // p
    reg  [2:0]  pos_sixth;          // p mod 6
    reg  [11:0] pos_count;          // c
    reg  [11:0] pos_re;
    reg  [11:0] pos_im;
    reg  [7:0]  pos_csi;
    reg         pos_noise;
    reg         pos_preamble;
    reg  [1:0]  pos_symbol;
    reg  [1:0]  pos_phase;

    wire        hold_ready = hold_valid & (hold_wait == 3'd7);
    wire        block_wrap = (pos_block == BLOCK_LAST) | (&pos_carrier);   // k also wraps at 65536
    wire [2:0]  sixth_next = (block_wrap | (pos_sixth == 3'd5)) ? 3'd0 : pos_sixth + 3'd1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pos_valid    <= 1'b0;
            pos_carrier  <= 16'd0;
            pos_block    <= 12'd0;
            pos_sixth    <= 3'd0;
            pos_count    <= 12'd0;
            pos_re       <= 12'd0;
            pos_im       <= 12'd0;
            pos_csi      <= 8'd0;
            pos_noise    <= 1'b0;
            pos_preamble <= 1'b0;
            pos_symbol   <= 2'd0;
            pos_phase    <= 2'd0;
        end else begin
            pos_valid <= hold_ready;
            if (hold_ready) begin
                pos_carrier  <= hold_carrier;
                pos_re       <= hold_re;
                pos_im       <= hold_im;
                pos_csi      <= hold_csi;
                pos_noise    <= hold_noise;
                pos_preamble <= hold_preamble;
                pos_symbol   <= hold_symbol;
                pos_phase    <= hold_phase;
                if (hold_first) begin
                    pos_block <= div_rest[11:0];
                    pos_sixth <= div_remainder;
                    pos_count <= div_rest[11:0] - {div_quotient_high, div_quotient_low};
                end else begin
                    pos_block <= block_wrap ? 12'd0 : pos_block + 12'd1;
                    pos_sixth <= sixth_next;
                    pos_count <= block_wrap ? 12'd0 :
                                 (sixth_next == 3'd0) ? pos_count : pos_count + 12'd1;
                end
            end
        end
    end

    // CLASSIFICATION
    function [1:0] mod3;            // x mod 3 for a 12-bit x
        input [11:0] x;
        reg [4:0] sum;
        begin
            sum = {3'd0, x[1:0]} + {3'd0, x[3:2]} + {3'd0, x[5:4]} +
                  {3'd0, x[7:6]} + {3'd0, x[9:8]} + {3'd0, x[11:10]};
            case (sum)
                5'd0, 5'd3, 5'd6, 5'd9, 5'd12, 5'd15, 5'd18: mod3 = 2'd0;
                5'd1, 5'd4, 5'd7, 5'd10, 5'd13, 5'd16:       mod3 = 2'd1;
                default:                                     mod3 = 2'd2;
            endcase
        end
    endfunction

    // Scattered pilot test: k mod 96 = 32 * ((k >> 5) mod 3) + k[4:0] and
    // k mod 48 = 16 * ((k >> 4) mod 3) + k[3:0], compared with Dx * phase.
    reg  [1:0]  pilot_third;
    reg  [4:0]  pilot_low;

    always @(*) begin
        if (!set_dx) begin
            case (pos_phase)
                2'd0:    begin pilot_third = 2'd0; pilot_low = 5'd0;  end
                2'd1:    begin pilot_third = 2'd0; pilot_low = 5'd24; end
                2'd2:    begin pilot_third = 2'd1; pilot_low = 5'd16; end
                default: begin pilot_third = 2'd2; pilot_low = 5'd8;  end
            endcase
        end else begin
            case (pos_phase)
                2'd0:    begin pilot_third = 2'd0; pilot_low = 5'd0;  end
                2'd1:    begin pilot_third = 2'd0; pilot_low = 5'd12; end
                2'd2:    begin pilot_third = 2'd1; pilot_low = 5'd8;  end
                default: begin pilot_third = 2'd2; pilot_low = 5'd4;  end
            endcase
        end
    end

    wire [1:0]  third_24 = mod3({1'b0, pos_carrier[15:5]});
    wire [1:0]  third_12 = mod3(pos_carrier[15:4]);
    wire        scattered_hit = set_dx ? ((third_12 == pilot_third) & (pos_carrier[3:0] == pilot_low[3:0])) :
                                         ((third_24 == pilot_third) & (pos_carrier[4:0] == pilot_low));

    wire        continual_hit = (pos_block == 12'd96)  | (pos_block == 12'd216)  |
                                (pos_block == 12'd306) | (pos_block == 12'd390)  |
                                (pos_block == 12'd450) | (pos_block == 12'd486)  |
                                (pos_block == 12'd780) | (pos_block == 12'd804)  |
                                (pos_block == 12'd924) | (pos_block == 12'd1026) |
                                (pos_block == 12'd1224) | (pos_block == 12'd1422);

    // Notch test as two independent carry chains: k >= start, and the sign
    // of k - start - width for the upper edge. A notch past the count has
    // width 0 and never hits.
    reg  [15:0] notch_hits;
    // verilator lint_off UNUSEDSIGNAL
    reg  [17:0] notch_excess;
    // verilator lint_on UNUSEDSIGNAL
    integer     notch;

    always @(*) begin
        for (notch = 0; notch < 16; notch = notch + 1) begin
            notch_excess = {2'd0, pos_carrier} - {2'd0, set_notches[28*notch +: 16]} -
                           {6'd0, set_notches[28*notch+16 +: 12]};
            notch_hits[notch] = (pos_carrier >= set_notches[28*notch +: 16]) & notch_excess[17];
        end
    end

    wire        slice_hit = (pos_carrier >= set_slice_start) & (pos_carrier < set_slice_end);

    reg         cls_valid;
    reg         cls_preamble;
    reg  [1:0]  cls_symbol;
    reg         cls_pilot;
    reg         cls_header;
    reg  [11:0] cls_count;
    reg         cls_slice;
    reg         cls_pilot_data;     // scattered or continual pilot
    reg  [15:0] cls_notch;
    reg  [11:0] cls_re;
    reg  [11:0] cls_im;
    reg  [7:0]  cls_csi;
    reg         cls_noise;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cls_valid    <= 1'b0;
            cls_preamble <= 1'b0;
            cls_symbol   <= 2'd0;
            cls_pilot    <= 1'b0;
            cls_header   <= 1'b0;
            cls_count    <= 12'd0;
            cls_slice    <= 1'b0;
            cls_pilot_data <= 1'b0;
            cls_notch    <= 16'd0;
            cls_re       <= 12'd0;
            cls_im       <= 12'd0;
            cls_csi      <= 8'd0;
            cls_noise    <= 1'b0;
        end else begin
            cls_valid <= pos_valid;
            if (pos_valid) begin
                cls_preamble <= pos_preamble;
                cls_symbol   <= pos_symbol;
                cls_pilot    <= (pos_sixth == 3'd0);
                cls_header   <= (pos_count <= 12'd32);
                cls_count    <= pos_count;
                cls_slice    <= slice_hit;
                cls_pilot_data <= scattered_hit | continual_hit;
                cls_notch    <= notch_hits;
                cls_re       <= pos_re;
                cls_im       <= pos_im;
                cls_csi      <= pos_csi;
                cls_noise    <= pos_noise;
            end
        end
    end

    // OUTPUTS
    wire [4:0]  header_index = cls_count[4:0] - 5'd1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            l1h_valid  <= 1'b0;
            l1h_index  <= 5'd0;
            l1h_re     <= 12'd0;
            l1h_im     <= 12'd0;
            pre_valid  <= 1'b0;
            pre_symbol <= 2'd0;
            pre_slot   <= 12'd0;
            pre_re     <= 12'd0;
            pre_im     <= 12'd0;
            pre_csi    <= 8'd0;
            sb_valid   <= 1'b0;
            sb_cell    <= 32'd0;
            sb_noise   <= 1'b0;
        end else begin
            l1h_valid <= cls_valid & cls_preamble & ~cls_pilot & cls_header & (cls_symbol == 2'd0);
            pre_valid <= cls_valid & cls_preamble & ~cls_pilot & ~cls_header & ~cls_symbol[1];
            sb_valid  <= cls_valid & ~cls_preamble & cls_slice & ~cls_pilot_data & ~(|cls_notch);
            if (tk_pre_start) begin
                pre_symbol <= tk_symbol;
            end else if (cls_valid) begin
                pre_symbol <= cls_symbol;
            end
            if (cls_valid) begin
                l1h_index  <= header_index;
                l1h_re     <= cls_re;
                l1h_im     <= cls_im;
                pre_slot   <= cls_count - 12'd33;
                pre_re     <= cls_re;
                pre_im     <= cls_im;
                pre_csi    <= cls_csi;
                sb_cell    <= {cls_csi, cls_im, cls_re};
                sb_noise   <= cls_noise;
            end
        end
    end

endmodule
