// Soft values of the 32 cells of one signalling header, with the fill state.
module rm_header_store (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         clear,
    input  wire         valid,
    input  wire [4:0]   index,
    input  wire [7:0]   re,        // soft value of the I component
    input  wire [7:0]   im,
    output wire [255:0] soft_re,   // slot j in [8j+7:8j]
    output wire [255:0] soft_im,
    output reg          filled     // pulse: all 32 slots written, first cycle
);

    reg  [31:0] written;
    reg  [31:0] written_next;

    // FILL STATE
    always @(*) begin
        written_next = clear ? 32'd0 : written;
        if (valid)
            written_next[index] = 1'b1;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            written <= 32'd0;
            filled <= 1'b0;
        end else begin
            written <= written_next;
            filled <= (&written_next) & ~(&written);
        end
    end

    // SOFT VALUES
    genvar slot;
    generate
        for (slot = 0; slot < 32; slot = slot + 1) begin : entry
            reg [7:0] value_re;
            reg [7:0] value_im;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    value_re <= 8'd0;
                    value_im <= 8'd0;
                end else if (valid && index == slot) begin
                    value_re <= re;
                    value_im <= im;
                end
            end

            assign soft_re[8*slot+7:8*slot] = value_re;
            assign soft_im[8*slot+7:8*slot] = value_im;
        end
    endgenerate

endmodule
