// Transform unit for 16 lanes, with its own copies of both header stores and its own peak search.
module rm_fht_unit #(
    parameter [4:0] REGS = 5'b11111,        // bit 0: after the pre-stage, bits 1 to 4: after stages 3 to 0
    parameter [6:0] PEAK_REGS = 7'b0010100  // bit 0: after the magnitudes, bit k: after compare level k
) (
    input  wire        clk,
    input  wire        lane_clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [23:0] l1_port,         // store write ports, from the fill state
    input  wire [23:0] fh_port,
    input  wire        source_fh,       // the decode reads the FEC-frame store
    input  wire [9:0]  coset,           // m[15:6]
    input  wire        upper,           // m[5]
    output wire [13:0] peak_magnitude,
    output wire        peak_negative,
    output wire [3:0]  peak_lane        // m[4:1]
);

    // STORES
    wire [287:0] l1_values;
    wire [287:0] fh_values;

    rm_header_store u_l1_store (
        .clk     (clk),
        .scan_en (scan_en),
        .port    (l1_port),
        .values  (l1_values)
    );

    rm_header_store u_fh_store (
        .clk     (clk),
        .scan_en (scan_en),
        .port    (fh_port),
        .values  (fh_values)
    );

    wire [287:0] combined = source_fh ? fh_values : l1_values;

    // Coset bit of the quadratic term i_low * i_high.
    function integer pair_bit;
        input integer low;
        input integer high;
        begin
            pair_bit = high - 1 + (low * (7 - low)) / 2;
        end
    endfunction

    // Sign of the butterflies over bit high at a given lower position: the parity of
    // the coset's terms that pair high with a set bit of that position.
    function flip_sign;
        input [9:0]   pattern;
        input integer high;
        input integer lower;
        integer low;
        begin
            flip_sign = 1'b0;
            for (low = 0; low < high; low = low + 1)
                if (((lower >> low) & 1) != 0)
                    flip_sign = flip_sign ^ pattern[pair_bit(low, high)];
        end
    endfunction

    // SIGN PIPELINE
    // The butterfly signs of stages 3, 2 and 1 are formed from the coset at the input
    // and travel with the values. Position 0 is always positive and has no flop.
    genvar stage;
    genvar place;
    genvar delay;
    generate
        for (stage = 1; stage <= 3; stage = stage + 1) begin : signs
            localparam COUNT = (1 << stage) - 1;

            wire [COUNT-1:0] source;

            for (place = 1; place <= COUNT; place = place + 1) begin : sign_bit
                assign source[place-1] = flip_sign(coset, stage, place);
            end

            for (delay = 0; delay < 4 - stage; delay = delay + 1) begin : slot
                wire [COUNT-1:0] prior;
                wire [COUNT-1:0] value;

                if (delay == 0) begin : first
                    assign prior = source;
                end else begin : later
                    assign prior = slot[delay-1].value;
                end

                if (REGS[delay]) begin : registered
                    reg [COUNT-1:0] held;

                    always @(posedge lane_clk or negedge rst_n) begin
                        if (!rst_n)
                            held <= {COUNT{1'b0}};
                        else
                            held <= prior;
                    end

                    assign value = held;
                end else begin : direct
                    assign value = prior;
                end
            end
        end
    endgenerate

    // TRANSFORM LEVELS
    // Level 0 folds bit 4 of the position, the one half of the 32-point transform that
    // this unit computes, with the coset's terms i4 * i_low. Levels 1 to 4 are the
    // butterflies over bits 3 to 0.
    genvar index;
    genvar position;
    generate
        for (index = 0; index < 5; index = index + 1) begin : level
            localparam WIDTH = 10 + index;

            wire [16*WIDTH-1:0] result;
            wire [16*WIDTH-1:0] data;

            if (index == 0) begin : fold
                for (position = 0; position < 16; position = position + 1) begin : pair
                    wire       flip = upper
                                    ^ (coset[3] & position[0])
                                    ^ (coset[6] & position[1])
                                    ^ (coset[8] & position[2])
                                    ^ (coset[9] & position[3]);
                    wire [9:0] a = {combined[9*position+8], combined[9*position +: 9]};
                    wire [9:0] b = {combined[9*(position+16)+8], combined[9*(position+16) +: 9]};

                    assign result[10*position +: 10] = a + (b ^ {10{flip}}) + {9'd0, flip};
                end
            end else begin : butterflies
                wire [(1<<(4-index))-1:0] flips;

                if (index == 1) begin : bit3
                    assign flips = {signs[3].slot[0].value, 1'b0};
                end else if (index == 2) begin : bit2
                    assign flips = {signs[2].slot[1].value, 1'b0};
                end else if (index == 3) begin : bit1
                    assign flips = {signs[1].slot[2].value, 1'b0};
                end else begin : bit0
                    assign flips = 1'b0;
                end

                rm_fht_stage #(.BIT(4 - index), .WIDTH(WIDTH - 1)) u_stage (
                    .flips (flips),
                    .din   (level[index-1].data),
                    .dout  (result)
                );
            end

            if (REGS[index]) begin : registered
                reg [16*WIDTH-1:0] held;

                always @(posedge lane_clk or negedge rst_n) begin
                    if (!rst_n)
                        held <= {16*WIDTH{1'b0}};
                    else
                        held <= result;
                end

                assign data = held;
            end else begin : direct
                assign data = result;
            end
        end
    endgenerate

    // PEAK SEARCH
    rm_peak_search #(
        .LANES     (16),
        .LANE_BITS (4),
        .REGS      (PEAK_REGS)
    ) u_peak (
        .clk            (lane_clk),
        .rst_n          (rst_n),
        .correlation    (level[4].data),
        .peak_magnitude (peak_magnitude),
        .peak_negative  (peak_negative),
        .peak_lane      (peak_lane)
    );

endmodule
