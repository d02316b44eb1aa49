// One transform unit's copy of the 32 combined values of a header, built up as the cells arrive.
module rm_header_store (
    input  wire         clk,
    input  wire         scan_en,
    input  wire [24:0]  port,      // {write, index, re, im, keep_re, keep_im, flip_im}
    output wire [287:0] values     // value of codeword bit i in [9i+8:9i]
);

    wire       write = port[24];
    wire [4:0] index = port[23:19];
    wire [7:0] re = port[18:11];
    wire [7:0] im = port[10:3];
    wire       keep_re = port[2];
    wire       keep_im = port[1];
    wire       flip_im = port[0];

    // CLOCK GATE
    wire store_clk;

    clock_gate u_gate (
        .CLK  (clk),
        .GATE (write),
        .SCE  (scan_en),
        .GCLK (store_clk)
    );

    // HALF SUMS
    // The I of cell j goes to value j and its Q, with the scrambling sign removed, to value j + 2.
    wire [287:0] shifted = {values[17:0], values[287:18]};   // value j + 2 at place j
    wire [8:0]   held_re = keep_re ? values[9*index +: 9] : 9'd0;
    wire [8:0]   held_im = keep_im ? shifted[9*index +: 9] : 9'd0;
    wire [8:0]   sum_re = held_re + {re[7], re};
    wire [8:0]   sum_im = held_im + ({im[7], im} ^ {9{flip_im}}) + {8'd0, flip_im};

    // VALUES
    // The values have no reset. A decode reads a value only after both of its cells were written
    // since the last clear, and a write adds to the old value only when the other half is in it.
    genvar slot;
    generate
        for (slot = 0; slot < 32; slot = slot + 1) begin : entry
            localparam [4:0] Q_CELL = (slot + 30) % 32;

            reg [8:0] value;

            always @(posedge store_clk) begin
                if (write && index == slot)
                    value <= sum_re;
                else if (write && index == Q_CELL)
                    value <= sum_im;
            end

            assign values[9*slot +: 9] = value;
        end
    endgenerate

endmodule
