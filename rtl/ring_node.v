// Register ring node: repeats the ring and turns its own requests into register accesses.
module ring_node #(
    parameter [5:0] NODE_ID = 6'd1
) (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       core_rst_n,      // core reset port, asynchronous
    input  wire       test_mode,

    // ring
    input  wire [7:0] ring_in_data,
    input  wire       ring_in_frame,
    output reg  [7:0] ring_out_data,
    output reg        ring_out_frame,

    // register bank handshake
    output reg        req,
    input  wire       ack,
    output reg  [7:0] hold_addr,
    output reg  [7:0] hold_wdata,
    output reg        hold_write,
    input  wire [7:0] rdata
);

    localparam [1:0] OP_READ     = 2'd1;
    localparam [1:0] OP_WRITE    = 2'd2;
    localparam [1:0] OP_RESPONSE = 2'd3;

    localparam [2:0] TAG_PASS    = 3'd0;
    localparam [2:0] TAG_OP      = 3'd1;
    localparam [2:0] TAG_DATA    = 3'd2;
    localparam [2:0] TAG_RESULT  = 3'd3;
    localparam [2:0] TAG_REFUSED = 3'd4;
    localparam [2:0] TAG_BUSY    = 3'd5;

    localparam [2:0] POS_IDLE    = 3'd4;

    localparam [7:0] STATUS_DONE    = 8'h00;
    localparam [7:0] STATUS_REFUSED = 8'h01;
    localparam [7:0] STATUS_BUSY    = 8'h02;
    localparam [7:0] STATUS_TIMEOUT = 8'h03;

    // Checks on edges 1 to 5 after the request edge. A normal access takes
    // at most three core cycles (36.5 ns at 82.3 MHz) plus the two-flop
    // acknowledge synchronizer, so it is seen by the fourth check.
    localparam [2:0] WINDOW_CHECKS = 3'd5;

    // CORE RESET ON THE RING CLOCK
    // The core reset asserts asynchronously, so the ring-side copy from
    // reset_sync is passed through a second synchronizer before any ring
    // logic reads it.
    wire core_rst_ring_n;
    wire core_up;
    wire ack_sync;

    reset_sync u_core_reset_sync (
        .clk       (clk),
        .rst_n_in  (core_rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_ring_n)
    );

    sync_2ff #(.WIDTH(1)) u_core_up_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (core_rst_ring_n),
        .q     (core_up)
    );

    sync_2ff #(.WIDTH(1)) u_ack_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (ack),
        .q     (ack_sync)
    );

    // INPUT STAGE
    reg [7:0] in_data;
    reg       in_frame;
    reg [2:0] in_pos;                  // byte of the packet held in in_data

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_data  <= 8'd0;
            in_frame <= 1'b0;
            in_pos   <= POS_IDLE;
        end else begin
            in_data  <= ring_in_data;
            in_frame <= ring_in_frame;
            if (ring_in_frame) begin
                in_pos <= 3'd0;
            end else if (in_pos != POS_IDLE) begin
                in_pos <= in_pos + 3'd1;
            end
        end
    end

    // PACKET DECODE
    wire [1:0] in_op      = in_data[7:6];
    wire       in_request = (in_op == OP_READ || in_op == OP_WRITE) && in_data[5:0] == NODE_ID;

    reg       packet_match;
    reg       packet_write;
    reg [7:0] packet_addr;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            packet_match <= 1'b0;
            packet_write <= 1'b0;
            packet_addr  <= 8'd0;
        end else begin
            if (in_pos == 3'd0) begin
                packet_match <= in_request;
                packet_write <= in_op == OP_WRITE;
            end
            if (in_pos == 3'd1) begin
                packet_addr <= in_data;
            end
        end
    end

    // VERDICT
    // A request is raised only when the previous handshake is fully closed
    // and the acknowledge synchronizer has been refilled since the reset.
    reg  [1:0] primed;
    wire       ready    = primed[1] && !req && !ack_sync;
    wire       decide   = packet_match && in_pos == 3'd2;
    wire       start    = decide && core_up && ready;
    reg  [2:0] verdict_tag;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            primed      <= 2'b00;
            verdict_tag <= TAG_PASS;
        end else begin
            primed <= {primed[0], 1'b1};
            if (decide) begin
                if (!core_up) begin
                    verdict_tag <= TAG_REFUSED;
                end else if (!ready) begin
                    verdict_tag <= TAG_BUSY;
                end else begin
                    verdict_tag <= TAG_RESULT;
                end
            end else if (in_pos == 3'd3) begin
                verdict_tag <= TAG_PASS;
            end
        end
    end

    // HOLD REGISTERS
    // No reset: they load only while req and the synchronized ack are low.
    always @(posedge clk) begin
        if (start) begin
            hold_addr  <= packet_addr;
            hold_wdata <= in_data;
            hold_write <= packet_write;
        end
    end

    // HANDSHAKE AND WINDOW
    reg [2:0] window_left;
    reg       window_open;
    reg [7:0] result_status;
    reg [7:0] result_data;
    reg       result_use_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            req             <= 1'b0;
            window_left     <= 3'd0;
            window_open     <= 1'b0;
            result_status   <= STATUS_DONE;
            result_data     <= 8'd0;
            result_use_data <= 1'b0;
        end else if (start) begin
            req         <= 1'b1;
            window_left <= WINDOW_CHECKS;
            window_open <= 1'b1;
        end else if (req && ack_sync) begin
            req <= 1'b0;
            if (window_open) begin
                window_open     <= 1'b0;
                result_status   <= STATUS_DONE;
                result_data     <= rdata;
                result_use_data <= !hold_write;
            end
        end else if (window_open) begin
            if (window_left == 3'd1) begin
                window_open     <= 1'b0;
                result_status   <= STATUS_TIMEOUT;
                result_use_data <= 1'b0;
            end else begin
                window_left <= window_left - 3'd1;
            end
        end
    end

    // REPEAT LINE
    reg [7:0] line_data  [1:6];
    reg       line_frame [1:6];
    reg [2:0] line_tag   [1:6];
    reg [2:0] entry_tag;
    integer   stage;

    always @(*) begin
        entry_tag = TAG_PASS;
        if (in_pos == 3'd0 && in_request) begin
            entry_tag = TAG_OP;
        end else if (start) begin
            entry_tag = TAG_DATA;
        end else if (in_pos == 3'd3) begin
            entry_tag = verdict_tag;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (stage = 1; stage <= 6; stage = stage + 1) begin
                line_data[stage]  <= 8'd0;
                line_frame[stage] <= 1'b0;
                line_tag[stage]   <= TAG_PASS;
            end
        end else begin
            line_data[1]  <= in_data;
            line_frame[1] <= in_frame;
            line_tag[1]   <= entry_tag;
            for (stage = 2; stage <= 6; stage = stage + 1) begin
                line_data[stage]  <= line_data[stage-1];
                line_frame[stage] <= line_frame[stage-1];
                line_tag[stage]   <= line_tag[stage-1];
            end
        end
    end

    // OUTPUT STAGE
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ring_out_data  <= 8'd0;
            ring_out_frame <= 1'b0;
        end else begin
            ring_out_frame <= line_frame[6];
            case (line_tag[6])
                TAG_OP:      ring_out_data <= {OP_RESPONSE, line_data[6][5:0]};
                TAG_DATA:    ring_out_data <= result_use_data ? result_data : line_data[6];
                TAG_RESULT:  ring_out_data <= result_status;
                TAG_REFUSED: ring_out_data <= STATUS_REFUSED;
                TAG_BUSY:    ring_out_data <= STATUS_BUSY;
                default:     ring_out_data <= line_data[6];
            endcase
        end
    end

endmodule
