// L1 part 2 parser, signalling tables and active set.
module l1_parser (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // decoded L1 part 2 bytes
    input  wire         fec_up,
    input  wire         fec_bit_valid,
    input  wire [7:0]   fec_bit,
    input  wire         fec_bit_first,
    input  wire         fec_bit_last,
    input  wire         fec_bit_error,

    // selection from the register bank
    input  wire [7:0]   cfg_sel_slice,
    input  wire [7:0]   cfg_sel_plp,

    // active set delivery to the mapper
    output reg  [2:0]   set_op,
    output reg  [13:0]  set_word,
    input  wire         set_new,            // mapper: the checked set differs from the last one offered

    // register bank view
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [7:0]   tbl_select,         // bit 5 is reserved
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire         tbl_load,
    output reg  [55:0]  tbl_data,
    output reg          l1_valid,
    output reg  [7:0]   l1_change_counter,
    output reg  [3:0]   num_dslice,
    output reg  [5:0]   num_plp,
    output reg  [4:0]   num_notch,
    output reg  [7:0]   l1_count,

    // status
    output reg          st_l1_fec_error,
    output reg          st_l1_unsupported,
    output reg          st_set_missing,
    output reg          st_set_changed,
    output reg          set_valid
);

// PARSE STATES
localparam [2:0] P_SKIP  = 3'd0;
localparam [2:0] P_HEAD  = 3'd1;
localparam [2:0] P_SLICE = 3'd2;
localparam [2:0] P_PLP   = 3'd3;
localparam [2:0] P_NOTCH = 3'd4;
localparam [2:0] P_TAIL  = 3'd5;

// DERIVATION STATES
localparam [3:0] D_IDLE        = 4'd0;
localparam [3:0] D_SLICE_READ  = 4'd1;
localparam [3:0] D_SLICE_CHECK = 4'd2;
localparam [3:0] D_PLP_READ    = 4'd3;
localparam [3:0] D_PLP_CHECK   = 4'd4;
localparam [3:0] D_MODULO      = 4'd5;
localparam [3:0] D_WALK        = 4'd6;
localparam [3:0] D_SEND        = 4'd7;
localparam [3:0] D_CHECK       = 4'd8;

// SET DELIVERY OPERATIONS
localparam [2:0] SET_IDLE   = 3'd0;
localparam [2:0] SET_WORD   = 3'd1;
localparam [2:0] SET_CHECK  = 3'd2;
localparam [2:0] SET_CANCEL = 3'd3;
localparam [2:0] SET_DROP   = 3'd4;
localparam [2:0] SET_OFFER  = 3'd5;

localparam [11:0] BLOCK_CARRIERS = 12'd3408;

integer i;

// INPUT STAGE
reg       in_valid;
reg [7:0] in_byte;
reg       in_first;
reg       in_last;
reg       in_error;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        in_valid <= 1'b0;
        in_byte <= 8'd0;
        in_first <= 1'b0;
        in_last <= 1'b0;
        in_error <= 1'b0;
    end else begin
        in_valid <= fec_bit_valid;
        in_byte <= fec_bit;
        in_first <= fec_bit_first;
        in_last <= fec_bit_last;
        in_error <= fec_bit_error;
    end
end

// BYTE PARSER
reg  [2:0]  parse_state;
reg  [2:0]  byte_index;
reg  [39:0] record;
reg         block_bad;
reg  [2:0]  slice_index;
reg  [7:0]  plp_left;
reg  [5:0]  plp_total;
reg  [4:0]  notch_index;
reg         head_ok;
reg         block_gi;
reg  [9:0]  block_frame_length;
reg  [7:0]  block_change_counter;
reg  [3:0]  block_num_dslice;
reg  [4:0]  block_num_notch;
reg         commit;
reg         discard;
reg         entry_written;

wire       take       = in_valid && fec_up;
wire       starting   = take && in_first && !in_error;
wire       active     = starting || (take && !in_first && (parse_state != P_SKIP));
wire [2:0] cur_state  = starting ? P_HEAD : parse_state;
wire [2:0] cur_index  = starting ? 3'd0 : byte_index;

wire head_end  = active && (cur_state == P_HEAD) && (cur_index == 3'd7);
wire slice_end = active && (cur_state == P_SLICE) && (cur_index == 3'd5);
wire plp_end   = active && (cur_state == P_PLP) && (cur_index == 3'd3);
wire notch_end = active && (cur_state == P_NOTCH) && (cur_index == 3'd3);

// head fields
wire [1:0] head_gi         = record[23:22];
wire [9:0] head_frame      = {record[21:16], record[15:12]};
wire [7:0] head_counter    = {record[11:8], record[7:4]};
wire [3:0] head_num_dslice = record[3:0];
wire [4:0] head_num_notch  = in_byte[7:3];
wire       head_bad        = (head_num_dslice == 4'd0) || (head_num_dslice > 4'd8) || (head_num_notch > 5'd16) || head_gi[1];

// record entries
wire [47:0] slice_entry = {in_byte, record[15:0], record[31:16], record[39:32]};
wire [33:0] plp_entry   = {slice_index, in_byte[2:1], in_byte[5:3], record[0], in_byte[7:6], record[1], record[15:8], record[7:2], record[23:16]};
wire [27:0] notch_entry = {record[7:0], in_byte[7:4], record[23:8]};

wire [8:0] plp_sum      = {3'd0, plp_total} + {1'b0, in_byte};
wire       plp_overflow = plp_sum > 9'd32;
wire       more_slices  = ({1'b0, slice_index} + 4'd1) < block_num_dslice;

reg  [2:0] next_state;
reg        next_bad;

always @(*) begin
    next_state = cur_state;
    next_bad = starting ? 1'b0 : block_bad;
    if (head_end) begin
        next_state = head_bad ? P_TAIL : P_SLICE;
        next_bad = head_bad;
    end
    if (slice_end) begin
        if (plp_overflow) begin
            next_state = P_TAIL;
            next_bad = 1'b1;
        end else if (in_byte != 8'd0) begin
            next_state = P_PLP;
        end else if (more_slices) begin
            next_state = P_SLICE;
        end else if (block_num_notch != 5'd0) begin
            next_state = P_NOTCH;
        end else begin
            next_state = P_TAIL;
        end
    end
    if (plp_end && (plp_left == 8'd1)) begin
        if (more_slices)
            next_state = P_SLICE;
        else if (block_num_notch != 5'd0)
            next_state = P_NOTCH;
        else
            next_state = P_TAIL;
    end
    if (notch_end && ((notch_index + 5'd1) == block_num_notch))
        next_state = P_TAIL;
end

wire block_good  = (next_state == P_TAIL) && !next_bad;
wire head_passed = head_end ? !head_bad : (head_ok && !starting);
wire table_write = slice_end || plp_end || notch_end;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        parse_state <= P_SKIP;
        byte_index <= 3'd0;
        record <= 40'd0;
        block_bad <= 1'b0;
        head_ok <= 1'b0;
        slice_index <= 3'd0;
        plp_left <= 8'd0;
        plp_total <= 6'd0;
        notch_index <= 5'd0;
        block_gi <= 1'b0;
        block_frame_length <= 10'd0;
        block_change_counter <= 8'd0;
        block_num_dslice <= 4'd0;
        block_num_notch <= 5'd0;
        commit <= 1'b0;
        discard <= 1'b0;
        entry_written <= 1'b0;
        st_l1_fec_error <= 1'b0;
        st_l1_unsupported <= 1'b0;
    end else begin
        commit <= 1'b0;
        discard <= 1'b0;
        entry_written <= table_write;
        st_l1_fec_error <= take && in_first && in_error;
        st_l1_unsupported <= 1'b0;

        if (!fec_up) begin
            parse_state <= P_SKIP;
        end else if (take && in_first && in_error) begin
            parse_state <= P_SKIP;
        end else if (active) begin
            record <= {record[31:0], in_byte};
            block_bad <= next_bad;
            head_ok <= head_passed;
            if (head_end || slice_end || plp_end || notch_end)
                byte_index <= 3'd0;
            else
                byte_index <= cur_index + 3'd1;

            if (head_end) begin
                block_gi <= head_gi[0];
                block_frame_length <= head_frame;
                block_change_counter <= head_counter;
                block_num_dslice <= head_num_dslice;
                block_num_notch <= head_num_notch;
                slice_index <= 3'd0;
                plp_total <= 6'd0;
                notch_index <= 5'd0;
            end
            if (slice_end)
                plp_left <= in_byte;
            if ((slice_end && (in_byte == 8'd0)) || (plp_end && (plp_left == 8'd1)))
                slice_index <= slice_index + 3'd1;
            if (plp_end) begin
                plp_left <= plp_left - 8'd1;
                plp_total <= plp_total + 6'd1;
            end
            if (notch_end)
                notch_index <= notch_index + 5'd1;

            if (in_last) begin
                parse_state <= P_SKIP;
                commit <= block_good;
                discard <= !block_good && head_passed;
                st_l1_unsupported <= !block_good;
            end else begin
                parse_state <= next_state;
            end
        end
    end
end

// TABLES
// There is a single copy, so a block overwrites entries while it is parsed. L1_VALID is cleared at its
// first byte and the counts change only at commit.
wire [383:0]  slices;
wire [1087:0] plps;
wire [447:0]  notches;

// Every entry has its own clock gate in place of a load enable. Entries have no reset, because the
// counts clear at reset and every read past a count is masked, so an entry is seen only once written.
genvar g;
generate
    for (g = 0; g < 8; g = g + 1) begin : g_slice
        wire       entry_clk;
        reg [47:0] entry;
        clock_gate u_gate (
            .CLK  (clk),
            .GATE (slice_end && (slice_index == g)),
            .SCE  (scan_en),
            .GCLK (entry_clk)
        );
        always @(posedge entry_clk)
            entry <= slice_entry;
        assign slices[48*g +: 48] = entry;
    end
    for (g = 0; g < 32; g = g + 1) begin : g_plp
        wire       entry_clk;
        reg [33:0] entry;
        clock_gate u_gate (
            .CLK  (clk),
            .GATE (plp_end && (plp_total == g)),
            .SCE  (scan_en),
            .GCLK (entry_clk)
        );
        always @(posedge entry_clk)
            entry <= plp_entry;
        assign plps[34*g +: 34] = entry;
    end
    for (g = 0; g < 16; g = g + 1) begin : g_notch
        wire       entry_clk;
        reg [27:0] entry;
        clock_gate u_gate (
            .CLK  (clk),
            .GATE (notch_end && (notch_index == g)),
            .SCE  (scan_en),
            .GCLK (entry_clk)
        );
        always @(posedge entry_clk)
            entry <= notch_entry;
        assign notches[28*g +: 28] = entry;
    end
endgenerate

// BLOCK STATE
// A block that fails after its head may have overwritten entries, so its discard clears the counts and
// every snapshot reads zero until the next good block.
reg       gi;
reg [9:0] frame_length;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        gi <= 1'b0;
        frame_length <= 10'd0;
        l1_valid <= 1'b0;
        l1_change_counter <= 8'd0;
        num_dslice <= 4'd0;
        num_plp <= 6'd0;
        num_notch <= 5'd0;
        l1_count <= 8'd0;
    end else begin
        if (commit) begin
            gi <= block_gi;
            frame_length <= block_frame_length;
            l1_valid <= 1'b1;
            l1_change_counter <= block_change_counter;
            num_dslice <= block_num_dslice;
            num_plp <= plp_total;
            num_notch <= block_num_notch;
            l1_count <= l1_count + 8'd1;
        end
        if (discard) begin
            num_dslice <= 4'd0;
            num_plp <= 6'd0;
            num_notch <= 5'd0;
        end
        if (starting)
            l1_valid <= 1'b0;
    end
end

// TABLE READ PORT
// The ring snapshot, the set search and the set delivery share one read port, and the ring always wins it.
reg  [3:0]  derive_state;
reg  [4:0]  scan_index;
reg  [5:0]  send_index;
wire        scan_plps  = (derive_state == D_PLP_READ);
wire        sending    = (derive_state == D_SEND);
wire [1:0]  read_table = tbl_load ? tbl_select[7:6] : sending ? 2'd2 : {1'b0, scan_plps};
wire [4:0]  read_entry = tbl_load ? tbl_select[4:0] : sending ? {1'b0, send_index[4:1]} : scan_index;
wire [47:0] read_slice = slices[48*read_entry[2:0] +: 48];
wire [33:0] read_plp   = plps[34*read_entry +: 34];
wire [27:0] read_notch = notches[28*read_entry[3:0] +: 28];
reg  [55:0] read_data;
reg         ring_live;

always @(*) begin
    case (read_table)
        2'd0:    read_data = {8'd0, read_slice};
        2'd1:    read_data = {16'd0, read_plp[33:31], 6'd0, read_plp[30:0]};
        2'd2:    read_data = {28'd0, read_notch};
        default: read_data = 56'd0;
    endcase
end

// Entries past the count of the last good block read as zero. The set search stays within the counts.
always @(*) begin
    case (tbl_select[7:6])
        2'd0:    ring_live = tbl_select[4:0] < {1'b0, num_dslice};
        2'd1:    ring_live = {1'b0, tbl_select[4:0]} < num_plp;
        2'd2:    ring_live = tbl_select[4:0] < num_notch;
        default: ring_live = 1'b0;
    endcase
end

always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
        tbl_data <= 56'd0;
    else if (tbl_load)
        tbl_data <= ring_live ? read_data : 56'd0;
end

// SET SEARCH
// A table write or a discard stops the search, because the entries under it no longer belong to the
// committed block, and the set in use stays as it was. The stop is taken from registers, a cycle after
// the write, to keep the input byte off the search logic, so the decision is held off in that cycle too.
wire derive_stop = entry_written || discard;

reg  [7:0]  sel_slice;
reg  [7:0]  sel_plp;
reg  [39:0] scan_data;
reg  [2:0]  cand_slice;
reg  [15:0] cand_start;
reg  [15:0] cand_end;
reg  [13:0] cand_plp_start;
reg  [16:0] cand_width;
reg  [12:0] walk_left;
reg  [3:0]  modulo_step;
reg  [11:0] block_rem;
reg  [6:0]  pilot_rem;
reg  [15:0] walk_k;
reg  [11:0] walk_p;
reg  [6:0]  walk_m;
reg         hit_valid;
reg         hit_cp;
reg  [15:0] hit_notch;
reg  [3:0]  hit_pilot;
reg  [11:0] count0;
reg  [11:0] count1;
reg  [11:0] count2;
reg  [11:0] count3;
reg         streaming;          // words of the set sent since the last check or cancel
reg  [1:0]  reply_wait;

wire [5:0]  scan_next   = {1'b0, scan_index} + 6'd1;
wire        scan_last   = (derive_state == D_SLICE_CHECK) ? (scan_next >= {2'b00, num_dslice}) : (scan_next >= num_plp);
wire        slice_match = scan_data[7:0] == sel_slice;
wire        plp_match   = (scan_data[7:0] == sel_plp) && (scan_data[39:37] == cand_slice);
wire        cand_fits   = (cand_width != 17'd0) && !cand_width[16] && (cand_width[15:0] <= {4'd0, BLOCK_CARRIERS});

// start modulo 3408 and modulo 4*Dx, one bit per cycle
wire        modulo_bit   = cand_start[4'd15 - modulo_step];
wire [12:0] block_trial  = {block_rem, modulo_bit};
wire [12:0] block_less   = block_trial - {1'b0, BLOCK_CARRIERS};
wire [7:0]  pilot_period = gi ? 8'd48 : 8'd96;
wire [7:0]  pilot_trial  = {pilot_rem, modulo_bit};
wire [7:0]  pilot_less   = pilot_trial - pilot_period;
wire [11:0] block_next   = block_less[12] ? block_trial[11:0] : block_less[11:0];
wire [6:0]  pilot_next   = pilot_less[7] ? pilot_trial[6:0] : pilot_less[6:0];

// carrier classes
wire [6:0] pilot_spacing = gi ? 7'd12 : 7'd24;
wire       cp_hit = (walk_p == 12'd96) || (walk_p == 12'd216) || (walk_p == 12'd306) || (walk_p == 12'd390)
                 || (walk_p == 12'd450) || (walk_p == 12'd486) || (walk_p == 12'd780) || (walk_p == 12'd804)
                 || (walk_p == 12'd924) || (walk_p == 12'd1026) || (walk_p == 12'd1224) || (walk_p == 12'd1422);
reg [15:0] notch_hit;
reg [16:0] notch_offset;
reg [15:0] notch_live;

always @(*) begin
    for (i = 0; i < 16; i = i + 1) begin
        notch_offset = {1'b0, walk_k} - {1'b0, notches[28*i +: 16]};
        notch_hit[i] = !notch_offset[16] && (notch_offset[15:12] == 4'd0) && (notch_offset[11:0] < notches[28*i+16 +: 12]);
        notch_live[i] = i < num_notch;
    end
end

wire hit_other = hit_cp || |(hit_notch & notch_live);

// set words
// Words 0 to 31 are the halves of the notch entries, zero past the count, and words 32 to 40 the rest of the
// set, with PLP_ID last.
wire         send_live  = {1'b0, send_index[4:1]} < num_notch;
wire [27:0]  send_notch = send_live ? read_data[27:0] : 28'd0;
wire [13:0]  send_half  = send_index[0] ? send_notch[27:14] : send_notch[13:0];
wire [125:0] send_rest  = {6'd0, sel_plp, cand_plp_start, 2'd0, frame_length, num_notch, gi,
                           count3, count2, count1, count0, cand_end, cand_start};
reg  [13:0]  send_tail;

always @(*) begin
    case (send_index[3:0])
        4'd0:    send_tail = send_rest[13:0];
        4'd1:    send_tail = send_rest[27:14];
        4'd2:    send_tail = send_rest[41:28];
        4'd3:    send_tail = send_rest[55:42];
        4'd4:    send_tail = send_rest[69:56];
        4'd5:    send_tail = send_rest[83:70];
        4'd6:    send_tail = send_rest[97:84];
        4'd7:    send_tail = send_rest[111:98];
        default: send_tail = send_rest[125:112];
    endcase
end

wire [13:0] send_word = send_index[5] ? send_tail : send_half;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        derive_state <= D_IDLE;
        sel_slice <= 8'd0;
        sel_plp <= 8'd0;
        scan_index <= 5'd0;
        send_index <= 6'd0;
        scan_data <= 40'd0;
        cand_slice <= 3'd0;
        cand_start <= 16'd0;
        cand_end <= 16'd0;
        cand_plp_start <= 14'd0;
        cand_width <= 17'd0;
        walk_left <= 13'd0;
        modulo_step <= 4'd0;
        block_rem <= 12'd0;
        pilot_rem <= 7'd0;
        walk_k <= 16'd0;
        walk_p <= 12'd0;
        walk_m <= 7'd0;
        hit_valid <= 1'b0;
        hit_cp <= 1'b0;
        hit_notch <= 16'd0;
        hit_pilot <= 4'd0;
        count0 <= 12'd0;
        count1 <= 12'd0;
        count2 <= 12'd0;
        count3 <= 12'd0;
        streaming <= 1'b0;
        reply_wait <= 2'd0;
        set_op <= SET_IDLE;
        set_word <= 14'd0;
        set_valid <= 1'b0;
        st_set_missing <= 1'b0;
        st_set_changed <= 1'b0;
    end else begin
        set_op <= SET_IDLE;
        st_set_missing <= 1'b0;
        st_set_changed <= 1'b0;
        reply_wait <= {reply_wait[0], 1'b0};

        // The width follows the candidate slice, which is settled before the PLP search ends.
        cand_width <= {1'b0, cand_end} - {1'b0, cand_start};

        // carrier walk pipeline
        hit_valid <= (derive_state == D_WALK);
        hit_cp <= cp_hit;
        hit_notch <= notch_hit;
        hit_pilot[0] <= walk_m == 7'd0;
        hit_pilot[1] <= walk_m == pilot_spacing;
        hit_pilot[2] <= walk_m == {pilot_spacing[5:0], 1'b0};
        hit_pilot[3] <= walk_m == (pilot_spacing + {pilot_spacing[5:0], 1'b0});
        if (hit_valid) begin
            if (!hit_other && !hit_pilot[0])
                count0 <= count0 + 12'd1;
            if (!hit_other && !hit_pilot[1])
                count1 <= count1 + 12'd1;
            if (!hit_other && !hit_pilot[2])
                count2 <= count2 + 12'd1;
            if (!hit_other && !hit_pilot[3])
                count3 <= count3 + 12'd1;
        end

        // A delivery cut short leaves the mapper's shadow incomplete, so the mapper is told to drop it.
        if (commit || derive_stop) begin
            if (streaming)
                set_op <= SET_CANCEL;
            streaming <= 1'b0;
        end

        if (commit) begin
            sel_slice <= cfg_sel_slice;
            sel_plp <= cfg_sel_plp;
            scan_index <= 5'd0;
            derive_state <= D_SLICE_READ;
        end else if (derive_stop) begin
            derive_state <= D_IDLE;
        end else begin
            case (derive_state)
                D_SLICE_READ, D_PLP_READ: begin
                    if (!tbl_load) begin
                        scan_data <= read_data[39:0];
                        derive_state <= derive_state + 4'd1;
                    end
                end

                D_SLICE_CHECK: begin
                    if (slice_match) begin
                        cand_slice <= scan_index[2:0];
                        cand_start <= scan_data[23:8];
                        cand_end <= scan_data[39:24];
                        scan_index <= 5'd0;
                        derive_state <= (num_plp != 6'd0) ? D_PLP_READ : D_IDLE;
                    end else begin
                        scan_index <= scan_index + 5'd1;
                        derive_state <= scan_last ? D_IDLE : D_SLICE_READ;
                    end
                    if ((scan_last && !slice_match) || (slice_match && (num_plp == 6'd0))) begin
                        // A set that was in use and is now missing is offered as invalid, so the mapper stops at the next data symbol.
                        if (set_valid)
                            set_op <= SET_DROP;
                        set_valid <= 1'b0;
                        st_set_missing <= 1'b1;
                    end
                end

                D_PLP_CHECK: begin
                    if (plp_match) begin
                        cand_plp_start <= scan_data[21:8];
                        modulo_step <= 4'd0;
                        block_rem <= 12'd0;
                        pilot_rem <= 7'd0;
                        derive_state <= D_MODULO;
                    end else begin
                        scan_index <= scan_index + 5'd1;
                        derive_state <= scan_last ? D_IDLE : D_PLP_READ;
                        if (scan_last) begin
                            if (set_valid)
                                set_op <= SET_DROP;
                            set_valid <= 1'b0;
                            st_set_missing <= 1'b1;
                        end
                    end
                end

                D_MODULO: begin
                    modulo_step <= modulo_step + 4'd1;
                    block_rem <= block_next;
                    pilot_rem <= pilot_next;
                    if (modulo_step == 4'd0)
                        walk_left <= cand_width[12:0];
                    if (modulo_step == 4'd15) begin
                        walk_k <= cand_start;
                        walk_p <= block_next;
                        walk_m <= pilot_next;
                        count0 <= 12'd0;
                        count1 <= 12'd0;
                        count2 <= 12'd0;
                        count3 <= 12'd0;
                        derive_state <= cand_fits ? D_WALK : D_IDLE;
                        if (!cand_fits) begin
                            if (set_valid)
                                set_op <= SET_DROP;
                            set_valid <= 1'b0;
                            st_set_missing <= 1'b1;
                        end
                    end
                end

                // The counts settle two cycles after the walk, long before their words are sent.
                D_WALK: begin
                    walk_k <= walk_k + 16'd1;
                    walk_p <= (walk_p == BLOCK_CARRIERS - 12'd1) ? 12'd0 : walk_p + 12'd1;
                    walk_m <= (walk_m == pilot_period[6:0] - 7'd1) ? 7'd0 : walk_m + 7'd1;
                    walk_left <= walk_left - 13'd1;
                    if (walk_left == 13'd1) begin
                        send_index <= 6'd0;
                        derive_state <= D_SEND;
                    end
                end

                D_SEND: begin
                    if (!tbl_load) begin
                        set_op <= SET_WORD;
                        set_word <= send_word;
                        streaming <= 1'b1;
                        send_index <= send_index + 6'd1;
                        if (send_index == 6'd40)
                            derive_state <= D_CHECK;
                    end
                end

                D_CHECK: begin
                    set_op <= SET_CHECK;
                    streaming <= 1'b0;
                    reply_wait[0] <= 1'b1;
                    derive_state <= D_IDLE;
                end

                default: derive_state <= D_IDLE;
            endcase
        end

        // MAPPER REPLY
        // The mapper answers a check two cycles after it is sent. A new block cannot restart the search and
        // reach its first drop in that time, so the offer never meets another operation.
        if (reply_wait[1] && set_new) begin
            set_op <= SET_OFFER;
            set_word <= cand_plp_start;
            set_valid <= 1'b1;
            st_set_changed <= 1'b1;
        end
    end
end

endmodule
