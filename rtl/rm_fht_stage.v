// One butterfly stage of the 16-point coset transform, over position bit BIT.
module rm_fht_stage #(
    parameter BIT   = 3,
    parameter WIDTH = 10    // input value width
) (
    input  wire [(1<<BIT)-1:0]     flips,   // coset sign for each lower position
    input  wire [16*WIDTH-1:0]     din,
    output wire [16*(WIDTH+1)-1:0] dout
);

    localparam OUT_WIDTH = WIDTH + 1;
    localparam SPAN = 1 << BIT;

    // The coset's sign pattern is folded into each butterfly, which adds or subtracts
    // by it, so no value is ever negated on its own.
    genvar position;
    generate
        for (position = 0; position < 16; position = position + 1) begin : butterfly
            if (((position >> BIT) & 1) == 0) begin : pair
                localparam LOWER = position;
                localparam UPPER = position + SPAN;

                wire                 flip = flips[position % SPAN];
                wire [OUT_WIDTH-1:0] a = {din[WIDTH*LOWER+WIDTH-1], din[WIDTH*LOWER +: WIDTH]};
                wire [OUT_WIDTH-1:0] b = {din[WIDTH*UPPER+WIDTH-1], din[WIDTH*UPPER +: WIDTH]};

                assign dout[OUT_WIDTH*LOWER +: OUT_WIDTH] = a + (b ^ {OUT_WIDTH{flip}}) + {{WIDTH{1'b0}}, flip};
                assign dout[OUT_WIDTH*UPPER +: OUT_WIDTH] = a + (b ^ {OUT_WIDTH{!flip}}) + {{WIDTH{1'b0}}, !flip};
            end
        end
    endgenerate

endmodule
