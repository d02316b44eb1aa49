// Largest correlation magnitude among the lanes of one cycle, the lowest lane on a tie.
module rm_peak_search #(
    parameter       LANES     = 32,
    parameter       LANE_BITS = 5,
    parameter [6:0] REGS      = 7'b0101011   // bit 0: after the magnitudes, bit k: after tree level k
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire [14*LANES-1:0]  correlation,
    output wire [13:0]          peak_magnitude,
    output wire                 peak_negative,
    output wire [LANE_BITS-1:0] peak_lane
);

    genvar level;
    genvar node;
    generate
        for (level = 0; level <= LANE_BITS; level = level + 1) begin : tree
            localparam COUNT = LANES >> level;
            localparam NODE_BITS = 15 + level;   // {lane within the group, negative, magnitude}

            wire [COUNT*NODE_BITS-1:0] result;
            wire [COUNT*NODE_BITS-1:0] data;

            if (level == 0) begin : leaves
                // MAGNITUDES
                for (node = 0; node < COUNT; node = node + 1) begin : lane
                    wire [13:0] value = correlation[14*node +: 14];
                    wire        negative = value[13];
                    wire [13:0] magnitude = negative ? 14'd0 - value : value;

                    assign result[NODE_BITS*node +: NODE_BITS] = {negative, magnitude};
                end
            end else begin : merge
                // COMPARE TREE
                // The upper node replaces the lower one only when strictly greater, which keeps
                // the lowest lane on a tie. The winner's side becomes the next lane bit.
                for (node = 0; node < COUNT; node = node + 1) begin : pair
                    wire [NODE_BITS-2:0] lower = tree[level-1].data[(NODE_BITS-1)*(2*node) +: NODE_BITS-1];
                    wire [NODE_BITS-2:0] upper = tree[level-1].data[(NODE_BITS-1)*(2*node+1) +: NODE_BITS-1];
                    wire                 take_upper = upper[13:0] > lower[13:0];

                    assign result[NODE_BITS*node +: NODE_BITS] = take_upper ? {1'b1, upper} : {1'b0, lower};
                end
            end

            if (REGS[level]) begin : registered
                reg [COUNT*NODE_BITS-1:0] held;

                always @(posedge clk or negedge rst_n) begin
                    if (!rst_n)
                        held <= {COUNT*NODE_BITS{1'b0}};
                    else
                        held <= result;
                end

                assign data = held;
            end else begin : direct
                assign data = result;
            end
        end
    endgenerate

    assign peak_magnitude = tree[LANE_BITS].data[13:0];
    assign peak_negative = tree[LANE_BITS].data[14];
    assign peak_lane = tree[LANE_BITS].data[LANE_BITS+14:15];

endmodule
