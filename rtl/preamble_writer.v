// Preamble writer: packs quantized L1 part 2 cells into three-cell store words.
module preamble_writer (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         pre_start,
    input  wire         pre_done,
    input  wire [1:0]   pre_num_symbols,
    input  wire         pre_valid,
    input  wire [1:0]   pre_symbol,
    input  wire [11:0]  pre_slot,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [11:0]  pre_re,          // only bits 11:7 are kept
    input  wire [11:0]  pre_im,
    input  wire [7:0]   pre_csi,
    // verilator lint_on UNUSEDSIGNAL

    output reg          pw_valid,
    output reg  [10:0]  pw_word,
    output reg  [29:0]  pw_data,
    output reg          pw_symbol_start,
    output reg          pw_preamble_done,
    output reg  [1:0]   pw_num_symbols
);

    // QUANTIZE AND ADDRESS
    function [3:0] saturate4;       // sat4 of a five-bit x
        input [4:0] x;
        begin
            if (x[4] == x[3])
                saturate4 = x[3:0];
            else if (x[4])
                saturate4 = 4'b1000;
            else
                saturate4 = 4'b0111;
        end
    endfunction

    function [1:0] csi_level;
        input [3:0] csi;            // csi[7:4]
        begin
            if (csi[3])
                csi_level = 2'd3;
            else if (csi[2])
                csi_level = 2'd2;
            else if (csi[1] | csi[0])
                csi_level = 2'd1;
            else
                csi_level = 2'd0;
        end
    endfunction

    reg         q_valid;
    reg  [12:0] q_address;
    reg  [9:0]  q_cell;
    reg         q_start;
    reg         q_first;
    reg         q_done;
    reg  [1:0]  q_num;

    wire [12:0] store_address = pre_symbol[0] ? {1'b0, pre_slot} + 13'd2808 : {1'b0, pre_slot};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            q_valid   <= 1'b0;
            q_address <= 13'd0;
            q_cell    <= 10'd0;
            q_start   <= 1'b0;
            q_first   <= 1'b0;
            q_done    <= 1'b0;
            q_num     <= 2'd0;
        end else begin
            q_valid <= pre_valid & ~pre_symbol[1] & (store_address < 13'd4608);
            q_start <= pre_start;
            q_first <= pre_start & (pre_symbol == 2'd0);
            q_done  <= pre_done;
            q_num   <= pre_num_symbols;
            if (pre_valid) begin
                q_address <= store_address;
                q_cell    <= {csi_level(pre_csi[7:4]), saturate4(pre_im[11:7]), saturate4(pre_re[11:7])};
            end
        end
    end

    // WORD AND LANE
    // a div 3 and a mod 3 by a radix-2 chain over two cycles.
    function [6:0] divide3;         // {quotient[4:0], remainder[1:0]} of a[12:6] < 72
        input [6:0] bits;
        integer n;
        reg [2:0] partial;
        // verilator lint_off UNUSEDSIGNAL
        reg [6:0] quotient;
        // verilator lint_on UNUSEDSIGNAL
        begin
            partial = 3'd0;
            quotient = 7'd0;
            for (n = 6; n >= 0; n = n - 1) begin
                partial = {partial[1:0], bits[n]};
                if (partial >= 3'd3) begin
                    partial = partial - 3'd3;
                    quotient[n] = 1'b1;
                end
            end
            divide3 = {quotient[4:0], partial[1:0]};
        end
    endfunction

    function [7:0] divide3_low;     // {quotient[5:0], remainder[1:0]}
        input [1:0] remainder_in;
        input [5:0] bits;
        integer n;
        reg [2:0] partial;
        reg [5:0] quotient;
        begin
            partial = {1'b0, remainder_in};
            quotient = 6'd0;
            for (n = 5; n >= 0; n = n - 1) begin
                partial = {partial[1:0], bits[n]};
                if (partial >= 3'd3) begin
                    partial = partial - 3'd3;
                    quotient[n] = 1'b1;
                end
            end
            divide3_low = {quotient, partial[1:0]};
        end
    endfunction

    reg         d_valid;
    reg  [4:0]  d_quotient_high;
    reg  [1:0]  d_partial;
    reg  [5:0]  d_low_bits;
    reg  [9:0]  d_cell;
    reg         d_start;
    reg         d_first;
    reg         d_done;
    reg  [1:0]  d_num;

    wire [6:0]  divide_high = divide3(q_address[12:6]);
    wire [7:0]  divide_low = divide3_low(d_partial, d_low_bits);

    reg         c_valid;
    reg  [10:0] c_word;
    reg  [1:0]  c_lane;
    reg  [9:0]  c_cell;
    reg         c_start;
    reg         c_first;
    reg         c_done;
    reg  [1:0]  c_num;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            d_valid         <= 1'b0;
            d_quotient_high <= 5'd0;
            d_partial       <= 2'd0;
            d_low_bits      <= 6'd0;
            d_cell          <= 10'd0;
            d_start         <= 1'b0;
            d_first         <= 1'b0;
            d_done          <= 1'b0;
            d_num           <= 2'd0;
            c_valid         <= 1'b0;
            c_word          <= 11'd0;
            c_lane          <= 2'd0;
            c_cell          <= 10'd0;
            c_start         <= 1'b0;
            c_first         <= 1'b0;
            c_done          <= 1'b0;
            c_num           <= 2'd0;
        end else begin
            d_valid <= q_valid;
            d_start <= q_start;
            d_first <= q_first;
            d_done  <= q_done;
            d_num   <= q_num;
            if (q_valid) begin
                d_quotient_high <= divide_high[6:2];
                d_partial       <= divide_high[1:0];
                d_low_bits      <= q_address[5:0];
                d_cell          <= q_cell;
            end

            c_valid <= d_valid;
            c_start <= d_start;
            c_first <= d_first;
            c_done  <= d_done;
            c_num   <= d_num;
            if (d_valid) begin
                c_word <= {d_quotient_high, divide_low[7:2]};
                c_lane <= divide_low[1:0];
                c_cell <= d_cell;
            end
        end
    end

    // WORD ASSEMBLY
    // One action per cycle: write a full word, take the next cell, or close
    // the symbol. Cells arrive at least nine cycles apart, so the next one
    // always finds the previous one taken. The first word of a symbol that
    // does not start at lane 0 is held until the cyclic wrap completes it.
    // The store takes a word over three cycles, so writes leave at least
    // three cycles apart. A cell then waits for at most two writes, which
    // leaves it taken within six cycles.
    reg         cell_pending;
    reg  [10:0] cell_word;
    reg  [1:0]  cell_lane;
    reg  [9:0]  cell_data;
    reg         event_pending;
    reg         event_first;
    reg         event_done;
    reg  [1:0]  event_num;

    reg         word_valid;
    reg  [10:0] word_index;
    reg  [29:0] word_data;
    reg  [2:0]  word_mask;
    reg         word_first;         // first word of the symbol
    reg         held_valid;
    reg  [10:0] held_index;
    reg  [29:0] held_data;
    reg  [2:0]  held_mask;
    reg         symbol_fresh;       // no cell of the symbol taken yet
    reg         pw_valid_late;

    wire        store_ready = ~pw_valid & ~pw_valid_late;

    wire        word_full = word_valid & (word_mask == 3'b111);
    wire        held_match = held_valid & (held_index == cell_word);
    wire [29:0] base_data = held_match ? held_data : 30'd0;
    wire [2:0]  base_mask = held_match ? held_mask : 3'b000;
    wire [29:0] lane_data = (cell_lane == 2'd0) ? {20'd0, cell_data} :
                            (cell_lane == 2'd1) ? {10'd0, cell_data, 10'd0} :
                                                  {cell_data, 20'd0};
    wire [2:0]  lane_mask = (cell_lane == 2'd0) ? 3'b001 :
                            (cell_lane == 2'd1) ? 3'b010 : 3'b100;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cell_pending     <= 1'b0;
            cell_word        <= 11'd0;
            cell_lane        <= 2'd0;
            cell_data        <= 10'd0;
            event_pending    <= 1'b0;
            event_first      <= 1'b0;
            event_done       <= 1'b0;
            event_num        <= 2'd0;
            word_valid       <= 1'b0;
            word_index       <= 11'd0;
            word_data        <= 30'd0;
            word_mask        <= 3'b000;
            word_first       <= 1'b0;
            held_valid       <= 1'b0;
            held_index       <= 11'd0;
            held_data        <= 30'd0;
            held_mask        <= 3'b000;
            symbol_fresh     <= 1'b1;
            pw_valid         <= 1'b0;
            pw_valid_late    <= 1'b0;
            pw_word          <= 11'd0;
            pw_data          <= 30'd0;
            pw_symbol_start  <= 1'b0;
            pw_preamble_done <= 1'b0;
            pw_num_symbols   <= 2'd0;
        end else begin
            pw_valid         <= 1'b0;
            pw_valid_late    <= pw_valid;
            pw_symbol_start  <= 1'b0;
            pw_preamble_done <= 1'b0;

            if (c_valid) begin
                cell_pending <= 1'b1;
                cell_word    <= c_word;
                cell_lane    <= c_lane;
                cell_data    <= c_cell;
            end
            if (c_start | c_done) begin
                event_pending <= 1'b1;
                event_first   <= c_first;
                event_done    <= c_done;
                event_num     <= c_num;
            end

            if (word_full) begin
                if (store_ready) begin
                    pw_valid   <= 1'b1;
                    pw_word    <= word_index;
                    pw_data    <= word_data;
                    word_valid <= 1'b0;
                end
            end else if (cell_pending) begin
                if (word_valid & (word_index != cell_word)) begin
                    if (word_first & ~held_valid) begin
                        word_valid <= 1'b0;
                        held_valid <= 1'b1;
                        held_index <= word_index;
                        held_data  <= word_data;
                        held_mask  <= word_mask;
                    end else if (store_ready) begin
                        word_valid <= 1'b0;
                        pw_valid   <= 1'b1;
                        pw_word    <= word_index;
                        pw_data    <= word_data;
                    end
                end else begin
                    cell_pending <= 1'b0;
                    symbol_fresh <= 1'b0;
                    if (word_valid) begin
                        word_data <= word_data | lane_data;
                        word_mask <= word_mask | lane_mask;
                    end else begin
                        word_valid <= 1'b1;
                        word_index <= cell_word;
                        word_data  <= base_data | lane_data;
                        word_mask  <= base_mask | lane_mask;
                        word_first <= symbol_fresh;
                        if (held_match) begin
                            held_valid <= 1'b0;
                        end
                    end
                end
            end else if (event_pending) begin
                if (word_valid) begin
                    if (store_ready) begin
                        word_valid <= 1'b0;
                        pw_valid   <= 1'b1;
                        pw_word    <= word_index;
                        pw_data    <= word_data;
                    end
                end else if (held_valid) begin
                    if (store_ready) begin
                        held_valid <= 1'b0;
                        pw_valid   <= 1'b1;
                        pw_word    <= held_index;
                        pw_data    <= held_data;
                    end
                end else begin
                    event_pending    <= 1'b0;
                    symbol_fresh     <= 1'b1;
                    pw_symbol_start  <= event_first;
                    pw_preamble_done <= event_done;
                    pw_num_symbols   <= event_num;
                end
            end
        end
    end

endmodule
