// Slice order: walks the linear or interleaved address sequence of one symbol.
module slice_order (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         init,          // restart the walk at index 0
    input  wire         interleaved,
    input  wire [1:0]   mode,          // 0: 1024, 1: 2048, 2: 4096
    input  wire [11:0]  count,

    input  wire         next,          // head position taken
    output reg          ready,         // head is a position below count
    output reg  [11:0]  addr,
    output reg  [12:0]  index,         // unfiltered index of the head, M once exhausted
    output reg          done
);

    localparam LOOKAHEAD = 8;

    // SEQUENCE STEP
    // R' shifts right with the new bit entering at bit r-1. R is R' with
    // its bits permuted, and the address is (i mod 2) * 2^r + R.
    // verilator lint_off UNUSEDSIGNAL
    function [10:0] step9;
        input [10:0] x;
        begin
            step9 = {2'b00, x[0] ^ x[4], x[8:1]};
        end
    endfunction

    function [10:0] step10;
        input [10:0] x;
        begin
            step10 = {1'b0, x[0] ^ x[3], x[9:1]};
        end
    endfunction
    // verilator lint_on UNUSEDSIGNAL

    function [10:0] step11;
        input [10:0] x;
        begin
            step11 = {x[0] ^ x[2], x[10:1]};
        end
    endfunction

    function [11:0] place;
        input [1:0]  size;          // 0: r = 9, 1: r = 10, 2: r = 11
        input        odd;
        input [10:0] x;
        begin
            case (size)
                2'd0:    place = {2'b00, odd, x[3], x[6], x[2], x[0], x[7], x[1], x[5], x[4], x[8]};
                2'd1:    place = {1'b0, odd, x[5], x[2], x[6], x[1], x[3], x[0], x[8], x[4], x[9], x[7]};
                default: place = {odd, x[6], x[3], x[0], x[9], x[4], x[2], x[1], x[8], x[5], x[10], x[7]};
            endcase
        end
    endfunction

    // STATE
    reg         walk_interleaved;
    reg  [1:0]  walk_mode;
    reg  [11:0] walk_count;
    reg         walk_even;          // interleaved with count <= 2^r
    reg  [12:0] position;           // unfiltered index i of the head
    reg  [10:0] state;              // R' of the head, or R'_2 while i < 2
    reg  [11:0] left;               // positions still to be taken
    reg         one_left;

    wire [12:0] size_last = (walk_mode == 2'd0) ? 13'd1023 : (walk_mode == 2'd1) ? 13'd2047 : 13'd4095;
    wire        last_take = next & ready & one_left;
    wire [11:0] half_size = (mode == 2'd0) ? 12'd512 : (mode == 2'd1) ? 12'd1024 : 12'd2048;

    // LOOKAHEAD
    // The candidates i+1 .. i+8 are formed side by side, so one cycle moves
    // the head over up to eight positions that the count filters out. With
    // count <= 2^r every odd position lies above the count, and the walk
    // then steps over even positions only (i+2 .. i+16).
    reg  [10:0] chain_state [1:2*LOOKAHEAD];
    reg  [10:0] ahead_state [1:LOOKAHEAD];
    reg  [11:0] ahead_addr  [1:LOOKAHEAD];
    reg  [12:0] ahead_position [1:LOOKAHEAD];
    reg  [LOOKAHEAD:1] ahead_ok;
    reg  [10:0] chain9;
    reg  [10:0] chain10;
    reg  [10:0] chain11;
    integer     step;

    always @(*) begin
        chain9 = state;
        chain10 = state;
        chain11 = state;
        for (step = 1; step <= 2 * LOOKAHEAD; step = step + 1) begin
            chain9 = step9(chain9);
            chain10 = step10(chain10);
            chain11 = step11(chain11);
            chain_state[step] = (walk_mode == 2'd0) ? chain9 : (walk_mode == 2'd1) ? chain10 : chain11;
        end
        for (step = 1; step <= LOOKAHEAD; step = step + 1) begin
            if (walk_even) begin
                ahead_state[step] = chain_state[2 * step];
                ahead_position[step] = position + 2 * step[12:0];
                ahead_addr[step] = place(walk_mode, position[0], ahead_state[step]);
            end else begin
                ahead_state[step] = chain_state[step];
                ahead_position[step] = position + step[12:0];
                ahead_addr[step] = place(walk_mode, position[0] ^ step[0], ahead_state[step]);
            end
            ahead_ok[step] = (ahead_addr[step] < walk_count);
        end
    end

    reg  [12:0] jump_position;
    reg  [10:0] jump_state;
    reg  [11:0] jump_addr;
    reg         jump_ok;
    reg         seen;
    reg         chosen;
    integer     pick;

    always @(*) begin
        jump_ok = |ahead_ok;
        jump_position = jump_ok ? 13'd0 : ahead_position[LOOKAHEAD];
        jump_state = jump_ok ? 11'd0 : ahead_state[LOOKAHEAD];
        jump_addr = jump_ok ? 12'd0 : ahead_addr[LOOKAHEAD];
        seen = 1'b0;
        for (pick = 1; pick <= LOOKAHEAD; pick = pick + 1) begin
            chosen = ahead_ok[pick] & ~seen;
            seen = seen | ahead_ok[pick];
            jump_position = jump_position | ({13{chosen}} & ahead_position[pick]);
            jump_state = jump_state | ({11{chosen}} & ahead_state[pick]);
            jump_addr = jump_addr | ({12{chosen}} & ahead_addr[pick]);
        end
    end

    // The first three positions hold R' = 0, 0, 1, so the walk steps singly
    // until i = 2 and only then looks ahead along the register sequence.
    wire [12:0] single_position = position + 13'd1;
    wire [11:0] single_addr = !walk_interleaved ? single_position[11:0] :
                              place(walk_mode, single_position[0], single_position[1] ? state : 11'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            walk_interleaved <= 1'b0;
            walk_mode        <= 2'd0;
            walk_count       <= 12'd0;
            walk_even        <= 1'b0;
            position         <= 13'd0;
            state            <= 11'd1;
            left             <= 12'd0;
            one_left         <= 1'b0;
            ready            <= 1'b0;
            addr             <= 12'd0;
            index            <= 13'd0;
            done             <= 1'b1;
        end else if (init) begin
            walk_interleaved <= interleaved;
            walk_mode        <= mode;
            walk_count       <= count;
            walk_even        <= interleaved & (count <= half_size);
            position         <= 13'd0;
            state            <= 11'd1;
            left             <= count;
            one_left         <= (count == 12'd1);
            ready            <= (count != 12'd0);
            addr             <= 12'd0;
            index            <= 13'd0;
            done             <= (count == 12'd0);
        end else if (!done) begin
            if (next & ready) begin
                left     <= left - 12'd1;
                one_left <= (left == 12'd2);
            end
            if (last_take | (~ready & (position >= size_last))) begin
                ready <= 1'b0;
                done  <= 1'b1;
                index <= size_last + 13'd1;
            end else if (next | ~ready) begin
                if (!walk_interleaved | (position < 13'd2)) begin
                    position <= single_position;
                    index    <= single_position;
                    addr     <= single_addr;
                    ready    <= (single_addr < walk_count);
                end else begin
                    position <= jump_position;
                    index    <= jump_position;
                    state    <= jump_state;
                    addr     <= jump_addr;
                    ready    <= jump_ok;
                end
            end
        end
    end

endmodule
