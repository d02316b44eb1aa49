`timescale 1ns/1ps
module xcheck_tb;

  localparam real CORE_PERIOD_NS = 12.15;
  localparam real RING_PERIOD_NS = 40.0;
  localparam int  CREDITS = 16;             // granted by each partner after link up

  // CLOCKS
  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  int   core_cycle = 0;

  initial forever #(CORE_PERIOD_NS / 2.0) clk_core = ~clk_core;

  initial begin
    #(7.3);
    forever #(RING_PERIOD_NS / 2.0) clk_ring = ~clk_ring;
  end

  always @(posedge clk_core) core_cycle++;

  // DUT
  logic        rst_core_n = 1'b1;
  logic        rst_ring_n = 1'b1;
  logic        tdi_out_credit = 1'b0;
  logic        fec_llr_credit = 1'b0;
  logic        dmp_credit = 1'b0;
  logic        tdi_peer_up = 1'b1;
  logic        fec_peer_up = 1'b1;
  logic        dmp_peer_up = 1'b1;
  logic [7:0]  scan_out;
  logic        tdi_out_valid;
  logic [31:0] tdi_out_cell;
  logic        tdi_out_symbol_start;
  logic        tdi_out_frame_start;
  logic        tdi_out_set_start;
  logic        tdi_out_bad;
  logic        tdi_in_credit;
  logic        tdi_link_up;
  logic        fec_llr_valid;
  logic [19:0] fec_llr;
  logic        fec_llr_last;
  logic        fec_link_up;
  logic        dmp_valid;
  logic [31:0] dmp_cell;
  logic        dmp_frame_start;
  logic [2:0]  dmp_mod;
  logic [2:0]  dmp_cod;
  logic        dmp_fec_type;
  logic        dmp_link_up;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;

  l1d dut (
    .clk_core             (clk_core),
    .rst_core_n           (rst_core_n),
    .clk_ring             (clk_ring),
    .rst_ring_n           (rst_ring_n),
    .scan_en              (1'b0),
    .test_mode            (1'b0),
    .scan_in              (8'h00),
    .scan_out             (scan_out),
    .eq_valid             (1'b0),
    .eq_symbol_start      (1'b0),
    .eq_preamble          (1'b0),
    .eq_bin               (12'd0),
    .eq_re                (12'd0),
    .eq_im                (12'd0),
    .eq_csi               (8'd0),
    .eq_noise             (1'b0),
    .tdi_out_valid        (tdi_out_valid),
    .tdi_out_cell         (tdi_out_cell),
    .tdi_out_symbol_start (tdi_out_symbol_start),
    .tdi_out_frame_start  (tdi_out_frame_start),
    .tdi_out_set_start    (tdi_out_set_start),
    .tdi_out_bad          (tdi_out_bad),
    .tdi_out_credit       (tdi_out_credit),
    .tdi_in_valid         (1'b0),
    .tdi_in_cell          (32'd0),
    .tdi_in_frame_start   (1'b0),
    .tdi_in_set_start     (1'b0),
    .tdi_in_credit        (tdi_in_credit),
    .tdi_link_up          (tdi_link_up),
    .tdi_peer_up          (tdi_peer_up),
    .fec_llr_valid        (fec_llr_valid),
    .fec_llr              (fec_llr),
    .fec_llr_last         (fec_llr_last),
    .fec_llr_credit       (fec_llr_credit),
    .fec_bit_valid        (1'b0),
    .fec_bit              (8'd0),
    .fec_bit_first        (1'b0),
    .fec_bit_last         (1'b0),
    .fec_bit_error        (1'b0),
    .fec_link_up          (fec_link_up),
    .fec_peer_up          (fec_peer_up),
    .dmp_valid            (dmp_valid),
    .dmp_cell             (dmp_cell),
    .dmp_frame_start      (dmp_frame_start),
    .dmp_mod              (dmp_mod),
    .dmp_cod              (dmp_cod),
    .dmp_fec_type         (dmp_fec_type),
    .dmp_credit           (dmp_credit),
    .dmp_link_up          (dmp_link_up),
    .dmp_peer_up          (dmp_peer_up),
    .ring_in_data         (8'h00),
    .ring_in_frame        (1'b0),
    .ring_out_data        (ring_out_data),
    .ring_out_frame       (ring_out_frame)
  );

  // CONTROL OUTPUTS
  // Every output except the data buses (tdi_out_cell, dmp_cell, fec_llr, ring_out_data) and
  // scan_out, which the chains replace after synthesis.
  localparam int OUTPUTS = 17;
  string names [OUTPUTS] = '{
    "tdi_out_valid", "tdi_out_symbol_start", "tdi_out_frame_start", "tdi_out_set_start", "tdi_out_bad",
    "tdi_in_credit", "tdi_link_up", "fec_llr_valid", "fec_llr_last", "fec_link_up", "dmp_valid",
    "dmp_frame_start", "dmp_mod", "dmp_cod", "dmp_fec_type", "dmp_link_up", "ring_out_frame"};
  int         widths [OUTPUTS] = '{1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 3, 3, 1, 1, 1};
  logic [2:0] values [OUTPUTS];

  always_comb begin
    values[0]  = {2'b00, tdi_out_valid};
    values[1]  = {2'b00, tdi_out_symbol_start};
    values[2]  = {2'b00, tdi_out_frame_start};
    values[3]  = {2'b00, tdi_out_set_start};
    values[4]  = {2'b00, tdi_out_bad};
    values[5]  = {2'b00, tdi_in_credit};
    values[6]  = {2'b00, tdi_link_up};
    values[7]  = {2'b00, fec_llr_valid};
    values[8]  = {2'b00, fec_llr_last};
    values[9]  = {2'b00, fec_link_up};
    values[10] = {2'b00, dmp_valid};
    values[11] = {2'b00, dmp_frame_start};
    values[12] = dmp_mod;
    values[13] = dmp_cod;
    values[14] = {2'b00, dmp_fec_type};
    values[15] = {2'b00, dmp_link_up};
    values[16] = {2'b00, ring_out_frame};
  end

  // CHECK
  // Outputs change only after a rising edge, so sampling at the falling edge of both clocks
  // sees every value they hold. An output is reported once, at its first unknown value.
  bit    armed = 1'b0;
  bit    reported [OUTPUTS];
  int    failures = 0;
  int    samples = 0;
  string phase = "start";

  always @(negedge clk_core or negedge clk_ring) begin
    if (armed) begin
      samples++;
      for (int n = 0; n < OUTPUTS; n++) begin
        if ($isunknown(values[n]) && !reported[n]) begin
          automatic string shown = (widths[n] == 1) ? $sformatf("%b", values[n][0]) : $sformatf("%b", values[n]);
          reported[n] = 1'b1;
          failures++;
          $display("FAIL %s is %s at %0.2f ns (core cycle %0d, %s)", names[n], shown, $realtime, core_cycle,
                   phase);
        end
      end
    end
  end

  // PARTNERS
  // Each partner grants its credits once its link is up, and again after the link drops.
  function automatic bit link_ready(input int link);
    case (link)
      0: return tdi_link_up === 1'b1 && tdi_peer_up === 1'b1;
      1: return fec_link_up === 1'b1 && fec_peer_up === 1'b1;
      default: return dmp_link_up === 1'b1 && dmp_peer_up === 1'b1;
    endcase
  endfunction

  task automatic set_credit(input int link, input logic value);
    case (link)
      0: tdi_out_credit <= value;
      1: fec_llr_credit <= value;
      default: dmp_credit <= value;
    endcase
  endtask

  task automatic grant(input int link);
    forever begin
      do @(posedge clk_core); while (!link_ready(link));
      repeat (CREDITS) begin
        @(posedge clk_core);
        set_credit(link, 1'b1);
        @(posedge clk_core);
        set_credit(link, 1'b0);
      end
      do @(posedge clk_core); while (link_ready(link));
    end
  endtask

  initial grant(0);
  initial grant(1);
  initial grant(2);

  // SEQUENCE
  // Both resets are asserted together and act asynchronously. The check is armed after two
  // ring cycles, so that the synchronizer stages of both domains have been cleared.
  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic ring_cycles(input int count);
    repeat (count) @(posedge clk_ring);
  endtask

  initial begin
    for (int n = 0; n < OUTPUTS; n++) reported[n] = 1'b0;

    // the check means nothing unless the run starts from unknown values
    #(1.0);
    if (!$isunknown({tdi_link_up, fec_link_up, dmp_link_up})) begin
      failures++;
      $display("FAIL the links are known before reset, so the run does not start from unknown values");
    end

    phase = "both resets";
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    ring_cycles(2);
    armed = 1'b1;
    core_cycles(10);

    // releases fall between edges to keep the synchronizers free of races
    phase = "after release";
    @(negedge clk_ring);
    rst_ring_n = 1'b1;
    core_cycles(3);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    core_cycles(300);

    phase = "core reset alone";
    @(negedge clk_core);
    rst_core_n = 1'b0;
    core_cycles(8);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    core_cycles(200);

    phase = "ring reset alone";
    @(negedge clk_ring);
    rst_ring_n = 1'b0;
    ring_cycles(4);
    @(negedge clk_ring);
    rst_ring_n = 1'b1;
    core_cycles(200);

    phase = "peers down and up";
    tdi_peer_up = 1'b0;
    fec_peer_up = 1'b0;
    dmp_peer_up = 1'b0;
    core_cycles(20);
    tdi_peer_up = 1'b1;
    fec_peer_up = 1'b1;
    dmp_peer_up = 1'b1;
    core_cycles(200);

    $display("checked %0d control outputs at %0d falling edges:", OUTPUTS, samples);
    for (int n = 0; n < OUTPUTS; n++) $display("  %s %s", names[n], reported[n] ? "unknown" : "known");
    if (tdi_link_up !== 1'b1 || fec_link_up !== 1'b1 || dmp_link_up !== 1'b1) begin
      failures++;
      $display("FAIL a link is not up at the end");
    end
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
