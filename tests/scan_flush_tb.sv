`timescale 1ns/1ps
module scan_flush_tb;

  localparam real PERIOD_NS = 40.0;
  localparam int  TAIL = 32;                // bits shifted past the longest chain in each phase
  localparam int  REPORTS = 5;              // mismatches printed per chain and check

  // DUT
  logic       clk_core = 1'b0;
  logic       clk_ring = 1'b0;
  logic [7:0] scan_in = 8'h00;
  wire  [7:0] scan_out;

  l1d dut (
    .clk_core           (clk_core),
    .rst_core_n         (1'b1),
    .clk_ring           (clk_ring),
    .rst_ring_n         (1'b1),
    .scan_en            (1'b1),
    .test_mode          (1'b1),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .eq_valid           (1'b0),
    .eq_symbol_start    (1'b0),
    .eq_preamble        (1'b0),
    .eq_bin             (12'd0),
    .eq_re              (12'd0),
    .eq_im              (12'd0),
    .eq_csi             (8'd0),
    .eq_noise           (1'b0),
    .tdi_out_credit     (1'b0),
    .tdi_in_valid       (1'b0),
    .tdi_in_cell        (32'd0),
    .tdi_in_frame_start (1'b0),
    .tdi_in_set_start   (1'b0),
    .tdi_peer_up        (1'b0),
    .fec_llr_credit     (1'b0),
    .fec_bit_valid      (1'b0),
    .fec_bit            (8'd0),
    .fec_bit_first      (1'b0),
    .fec_bit_last       (1'b0),
    .fec_bit_error      (1'b0),
    .fec_peer_up        (1'b0),
    .dmp_credit         (1'b0),
    .dmp_peer_up        (1'b0),
    .ring_in_data       (8'd0),
    .ring_in_frame      (1'b0)
  );

  // CHAINS
  // CHAINS, CHAIN_LENGTH, CHAIN_ON_RING, MAX_LENGTH, RING_LENGTH and chain_state (Q of each flop
  // by chain and position, position 0 next to scan_in) come from the stitch report.
  `include "scan_chains.svh"

  // PATTERN AND EXPECTED CONTENTS
  // Each chain and phase has its own LFSR seed, so outputs that are swapped or joined across
  // chains differ from what is expected.
  logic [15:0] lfsr [CHAINS];
  bit          shifted [CHAINS][$];     // every bit shifted into a chain, oldest first
  int          output_errors [CHAINS];
  int          state_errors [CHAINS];
  int          outputs_checked [CHAINS];
  int          cycle = 0;

  function automatic bit next_bit(int chain);
    bit value = lfsr[chain][0];
    lfsr[chain] = (lfsr[chain] >> 1) ^ (value ? 16'hB400 : 16'h0000);
    return value;
  endfunction

  function automatic bit chain_clocked(int chain, bit core_on, bit ring_on);
    return CHAIN_ON_RING[chain] ? ring_on : core_on;
  endfunction

  // A chain's output is the bit shifted in CHAIN_LENGTH shifts earlier, whether or not its clock runs.
  task automatic check_outputs(string phase);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int depth = shifted[chain].size();
      bit expected;
      if (depth < CHAIN_LENGTH[chain]) continue;
      expected = shifted[chain][depth - CHAIN_LENGTH[chain]];
      outputs_checked[chain]++;
      if (scan_out[chain] !== expected) begin
        if (output_errors[chain] < REPORTS)
          $display("ERROR %s cycle %0d: scan_out[%0d] is %b, expected %b (bit %0d of the chain's input)",
                   phase, cycle, chain, scan_out[chain], expected, depth - CHAIN_LENGTH[chain]);
        output_errors[chain]++;
      end
    end
  endtask

  task automatic check_state(string phase);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int depth = shifted[chain].size();
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
        if (chain_state[chain][position] !== shifted[chain][depth - 1 - position]) begin
          if (state_errors[chain] < REPORTS)
            $display("ERROR %s cycle %0d: chain %0d position %0d holds %b, expected %b", phase, cycle, chain,
                     position, chain_state[chain][position], shifted[chain][depth - 1 - position]);
          state_errors[chain]++;
        end
      end
    end
  endtask

  // SHIFT
  // Inputs change and outputs are strobed in the low phase, 15 ns after the falling edge, so a chain
  // of any length shifts one place per clock cycle. Flop states are compared at each of the last
  // TAIL cycles of a phase, when a shifting chain holds bits of that phase alone. A stretch of 16 or
  // more bits of the LFSR sequence never matches the sequence shifted, so a flop at any other place
  // of its chain fails.
  task automatic shift(string phase, bit core_on, bit ring_on, int cycles, int seed);
    for (int chain = 0; chain < CHAINS; chain++)
      lfsr[chain] = (16'hACE1 ^ 16'(seed * 16'h3B1D) ^ 16'(chain * 16'h0F13)) | 16'h0001;

    for (int step = 0; step < cycles; step++) begin
      check_outputs(phase);
      if (step >= cycles - TAIL) check_state(phase);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = next_bit(chain);
        if (chain_clocked(chain, core_on, ring_on)) shifted[chain].push_back(scan_in[chain]);
      end
      #5;
      clk_core = core_on;
      clk_ring = ring_on;
      #(PERIOD_NS / 2.0);
      clk_core = 1'b0;
      clk_ring = 1'b0;
      #(PERIOD_NS / 2.0 - 5.0);
      cycle++;
    end
    check_outputs(phase);
    check_state(phase);
  endtask

  // RUN
  // Both clocks together first, then each clock alone, so that a flop clocked from the other
  // domain holds its bit and breaks the chain it sits in.
  initial begin
    int core_length;
    int total_errors;

    core_length = 0;
    total_errors = 0;

    for (int chain = 0; chain < CHAINS; chain++) begin
      output_errors[chain] = 0;
      state_errors[chain] = 0;
      outputs_checked[chain] = 0;
      if (!CHAIN_ON_RING[chain]) core_length = (CHAIN_LENGTH[chain] > core_length) ? CHAIN_LENGTH[chain] : core_length;
    end

    #(PERIOD_NS / 2.0);
    shift("both clocks", 1'b1, 1'b1, MAX_LENGTH + TAIL, 1);
    shift("clk_core alone", 1'b1, 1'b0, core_length + TAIL, 2);
    shift("clk_ring alone", 1'b0, 1'b1, RING_LENGTH + TAIL, 3);

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d on %s: %0d flops, %0d bits shifted, %0d outputs checked, %0d output and %0d state mismatches",
               chain, CHAIN_ON_RING[chain] ? "clk_ring" : "clk_core", CHAIN_LENGTH[chain], shifted[chain].size(),
               outputs_checked[chain], output_errors[chain], state_errors[chain]);
      total_errors += output_errors[chain] + state_errors[chain];
    end
    if (total_errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #(PERIOD_NS * (3 * MAX_LENGTH + 4 * TAIL));
    $display("ERROR watchdog: the shift phases did not end");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
