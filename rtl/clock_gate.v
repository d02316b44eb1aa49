// Integrated clock gate with scan enable.
module clock_gate (
    input  wire CLK,
    input  wire GATE,
    input  wire SCE,
    output wire GCLK
);

    sky130_fd_sc_hd__sdlclkp_2 u_cell (
        .CLK  (CLK),
        .GATE (GATE),
        .SCE  (SCE),
        .GCLK (GCLK)
    );

endmodule
