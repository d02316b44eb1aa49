// Fill state of one header source, which forms the combined values and sends them to every store copy.
module rm_header_fill (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        clear,
    input  wire        valid,
    input  wire [4:0]  index,
    input  wire [7:0]  re,        // soft value of the I component
    input  wire [7:0]  im,
    output wire [23:0] port,      // {write, index, value index, value index + 2}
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

    // ARRIVAL
    // Value i adds the I of cell i and the Q of cell i - 2 with its scrambling sign removed.
    // The keep flags tell whether the cell that gives the other half was written before.
    reg        arrive;
    reg  [4:0] arrive_index;
    reg  [7:0] arrive_re;
    reg  [7:0] arrive_im;
    reg        keep_re;
    reg        keep_im;
    reg        flip_re;
    reg        flip_im;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            arrive <= 1'b0;
        else
            arrive <= accept;
    end

    always @(posedge clk) begin
        arrive_index <= index;
        arrive_re <= re;
        arrive_im <= im;
        keep_re <= kept[index - 5'd2];
        keep_im <= kept[index + 5'd2];
        flip_re <= PN[index - 5'd2];
        flip_im <= PN[index];
    end

    // FIRST HALVES
    // Slot i holds the half of value i that came first, the I of cell i or the Q of cell i - 2
    // before its sign is removed. Both halves of a cell are written, because a slot whose value
    // is complete is not read again before the next clear.
    wire         half_clk;
    wire [255:0] halves;

    clock_gate u_gate (
        .CLK  (clk),
        .GATE (arrive),
        .SCE  (scan_en),
        .GCLK (half_clk)
    );

    genvar slot;
    generate
        for (slot = 0; slot < 32; slot = slot + 1) begin : entry
            localparam [4:0] Q_CELL = (slot + 30) % 32;

            reg [7:0] half;

            always @(posedge half_clk) begin
                if (arrive_index == slot)
                    half <= arrive_re;
                else if (arrive_index == Q_CELL)
                    half <= arrive_im;
            end

            assign halves[8*slot +: 8] = half;
        end
    endgenerate

    // COMBINED VALUES
    // A value whose other half has not arrived is sent as the lone half, and the copy takes
    // the sum when the partner cell comes.
    wire [255:0] shifted = {halves[15:0], halves[255:16]};   // slot j + 2 at place j
    wire [7:0]   held_q = halves[8*arrive_index +: 8];
    wire [7:0]   held_i = shifted[8*arrive_index +: 8];
    wire [8:0]   other_q = keep_re ? {held_q[7], held_q} : 9'd0;
    wire [8:0]   other_i = keep_im ? {held_i[7], held_i} : 9'd0;
    wire [8:0]   value_low = {arrive_re[7], arrive_re} + (other_q ^ {9{flip_re}}) + {8'd0, flip_re};
    wire [8:0]   value_high = other_i + ({arrive_im[7], arrive_im} ^ {9{flip_im}}) + {8'd0, flip_im};

    // WRITE PORT
    // The data registers load only with a cell, so the port's long nets stay quiet between cells.
    reg       write;
    reg [4:0] write_index;
    reg [8:0] write_low;
    reg [8:0] write_high;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            write <= 1'b0;
        else
            write <= arrive;
    end

    always @(posedge half_clk) begin
        write_index <= arrive_index;
        write_low <= value_low;
        write_high <= value_high;
    end

    assign port = {write, write_index, write_low, write_high};

endmodule
