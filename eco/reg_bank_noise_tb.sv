`timescale 1ns/1ps
module reg_bank_noise_tb;
  localparam logic [7:0] ADDR_CONTROL = 8'h02;
  localparam logic [7:0] ADDR_STATUS = 8'h07;
  localparam int NOISE = 4;
  localparam int FEC_ERROR = 0;
  localparam int SWEEP = 5;              // set pulses up to this many cycles either side of the write
  localparam int ACK_LIMIT = 16;
  localparam int NO_PULSE = -1000;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;

  always #6.075 clk = ~clk;

  // DUT
  logic       req = 1'b0;
  logic [7:0] hold_addr = 8'd0;
  logic [7:0] hold_wdata = 8'd0;
  logic       hold_write = 1'b0;
  logic       st_noise = 1'b0;
  logic       st_l1_fec_error = 1'b0;
  wire        ack;
  wire  [7:0] rdata;
  wire        cfg_run;
  wire [15:0] cfg_window_start;
  wire  [7:0] cfg_sel_slice;
  wire  [7:0] cfg_sel_plp;
  wire  [7:0] tbl_select;
  wire        tbl_load;

  reg_bank dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .req               (req),
    .hold_addr         (hold_addr),
    .hold_wdata        (hold_wdata),
    .hold_write        (hold_write),
    .ack               (ack),
    .rdata             (rdata),
    .cfg_run           (cfg_run),
    .cfg_window_start  (cfg_window_start),
    .cfg_sel_slice     (cfg_sel_slice),
    .cfg_sel_plp       (cfg_sel_plp),
    .tbl_select        (tbl_select),
    .tbl_load          (tbl_load),
    .tbl_data          (56'd0),
    .l1_valid          (1'b0),
    .l1_change_counter (8'd0),
    .num_dslice        (4'd0),
    .num_plp           (6'd0),
    .num_notch         (5'd0),
    .l1_count          (8'd0),
    .st_l1_fec_error   (st_l1_fec_error),
    .st_l1_unsupported (1'b0),
    .st_slice_overrun  (1'b0),
    .st_header_error   (1'b0),
    .st_noise          (st_noise),
    .st_set_missing    (1'b0),
    .st_set_changed    (1'b0),
    .set_valid         (1'b0),
    .tracker_locked    (1'b0),
    .tdi_up            (1'b0),
    .fec_up            (1'b0),
    .dmp_up            (1'b0),
    .hdr_done          (1'b0)
  );

  // HELPERS
  // Inputs change 1 ns after a rising edge and are taken at the next one. The access edge of a
  // write is the edge at which ack rises.
  int    errors = 0;
  string case_name = "reset";
  int    latency = 0;                    // request raised to access edge, in edges
  int    checks = 0;

  function automatic void fail(input string text);
    errors++;
    $display("ERROR %0d [%s] cycle %0d: %s", errors, case_name, cycle, text);
  endfunction

  task automatic tick();
    @(posedge clk);
    #1;
    cycle++;
  endtask

  task automatic set_event(input int status_bit, input logic value);
    if (status_bit == NOISE) st_noise = value;
    else st_l1_fec_error = value;
  endtask

  // One four-phase access. Edge 0 is the first edge that sees req high. The event input is high
  // at edge pulse_edge alone (negative before req rises), and meets the write when pulse_edge
  // equals the access edge.
  task automatic access(input logic write, input logic [7:0] addr, input logic [7:0] wdata,
                        input int status_bit, input int pulse_edge, output logic [7:0] data,
                        output int ack_edge);
    bit pulsed = (pulse_edge != NO_PULSE);
    int edge_count = (pulsed && pulse_edge < 0) ? pulse_edge : 0;
    hold_write = write;
    hold_addr = addr;
    hold_wdata = wdata;
    ack_edge = -1;
    while (ack_edge < 0 && edge_count <= ACK_LIMIT) begin
      req = (edge_count >= 0);
      if (pulsed) set_event(status_bit, edge_count == pulse_edge);
      tick();
      if (ack === 1'b1) ack_edge = edge_count;
      edge_count++;
    end
    data = rdata;
    while (pulsed && edge_count <= pulse_edge) begin
      set_event(status_bit, edge_count == pulse_edge);
      tick();
      edge_count++;
    end
    if (pulsed) set_event(status_bit, 1'b0);
    req = 1'b0;
    if (ack_edge < 0) begin
      fail($sformatf("no ack within %0d edges", ACK_LIMIT));
      return;
    end
    for (int k = 0; k < ACK_LIMIT && ack !== 1'b0; k++) tick();
    if (ack !== 1'b0) fail("ack stays high after req falls");
    tick();
  endtask

  task automatic write_status(input logic [7:0] wdata);
    logic [7:0] data;
    int         ack_edge;
    access(1'b1, ADDR_STATUS, wdata, NOISE, NO_PULSE, data, ack_edge);
  endtask

  task automatic pulse(input int status_bit);
    set_event(status_bit, 1'b1);
    tick();
    set_event(status_bit, 1'b0);
    tick();
  endtask

  task automatic expect_status(input logic [7:0] expected, input string what, output logic [7:0] data);
    int ack_edge;
    access(1'b0, ADDR_STATUS, 8'd0, NOISE, NO_PULSE, data, ack_edge);
    checks++;
    if (data !== expected) fail($sformatf("%s: STATUS %h, expected %h", what, data, expected));
  endtask

  task automatic check_status(input logic [7:0] expected, input string what);
    logic [7:0] data;
    expect_status(expected, what, data);
  endtask

  function automatic logic [7:0] only(input int status_bit, input logic value);
    logic [7:0] byte_value = 8'd0;
    byte_value[status_bit] = value;
    return byte_value;
  endfunction

  task automatic clear_all();
    write_status(8'hFF);
    check_status(8'h00, "cleared");
  endtask

  task automatic core_reset();
    rst_n = 1'b0;
    repeat (3) tick();
    rst_n = 1'b1;
    repeat (3) tick();
  endtask

  // CASES
  // A clearing write on its own, and one that the event meets in the edges around the access.
  // A set before the access edge is cleared, one at it or after it stays. The bit starts clear,
  // then set, so that a write in the setting cycle is seen to leave the bit set either way.
  task automatic case_sweep(input int status_bit, input string name);
    logic [7:0] data;
    int         ack_edge;
    for (int start_set = 0; start_set < 2; start_set++) begin
      for (int offset = -SWEEP; offset <= SWEEP; offset++) begin
        case_name = $sformatf("%s offset %0d%s", name, offset, start_set ? " from set" : "");
        clear_all();
        if (start_set) begin
          pulse(status_bit);
          check_status(only(status_bit, 1'b1), "set before the write");
        end
        access(1'b1, ADDR_STATUS, only(status_bit, 1'b1), status_bit, latency + offset, data, ack_edge);
        if (ack_edge != latency) fail($sformatf("access at edge %0d, calibrated %0d", ack_edge, latency));
        expect_status(only(status_bit, offset >= 0), "after the clearing write", data);
        if (start_set == 0)
          $display("%-9s set at access edge %s%0d: bit %0d reads %b", name, (offset >= 0) ? "+" : "", offset,
                   status_bit, data[status_bit]);
      end
    end
  endtask

  task automatic case_write_zero();
    logic [7:0] data;
    int         ack_edge;
    case_name = "write zero";
    clear_all();
    pulse(NOISE);
    write_status(8'hEF);
    check_status(only(NOISE, 1'b1), "a write of 0 to bit 4");

    for (int offset = -2; offset <= 2; offset++) begin
      case_name = $sformatf("write zero offset %0d", offset);
      clear_all();
      access(1'b1, ADDR_STATUS, 8'hEF, NOISE, latency + offset, data, ack_edge);
      check_status(only(NOISE, 1'b1), "a write of 0 with a set nearby");
    end

    case_name = "other register";
    clear_all();
    pulse(NOISE);
    access(1'b1, ADDR_CONTROL, 8'h10, NOISE, NO_PULSE, data, ack_edge);
    check_status(only(NOISE, 1'b1), "a write of 0x10 to CONTROL");
    access(1'b1, ADDR_CONTROL, 8'h00, NOISE, NO_PULSE, data, ack_edge);

    case_name = "read";
    clear_all();
    pulse(NOISE);
    check_status(only(NOISE, 1'b1), "first read");
    check_status(only(NOISE, 1'b1), "second read");
  endtask

  task automatic case_reset();
    case_name = "core reset";
    clear_all();
    pulse(NOISE);
    check_status(only(NOISE, 1'b1), "set before the reset");
    core_reset();
    check_status(8'h00, "after a core reset");

    case_name = "set in reset";
    st_noise = 1'b1;
    rst_n = 1'b0;
    repeat (3) tick();
    st_noise = 1'b0;
    rst_n = 1'b1;
    repeat (3) tick();
    check_status(8'h00, "a set pulse during the reset");

    case_name = "after reset";
    pulse(NOISE);
    check_status(only(NOISE, 1'b1), "the first set after the release");
  endtask

  // MAIN
  initial begin
    logic [7:0] data;
    int         ack_edge;
    $display("reg_bank noise bench");
    repeat (3) tick();
    rst_n = 1'b1;
    repeat (3) tick();

    case_name = "calibrate";
    access(1'b1, ADDR_STATUS, 8'hFF, NOISE, NO_PULSE, data, ack_edge);
    latency = ack_edge;
    access(1'b1, ADDR_STATUS, 8'hFF, NOISE, NO_PULSE, data, ack_edge);
    if (ack_edge != latency || latency < 1) fail($sformatf("access edges %0d and %0d", latency, ack_edge));
    $display("access %0d edges after req rises", latency);
    check_status(8'h00, "after reset");

    case_sweep(NOISE, "noise");
    case_sweep(FEC_ERROR, "fec error");
    case_write_zero();
    case_reset();

    case_name = "end";
    $display("status reads checked: %0d, set pulses %0d to %0d edges from the access edge", checks, -SWEEP, SWEEP);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  // WATCHDOG
  initial begin
    #1ms;
    fail("watchdog: run longer than 1 ms");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
