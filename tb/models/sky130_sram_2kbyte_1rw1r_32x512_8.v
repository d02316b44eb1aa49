// Behavioural model of the 512 x 32 OpenRAM macro for simulation, silent on every access.
module sky130_sram_2kbyte_1rw1r_32x512_8 (
`ifdef USE_POWER_PINS
    vccd1,
    vssd1,
`endif
    clk0,
    csb0,
    web0,
    wmask0,
    addr0,
    din0,
    dout0,
    clk1,
    csb1,
    addr1,
    dout1
);

    parameter NUM_WMASKS = 4;
    parameter DATA_WIDTH = 32;
    parameter ADDR_WIDTH = 9;
    parameter RAM_DEPTH  = 1 << ADDR_WIDTH;

`ifdef USE_POWER_PINS
    inout                   vccd1;
    inout                   vssd1;
`endif
    input                   clk0;
    input                   csb0;
    input                   web0;
    input  [NUM_WMASKS-1:0] wmask0;
    input  [ADDR_WIDTH-1:0] addr0;
    input  [DATA_WIDTH-1:0] din0;
    output [DATA_WIDTH-1:0] dout0;
    input                   clk1;
    input                   csb1;
    input  [ADDR_WIDTH-1:0] addr1;
    output [DATA_WIDTH-1:0] dout1;

    reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];

    reg                  port0_select;
    reg                  port0_write;
    reg [NUM_WMASKS-1:0] port0_mask;
    reg [ADDR_WIDTH-1:0] port0_addr;
    reg [DATA_WIDTH-1:0] port0_data;
    reg [DATA_WIDTH-1:0] port0_dout;

    reg                  port1_select;
    reg [ADDR_WIDTH-1:0] port1_addr;
    reg [DATA_WIDTH-1:0] port1_dout;

    integer byte_index;

    assign dout0 = port0_dout;
    assign dout1 = port1_dout;

    // PORT 0 INPUT REGISTERS
    always @(posedge clk0) begin
        port0_select <= ~csb0;
        port0_write  <= ~web0;
        port0_mask   <= wmask0;
        port0_addr   <= addr0;
        port0_data   <= din0;
    end

    // PORT 0 WRITE AND READ
    always @(negedge clk0) begin
        if (port0_select && port0_write) begin
            for (byte_index = 0; byte_index < NUM_WMASKS; byte_index = byte_index + 1) begin
                if (port0_mask[byte_index]) begin
                    mem[port0_addr][byte_index*8 +: 8] <= port0_data[byte_index*8 +: 8];
                end
            end
        end
    end

    // Read data is unknown from each rising edge until the falling edge, as in the macro. The model has no
    // delays, because they double the simulator's work per cycle and a capture at the next rising edge sees the same.
    always @(posedge clk0 or negedge clk0) begin
        if (clk0) begin
            port0_dout <= {DATA_WIDTH{1'bx}};
        end else if (port0_select && !port0_write) begin
            port0_dout <= mem[port0_addr];
        end
    end

    // PORT 1
    always @(posedge clk1) begin
        port1_select <= ~csb1;
        port1_addr   <= addr1;
    end

    always @(posedge clk1 or negedge clk1) begin
        if (clk1) begin
            port1_dout <= {DATA_WIDTH{1'bx}};
        end else if (port1_select) begin
            port1_dout <= mem[port1_addr];
        end
    end

endmodule
