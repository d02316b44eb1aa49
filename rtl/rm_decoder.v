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
    localparam UNIT_BITS = (LANES == 16) ? 0 : (LANES == 32) ? 1 : 2;
    localparam STEP_BITS = (LANES == 16) ? 11 : (LANES == 32) ? 10 : 9;
    localparam LANE_BITS = 15 - STEP_BITS;

    // Registers follow transform stages 3, 1 and 0, compare levels 2 and 4 inside each unit,
    // and the merge across units.
    localparam [4:0]  FHT_REGS = 5'b11010;
    localparam [6:0]  PEAK_REGS = 7'b0010100;
    localparam        MERGE_REG = (UNITS > 1) ? 1 : 0;
    localparam        LATENCY = ones({2'b00, FHT_REGS}) + ones(PEAK_REGS) + MERGE_REG;

    function integer ones;
        input [6:0] mask;
        integer index;
        begin
            ones = 0;
            for (index = 0; index < 7; index = index + 1)
                ones = ones + mask[index];
        end
    endfunction

    // FILL STATE
    // The 12-bit component shifted right by four already lies in -128..127, so its
    // saturation to eight bits reduces to taking the upper bits.
    wire [23:0] l1_port;
    wire        l1_filled;
    wire [23:0] fh_port;
    wire        fh_filled;

    rm_header_fill u_l1_fill (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .clear   (l1h_clear),
        .valid   (l1h_valid),
        .index   (l1h_index),
        .re      (l1h_re[11:4]),
        .im      (l1h_im[11:4]),
        .port    (l1_port),
        .filled  (l1_filled)
    );

    rm_header_fill u_fh_fill (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .clear   (fh_clear),
        .valid   (fh_valid),
        .index   (fh_index),
        .re      (fh_re[11:4]),
        .im      (fh_im[11:4]),
        .port    (fh_port),
        .filled  (fh_filled)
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
    // A clear of the store under decode abandons the decode at once, so that the store can
    // take the next header's cells. The decoder stays busy until the steps already issued
    // have left the pipeline, and the abandoned decode reports nothing.
    reg                 run;
    reg [STEP_BITS-1:0] step;
    reg                 source_fh;
    reg                 stale;
    reg [LATENCY-1:0]   run_pipe;
    reg [STEP_BITS-1:0] out_step;
    reg                 finish;
    wire                source_clear = source_fh ? fh_clear : l1h_clear;
    wire                abandon = busy && (stale || source_clear);
    wire                drained = stale && !run && !(|run_pipe);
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
            if (finish || drained)
                busy <= 1'b0;
            if (run)
                step <= step + 1'b1;
            if (run && ((&step) || abandon))
                run <= 1'b0;
            if (abandon)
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
            if (start)
                out_step <= {STEP_BITS{1'b0}};
            else if (candidate_valid)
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

    // TRANSFORM UNITS
    // Unit u gives lanes 16u to 16u+15. With 16 lanes one unit covers a coset in two
    // steps, with 64 lanes two cosets go through in each step. Only a unit's peak leaves it,
    // as {lane, negative, magnitude}.
    wire [19*UNITS-1:0] unit_peak;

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

            rm_fht_unit #(
                .REGS      (FHT_REGS),
                .PEAK_REGS (PEAK_REGS)
            ) u_fht (
                .clk            (clk),
                .lane_clk       (lane_clk),
                .rst_n          (rst_n),
                .scan_en        (scan_en),
                .l1_port        (l1_port),
                .fh_port        (fh_port),
                .source_fh      (source_fh),
                .coset          (coset),
                .upper          (upper),
                .peak_magnitude (unit_peak[19*unit +: 14]),
                .peak_negative  (unit_peak[19*unit+14]),
                .peak_lane      (unit_peak[19*unit+15 +: 4])
            );
        end
    endgenerate

    // UNIT MERGE
    // As in each unit's own search, the upper node wins only when strictly greater, and
    // the winner's side becomes the next lane bit.
    genvar level;
    genvar node;
    generate
        for (level = 0; level <= UNIT_BITS; level = level + 1) begin : merge
            localparam COUNT = UNITS >> level;
            localparam NODE_BITS = 19 + level;

            wire [COUNT*NODE_BITS-1:0] data;

            if (level == 0) begin : leaves
                assign data = unit_peak;
            end else begin : pair
                for (node = 0; node < COUNT; node = node + 1) begin : compare
                    wire [NODE_BITS-2:0] lower = merge[level-1].data[(NODE_BITS-1)*(2*node) +: NODE_BITS-1];
                    wire [NODE_BITS-2:0] higher = merge[level-1].data[(NODE_BITS-1)*(2*node+1) +: NODE_BITS-1];
                    wire                 take_higher = higher[13:0] > lower[13:0];

                    assign data[NODE_BITS*node +: NODE_BITS] = take_higher ? {1'b1, higher} : {1'b0, lower};
                end
            end
        end
    endgenerate

    wire [LANE_BITS+14:0] merged = merge[UNIT_BITS].data;
    wire [LANE_BITS+14:0] candidate;

    generate
        if (MERGE_REG) begin : merge_registered
            reg [LANE_BITS+14:0] held;

            always @(posedge lane_clk or negedge rst_n) begin
                if (!rst_n)
                    held <= {(LANE_BITS+15){1'b0}};
                else
                    held <= merged;
            end

            assign candidate = held;
        end else begin : merge_direct
            assign candidate = merged;
        end
    endgenerate

    wire [13:0]          candidate_magnitude = candidate[13:0];
    wire                 candidate_negative = candidate[14];
    wire [LANE_BITS-1:0] candidate_lane = candidate[LANE_BITS+14:15];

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
    // A clear in the cycle before the done pulse still withholds it.
    wire [15:0] message = {best_step, best_lane, best_negative};
    wire        report = finish && !stale && !source_clear;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            l1h_done <= 1'b0;
            l1h_msg <= 16'd0;
            fh_done <= 1'b0;
            fh_msg <= 16'd0;
        end else begin
            l1h_done <= report && !source_fh;
            fh_done <= report && source_fh;
            if (report && !source_fh)
                l1h_msg <= message;
            if (report && source_fh)
                fh_msg <= message;
        end
    end

endmodule
