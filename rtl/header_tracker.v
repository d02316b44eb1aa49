// Follows the FEC-frame headers of the selected slice and passes the selected PLP to the demapper.
module header_tracker (
    input  wire        clk,
    input  wire        rst_n,

    // link state from the top
    input  wire        tdi_up,
    input  wire        dmp_up,

    // time de-interleaver return link
    input  wire        tdi_in_valid,
    input  wire [31:0] tdi_in_cell,
    input  wire        tdi_in_frame_start,
    input  wire        tdi_in_set_start,
    output reg         tdi_in_credit,

    // demapper link
    input  wire        dmp_credit,
    output reg         dmp_valid,
    output reg  [31:0] dmp_cell,
    output reg         dmp_frame_start,
    output reg  [2:0]  dmp_mod,
    output reg  [2:0]  dmp_cod,
    output reg         dmp_fec_type,

    // set marks leaving the mapper, and those still in the slice buffer
    input  wire        mark_sent,
    input  wire [7:0]  mark_plp_id,
    input  wire [13:0] mark_plp_start,
    input  wire [1:0]  marks_ahead,

    // FEC-frame store of the decoder
    output reg         fh_clear,
    output reg         fh_valid,
    output reg  [4:0]  fh_index,
    output reg  [11:0] fh_re,
    output reg  [11:0] fh_im,
    input  wire        fh_done,
    input  wire [15:0] fh_msg,

    // status
    output reg         st_header_error,
    output reg         tracker_locked,
    output reg         hdr_done
);

    localparam [2:0] HUNT    = 3'd0;   // unlocked, waiting for a frame start
    localparam [2:0] SEEK    = 3'd1;   // counting cells up to PLP_START
    localparam [2:0] HEADER  = 3'd2;
    localparam [2:0] DECIDE  = 3'd3;   // header stored, waiting for the decoder
    localparam [2:0] PAYLOAD = 3'd4;

    // Payload cells of an FEC frame by PLP_FEC_TYPE and PLP_MOD.
    function [13:0] frame_cells;
        input       long_frame;
        input [2:0] modulation;
        begin
            case (modulation)
                3'd0:    frame_cells = long_frame ? 14'd16200 : 14'd4050;
                3'd1:    frame_cells = long_frame ? 14'd10800 : 14'd2700;
                3'd2:    frame_cells = long_frame ? 14'd8100 : 14'd2025;
                3'd3:    frame_cells = long_frame ? 14'd6480 : 14'd1620;
                default: frame_cells = long_frame ? 14'd5400 : 14'd1350;
            endcase
        end
    endfunction

    // INPUT STAGE
    reg        in_valid;
    reg [31:0] in_cell;
    reg        in_frame_start;
    reg        in_set_start;
    reg        in_dmp_credit;
    reg        tdi_link;   // link state of the previous cycle

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tdi_link <= 1'b0;
            in_valid <= 1'b0;
            in_cell <= 32'd0;
            in_frame_start <= 1'b0;
            in_set_start <= 1'b0;
            in_dmp_credit <= 1'b0;
        end else begin
            tdi_link <= tdi_up;
            in_valid <= tdi_in_valid;
            in_cell <= tdi_in_cell;
            in_frame_start <= tdi_in_frame_start;
            in_set_start <= tdi_in_set_start;
            in_dmp_credit <= dmp_credit;
        end
    end

    // ACTIVE SET
    // Every set mark that leaves the mapper queues the set it was mapped under,
    // and every mark that returns takes the oldest. While the tdi link is down the
    // marks in flight are lost, so all but the sets of the marks still ahead in
    // the slice buffer are taken at once. A fifth mark replaces the newest set.
    reg  [2:0]  waiting;         // sets queued, at most four
    reg  [87:0] queue;           // {PLP_ID, PLP_START} of each, oldest in [21:0]
    reg         set_valid;
    reg  [7:0]  set_plp_id;
    reg  [13:0] set_plp_start;
    reg  [21:0] taken_set;
    reg  [87:0] queue_next;

    wire        incoming = in_valid && tdi_link;
    wire        new_set = incoming && in_set_start;
    wire        take_offer = new_set && waiting != 3'd0;
    wire        marks_lost = !tdi_link && waiting > {1'b0, marks_ahead};
    wire [2:0]  taken = take_offer ? 3'd1 : marks_lost ? waiting - {1'b0, marks_ahead} : 3'd0;
    wire [2:0]  kept = waiting - taken;
    wire [13:0] offer_plp_start = queue[13:0];
    wire        use_valid = take_offer || set_valid;
    wire [13:0] use_plp_start = take_offer ? offer_plp_start : set_plp_start;

    always @(*) begin
        case (taken)
            3'd2:    taken_set = queue[43:22];
            3'd3:    taken_set = queue[65:44];
            3'd4:    taken_set = queue[87:66];
            default: taken_set = queue[21:0];
        endcase

        queue_next = queue >> (22 * taken);
        if (mark_sent) begin
            case (kept)
                3'd0:    queue_next[21:0] = {mark_plp_id, mark_plp_start};
                3'd1:    queue_next[43:22] = {mark_plp_id, mark_plp_start};
                3'd2:    queue_next[65:44] = {mark_plp_id, mark_plp_start};
                default: queue_next[87:66] = {mark_plp_id, mark_plp_start};
            endcase
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            waiting <= 3'd0;
            queue <= 88'd0;
            set_valid <= 1'b0;
            set_plp_id <= 8'd0;
            set_plp_start <= 14'd0;
        end else begin
            if (taken != 3'd0) begin
                set_valid <= 1'b1;
                set_plp_id <= taken_set[21:14];
                set_plp_start <= taken_set[13:0];
            end
            queue <= queue_next;
            waiting <= kept + {2'd0, mark_sent && kept != 3'd4};
        end
    end

    // CELL CLASS
    // A set mark unlocks the tracker on its own cell, and a frame start on that same
    // cell locks it again under the new set.
    reg  [2:0]  state;
    reg  [13:0] position;
    reg  [4:0]  header_index;
    reg  [13:0] payload_left;
    reg         frame_selected;
    reg         frame_first;
    reg  [2:0]  frame_mod;
    reg  [2:0]  frame_cod;
    reg         frame_long;

    wire [2:0]  cell_state = new_set ? HUNT : state;
    wire        frame_mark = incoming && in_frame_start && use_valid && (cell_state == HUNT || cell_state == SEEK);
    wire        seek_cell = frame_mark || (incoming && cell_state == SEEK);
    wire        start_zero = take_offer ? offer_plp_start == 14'd0 : set_plp_start == 14'd0;
    wire        seek_hit = position == set_plp_start;
    wire        header_first = frame_mark ? start_zero : seek_cell && seek_hit;
    wire        header_cell = header_first || (incoming && cell_state == HEADER);
    wire [4:0]  store_index = header_first ? 5'd0 : header_index;
    wire        payload_cell = incoming && cell_state == PAYLOAD;
    wire        send = payload_cell && frame_selected && dmp_up;

    // DECISION
    wire        decision = tdi_link && cell_state == DECIDE && fh_done;
    wire        header_bad = fh_msg[15] || fh_msg[11:9] > 3'd4;
    wire [13:0] frame_length = frame_cells(fh_msg[8], fh_msg[11:9]);
    wire        header_good = decision && !header_bad;
    wire        header_error = decision && header_bad;
    wire        selected = fh_msg[7:0] == set_plp_id && dmp_up;

    reg  [2:0]  state_next;

    always @(*) begin
        state_next = cell_state;
        if (!tdi_link)
            state_next = HUNT;
        else if (decision)
            state_next = header_bad ? HUNT : PAYLOAD;
        else if (header_first)
            state_next = HEADER;
        else if (seek_cell)
            state_next = SEEK;
        else if (header_cell && header_index == 5'd31)
            state_next = DECIDE;
        else if (payload_cell && payload_left == 14'd1)
            state_next = HEADER;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= HUNT;
            position <= 14'd0;
            header_index <= 5'd0;
            payload_left <= 14'd0;
            frame_selected <= 1'b0;
            frame_first <= 1'b0;
            frame_mod <= 3'd0;
            frame_cod <= 3'd0;
            frame_long <= 1'b0;
        end else begin
            state <= state_next;
            if (frame_mark)
                position <= 14'd1;
            else if (seek_cell)
                position <= position + 1'b1;
            if (header_first)
                header_index <= 5'd1;
            else if (header_cell)
                header_index <= header_index + 1'b1;
            else if (payload_cell && payload_left == 14'd1)
                header_index <= 5'd0;
            if (header_good) begin
                payload_left <= frame_length;
                frame_selected <= selected;
                frame_first <= 1'b1;
                frame_mod <= fh_msg[11:9];
                frame_cod <= fh_msg[14:12];
                frame_long <= fh_msg[8];
            end else begin
                if (payload_cell)
                    payload_left <= payload_left - 1'b1;
                if (send)
                    frame_first <= 1'b0;
                if (!dmp_up)
                    frame_selected <= 1'b0;
            end
        end
    end

    // HEADER STORE
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fh_clear <= 1'b0;
            fh_valid <= 1'b0;
            fh_index <= 5'd0;
            fh_re <= 12'd0;
            fh_im <= 12'd0;
        end else begin
            fh_clear <= header_cell && store_index == 5'd0;
            fh_valid <= header_cell;
            if (header_cell) begin
                fh_index <= store_index;
                fh_re <= in_cell[11:0];
                fh_im <= in_cell[23:12];
            end
        end
    end

    // DEMAPPER OUTPUT
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dmp_valid <= 1'b0;
            dmp_cell <= 32'd0;
            dmp_frame_start <= 1'b0;
            dmp_mod <= 3'd0;
            dmp_cod <= 3'd0;
            dmp_fec_type <= 1'b0;
        end else begin
            dmp_valid <= send;
            dmp_frame_start <= send && frame_first;
            if (send) begin
                dmp_cell <= in_cell;
                dmp_mod <= frame_mod;
                dmp_cod <= frame_cod;
                dmp_fec_type <= frame_long;
            end
        end
    end

    // TDI_IN CREDITS
    // Credits run ahead of the cells by at most eight. Counted credits stop at the end of
    // the next header, whose decision opens the following frame. Unlocked, every cell up
    // to the header after the next frame start is free to credit, because eight credits
    // never reach past its 32nd cell.
    reg  [3:0]  outstanding;
    reg         outstanding_full;
    reg         credit_free;
    reg  [13:0] pay_left;
    reg         pay_zero;
    reg         pay_reserve;
    reg  [14:0] free_left;
    reg         free_zero;
    reg         mark_pending;
    reg  [14:0] mark_reach;     // cells from the frame mark to the end of its header
    reg  [3:0]  mark_used;      // of those, credited by the frame mark
    reg  [7:0]  dmp_free;       // demapper credits not reserved
    reg         dmp_empty;
    reg  [3:0]  dmp_reserved;

    // The zero flags are kept beside their counters so that a credit decision waits on
    // no wide compare. A frame mark stops the credits for two cycles: the first notes
    // the new horizon and the credits already out, the second sets the count from them.
    wire        pay_open = !pay_zero && (!pay_reserve || !dmp_empty);
    wire        free_open = pay_zero && !free_zero;
    wire        issue = tdi_up && tdi_link && !outstanding_full && !frame_mark && (credit_free || pay_open || free_open);
    wire        counted = issue && !credit_free;
    wire        reserve = counted && !pay_zero && pay_reserve;
    wire        arrival = incoming && outstanding != 4'd0;
    wire        unlock = !tdi_link || header_error || (new_set && !frame_mark);
    wire [3:0]  outstanding_next = outstanding + {3'd0, issue} - {3'd0, arrival};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tdi_in_credit <= 1'b0;
            outstanding <= 4'd0;
            outstanding_full <= 1'b0;
        end else begin
            tdi_in_credit <= issue;
            if (!tdi_link) begin
                outstanding <= 4'd0;
                outstanding_full <= 1'b0;
            end else begin
                outstanding <= outstanding_next;
                outstanding_full <= outstanding_next == 4'd8;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            credit_free <= 1'b1;
            pay_left <= 14'd0;
            pay_zero <= 1'b1;
            free_left <= 15'd0;
            free_zero <= 1'b1;
            mark_pending <= 1'b0;
        end else if (unlock) begin
            credit_free <= 1'b1;
            pay_left <= 14'd0;
            pay_zero <= 1'b1;
            free_left <= 15'd0;
            free_zero <= 1'b1;
            mark_pending <= 1'b0;
        end else if (frame_mark) begin
            credit_free <= 1'b0;
            pay_left <= 14'd0;
            pay_zero <= 1'b1;
            free_left <= 15'd0;
            free_zero <= 1'b1;
            mark_pending <= 1'b1;
        end else if (mark_pending) begin
            free_left <= mark_reach - {11'd0, mark_used};
            free_zero <= 1'b0;
            mark_pending <= 1'b0;
        end else if (header_good) begin
            credit_free <= 1'b0;
            pay_left <= frame_length;
            pay_zero <= 1'b0;
            free_left <= 15'd32;
            free_zero <= 1'b0;
        end else if (counted && !pay_zero) begin
            pay_left <= pay_left - 1'b1;
            pay_zero <= pay_left == 14'd1;
        end else if (counted) begin
            free_left <= free_left - 1'b1;
            free_zero <= free_left == 15'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mark_reach <= 15'd0;
            mark_used <= 4'd0;
        end else if (frame_mark) begin
            mark_reach <= {1'b0, use_plp_start} + 15'd32;
            mark_used <= outstanding;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            pay_reserve <= 1'b0;
        else if (header_good)
            pay_reserve <= selected;
        else if (!dmp_up)
            pay_reserve <= 1'b0;
    end

    // DEMAPPER CREDITS
    // A selected payload cell is credited on tdi_in only against a reserved demapper
    // credit. Reservations go back to the free credits when their cells will not be sent.
    // The empty flag is formed from the current state and the late reserve alone, so that
    // no counter sum lies on the credit path.
    // While the link is down the pool holds the credit of that cycle instead of zero. A
    // partner may grant as it raises peer-up, which the synchronizer shows later, and it
    // grants nothing while its peer-up is low, so such a credit is always a new one.
    wire       release_reserved = !tdi_link || header_error || new_set;
    wire       credit_add = in_dmp_credit;
    wire       free_one = dmp_free == 8'd1;
    reg        dmp_empty_next;

    always @(*) begin
        if (release_reserved)
            dmp_empty_next = dmp_empty && dmp_reserved == 4'd0 && !credit_add;
        else if (credit_add && !reserve)
            dmp_empty_next = 1'b0;
        else if (reserve && !credit_add)
            dmp_empty_next = free_one;
        else
            dmp_empty_next = dmp_empty;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dmp_free <= 8'd0;
            dmp_reserved <= 4'd0;
            dmp_empty <= 1'b1;
        end else if (!dmp_up) begin
            dmp_free <= {7'd0, in_dmp_credit};
            dmp_reserved <= 4'd0;
            dmp_empty <= !in_dmp_credit;
        end else if (release_reserved) begin
            dmp_free <= dmp_free + {4'd0, dmp_reserved} + {7'd0, credit_add};
            dmp_reserved <= 4'd0;
            dmp_empty <= dmp_empty_next;
        end else begin
            dmp_free <= dmp_free + {7'd0, credit_add} - {7'd0, reserve};
            dmp_reserved <= dmp_reserved + {3'd0, reserve} - {3'd0, send};
            dmp_empty <= dmp_empty_next;
        end
    end

    // STATUS
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            st_header_error <= 1'b0;
            tracker_locked <= 1'b0;
            hdr_done <= 1'b0;
        end else begin
            st_header_error <= header_error;
            tracker_locked <= state_next != HUNT;
            hdr_done <= decision;
        end
    end

endmodule
