// One 512 x 32 single-port SRAM with its read capture register.
module sram_512x32 (
`ifdef USE_POWER_PINS
    inout  wire        vccd1,
    inout  wire        vssd1,
`endif
    input  wire        clk,
    input  wire        cs,
    input  wire        we,
    input  wire [8:0]  addr,
    input  wire [31:0] wdata,
    output reg  [31:0] rdata
);

    wire [31:0] macro_dout0;
    // verilator lint_off UNUSEDSIGNAL
    wire [31:0] macro_dout1;  // read port 1 is tied off
    // verilator lint_on UNUSEDSIGNAL
    reg         read_pending;

    // MACRO
    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
`ifdef USE_POWER_PINS
        .vccd1  (vccd1),
        .vssd1  (vssd1),
`endif
        .clk0   (clk),
        .csb0   (~cs),
        .web0   (~we),
        .wmask0 (4'hf),
        .addr0  (addr),
        .din0   (wdata),
        .dout0  (macro_dout0),
        .clk1   (1'b0),
        .csb1   (1'b1),
        .addr1  (9'd0),
        .dout1  (macro_dout1)
    );

    // READ CAPTURE
    // The macro drives dout0 only after the falling edge of a read cycle and
    // leaves it unknown after every rising edge, so rdata loads only on the
    // edge that follows a read. Data flops, no reset.
    always @(posedge clk) begin
        read_pending <= cs & ~we;
    end

    always @(posedge clk) begin
        if (read_pending) begin
            rdata <= macro_dout0;
        end
    end

endmodule
