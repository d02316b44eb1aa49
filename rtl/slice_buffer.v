// Slice buffer: in-place frequency de-interleaving store of the wanted data slice.
module slice_buffer (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         sb_end,
    input  wire         sb_take,
    input  wire         sb_start,
    input  wire [11:0]  sb_count,
    input  wire [1:0]   sb_mode,
    input  wire         sb_frame_start,
    input  wire         sb_set_start,
    input  wire         sb_valid,
    input  wire [31:0]  sb_cell,
    input  wire         sb_noise,
    output wire [1:0]   sb_marks_ahead,  // set-marked symbols not yet handed to the read queue

    input  wire         tdi_up,
    input  wire         tdi_out_credit,
    output reg          tdi_out_valid,
    output reg  [31:0]  tdi_out_cell,
    output reg          tdi_out_symbol_start,
    output reg          tdi_out_frame_start,
    output reg          tdi_out_set_start,
    output reg          tdi_out_bad,

    output reg          st_slice_overrun
);

    // INPUT REGISTER
    reg         credit_in;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            credit_in <= 1'b0;
        end else begin
            credit_in <= tdi_out_credit;
        end
    end

    // WRITER INPUT
    // A cell waits here until the write walk reaches its position. The
    // mapper's symbol token waits until the cell before it is written.
    reg         cell_valid;
    reg  [31:0] cell_bytes;         // shifts out a byte per cycle to the channels
    reg  [3:0]  bytes_left;         // one bit per byte still to cross
    // verilator lint_off UNUSEDSIGNAL
    (* keep *) reg cell_noise;      // ingress-noise flag for the ECO revision, read by nothing here
    // verilator lint_on UNUSEDSIGNAL
    reg         token_valid;
    reg         token_end;
    reg         token_take;
    reg         token_start;
    reg  [11:0] token_count;
    reg  [1:0]  token_mode;
    reg         token_frame_start;
    reg         token_set_start;

    // WRITER STATE
    reg         write_active;
    reg         write_interleaved;
    reg  [11:0] write_count;
    reg  [1:0]  write_mode;
    reg         write_frame_start;
    reg         write_set_start;
    reg         parity;
    reg         write_bad;       // a cell of this symbol was lost

    wire        write_ready;
    wire [11:0] write_addr;
    wire [12:0] write_index;
    wire        write_done;

    wire        lane_shift = bytes_left[0];
    wire        write_fire = cell_valid & write_active & write_ready;
    wire        cell_stale = cell_valid & (~write_active | write_done);
    wire        overflow_cell = sb_valid & cell_valid & ~write_fire & ~cell_stale;
    wire        token_fire = token_valid & (~cell_valid | cell_stale);
    wire        take_fire = token_fire & token_take;
    wire        start_fire = token_fire & token_start;
    wire        push = write_active & (write_done | (token_fire & token_end));
    wire        start_interleaved = ~take_fire & parity;

    assign sb_marks_ahead = {1'b0, token_valid & token_start & token_set_start} + {1'b0, write_active & write_set_start};

    slice_order u_write_order (
        .clk         (clk),
        .rst_n       (rst_n),
        .init        (start_fire),
        .interleaved (start_interleaved),
        .mode        (token_mode),
        .count       (token_count),
        .next        (write_fire),
        .ready       (write_ready),
        .addr        (write_addr),
        .index       (write_index),
        .done        (write_done)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cell_valid        <= 1'b0;
            cell_bytes        <= 32'd0;
            bytes_left        <= 4'd0;
            cell_noise        <= 1'b0;
            token_valid       <= 1'b0;
            token_end         <= 1'b0;
            token_take        <= 1'b0;
            token_start       <= 1'b0;
            token_count       <= 12'd0;
            token_mode        <= 2'd0;
            token_frame_start <= 1'b0;
            token_set_start   <= 1'b0;
            write_active      <= 1'b0;
            write_interleaved <= 1'b0;
            write_count       <= 12'd0;
            write_mode        <= 2'd0;
            write_frame_start <= 1'b0;
            write_set_start   <= 1'b0;
            parity            <= 1'b0;
            write_bad         <= 1'b0;
        end else begin
            if (write_fire | cell_stale) begin
                cell_valid <= 1'b0;
            end
            if (lane_shift) begin
                cell_bytes <= {8'd0, cell_bytes[31:8]};
                bytes_left <= {1'b0, bytes_left[3:1]};
            end
            if (sb_valid) begin
                cell_valid <= 1'b1;
                cell_bytes <= sb_cell;
                bytes_left <= 4'b1111;
                cell_noise <= sb_noise;
            end

            if (token_fire) begin
                token_valid <= 1'b0;
                token_end   <= 1'b0;
                token_take  <= 1'b0;
                token_start <= 1'b0;
            end
            if (sb_end | sb_take | sb_start) begin
                token_valid <= 1'b1;
                token_end   <= sb_end | (token_valid & ~token_fire & token_end);
                token_take  <= sb_take | (token_valid & ~token_fire & token_take);
                token_start <= sb_start;
                if (sb_start) begin
                    token_count       <= sb_count;
                    token_mode        <= sb_mode;
                    token_frame_start <= sb_frame_start;
                    token_set_start   <= sb_set_start;
                end
            end

            if (push) begin
                write_active <= 1'b0;
            end
            if (take_fire) begin
                parity <= 1'b0;
            end
            if (start_fire) begin
                write_active      <= 1'b1;
                write_interleaved <= start_interleaved;
                write_count       <= token_count;
                write_mode        <= token_mode;
                write_frame_start <= token_frame_start;
                write_set_start   <= token_set_start;
                parity            <= ~start_interleaved;
            end

            // A cell that arrives before the walk has placed the previous one overwrites it, so the
            // symbol leaves marked bad.
            if (start_fire) begin
                write_bad <= 1'b0;
            end else if (overflow_cell) begin
                write_bad <= 1'b1;
            end
        end
    end

    // WRITE ISSUE
    // The walk places a cell as soon as its position is free, but the macro
    // write waits until the last byte of the cell is on the lane, since the
    // macro takes the word from the channel register at the edge after. A
    // write thus issues up to three cycles after the walk places it, at the
    // latest in the cycle the next cell arrives, and reads retry against it
    // at the issue.
    reg         write_pending;
    reg  [11:0] pending_addr;

    wire        cell_sent = ~bytes_left[1];
    wire        write_issue = (write_fire | write_pending) & cell_sent;
    wire [11:0] issue_addr = write_pending ? pending_addr : write_addr;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pending <= 1'b0;
            pending_addr  <= 12'd0;
        end else begin
            write_pending <= (write_fire | write_pending) & ~cell_sent;
            if (write_fire) begin
                pending_addr <= write_addr;
            end
        end
    end

    // READ QUEUE
    // Finished symbols wait here while the reader is still on an older one.
    // A symbol is {count, read order, mode, frame start, set start, bad, zero}.
    localparam DESC = 19;
    localparam DEPTH = 4;

    reg  [DEPTH-1:0] queue_valid;   // entries 0 up, oldest first
    reg  [DESC-1:0]  queue_desc [0:DEPTH-1];

    reg              read_active;
    reg              read_zero;
    reg              read_bad;
    reg              read_first;
    reg              read_frame_start;
    reg              read_set_start;
    reg  [11:0]      read_count;
    reg  [11:0]      read_sent;
    reg  [7:0]       credits;

    wire             read_ready;
    wire [11:0]      read_addr;
    wire [12:0]      read_index;
    // verilator lint_off UNUSEDSIGNAL
    wire             read_done;     // the reader counts its own cells
    // verilator lint_on UNUSEDSIGNAL

    wire [DESC-1:0]  push_desc = {write_count, ~write_interleaved, write_mode,
                                  write_frame_start, write_set_start, write_bad | overflow_cell, 1'b0};
    wire             load = ~read_active & queue_valid[0] & tdi_up;
    wire [DESC-1:0]  load_desc = queue_desc[0];

    // OVERRUN CHECK
    // The write of symbol l+1 is checked against the reader of symbol l,
    // which is the newest queued symbol or, with the queue empty, the one
    // being read.
    wire [DEPTH-1:0] tail = queue_valid & ~(queue_valid >> 1);
    reg  [DESC-1:0]  tail_desc;
    integer          scan;

    always @(*) begin
        tail_desc = {DESC{1'b0}};
        for (scan = 0; scan < DEPTH; scan = scan + 1) begin
            tail_desc = tail_desc | ({DESC{tail[scan]}} & queue_desc[scan]);
        end
    end

    wire             tail_zero = tail_desc[0];
    wire [11:0]      tail_count = tail_desc[DESC-1:DESC-12];
    wire             check_queue = queue_valid[0] & ~tail_zero;
    wire             check_reader = ~queue_valid[0] & read_active & ~read_zero;
    wire             queue_clash = check_queue & (write_addr < tail_count);
    wire             reader_clash = check_reader & (write_index >= read_index) & (write_addr < read_count);
    wire             overrun_write = write_fire & (queue_clash | reader_clash);
    wire             queue_full = queue_valid[DEPTH-1] & ~load;
    wire             overrun = overrun_write | (push & tdi_up & queue_full) | overflow_cell;

    // READ ISSUE
    wire             read_want = read_active & (credits != 8'd0) &
                                 (read_zero ? (read_sent != read_count) : read_ready);
    wire [1:0]       write_group = issue_addr[11:10];
    wire [1:0]       read_group = read_addr[11:10];
    wire             read_blocked = ~read_zero & write_issue & (write_group == read_group);
    wire             read_fire = read_want & ~read_blocked;
    wire             read_last = read_fire & (read_sent + 12'd1 == read_count);

    slice_order u_read_order (
        .clk         (clk),
        .rst_n       (rst_n),
        .init        (load),
        .interleaved (load_desc[DESC-13]),
        .mode        (load_desc[DESC-14:DESC-15]),
        .count       (load_desc[DESC-1:DESC-12]),
        .next        (read_fire & ~read_zero),
        .ready       (read_ready),
        .addr        (read_addr),
        .index       (read_index),
        .done        (read_done)
    );

    reg  [DEPTH-1:0] next_valid;
    reg  [DESC-1:0]  next_desc [0:DEPTH-1];
    reg              pushed;
    integer          entry;
    integer          slot;

    always @(*) begin
        next_valid = queue_valid;
        for (entry = 0; entry < DEPTH; entry = entry + 1) begin
            next_desc[entry] = queue_desc[entry];
            if (overrun_write & queue_clash & tail[entry]) begin
                next_desc[entry][1] = 1'b1;
            end
        end

        if (load) begin
            next_valid = next_valid >> 1;
            for (entry = 0; entry < DEPTH - 1; entry = entry + 1) begin
                next_desc[entry] = next_desc[entry + 1];
            end
        end

        // A symbol finished with the queue full is lost
        pushed = 1'b0;
        for (entry = 0; entry < DEPTH; entry = entry + 1) begin
            if (push & ~pushed & ~next_valid[entry]) begin
                next_valid[entry] = 1'b1;
                next_desc[entry] = push_desc;
                pushed = 1'b1;
            end
        end

        if (take_fire) begin
            for (entry = 0; entry < DEPTH; entry = entry + 1) begin
                next_desc[entry][1:0] = 2'b11;
            end
        end

        if (!tdi_up) begin
            next_valid = {DEPTH{1'b0}};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_valid <= {DEPTH{1'b0}};
            for (slot = 0; slot < DEPTH; slot = slot + 1) begin
                queue_desc[slot] <= {DESC{1'b0}};
            end
        end else begin
            queue_valid <= next_valid;
            for (slot = 0; slot < DEPTH; slot = slot + 1) begin
                queue_desc[slot] <= next_desc[slot];
            end
        end
    end

    // READER
    wire             load_bad = load_desc[1] | (overrun_write & queue_clash & tail[0]);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_active      <= 1'b0;
            read_zero        <= 1'b0;
            read_bad         <= 1'b0;
            read_first       <= 1'b0;
            read_frame_start <= 1'b0;
            read_set_start   <= 1'b0;
            read_count       <= 12'd0;
            read_sent        <= 12'd0;
            credits          <= 8'd0;
        end else begin
            // A partner may grant as it raises peer-up, ahead of the synchronized
            // link, so the credit of a down cycle is kept.
            if (!tdi_up) begin
                credits <= {7'd0, credit_in};
            end else begin
                credits <= credits + {7'd0, credit_in} - {7'd0, read_fire};
            end

            if (load) begin
                read_active      <= (load_desc[DESC-1:DESC-12] != 12'd0);
                read_zero        <= load_desc[0] | take_fire;
                read_bad         <= load_bad | take_fire;
                read_first       <= 1'b1;
                read_frame_start <= load_desc[3];
                read_set_start   <= load_desc[2];
                read_count       <= load_desc[DESC-1:DESC-12];
                read_sent        <= 12'd0;
            end else begin
                if (read_fire) begin
                    read_sent  <= read_sent + 12'd1;
                    read_first <= 1'b0;
                end
                if (read_last) begin
                    read_active <= 1'b0;
                end
                if (overrun_write & reader_clash) begin
                    read_bad <= 1'b1;
                end
                if (take_fire) begin
                    read_zero <= 1'b1;
                    read_bad  <= 1'b1;
                end
            end

            if (!tdi_up) begin
                read_active <= 1'b0;
            end
        end
    end

    // CHANNEL WRITE REGISTERS
    // Every cell crosses into all four channels a byte at a time, so that
    // only eight data wires cross each mouth. The word stays put until the
    // next cell, at least nine cycles later.
    reg  [31:0]      wr_1t2t_data;
    reg  [31:0]      wr_1b2b_data;
    reg  [31:0]      wr_3b4b_data;
    reg  [31:0]      wr_5b_data;

    wire [7:0]       lane_byte = cell_bytes[7:0];

    always @(posedge clk) begin
        if (lane_shift) begin
            wr_1t2t_data <= {lane_byte, wr_1t2t_data[31:8]};
            wr_1b2b_data <= {lane_byte, wr_1b2b_data[31:8]};
            wr_3b4b_data <= {lane_byte, wr_3b4b_data[31:8]};
            wr_5b_data   <= {lane_byte, wr_5b_data[31:8]};
        end
    end

    // BANK ACCESS
    // One address register drives both macros of a pair, so a pair is one
    // bank and a write to either macro blocks a read of both.
    wire [2:0]       write_macro = issue_addr[11:9];
    wire [2:0]       read_macro = read_addr[11:9];
    wire             read_macro_fire = read_fire & ~read_zero;

    reg  [8:0]       bank_addr_1t;
    reg  [8:0]       bank_addr_1b;
    reg  [8:0]       bank_addr_3b;
    reg  [8:0]       bank_addr_5b;
    reg  [3:0]       bank_we;
    reg  [6:0]       bank_cs;
    reg  [6:0]       read_select;

    integer          macro;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_addr_1t  <= 9'd0;
            bank_addr_1b  <= 9'd0;
            bank_addr_3b  <= 9'd0;
            bank_addr_5b  <= 9'd0;
            bank_we       <= 4'd0;
            bank_cs       <= 7'd0;
            read_select   <= 7'd0;
        end else begin
            for (macro = 0; macro < 7; macro = macro + 1) begin
                bank_cs[macro] <= (write_issue & (write_macro == macro[2:0])) |
                                  (read_macro_fire & (read_macro == macro[2:0]));
                read_select[macro] <= read_macro_fire & (read_macro == macro[2:0]);
            end
            bank_we <= {4{write_issue}} & (4'b0001 << write_group);

            if (write_issue & (write_group == 2'd0)) begin
                bank_addr_1t <= issue_addr[8:0];
            end else if (read_macro_fire & (read_group == 2'd0)) begin
                bank_addr_1t <= read_addr[8:0];
            end
            if (write_issue & (write_group == 2'd1)) begin
                bank_addr_1b <= issue_addr[8:0];
            end else if (read_macro_fire & (read_group == 2'd1)) begin
                bank_addr_1b <= read_addr[8:0];
            end
            if (write_issue & (write_group == 2'd2)) begin
                bank_addr_3b <= issue_addr[8:0];
            end else if (read_macro_fire & (read_group == 2'd2)) begin
                bank_addr_3b <= read_addr[8:0];
            end
            if (write_issue & (write_group == 2'd3)) begin
                bank_addr_5b <= issue_addr[8:0];
            end else if (read_macro_fire & (read_group == 2'd3)) begin
                bank_addr_5b <= read_addr[8:0];
            end
        end
    end

    // MACROS
    wire [31:0]      rdata_1t;
    wire [31:0]      rdata_2t;
    wire [31:0]      rdata_1b;
    wire [31:0]      rdata_2b;
    wire [31:0]      rdata_3b;
    wire [31:0]      rdata_4b;
    wire [31:0]      rdata_5b;

    sram_512x32 u_sram_1t (
        .clk   (clk),
        .cs    (bank_cs[0]),
        .we    (bank_we[0]),
        .addr  (bank_addr_1t),
        .wdata (wr_1t2t_data),
        .rdata (rdata_1t)
    );

    sram_512x32 u_sram_2t (
        .clk   (clk),
        .cs    (bank_cs[1]),
        .we    (bank_we[0]),
        .addr  (bank_addr_1t),
        .wdata (wr_1t2t_data),
        .rdata (rdata_2t)
    );

    sram_512x32 u_sram_1b (
        .clk   (clk),
        .cs    (bank_cs[2]),
        .we    (bank_we[1]),
        .addr  (bank_addr_1b),
        .wdata (wr_1b2b_data),
        .rdata (rdata_1b)
    );

    sram_512x32 u_sram_2b (
        .clk   (clk),
        .cs    (bank_cs[3]),
        .we    (bank_we[1]),
        .addr  (bank_addr_1b),
        .wdata (wr_1b2b_data),
        .rdata (rdata_2b)
    );

    sram_512x32 u_sram_3b (
        .clk   (clk),
        .cs    (bank_cs[4]),
        .we    (bank_we[2]),
        .addr  (bank_addr_3b),
        .wdata (wr_3b4b_data),
        .rdata (rdata_3b)
    );

    sram_512x32 u_sram_4b (
        .clk   (clk),
        .cs    (bank_cs[5]),
        .we    (bank_we[2]),
        .addr  (bank_addr_3b),
        .wdata (wr_3b4b_data),
        .rdata (rdata_4b)
    );

    sram_512x32 u_sram_5b (
        .clk   (clk),
        .cs    (bank_cs[6]),
        .we    (bank_we[3]),
        .addr  (bank_addr_5b),
        .wdata (wr_5b_data),
        .rdata (rdata_5b)
    );

    // READ PIPELINE
    // Stage 0 sits beside the bank registers, the macro latches at edge 1,
    // the wrapper captures at edge 2, each pair's AND-OR register loads at
    // edge 3 in its channel and the output registers OR the four at edge 4.
    reg  [3:0]       pipe_valid;
    reg  [3:0]       pipe_first;
    reg  [3:0]       pipe_frame_start;
    reg  [3:0]       pipe_set_start;
    reg  [3:0]       pipe_bad;
    reg  [6:0]       select_1;
    reg  [6:0]       select_2;
    reg  [31:0]      merged_1t2t;     // each pair merges in its own channel
    reg  [31:0]      merged_1b2b;
    reg  [31:0]      merged_3b4b;
    reg  [31:0]      merged_5b;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pipe_valid       <= 4'd0;
            pipe_first       <= 4'd0;
            pipe_frame_start <= 4'd0;
            pipe_set_start   <= 4'd0;
            pipe_bad         <= 4'd0;
            select_1         <= 7'd0;
            select_2         <= 7'd0;
            merged_1t2t      <= 32'd0;
            merged_1b2b      <= 32'd0;
            merged_3b4b      <= 32'd0;
            merged_5b        <= 32'd0;
        end else begin
            pipe_valid       <= tdi_up ? {pipe_valid[2:0], read_fire} : 4'd0;
            pipe_first       <= {pipe_first[2:0], read_first};
            pipe_frame_start <= {pipe_frame_start[2:0], read_first & read_frame_start};
            pipe_set_start   <= {pipe_set_start[2:0], read_first & read_set_start};
            pipe_bad         <= {pipe_bad[2:0], read_bad | (overrun_write & reader_clash)};
            select_1         <= read_select;
            select_2         <= select_1;
            merged_1t2t      <= ({32{select_2[0]}} & rdata_1t) | ({32{select_2[1]}} & rdata_2t);
            merged_1b2b      <= ({32{select_2[2]}} & rdata_1b) | ({32{select_2[3]}} & rdata_2b);
            merged_3b4b      <= ({32{select_2[4]}} & rdata_3b) | ({32{select_2[5]}} & rdata_4b);
            merged_5b        <= {32{select_2[6]}} & rdata_5b;
        end
    end

    // OUTPUTS
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tdi_out_valid        <= 1'b0;
            tdi_out_cell         <= 32'd0;
            tdi_out_symbol_start <= 1'b0;
            tdi_out_frame_start  <= 1'b0;
            tdi_out_set_start    <= 1'b0;
            tdi_out_bad          <= 1'b0;
            st_slice_overrun     <= 1'b0;
        end else begin
            tdi_out_valid    <= pipe_valid[3] & tdi_up;
            st_slice_overrun <= overrun;
            if (pipe_valid[3]) begin
                tdi_out_cell         <= merged_1t2t | merged_1b2b | merged_3b4b | merged_5b;
                tdi_out_symbol_start <= pipe_first[3];
                tdi_out_frame_start  <= pipe_frame_start[3];
                tdi_out_set_start    <= pipe_set_start[3];
                tdi_out_bad          <= pipe_bad[3];
            end
        end
    end

endmodule
