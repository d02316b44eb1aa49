// Maximum-likelihood decoder for the RM(32,16) signalling headers, with the L1 and FEC-frame stores.
module rm_decoder #(
    parameter LANES = 32
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // L1 store, from the cell mapper
    input  wire        l1h_clear,
    input  wire        l1h_valid,
    input  wire [4:0]  l1h_index,
    input  wire [11:0] l1h_re,
    input  wire [11:0] l1h_im,

    // FEC-frame store, from the header tracker
    input  wire        fh_clear,
    input  wire        fh_valid,
    input  wire [4:0]  fh_index,
    input  wire [11:0] fh_re,
    input  wire [11:0] fh_im,

    // results
    output reg         l1h_done,
    output reg  [15:0] l1h_msg,
    output reg         fh_done,
    output reg  [15:0] fh_msg
);

    localparam UNITS = LANES / 16;
    localparam STEP_BITS = (LANES == 16) ? 11 : (LANES == 32) ? 10 : 9;
    localparam LANE_BITS = 15 - STEP_BITS;

    // Registers follow transform stages 3, 1 and 0, and every third compare level.
    localparam [4:0]  FHT_REGS = 5'b11010;
    localparam [6:0]  PEAK_REGS = (LANES == 16) ? 7'b0010100 : 7'b0100100;
    localparam        LATENCY = ones({2'b00, FHT_REGS}) + ones(PEAK_REGS & ((7'd1 << (LANE_BITS + 1)) - 7'd1));
    localparam [31:0] PN = 32'hB31C_8E57;

    function integer ones;
        input [6:0] mask;
        integer index;
        begin
            ones = 0;
            for (index = 0; index < 7; index = index + 1)
                ones = ones + mask[index];
        end
    endfunction

    // STORES
    // The 12-bit component shifted right by four already lies in -128..127, so its
    // saturation to eight bits reduces to taking the upper bits.
    wire [255:0] l1_soft_re;
    wire [255:0] l1_soft_im;
    wire         l1_filled;
    wire [255:0] fh_soft_re;
    wire [255:0] fh_soft_im;
    wire         fh_filled;

    rm_header_store u_l1_store (
        .clk      (clk),
        .rst_n    (rst_n),
        .clear    (l1h_clear),
        .valid    (l1h_valid),
        .index    (l1h_index),
        .re       (l1h_re[11:4]),
        .im       (l1h_im[11:4]),
        .soft_re  (l1_soft_re),
        .soft_im  (l1_soft_im),
        .filled   (l1_filled)
    );

    rm_header_store u_fh_store (
        .clk      (clk),
        .rst_n    (rst_n),
        .clear    (fh_clear),
        .valid    (fh_valid),
        .index    (fh_index),
        .re       (fh_re[11:4]),
        .im       (fh_im[11:4]),
        .soft_re  (fh_soft_re),
        .soft_im  (fh_soft_im),
        .filled   (fh_filled)
    );

    // DECODE ORDER
    // A store waits from the cycle it fills until its decode starts. When both wait,
    // fh_first tells whether the FEC-frame store filled strictly earlier.
    reg  l1_pending;
    reg  fh_pending;
    reg  fh_first;
    reg  busy;
    wire start = !busy && (l1_pending || fh_pending);
    wire start_fh = fh_pending && (!l1_pending || fh_first);
    wire l1_rise = l1_filled && !l1h_clear;
    wire fh_rise = fh_filled && !fh_clear;
    wire l1_pending_next = !l1h_clear && ((l1_pending && !(start && !start_fh)) || l1_filled);
    wire fh_pending_next = !fh_clear && ((fh_pending && !(start && start_fh)) || fh_filled);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            l1_pending <= 1'b0;
            fh_pending <= 1'b0;
            fh_first <= 1'b0;
        end else begin
            l1_pending <= l1_pending_next;
            fh_pending <= fh_pending_next;
            if (!(l1_pending_next && fh_pending_next))
                fh_first <= fh_pending_next;
            else if (fh_rise)
                fh_first <= 1'b0;
            else if (l1_rise)
                fh_first <= 1'b1;
        end
    end

    // STEP SEQUENCE
    reg                 run;
    reg [STEP_BITS-1:0] step;
    reg                 source_fh;
    reg                 stale;
    reg [LATENCY-1:0]   run_pipe;
    reg [STEP_BITS-1:0] out_step;
    reg                 finish;
    wire                source_clear = source_fh ? fh_clear : l1h_clear;
    wire                candidate_valid = run_pipe[LATENCY-1];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            run <= 1'b0;
            step <= {STEP_BITS{1'b0}};
            source_fh <= 1'b0;
            stale <= 1'b0;
        end else if (start) begin
            busy <= 1'b1;
            run <= 1'b1;
            step <= {STEP_BITS{1'b0}};
            source_fh <= start_fh;
            stale <= start_fh ? fh_clear : l1h_clear;
        end else begin
            if (finish)
                busy <= 1'b0;
            if (run)
                step <= step + 1'b1;
            if (run && (&step))
                run <= 1'b0;
            if (busy && source_clear)
                stale <= 1'b1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_pipe <= {LATENCY{1'b0}};
            out_step <= {STEP_BITS{1'b0}};
            finish <= 1'b0;
        end else begin
            run_pipe <= {run_pipe[LATENCY-2:0], run};
            if (candidate_valid)
                out_step <= out_step + 1'b1;
            finish <= candidate_valid && (&out_step);
        end
    end

    // LANE CLOCK
    wire lane_clk;

    clock_gate u_lane_gate (
        .CLK  (clk),
        .GATE (start || busy),
        .SCE  (scan_en),
        .GCLK (lane_clk)
    );

    // COMBINED VALUES
    // Bit i joins the I of cell i and the Q of cell (i - 2) mod 32, whose scrambling
    // sign PN[(i - 2) mod 32] is removed here.
    reg  [287:0] combined;
    wire [287:0] combined_next;

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin : combine
            localparam CELL = (bit_index + 30) % 32;

            wire signed [7:0] soft_i = start_fh ? fh_soft_re[8*bit_index +: 8] : l1_soft_re[8*bit_index +: 8];
            wire signed [7:0] soft_q = start_fh ? fh_soft_im[8*CELL +: 8] : l1_soft_im[8*CELL +: 8];
            wire signed [8:0] sum = soft_i + soft_q;
            wire signed [8:0] difference = soft_i - soft_q;

            assign combined_next[9*bit_index +: 9] = PN[CELL] ? difference : sum;
        end
    endgenerate

    always @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n)
            combined <= 288'd0;
        else if (start)
            combined <= combined_next;
    end

    // TRANSFORM UNITS
    // Unit u gives lanes 16u to 16u+15. With 16 lanes one unit covers a coset in two
    // steps, with 64 lanes two cosets go through in each step.
    wire [14*LANES-1:0] correlation;

    genvar unit;
    generate
        for (unit = 0; unit < UNITS; unit = unit + 1) begin : lane_unit
            wire [9:0] coset;
            wire       upper;

            if (LANES == 16) begin : half_coset
                assign coset = step[10:1];
                assign upper = step[0];
            end else if (LANES == 32) begin : one_coset
                assign coset = step;
                assign upper = unit[0];
            end else begin : two_cosets
                assign coset = {step, unit[1]};
                assign upper = unit[0];
            end

            rm_fht_unit #(.REGS(FHT_REGS)) u_fht (
                .clk         (lane_clk),
                .rst_n       (rst_n),
                .combined    (combined),
                .coset       (coset),
                .upper       (upper),
                .correlation (correlation[224*unit +: 224])
            );
        end
    endgenerate

    // PEAK SEARCH
    wire [13:0]          candidate_magnitude;
    wire                 candidate_negative;
    wire [LANE_BITS-1:0] candidate_lane;

    rm_peak_search #(
        .LANES     (LANES),
        .LANE_BITS (LANE_BITS),
        .REGS      (PEAK_REGS)
    ) u_peak (
        .clk            (lane_clk),
        .rst_n          (rst_n),
        .correlation    (correlation),
        .peak_magnitude (candidate_magnitude),
        .peak_negative  (candidate_negative),
        .peak_lane      (candidate_lane)
    );

    // BEST SO FAR
    // Steps arrive in order, so a later step replaces the best only when strictly greater.
    reg [13:0]          best_magnitude;
    reg                 best_negative;
    reg [LANE_BITS-1:0] best_lane;
    reg [STEP_BITS-1:0] best_step;
    wire                first_step = out_step == {STEP_BITS{1'b0}};

    always @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            best_magnitude <= 14'd0;
            best_negative <= 1'b0;
            best_lane <= {LANE_BITS{1'b0}};
            best_step <= {STEP_BITS{1'b0}};
        end else if (candidate_valid && (first_step || candidate_magnitude > best_magnitude)) begin
            best_magnitude <= candidate_magnitude;
            best_negative <= candidate_negative;
            best_lane <= candidate_lane;
            best_step <= out_step;
        end
    end

    // RESULTS
    // A decode whose store was cleared after its start reports nothing, because its
    // result no longer belongs to the cells in the store.
    wire [15:0] message = {best_step, best_lane, best_negative};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            l1h_done <= 1'b0;
            l1h_msg <= 16'd0;
            fh_done <= 1'b0;
            fh_msg <= 16'd0;
        end else begin
            l1h_done <= finish && !source_fh && !stale;
            fh_done <= finish && source_fh && !stale;
            if (finish && !source_fh && !stale)
                l1h_msg <= message;
            if (finish && source_fh && !stale)
                fh_msg <= message;
        end
    end

endmodule
