// Fill state of one header source and the narrow write port that every unit's store copy takes.
module rm_header_fill (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        clear,
    input  wire        valid,
    input  wire [4:0]  index,
    input  wire [7:0]  re,        // soft value of the I component
    input  wire [7:0]  im,
    output wire [24:0] port,      // {write, index, re, im, keep_re, keep_im, flip_im}
    output reg         filled     // pulse: all 32 cells written, first cycle
);

    localparam [31:0] PN = 32'hB31C_8E57;

    // FILL STATE
    // A cell whose index was already written since the last clear is dropped, so a complete
    // store stays as it is until the next clear.
    reg  [31:0] written;
    wire [31:0] kept = clear ? 32'd0 : written;
    wire        accept = valid && !kept[index];
    wire [31:0] written_next = kept | ({31'd0, accept} << index);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            written <= 32'd0;
            filled <= 1'b0;
        end else begin
            written <= written_next;
            filled <= (&written_next) & ~(&written);
        end
    end

    // WRITE PORT
    // Value i adds the I of cell i and the Q of cell i - 2. Each half of a cell is added to
    // what its value already holds only when the cell that gives the other half is written.
    reg        write;
    reg  [4:0] write_index;
    reg  [7:0] write_re;
    reg  [7:0] write_im;
    reg        keep_re;
    reg        keep_im;
    reg        flip_im;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            write <= 1'b0;
        else
            write <= accept;
    end

    always @(posedge clk) begin
        write_index <= index;
        write_re <= re;
        write_im <= im;
        keep_re <= kept[index - 5'd2];
        keep_im <= kept[index + 5'd2];
        flip_im <= PN[index];
    end

    assign port = {write, write_index, write_re, write_im, keep_re, keep_im, flip_im};

endmodule
