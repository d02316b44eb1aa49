// Preamble store owner and L1 part 2 soft-bit reader.
module preamble_reader (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // preamble writer
    input  wire        pw_valid,
    input  wire [10:0] pw_word,
    input  wire [29:0] pw_data,
    input  wire        pw_symbol_start,
    input  wire        pw_preamble_done,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [1:0]  pw_num_symbols,   // the stream waits for the preamble end, whatever its length
    /* verilator lint_on UNUSEDSIGNAL */

    // L1 header decision
    input  wire        l1h_done,
    input  wire [15:0] l1h_msg,

    // FEC link
    input  wire        fec_up,
    input  wire        fec_llr_credit,
    output reg         fec_llr_valid,
    output reg  [19:0] fec_llr,
    output reg         fec_llr_last,

    output reg         st_l1_unsupported
);

// CODE CONSTANTS
localparam [13:0] K_BCH        = 14'd7032;
localparam [13:0] CODE_BITS    = 14'd16200;
localparam [11:0] PARITY_BEAT  = 12'd1758;
localparam [11:0] LAST_BEAT    = 12'd4049;
localparam [12:0] SYMBOL_CELLS = 13'd2808;
localparam [12:0] TI_CELLS_MAX = 13'd3600;
localparam [8:0]  SYMBOL_QUADS = 9'd234;    // 2808 cells are 936 words

// SIZE CALCULATION STEPS
localparam [4:0] STEP_CHECK  = 5'd0;
localparam [4:0] STEP_SCALE  = 5'd1;
localparam [4:0] STEP_CUT    = 5'd15;      // steps 2 to 14 divide K_bch - K_sig by 5
localparam [4:0] STEP_DECIDE = 5'd20;      // five more steps let the size chain settle

// CLOCK GATE
wire gclk;
wire gate_on;

// CONTROL STATE
reg        calc_busy;
reg  [4:0] calc_step;
reg        header_ok;
reg        preamble_done;
reg        streaming;
reg        flushing;                    // zero beats to the end of a codeword cut by a new preamble
reg        header_pending;
reg        generator_done;
reg        beat_valid;
reg        beat_last;
reg        spare_valid;
reg        spare_last;
reg  [3:0] pipe_valid;
reg  [3:0] pipe_last;
reg        credit_pulse;
reg        spent;
reg  [7:0] credit_count;

// PARAMETERS
reg [13:0] k_sig;
reg [1:0]  ti_mode;
reg [13:0] shortened;
reg [12:0] dividend;
reg [2:0]  remainder;
reg [12:0] quotient;
reg [13:0] n_punc;
reg [13:0] n_l1;
reg [12:0] n_cells;
reg [13:0] punct_start;
reg        too_long_ti;
reg        interleave2;                 // TI mode 1 over two preamble symbols

// BEAT GENERATOR
reg [11:0] next_beat;                  // index of the beat after the generated one
reg        gen_info;
reg        gen_parity;
reg        gen_before;
reg        gen_at;
reg        gen_last;
reg [11:0] cell_u;
reg        cell_s;
reg [10:0] group_word;
reg [1:0]  group_lane;

// HEAD BEAT
reg [10:0] beat_word;
reg [1:0]  beat_lane;
reg [3:0]  beat_mask;
reg        beat_short;
reg [10:0] spare_word;
reg [1:0]  spare_lane;
reg [3:0]  spare_mask;
reg        spare_short;

// READ PIPELINE
reg [1:0] t1_lane, t2_lane, t3_lane;
reg [1:0] t1_macro, t2_macro, t3_macro;
reg [3:0] t1_mask, t2_mask, t3_mask, t4_mask;
reg       t1_short, t2_short, t3_short, t4_short;

// STORE PORTS
reg  [2:0]  write_left;                 // one bit per cell still to cross
reg  [10:0] write_word;
reg  [29:0] write_cells;
reg  [29:0] wr_3t4t_data;
reg  [29:0] wr_5t_data;
reg  [8:0]  pair_addr;
reg         pair_we;
reg         cs_3t;
reg         cs_4t;
reg  [8:0]  single_addr;
reg         single_we;
reg         cs_5t;
/* verilator lint_off UNUSEDSIGNAL */
wire [31:0] rdata_3t;                   // bits 31:30 are written zero
wire [31:0] rdata_4t;
wire [31:0] rdata_5t;
/* verilator lint_on UNUSEDSIGNAL */

assign gate_on = l1h_done | calc_busy | streaming | (|pipe_valid);

clock_gate u_gate (
    .CLK  (clk),
    .GATE (gate_on),
    .SCE  (scan_en),
    .GCLK (gclk)
);

// MACROS
sram_512x32 u_sram_3t (
    .clk   (clk),
    .cs    (cs_3t),
    .we    (pair_we),
    .addr  (pair_addr),
    .wdata ({2'b00, wr_3t4t_data}),
    .rdata (rdata_3t)
);

sram_512x32 u_sram_4t (
    .clk   (clk),
    .cs    (cs_4t),
    .we    (pair_we),
    .addr  (pair_addr),
    .wdata ({2'b00, wr_3t4t_data}),
    .rdata (rdata_4t)
);

sram_512x32 u_sram_5t (
    .clk   (clk),
    .cs    (cs_5t),
    .we    (single_we),
    .addr  (single_addr),
    .wdata ({2'b00, wr_5t_data}),
    .rdata (rdata_5t)
);

// HEADER CHECK AND SIZES
wire       range_ok    = (k_sig[2:0] == 3'd0) && (k_sig >= 14'd64) && (k_sig <= K_BCH) && !ti_mode[1];
wire [3:0] trial       = {remainder, dividend[12]};
wire       trial_fits  = trial >= 4'd5;
wire [2:0] trial_rest  = trial[2:0] - 3'd5;
wire       calc_first  = calc_busy && (calc_step == STEP_CHECK);
wire       calc_final  = calc_busy && (calc_step == STEP_DECIDE);

always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
        k_sig <= 14'd0;
        ti_mode <= 2'd0;
        shortened <= 14'd0;
        dividend <= 13'd0;
        quotient <= 13'd0;
        remainder <= 3'd0;
        n_punc <= 14'd0;
        n_l1 <= 14'd0;
        n_cells <= 13'd0;
        punct_start <= 14'd0;
        too_long_ti <= 1'b0;
        interleave2 <= 1'b0;
    end else begin
        if (l1h_done && (!streaming || flushing)) begin
            k_sig <= l1h_msg[13:0];
            ti_mode <= l1h_msg[15:14];
        end
        if (calc_busy && (calc_step == STEP_SCALE)) begin
            dividend <= shortened[12:0];
            remainder <= 3'd0;
        end
        if (calc_busy && (calc_step > STEP_SCALE) && (calc_step < STEP_CUT)) begin
            dividend <= {dividend[11:0], 1'b0};
            remainder <= trial_fits ? trial_rest : trial[2:0];
            quotient <= {quotient[11:0], trial_fits};
        end

        // Each size follows the one before it a cycle later, so every adder stands alone.
        // N_punc = floor(6*D/5) is taken as D + floor(D/5).
        shortened <= K_BCH - k_sig;
        n_punc <= shortened + {1'b0, quotient};
        punct_start <= CODE_BITS - n_punc;
        n_l1 <= punct_start - shortened;
        n_cells <= {1'b0, n_l1[13:2]} + {12'd0, |n_l1[1:0]};
        too_long_ti <= ti_mode[0] && (n_cells > TI_CELLS_MAX);
        interleave2 <= ti_mode[0] && (n_cells > SYMBOL_CELLS);
    end
end

// CREDITS
// The count takes each spent credit a cycle late, so the issue decision never feeds its adder.
// While the link is down the count holds the credit of that cycle, since a partner may grant as it
// raises peer-up, ahead of the synchronized link.
wire credit_ok = (credit_count != 8'd0) && !((credit_count == 8'd1) && spent);
wire beat_reads = (|beat_mask) && !flushing;
wire write_due = write_left[0] && !write_left[1];
wire pair_write = write_due && !write_word[10];
wire single_write = write_due && (write_word[10:9] == 2'b10);
wire port_taken = beat_word[10] ? single_write : pair_write;
wire issue = streaming && beat_valid && credit_ok && !(beat_reads && port_taken);
wire pair_read = issue && beat_reads && !beat_word[10];
wire single_read = issue && beat_reads && beat_word[10];

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        credit_pulse <= 1'b0;
        spent <= 1'b0;
        credit_count <= 8'd0;
    end else begin
        credit_pulse <= fec_llr_credit;
        if (!fec_up) begin
            spent <= 1'b0;
            credit_count <= {7'd0, credit_pulse};
        end else begin
            spent <= issue;
            credit_count <= credit_count + {7'd0, credit_pulse} - {7'd0, spent};
        end
    end
end

// CONTROL
// A new preamble during a stream does not cut the codeword. The remaining beats go out as zeros, so the
// FEC decoder keeps its framing, and a header decoded meanwhile waits for the last of them, because its
// size calculation restarts the beat generator.
wire load_beat = streaming && !generator_done && !spare_valid;
wire take_head = issue || !beat_valid;
wire start_stream = header_ok && preamble_done && !streaming;
wire stream_end = streaming && fec_up && issue && beat_last;
wire header_start = !streaming && !pw_symbol_start && (l1h_done || header_pending);

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        calc_busy <= 1'b0;
        calc_step <= 5'd0;
        header_ok <= 1'b0;
        header_pending <= 1'b0;
        preamble_done <= 1'b0;
        streaming <= 1'b0;
        flushing <= 1'b0;
        generator_done <= 1'b0;
        beat_valid <= 1'b0;
        beat_last <= 1'b0;
        spare_valid <= 1'b0;
        spare_last <= 1'b0;
        st_l1_unsupported <= 1'b0;
    end else begin
        st_l1_unsupported <= 1'b0;

        // stream
        if (streaming && !fec_up) begin
            streaming <= 1'b0;
            flushing <= 1'b0;
            beat_valid <= 1'b0;
            spare_valid <= 1'b0;
        end else if (streaming) begin
            if (load_beat) begin
                generator_done <= gen_last;
                spare_last <= gen_last;
            end
            if (take_head) begin
                beat_valid <= spare_valid || load_beat;
                beat_last <= spare_valid ? spare_last : gen_last;
                spare_valid <= 1'b0;
            end else if (load_beat) begin
                spare_valid <= 1'b1;
            end
            if (stream_end) begin
                streaming <= 1'b0;
                flushing <= 1'b0;
            end else if (pw_symbol_start) begin
                flushing <= 1'b1;
            end
        end else if (start_stream && !pw_symbol_start && !header_start) begin
            streaming <= 1'b1;
            header_ok <= 1'b0;
            generator_done <= 1'b0;
            beat_valid <= 1'b0;
            spare_valid <= 1'b0;
        end

        // next header
        if (pw_symbol_start) begin
            calc_busy <= 1'b0;
            header_ok <= 1'b0;
            header_pending <= 1'b0;
            preamble_done <= 1'b0;
        end else begin
            if (pw_preamble_done)
                preamble_done <= 1'b1;

            if (header_start) begin
                calc_busy <= 1'b1;
                calc_step <= 5'd0;
                header_ok <= 1'b0;
                header_pending <= 1'b0;
            end else if (l1h_done && flushing) begin
                header_pending <= 1'b1;
            end else if (calc_busy) begin
                calc_step <= calc_step + 5'd1;
                if (calc_first && !range_ok) begin
                    calc_busy <= 1'b0;
                    st_l1_unsupported <= 1'b1;
                end
                if (calc_final) begin
                    calc_busy <= 1'b0;
                    header_ok <= !too_long_ti;
                    st_l1_unsupported <= too_long_ti;
                end
            end
        end
    end
end

// BEAT GENERATOR
wire [11:0] info_beats  = k_sig[13:2];
wire [11:0] punct_beat  = punct_start[13:2];
wire        gen_short   = !gen_info && !gen_parity;
reg  [3:0]  cut_mask;
reg  [3:0]  gen_mask;

always @(*) begin
    case (punct_start[1:0])
        2'd1:    cut_mask = 4'b0001;
        2'd2:    cut_mask = 4'b0011;
        2'd3:    cut_mask = 4'b0111;
        default: cut_mask = 4'b0000;
    endcase
end

always @(*) begin
    if (gen_info)
        gen_mask = 4'b1111;
    else if (!gen_parity)
        gen_mask = 4'b0000;
    else if (gen_before)
        gen_mask = 4'b1111;
    else if (gen_at)
        gen_mask = cut_mask;
    else
        gen_mask = 4'b0000;
end

// Slot is u with its three low bits reversed. Each group of eight slots starts at group_word, group_lane.
wire [2:0]  slot_low   = {cell_u[0], cell_u[1], cell_u[2]};
wire [3:0]  lane_sum   = {2'b00, group_lane} + {1'b0, slot_low};
wire [1:0]  lane_carry = (lane_sum >= 4'd9) ? 2'd3 : (lane_sum >= 4'd6) ? 2'd2 : (lane_sum >= 4'd3) ? 2'd1 : 2'd0;
wire [1:0]  lane_taken = {lane_carry[0], 1'b0} + lane_carry;     // 3*carry modulo 4
wire [1:0]  gen_lane   = lane_sum[1:0] - lane_taken;

wire [8:0]  symbol_quads = cell_s ? SYMBOL_QUADS : 9'd0;
wire [10:0] gen_word = group_word + {symbol_quads, lane_carry};

// Advancing a group of eight slots adds 8 = 2*3 + 2 to the address.
wire [2:0]  group_next  = {1'b0, group_lane} + 3'd2;
wire        group_step  = (interleave2 ? cell_s : 1'b1) && (cell_u[2:0] == 3'd7);
wire        cell_step   = load_beat && (|gen_mask);

always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
        next_beat <= 12'd0;
        gen_info <= 1'b0;
        gen_parity <= 1'b0;
        gen_before <= 1'b0;
        gen_at <= 1'b0;
        gen_last <= 1'b0;
        cell_u <= 12'd0;
        cell_s <= 1'b0;
        group_word <= 11'd0;
        group_lane <= 2'd0;
    end else if (calc_final) begin
        next_beat <= 12'd1;
        gen_info <= 1'b1;
        gen_parity <= 1'b0;
        gen_before <= 1'b1;
        gen_at <= 1'b0;
        gen_last <= 1'b0;
        cell_u <= 12'd0;
        cell_s <= 1'b0;
        group_word <= 11'd0;
        group_lane <= 2'd0;
    end else begin
        if (load_beat) begin
            next_beat <= next_beat + 12'd1;
            gen_info <= next_beat < info_beats;
            gen_parity <= next_beat >= PARITY_BEAT;
            gen_before <= next_beat < punct_beat;
            gen_at <= next_beat == punct_beat;
            gen_last <= next_beat == LAST_BEAT;
        end
        if (cell_step) begin
            if (interleave2)
                cell_s <= !cell_s;
            if (!interleave2 || cell_s)
                cell_u <= cell_u + 12'd1;
            if (group_step) begin
                if (group_next >= 3'd3) begin
                    group_word <= group_word + 11'd3;
                    group_lane <= group_next[1:0] - 2'd3;
                end else begin
                    group_word <= group_word + 11'd2;
                    group_lane <= group_next[1:0];
                end
            end
        end
    end
end

// HEAD BEAT AND READ PIPELINE
always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
        beat_word <= 11'd0;
        beat_lane <= 2'd0;
        beat_mask <= 4'd0;
        beat_short <= 1'b0;
        spare_word <= 11'd0;
        spare_lane <= 2'd0;
        spare_mask <= 4'd0;
        spare_short <= 1'b0;
        t1_lane <= 2'd0;
        t1_macro <= 2'd0;
        t1_mask <= 4'd0;
        t1_short <= 1'b0;
        t2_lane <= 2'd0;
        t2_macro <= 2'd0;
        t2_mask <= 4'd0;
        t2_short <= 1'b0;
        t3_lane <= 2'd0;
        t3_macro <= 2'd0;
        t3_mask <= 4'd0;
        t3_short <= 1'b0;
        t4_mask <= 4'd0;
        t4_short <= 1'b0;
    end else begin
        if (load_beat) begin
            spare_word <= gen_word;
            spare_lane <= gen_lane;
            spare_mask <= gen_mask;
            spare_short <= gen_short;
        end
        if (take_head) begin
            beat_word <= spare_valid ? spare_word : gen_word;
            beat_lane <= spare_valid ? spare_lane : gen_lane;
            beat_mask <= spare_valid ? spare_mask : gen_mask;
            beat_short <= spare_valid ? spare_short : gen_short;
        end
        if (issue) begin
            t1_lane <= beat_lane;
            t1_macro <= beat_word[10:9];
            t1_mask <= flushing ? 4'd0 : beat_mask;
            t1_short <= beat_short && !flushing;
        end
        t2_lane <= t1_lane;
        t2_macro <= t1_macro;
        t2_mask <= t1_mask;
        t2_short <= t1_short;
        t3_lane <= t2_lane;
        t3_macro <= t2_macro;
        t3_mask <= t2_mask;
        t3_short <= t2_short;
        t4_mask <= t3_mask;
        t4_short <= t3_short;
    end
end

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        pipe_valid <= 4'd0;
        pipe_last <= 4'd0;
    end else if (!fec_up) begin
        pipe_valid <= 4'd0;
        pipe_last <= 4'd0;
    end else begin
        pipe_valid <= {pipe_valid[2:0], issue};
        pipe_last <= {pipe_last[2:0], issue && beat_last};
    end
end

// STORE PORTS
// A word crosses into both channel registers one cell per cycle, so that ten data wires cross each
// mouth. Its write goes out with the last cell, and the writer spaces its words three cycles apart.
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        write_left <= 3'd0;
        write_word <= 11'd0;
        write_cells <= 30'd0;
    end else begin
        if (write_left[0]) begin
            write_left <= {1'b0, write_left[2:1]};
            write_cells <= {10'd0, write_cells[29:10]};
        end
        if (pw_valid) begin
            write_left <= 3'b111;
            write_word <= pw_word;
            write_cells <= pw_data;
        end
    end
end

always @(posedge clk) begin
    if (write_left[0]) begin
        wr_3t4t_data <= {write_cells[9:0], wr_3t4t_data[29:10]};
        wr_5t_data <= {write_cells[9:0], wr_5t_data[29:10]};
    end
end

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        pair_addr <= 9'd0;
        pair_we <= 1'b0;
        cs_3t <= 1'b0;
        cs_4t <= 1'b0;
        single_addr <= 9'd0;
        single_we <= 1'b0;
        cs_5t <= 1'b0;
    end else begin
        pair_we <= pair_write;
        cs_3t <= (pair_write && !write_word[9]) || (pair_read && !beat_word[9]);
        cs_4t <= (pair_write && write_word[9]) || (pair_read && beat_word[9]);
        if (pair_write) begin
            pair_addr <= write_word[8:0];
        end else if (pair_read) begin
            pair_addr <= beat_word[8:0];
        end

        single_we <= single_write;
        cs_5t <= single_write || single_read;
        if (single_write) begin
            single_addr <= write_word[8:0];
        end else if (single_read) begin
            single_addr <= beat_word[8:0];
        end
    end
end

// DEMAP
// Each channel selects its own 10-bit cell into a register beside its macros, so that only the
// chosen cell leaves ch34 (3T, 4T) and the east channel (5T); the two are ORed at the next edge.
reg  [9:0]  cell_3t4t;
reg  [9:0]  cell_5t;
reg  [29:0] pair_word;
reg  [9:0]  pair_cell;
reg  [9:0]  single_cell;

always @(*) begin
    pair_word = t3_macro[0] ? rdata_4t[29:0] : rdata_3t[29:0];
    case (t3_lane)
        2'd0:    pair_cell = pair_word[9:0];
        2'd1:    pair_cell = pair_word[19:10];
        default: pair_cell = pair_word[29:20];
    endcase
    case (t3_lane)
        2'd0:    single_cell = rdata_5t[9:0];
        2'd1:    single_cell = rdata_5t[19:10];
        default: single_cell = rdata_5t[29:20];
    endcase
end

always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
        cell_3t4t <= 10'd0;
        cell_5t <= 10'd0;
    end else begin
        cell_3t4t <= t3_macro[1] ? 10'd0 : pair_cell;
        cell_5t <= t3_macro[1] ? single_cell : 10'd0;
    end
end

wire [9:0] read_cell = cell_3t4t | cell_5t;

/* verilator lint_off UNUSEDSIGNAL */
// Sign bit LLR of the odd level v = 2*x+1. No clamp is needed because |v|*w/4 stays within 15 for w <= 4.
function [4:0] sign_llr;
    input [3:0] level;
    input [1:0] csi;
    reg   [3:0] magnitude;
    reg   [5:0] product;
    begin
        magnitude = level[3] ? ~level : level;
        magnitude = {magnitude[2:0], 1'b1};
        case (csi)
            2'd0:    product = 6'd0;
            2'd1:    product = {1'b0, magnitude, 1'b0};
            2'd2:    product = {1'b0, magnitude, 1'b0} + {2'b00, magnitude};
            default: product = {magnitude, 2'b00};
        endcase
        sign_llr = level[3] ? (5'd0 - {1'b0, product[5:2]}) : {1'b0, product[5:2]};
    end
endfunction

// Amplitude bit LLR of x = 9 - |v|, which lies in -6..8.
function [4:0] amplitude_llr;
    input [3:0] level;
    input [1:0] csi;
    reg   [3:0] magnitude;
    reg   [4:0] distance;
    reg   [3:0] size;
    reg   [5:0] product;
    begin
        magnitude = level[3] ? ~level : level;
        magnitude = {magnitude[2:0], 1'b1};
        distance = 5'd9 - {1'b0, magnitude};
        size = distance[4] ? (4'd0 - distance[3:0]) : distance[3:0];
        case (csi)
            2'd0:    product = 6'd0;
            2'd1:    product = {1'b0, size, 1'b0};
            2'd2:    product = {1'b0, size, 1'b0} + {2'b00, size};
            default: product = {size, 2'b00};
        endcase
        amplitude_llr = distance[4] ? (5'd0 - {1'b0, product[5:2]}) : {1'b0, product[5:2]};
    end
endfunction

/* verilator lint_on UNUSEDSIGNAL */

wire [19:0] cell_llr = {
    amplitude_llr(read_cell[7:4], read_cell[9:8]),
    amplitude_llr(read_cell[3:0], read_cell[9:8]),
    sign_llr(read_cell[7:4], read_cell[9:8]),
    sign_llr(read_cell[3:0], read_cell[9:8])
};

wire [19:0] fixed_llr = t4_short ? {4{5'd15}} : 20'd0;

always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
        fec_llr <= 20'd0;
    end else if (pipe_valid[3]) begin
        fec_llr[4:0] <= t4_mask[0] ? cell_llr[4:0] : fixed_llr[4:0];
        fec_llr[9:5] <= t4_mask[1] ? cell_llr[9:5] : fixed_llr[9:5];
        fec_llr[14:10] <= t4_mask[2] ? cell_llr[14:10] : fixed_llr[14:10];
        fec_llr[19:15] <= t4_mask[3] ? cell_llr[19:15] : fixed_llr[19:15];
    end
end

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        fec_llr_valid <= 1'b0;
        fec_llr_last <= 1'b0;
    end else begin
        fec_llr_valid <= pipe_valid[3] && fec_up;
        fec_llr_last <= pipe_last[3] && fec_up;
    end
end

endmodule
