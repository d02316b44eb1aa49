// One transform unit's copy of the 32 combined values of a header, written from the fill's port.
module rm_header_store (
    input  wire         clk,
    input  wire         scan_en,
    input  wire [23:0]  port,      // {write, index, value index, value index + 2}
    output wire [287:0] values     // value of codeword bit i in [9i+8:9i]
);

    wire       write = port[23];
    wire [4:0] index = port[22:18];
    wire [8:0] low = port[17:9];
    wire [8:0] high = port[8:0];

    // CLOCK GATE
    wire store_clk;

    clock_gate u_gate (
        .CLK  (clk),
        .GATE (write),
        .SCE  (scan_en),
        .GCLK (store_clk)
    );

    // VALUES
    // The values have no reset. A decode reads a value only after both of its cells were written
    // since the last clear. The gated clock ticks only on a write, so the index decode needs no
    // write term.
    genvar slot;
    generate
        for (slot = 0; slot < 32; slot = slot + 1) begin : entry
            localparam [4:0] Q_CELL = (slot + 30) % 32;

            reg [8:0] value;

            always @(posedge store_clk) begin
                if (index == slot)
                    value <= low;
                else if (index == Q_CELL)
                    value <= high;
            end

            assign values[9*slot +: 9] = value;
        end
    endgenerate

endmodule
