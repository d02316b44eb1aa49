// Control and status registers, accessed from the ring node by a four-phase handshake.
module reg_bank (
    input  wire        clk,
    input  wire        rst_n,

    // ring node handshake
    input  wire        req,            // clk_ring domain
    input  wire [7:0]  hold_addr,      // stable while req is high
    input  wire [7:0]  hold_wdata,
    input  wire        hold_write,
    output reg         ack,
    output reg  [7:0]  rdata,

    // configuration
    output reg         cfg_run,
    output wire [15:0] cfg_window_start,
    output reg  [7:0]  cfg_sel_slice,
    output reg  [7:0]  cfg_sel_plp,

    // parser tables and counters
    output reg  [7:0]  tbl_select,
    output reg         tbl_load,
    input  wire [55:0] tbl_data,
    input  wire        l1_valid,
    input  wire [7:0]  l1_change_counter,
    input  wire [3:0]  num_dslice,
    input  wire [5:0]  num_plp,
    input  wire [4:0]  num_notch,
    input  wire [7:0]  l1_count,

    // status events
    input  wire        st_l1_fec_error,
    input  wire        st_l1_unsupported,
    input  wire        st_slice_overrun,
    input  wire        st_header_error,
    input  wire        st_set_missing,
    input  wire        st_set_changed,

    // state
    input  wire        set_valid,
    input  wire        tracker_locked,
    input  wire        tdi_up,
    input  wire        fec_up,
    input  wire        dmp_up,
    input  wire        hdr_done
);

    localparam [7:0] ADDR_ID           = 8'h00;
    localparam [7:0] ADDR_VERSION      = 8'h01;
    localparam [7:0] ADDR_CONTROL      = 8'h02;
    localparam [7:0] ADDR_WINDOW_LO    = 8'h03;
    localparam [7:0] ADDR_WINDOW_HI    = 8'h04;
    localparam [7:0] ADDR_SEL_SLICE    = 8'h05;
    localparam [7:0] ADDR_SEL_PLP      = 8'h06;
    localparam [7:0] ADDR_STATUS       = 8'h07;
    localparam [7:0] ADDR_STATE        = 8'h08;
    localparam [7:0] ADDR_CHANGE_COUNT = 8'h09;
    localparam [7:0] ADDR_NUM_DSLICE   = 8'h0A;
    localparam [7:0] ADDR_NUM_PLP      = 8'h0B;
    localparam [7:0] ADDR_NUM_NOTCH    = 8'h0C;
    localparam [7:0] ADDR_HEADER_COUNT = 8'h0D;
    localparam [7:0] ADDR_L1_COUNT     = 8'h0E;
    localparam [7:0] ADDR_TABLE_SELECT = 8'h10;
    localparam [7:0] ADDR_TABLE_DATA0  = 8'h11;
    localparam [7:0] ADDR_TABLE_DATA1  = 8'h12;
    localparam [7:0] ADDR_TABLE_DATA2  = 8'h13;
    localparam [7:0] ADDR_TABLE_DATA3  = 8'h14;
    localparam [7:0] ADDR_TABLE_DATA4  = 8'h15;
    localparam [7:0] ADDR_TABLE_DATA5  = 8'h16;
    localparam [7:0] ADDR_TABLE_DATA6  = 8'h17;

    localparam [7:0] CHIP_ID      = 8'hC2;
    localparam [7:0] CHIP_VERSION = 8'h01;

    // REQUEST SYNCHRONIZER
    wire req_sync;

    sync_2ff #(.WIDTH(1)) u_req_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (req),
        .q     (req_sync)
    );

    // The hold registers are read only in the access cycle, when the
    // synchronized request has risen and they have been stable for two
    // cycles or more.
    wire access = req_sync && !ack;
    wire write  = access && hold_write;

    // STATUS BITS
    // Bit 4 (NOISE) has no flop in the base revision and reads 0.
    wire [5:0] status_set   = {st_set_changed, st_set_missing, st_header_error,
                               st_slice_overrun, st_l1_unsupported, st_l1_fec_error};
    wire [5:0] status_clear = {hold_wdata[6:5], hold_wdata[3:0]};
    wire       status_write = write && hold_addr == ADDR_STATUS;
    reg  [5:0] status;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status <= 6'd0;
        end else if (status_write) begin
            status <= (status & ~status_clear) | status_set;
        end else begin
            status <= status | status_set;
        end
    end

    // HEADER COUNT
    reg [7:0] header_count;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            header_count <= 8'd0;
        end else if (hdr_done) begin
            header_count <= header_count + 8'd1;
        end
    end

    // CONFIGURATION REGISTERS
    reg [7:0] window_start_lo;
    reg [7:0] window_start_hi;

    assign cfg_window_start = {window_start_hi, window_start_lo};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_run         <= 1'b0;
            window_start_lo <= 8'd0;
            window_start_hi <= 8'd0;
            cfg_sel_slice   <= 8'd0;
            cfg_sel_plp     <= 8'd0;
            tbl_select      <= 8'd0;
            tbl_load        <= 1'b0;
        end else begin
            tbl_load <= 1'b0;
            if (write) begin
                case (hold_addr)
                    ADDR_CONTROL:      cfg_run         <= hold_wdata[0];
                    ADDR_WINDOW_LO:    window_start_lo <= hold_wdata;
                    ADDR_WINDOW_HI:    window_start_hi <= hold_wdata;
                    ADDR_SEL_SLICE:    cfg_sel_slice   <= hold_wdata;
                    ADDR_SEL_PLP:      cfg_sel_plp     <= hold_wdata;
                    ADDR_TABLE_SELECT: begin
                        tbl_select <= hold_wdata;
                        tbl_load   <= 1'b1;
                    end
                    default: ;
                endcase
            end
        end
    end

    // READ MUX
    reg [7:0] read_value;

    always @(*) begin
        case (hold_addr)
            ADDR_ID:           read_value = CHIP_ID;
            ADDR_VERSION:      read_value = CHIP_VERSION;
            ADDR_CONTROL:      read_value = {7'd0, cfg_run};
            ADDR_WINDOW_LO:    read_value = window_start_lo;
            ADDR_WINDOW_HI:    read_value = window_start_hi;
            ADDR_SEL_SLICE:    read_value = cfg_sel_slice;
            ADDR_SEL_PLP:      read_value = cfg_sel_plp;
            ADDR_STATUS:       read_value = {1'b0, status[5:4], 1'b0, status[3:0]};
            ADDR_STATE:        read_value = {2'b00, dmp_up, fec_up, tdi_up, tracker_locked, set_valid, l1_valid};
            ADDR_CHANGE_COUNT: read_value = l1_change_counter;
            ADDR_NUM_DSLICE:   read_value = {4'd0, num_dslice};
            ADDR_NUM_PLP:      read_value = {2'd0, num_plp};
            ADDR_NUM_NOTCH:    read_value = {3'd0, num_notch};
            ADDR_HEADER_COUNT: read_value = header_count;
            ADDR_L1_COUNT:     read_value = l1_count;
            ADDR_TABLE_SELECT: read_value = tbl_select;
            ADDR_TABLE_DATA0:  read_value = tbl_data[7:0];
            ADDR_TABLE_DATA1:  read_value = tbl_data[15:8];
            ADDR_TABLE_DATA2:  read_value = tbl_data[23:16];
            ADDR_TABLE_DATA3:  read_value = tbl_data[31:24];
            ADDR_TABLE_DATA4:  read_value = tbl_data[39:32];
            ADDR_TABLE_DATA5:  read_value = tbl_data[47:40];
            ADDR_TABLE_DATA6:  read_value = tbl_data[55:48];
            default:           read_value = 8'd0;
        endcase
    end

    // HANDSHAKE
    // The read data has no reset. A core reset that cuts a handshake clears
    // the acknowledge at once, while the ring node may still see it high
    // through its synchronizer for two clk_ring edges and take the read data
    // then; the data keeps the value read in the access. It changes only in
    // the next access, which starts no sooner than four clk_core edges after
    // the core reset ends.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ack <= 1'b0;
        end else if (access) begin
            ack <= 1'b1;
        end else if (!req_sync) begin
            ack <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (access) begin
            rdata <= read_value;
        end
    end

endmodule
