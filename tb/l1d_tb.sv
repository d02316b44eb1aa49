`timescale 1ns/1ps
module l1d_tb;
  import l1d_tb_pkg::*;

  // CLOCKS AND RESETS
  real         period_ns;                 // clk_core
  localparam real RING_PERIOD_NS = 40.0;
  logic        clk_core;
  logic        clk_ring;
  logic        rst_core_n;
  logic        rst_ring_n;

  initial begin
    period_ns = 12.15;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_core = 1'b0;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    clk_ring = 1'b0;
    #(7.3);
    forever #(RING_PERIOD_NS / 2.0) clk_ring = ~clk_ring;
  end

  always @(posedge clk_core) cycle++;

  // DUT
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic        eq_valid;
  logic        eq_symbol_start;
  logic        eq_preamble;
  logic [11:0] eq_bin;
  logic [11:0] eq_re;
  logic [11:0] eq_im;
  logic [7:0]  eq_csi;
  logic        eq_noise;
  logic        tdi_out_valid;
  logic [31:0] tdi_out_cell;
  logic        tdi_out_symbol_start;
  logic        tdi_out_frame_start;
  logic        tdi_out_set_start;
  logic        tdi_out_bad;
  logic        tdi_out_credit;
  logic        tdi_in_valid;
  logic [31:0] tdi_in_cell;
  logic        tdi_in_frame_start;
  logic        tdi_in_set_start;
  logic        tdi_in_credit;
  logic        tdi_link_up;
  logic        tdi_peer_up;
  logic        fec_llr_valid;
  logic [19:0] fec_llr;
  logic        fec_llr_last;
  logic        fec_llr_credit;
  logic        fec_bit_valid;
  logic [7:0]  fec_bit;
  logic        fec_bit_first;
  logic        fec_bit_last;
  logic        fec_bit_error;
  logic        fec_link_up;
  logic        fec_peer_up;
  logic        dmp_valid;
  logic [31:0] dmp_cell;
  logic        dmp_frame_start;
  logic [2:0]  dmp_mod;
  logic [2:0]  dmp_cod;
  logic        dmp_fec_type;
  logic        dmp_credit;
  logic        dmp_link_up;
  logic        dmp_peer_up;
  logic [7:0]  ring_in_data;
  logic        ring_in_frame;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;
  int          fec_quiet;

  // INPUT DELAYS
  // The partners drive the inputs at the port clock edge, which a register behind a clock tree sees
  // later. A gate-level run with delays therefore sets each interface's inputs to arrive when its port
  // budget allows after the edge, and the default of zero leaves them on the edge. The delays are
  // compiled only for those runs (L1D_TB_PORT_TIMING): their processes alone moved the random draws
  // of reset_core in the sign-off's bench, although every delay was zero.
  wire         dut_eq_valid;
  wire         dut_eq_symbol_start;
  wire         dut_eq_preamble;
  wire  [11:0] dut_eq_bin;
  wire  [11:0] dut_eq_re;
  wire  [11:0] dut_eq_im;
  wire  [7:0]  dut_eq_csi;
  wire         dut_eq_noise;
  wire         dut_tdi_out_credit;
  wire         dut_tdi_in_valid;
  wire  [31:0] dut_tdi_in_cell;
  wire         dut_tdi_in_frame_start;
  wire         dut_tdi_in_set_start;
  wire         dut_tdi_peer_up;
  wire         dut_fec_llr_credit;
  wire         dut_fec_bit_valid;
  wire  [7:0]  dut_fec_bit;
  wire         dut_fec_bit_first;
  wire         dut_fec_bit_last;
  wire         dut_fec_bit_error;
  wire         dut_fec_peer_up;
  wire         dut_dmp_credit;
  wire         dut_dmp_peer_up;
  wire  [7:0]  dut_ring_in_data;
  wire         dut_ring_in_frame;

`ifdef L1D_TB_PORT_TIMING
  real         eq_input_ns;
  real         tdi_input_ns;
  real         fec_input_ns;
  real         dmp_input_ns;
  real         ring_input_ns;

  initial begin
    eq_input_ns = 0.0;
    tdi_input_ns = 0.0;
    fec_input_ns = 0.0;
    dmp_input_ns = 0.0;
    ring_input_ns = 0.0;
    void'($value$plusargs("eq_input_ns=%f", eq_input_ns));
    void'($value$plusargs("tdi_input_ns=%f", tdi_input_ns));
    void'($value$plusargs("fec_input_ns=%f", fec_input_ns));
    void'($value$plusargs("dmp_input_ns=%f", dmp_input_ns));
    void'($value$plusargs("ring_input_ns=%f", ring_input_ns));
  end

  l1d_tb_input_delay #(48) eq_delay (
    .delay_ns (eq_input_ns),
    .drive    ({eq_valid, eq_symbol_start, eq_preamble, eq_bin, eq_re, eq_im, eq_csi, eq_noise}),
    .late     ({dut_eq_valid, dut_eq_symbol_start, dut_eq_preamble, dut_eq_bin, dut_eq_re, dut_eq_im, dut_eq_csi, dut_eq_noise})
  );

  l1d_tb_input_delay #(37) tdi_delay (
    .delay_ns (tdi_input_ns),
    .drive    ({tdi_out_credit, tdi_in_valid, tdi_in_cell, tdi_in_frame_start, tdi_in_set_start, tdi_peer_up}),
    .late     ({dut_tdi_out_credit, dut_tdi_in_valid, dut_tdi_in_cell, dut_tdi_in_frame_start, dut_tdi_in_set_start, dut_tdi_peer_up})
  );

  l1d_tb_input_delay #(14) fec_delay (
    .delay_ns (fec_input_ns),
    .drive    ({fec_llr_credit, fec_bit_valid, fec_bit, fec_bit_first, fec_bit_last, fec_bit_error, fec_peer_up}),
    .late     ({dut_fec_llr_credit, dut_fec_bit_valid, dut_fec_bit, dut_fec_bit_first, dut_fec_bit_last, dut_fec_bit_error, dut_fec_peer_up})
  );

  l1d_tb_input_delay #(2) dmp_delay (
    .delay_ns (dmp_input_ns),
    .drive    ({dmp_credit, dmp_peer_up}),
    .late     ({dut_dmp_credit, dut_dmp_peer_up})
  );

  l1d_tb_input_delay #(9) ring_delay (
    .delay_ns (ring_input_ns),
    .drive    ({ring_in_data, ring_in_frame}),
    .late     ({dut_ring_in_data, dut_ring_in_frame})
  );
`else
  assign {dut_eq_valid, dut_eq_symbol_start, dut_eq_preamble, dut_eq_bin, dut_eq_re, dut_eq_im, dut_eq_csi, dut_eq_noise}
      = {eq_valid, eq_symbol_start, eq_preamble, eq_bin, eq_re, eq_im, eq_csi, eq_noise};
  assign {dut_tdi_out_credit, dut_tdi_in_valid, dut_tdi_in_cell, dut_tdi_in_frame_start, dut_tdi_in_set_start, dut_tdi_peer_up}
      = {tdi_out_credit, tdi_in_valid, tdi_in_cell, tdi_in_frame_start, tdi_in_set_start, tdi_peer_up};
  assign {dut_fec_llr_credit, dut_fec_bit_valid, dut_fec_bit, dut_fec_bit_first, dut_fec_bit_last, dut_fec_bit_error, dut_fec_peer_up}
      = {fec_llr_credit, fec_bit_valid, fec_bit, fec_bit_first, fec_bit_last, fec_bit_error, fec_peer_up};
  assign {dut_dmp_credit, dut_dmp_peer_up} = {dmp_credit, dmp_peer_up};
  assign {dut_ring_in_data, dut_ring_in_frame} = {ring_in_data, ring_in_frame};
`endif

  assign scan_en   = 1'b0;
  assign test_mode = 1'b0;
  assign scan_in   = 8'h00;

  l1d dut (
    .clk_core             (clk_core),
    .rst_core_n           (rst_core_n),
    .clk_ring             (clk_ring),
    .rst_ring_n           (rst_ring_n),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in),
    .scan_out             (scan_out),
    .eq_valid             (dut_eq_valid),
    .eq_symbol_start      (dut_eq_symbol_start),
    .eq_preamble          (dut_eq_preamble),
    .eq_bin               (dut_eq_bin),
    .eq_re                (dut_eq_re),
    .eq_im                (dut_eq_im),
    .eq_csi               (dut_eq_csi),
    .eq_noise             (dut_eq_noise),
    .tdi_out_valid        (tdi_out_valid),
    .tdi_out_cell         (tdi_out_cell),
    .tdi_out_symbol_start (tdi_out_symbol_start),
    .tdi_out_frame_start  (tdi_out_frame_start),
    .tdi_out_set_start    (tdi_out_set_start),
    .tdi_out_bad          (tdi_out_bad),
    .tdi_out_credit       (dut_tdi_out_credit),
    .tdi_in_valid         (dut_tdi_in_valid),
    .tdi_in_cell          (dut_tdi_in_cell),
    .tdi_in_frame_start   (dut_tdi_in_frame_start),
    .tdi_in_set_start     (dut_tdi_in_set_start),
    .tdi_in_credit        (tdi_in_credit),
    .tdi_link_up          (tdi_link_up),
    .tdi_peer_up          (dut_tdi_peer_up),
    .fec_llr_valid        (fec_llr_valid),
    .fec_llr              (fec_llr),
    .fec_llr_last         (fec_llr_last),
    .fec_llr_credit       (dut_fec_llr_credit),
    .fec_bit_valid        (dut_fec_bit_valid),
    .fec_bit              (dut_fec_bit),
    .fec_bit_first        (dut_fec_bit_first),
    .fec_bit_last         (dut_fec_bit_last),
    .fec_bit_error        (dut_fec_bit_error),
    .fec_link_up          (fec_link_up),
    .fec_peer_up          (dut_fec_peer_up),
    .dmp_valid            (dmp_valid),
    .dmp_cell             (dmp_cell),
    .dmp_frame_start      (dmp_frame_start),
    .dmp_mod              (dmp_mod),
    .dmp_cod              (dmp_cod),
    .dmp_fec_type         (dmp_fec_type),
    .dmp_credit           (dut_dmp_credit),
    .dmp_link_up          (dmp_link_up),
    .dmp_peer_up          (dut_dmp_peer_up),
    .ring_in_data         (dut_ring_in_data),
    .ring_in_frame        (dut_ring_in_frame),
    .ring_out_data        (ring_out_data),
    .ring_out_frame       (ring_out_frame)
  );

  // PARTNERS
  eq_source eq (
    .clk             (clk_core),
    .fec_quiet       (fec_quiet),
    .eq_valid        (eq_valid),
    .eq_symbol_start (eq_symbol_start),
    .eq_preamble     (eq_preamble),
    .eq_bin          (eq_bin),
    .eq_re           (eq_re),
    .eq_im           (eq_im),
    .eq_csi          (eq_csi),
    .eq_noise        (eq_noise)
  );

  tdi_partner tdi (
    .clk                  (clk_core),
    .tdi_out_valid        (tdi_out_valid),
    .tdi_out_cell         (tdi_out_cell),
    .tdi_out_symbol_start (tdi_out_symbol_start),
    .tdi_out_frame_start  (tdi_out_frame_start),
    .tdi_out_set_start    (tdi_out_set_start),
    .tdi_out_bad          (tdi_out_bad),
    .tdi_out_credit       (tdi_out_credit),
    .tdi_in_valid         (tdi_in_valid),
    .tdi_in_cell          (tdi_in_cell),
    .tdi_in_frame_start   (tdi_in_frame_start),
    .tdi_in_set_start     (tdi_in_set_start),
    .tdi_in_credit        (tdi_in_credit),
    .tdi_link_up          (tdi_link_up),
    .tdi_peer_up          (tdi_peer_up)
  );

  fec_partner fec (
    .clk            (clk_core),
    .fec_llr_valid  (fec_llr_valid),
    .fec_llr        (fec_llr),
    .fec_llr_last   (fec_llr_last),
    .fec_llr_credit (fec_llr_credit),
    .fec_bit_valid  (fec_bit_valid),
    .fec_bit        (fec_bit),
    .fec_bit_first  (fec_bit_first),
    .fec_bit_last   (fec_bit_last),
    .fec_bit_error  (fec_bit_error),
    .fec_link_up    (fec_link_up),
    .fec_peer_up    (fec_peer_up),
    .quiet          (fec_quiet)
  );

  dmp_partner dmp (
    .clk             (clk_core),
    .dmp_valid       (dmp_valid),
    .dmp_cell        (dmp_cell),
    .dmp_frame_start (dmp_frame_start),
    .dmp_mod         (dmp_mod),
    .dmp_cod         (dmp_cod),
    .dmp_fec_type    (dmp_fec_type),
    .dmp_credit      (dmp_credit),
    .dmp_link_up     (dmp_link_up),
    .dmp_peer_up     (dmp_peer_up)
  );

  ring_master ring (
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame)
  );

  // REGISTER MAP
  localparam logic [7:0] REG_ID           = 8'h00;
  localparam logic [7:0] REG_VERSION      = 8'h01;
  localparam logic [7:0] REG_CONTROL      = 8'h02;
  localparam logic [7:0] REG_WINDOW_LO    = 8'h03;
  localparam logic [7:0] REG_WINDOW_HI    = 8'h04;
  localparam logic [7:0] REG_SEL_SLICE    = 8'h05;
  localparam logic [7:0] REG_SEL_PLP      = 8'h06;
  localparam logic [7:0] REG_STATUS       = 8'h07;
  localparam logic [7:0] REG_STATE        = 8'h08;
  localparam logic [7:0] REG_TABLE_SELECT = 8'h10;
  localparam logic [7:0] STATUS_OVERRUN   = 8'h04;

  logic [7:0] writable [0:5];
  logic [7:0] implemented [0:5];          // bits that hold a field
  initial begin
    writable = '{REG_CONTROL, REG_WINDOW_LO, REG_WINDOW_HI, REG_SEL_SLICE, REG_SEL_PLP, REG_TABLE_SELECT};
    implemented = '{8'h01, 8'hff, 8'hff, 8'hff, 8'hff, 8'hdf};
  end

  // RUN STATE
  string       test_name;
  longint      cycle_limit;
  int          idle_limit;
  int          idle_cycles;
  logic        ending;
  logic        final_reached;
  int unsigned seed;
  // A netlist whose flops have a clock-to-Q delay drops the links only after
  // the reset synchronizer has switched, so a gate-level run sets this later.
  real         link_drop_ns;              // from rst_core_n falling to the link check
  int          readout_cells;             // tdi_out cells of the symbol being read

  initial begin
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    cycle = 0;
    errors = 0;
    checks = 0;
    cycle_limit = 900_000;
    idle_limit = 100_000;
    idle_cycles = 0;
    ending = 1'b0;
    final_reached = 1'b0;
    seed = 32'h5eed_0001;
    link_drop_ns = 0.2;
    readout_cells = 0;
    void'($value$plusargs("link_drop_ns=%f", link_drop_ns));
  end

  always @(posedge clk_core)
    if (tdi_out_valid) readout_cells <= tdi_out_symbol_start ? 1 : readout_cells + 1;

  function automatic real draw_ns(real low, real high);
    seed = next_random(seed);
    return low + (high - low) * real'(seed % 1000) / 1000.0;
  endfunction

  // WATCHDOGS
  always @(posedge clk_core) begin
    if (eq_valid || tdi_out_valid || tdi_in_valid || fec_llr_valid || fec_bit_valid || dmp_valid)
      idle_cycles <= 0;
    else
      idle_cycles <= idle_cycles + 1;
    if (!ending && idle_cycles > idle_limit) begin
      fail($sformatf("watchdog: no traffic on any port for %0d cycles", idle_cycles));
      end_run();
    end
    if (!ending && cycle > cycle_limit) begin
      fail($sformatf("watchdog: run longer than %0d cycles", cycle_limit));
      end_run();
    end
    if (!ending && errors >= 100) begin
      info("too many errors, stopping");
      end_run();
    end
  end

  task automatic end_run();
    ending = 1'b1;
    info($sformatf("tdi_out %0d cells in %0d symbols (%0d superseded in %0d symbols, %0d overrun)",
                   tdi.cells_seen, tdi.symbols_seen, tdi.superseded_cells, tdi.superseded_symbols, tdi.overrun_cells));
    info($sformatf("tdi_in %0d cells, most tdi_in credits out %0d", tdi.in_sent, tdi.max_in_credits));
    info($sformatf("fec %0d beats, %0d blocks returned, %0d lost; dmp %0d cells, %0d frames",
                   fec.beats_total, fec.returned, fec.lost, dmp.cells_seen, dmp.frames_seen));
    info($sformatf("ring %0d accesses, %0d bytes passed through", ring.requests, ring.passed_bytes));
    info($sformatf("data symbols held %0d cycles for the FEC partner", eq.hold_cycles));
    $display("RESULT test=%s checks=%0d errors=%0d cycles=%0d", test_name, checks, errors, cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  // A condition never reached fails the run
  task automatic give_up(string what);
    fail({"condition never reached: ", what});
    end_run();
  endtask

  // REGISTER ACCESS
  task automatic reg_access(input logic write, input logic [7:0] addr, input logic [7:0] data,
                            output logic [7:0] value);
    logic [7:0] status;
    int attempt;
    attempt = 0;
    do begin
      ring.access(write, addr, data, value, status);
      attempt++;
    end while (status == 8'h02 && attempt < 40);
    if (status != 8'h00)
      fail($sformatf("ring: %s of 0x%02h ended with status 0x%02h", write ? "write" : "read", addr, status));
  endtask

  task automatic reg_write(input logic [7:0] addr, input logic [7:0] data);
    logic [7:0] unused;
    reg_access(1'b1, addr, data, unused);
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [7:0] value);
    reg_access(1'b0, addr, 8'h00, value);
  endtask

  task automatic reg_expect(input logic [7:0] addr, input logic [7:0] want, input logic [7:0] mask = 8'hff);
    logic [7:0] value;
    reg_read(addr, value);
    checks++;
    if ((value & mask) !== (want & mask))
      fail($sformatf("register 0x%02h reads 0x%02h, expected 0x%02h under mask 0x%02h", addr, value, want, mask));
  endtask

  // Read after a disturbance: busy, timeout and refusal are retried for a while.
  task automatic reg_read_settled(input logic [7:0] addr, output logic [7:0] value);
    logic [7:0] status;
    int attempt;
    attempt = 0;
    do begin
      ring.access(1'b0, addr, 8'h00, value, status);
      attempt++;
      if (status != 8'h00) repeat (4) @(posedge clk_ring);
    end while (status != 8'h00 && attempt < 30);
    if (status != 8'h00) fail($sformatf("ring: read of 0x%02h still answers status 0x%02h", addr, status));
  endtask

  // CASE SCRIPT
  localparam int TRIGGER_DELAY = 100;     // cycles from a returned block to its checkpoint reads
  localparam int PROBE_DELAY = 200;       // cycles from a data symbol start to its probe

  task automatic wait_trigger(int trigger);
    longint done_at;
    if (trigger == 0) return;
    if (trigger == 255) begin
      if (!final_reached) begin
        wait_complete();
        wait_cycles(2000);
        final_reached = 1'b1;
      end
      return;
    end
    while (fec.block_done[trigger - 1] < 0) @(posedge clk_core);
    done_at = fec.block_done[trigger - 1];
    while (cycle < done_at + TRIGGER_DELAY) @(posedge clk_core);
  endtask

  task automatic wait_data_symbol(int number);
    while (eq.data_symbols_started < number && !eq.finished()) @(posedge clk_core);
    checks++;
    if (eq.data_symbols_started < number)
      fail($sformatf("ring.hex waits for data symbol %0d, the case has %0d", number, eq.data_symbols_started));
    wait_cycles(PROBE_DELAY);
  endtask

  task automatic wait_data_bin(int number, int bin);
    while ((eq.data_symbols_started < number || eq.data_symbols_started == number && eq.last_bin < bin)
           && !eq.finished()) @(posedge clk_core);
    checks++;
    if (eq.data_symbols_started < number || eq.data_symbols_started == number && eq.last_bin < bin)
      fail($sformatf("ring.hex waits for bin %0d of data symbol %0d, the case ends before", bin, number));
  endtask

  task automatic script_op(int index);
    logic [35:0] word;
    logic [7:0] value;
    word = ring_vec[index];
    if (word[27:24] == 4'd3) begin
      wait_data_symbol(int'(word[23:8]));
    end else if (word[27:24] == 4'd4) begin
      wait_data_bin(int'(word[23:12]), int'(word[11:0]));
    end else if (word[27:24] == 4'd1) begin
      reg_write(word[23:16], word[15:8]);
    end else if (word[27:24] == 4'd2) begin
      reg_read(word[23:16], value);
      checks++;
      if ((value & word[7:0]) !== (word[15:8] & word[7:0]))
        fail($sformatf("ring.hex op %0d (trigger %0d): register 0x%02h reads 0x%02h, expected 0x%02h under mask 0x%02h",
                       index, word[35:28], word[23:16], value, word[15:8], word[7:0]));
    end else begin
      fail($sformatf("ring.hex op %0d has unknown kind %0d", index, word[27:24]));
    end
  endtask

  task automatic run_setup_ops();
    for (int i = 1; i <= ring_count && ring_vec[i][35:28] == 8'd0; i++) script_op(i);
  endtask

  task automatic run_later_ops();
    for (int i = 1; i <= ring_count; i++) begin
      if (ring_vec[i][35:28] == 8'd0) continue;
      wait_trigger(int'(ring_vec[i][35:28]));
      script_op(i);
    end
    wait_trigger(255);
  endtask

  function automatic logic complete();
    return eq.finished() && tdi.done() && dmp.done() && fec.done();
  endfunction

  task automatic wait_complete();
    while (!complete()) @(posedge clk_core);
  endtask

  task automatic restart_partners();
    eq.stop();
    tdi.restart();
    fec.restart();
    dmp.restart();
    final_reached = 1'b0;
  endtask

  // The setup operations program the window, the selection and RUN.
  task automatic start_case();
    restart_partners();
    run_setup_ops();
    eq.start();
  endtask

  // A case that cannot be read ends the run at once.
  task automatic open_case(string name);
    logic loaded;
    load_case(name, loaded);
    if (!loaded) end_run();
  endtask

  task automatic play_case(string name);
    open_case(name);
    start_case();
    run_later_ops();
    check_links_up();
  endtask

  task automatic check_links_up();
    checks++;
    if (!(tdi_link_up && fec_link_up && dmp_link_up))
      fail($sformatf("links up tdi %b fec %b dmp %b", tdi_link_up, fec_link_up, dmp_link_up));
    reg_expect(REG_STATE, 8'h38, 8'h38);
  endtask

  // POWER ON
  task automatic power_on();
    real tdi_delay;
    real fec_delay;
    real dmp_delay;
    wait_cycles(4);
    checks++;
    if (tdi_link_up !== 1'b0 || fec_link_up !== 1'b0 || dmp_link_up !== 1'b0)
      fail("a link is up while the core is in reset");
    tdi_delay = draw_ns(0.5, 20.0);
    fec_delay = draw_ns(0.5, 20.0);
    dmp_delay = draw_ns(0.5, 20.0);
    #(draw_ns(1.0, 30.0));
    rst_ring_n = 1'b1;
    // The peer-ups are waited for in place of a join. Verilator's coverage build
    // split a joined fork here from its join once the run dispatch had grown,
    // and its C++ output then lacked the fork's sync.
    fork
      begin #(tdi_delay); tdi.set_up(1'b1); end
      begin #(fec_delay); fec.set_up(1'b1); end
      begin #(dmp_delay); dmp.set_up(1'b1); end
    join_none
    wait (tdi_peer_up && fec_peer_up && dmp_peer_up);
    wait_cycles(3);
    #(draw_ns(0.5, period_ns - 0.5));
    rst_core_n = 1'b1;
    check_link_rise();
    repeat (12) @(posedge clk_ring);
  endtask

  task automatic check_link_rise();
    int waited;
    waited = 0;
    while (!(tdi_link_up && fec_link_up && dmp_link_up) && waited < 8) begin
      @(posedge clk_core);
      waited++;
    end
    checks++;
    if (!(tdi_link_up && fec_link_up && dmp_link_up))
      fail("links not up 8 cycles after the core reset was released");
  endtask

  // CORE RESET
  // The partners offer a transfer in the first cycle after the release:
  // credits on every link, an eq cell and a stray fec_bit beat without
  // fec_bit_first, all of which l1d must ignore.
  task automatic core_reset(int hold_cycles);
    @(posedge clk_core);
    #(draw_ns(0.3, period_ns - 0.3));
    rst_core_n = 1'b0;
    #(link_drop_ns);
    checks++;
    if (tdi_link_up !== 1'b0 || fec_link_up !== 1'b0 || dmp_link_up !== 1'b0)
      fail("a link stays up after the core reset was asserted");
    eq.stop();
    wait_cycles(hold_cycles);
    restart_partners();
    eq.stray = 1'b1;
    fec.stray_beat = 1'b1;
    tdi.stray_credit = 1'b1;
    fec.stray_credit = 1'b1;
    dmp.stray_credit = 1'b1;
    @(posedge clk_core);
    #(draw_ns(0.3, period_ns - 0.3));
    rst_core_n = 1'b1;
    check_link_rise();
  endtask

  // TDI_OUT CREDIT HOLD AROUND SET CHANGES
  // From the start of a frame's first data symbol until just after the next
  // data symbol starts no tdi_out credit is granted, so the set taken at that
  // symbol finds cells of the earlier symbol still unread. The superseded
  // cells drain in the frame after it, which is not held. The hold falls on
  // the second and the fourth frame, since the first has no set to read, and
  // every symbol from the fifth frame on is read in full and compared.
  task automatic hold_around_set_changes();
    int preambles;
    int data_symbols;
    while (eq.preambles_started == 0) @(posedge clk_core);
    repeat (2) begin
      preambles = eq.preambles_started;
      while (eq.preambles_started == preambles) @(posedge clk_core);
      data_symbols = eq.data_symbols_started;
      while (eq.data_symbols_started == data_symbols) @(posedge clk_core);
      tdi.hold = 1'b1;
      data_symbols = eq.data_symbols_started;
      while (eq.data_symbols_started == data_symbols && eq.running) @(posedge clk_core);
      wait_cycles(40);
      tdi.hold = 1'b0;
    end
  endtask

  // MID-SYMBOL BLOCK
  // The run is only meaningful when the block reaches the parser while the
  // mapper is between the two notch positions of a data symbol.
  task automatic check_block_mid_symbol(int block, int low, int high);
    int first_bin;
    logic first_data;
    while (!(fec.returning && fec.return_block == block)) @(posedge clk_core);
    first_bin = eq.last_bin;
    first_data = eq.after_data;
    while (fec.block_done[block] < 0) @(posedge clk_core);
    info($sformatf("block %0d returned over bins %0d to %0d", block + 1, first_bin, eq.last_bin));
    checks++;
    if (!first_data || !eq.after_data || first_bin < low || eq.last_bin > high)
      fail($sformatf("block %0d returned over bins %0d to %0d, not within bins %0d to %0d of a data symbol",
                     block + 1, first_bin, eq.last_bin, low, high));
  endtask

  // Word index of the start of the n-th data symbol from the end of eq.hex.
  function automatic int data_symbol_from_end(int n);
    int seen;
    seen = 0;
    for (int w = eq_count; w >= 1; w--) begin
      if (eq_vec[w][44] && !eq_vec[w][45]) begin
        seen++;
        if (seen == n) return w;
      end
    end
    return 1;
  endfunction

  // Poll a condition every cycle and fail the run past the limit
  `define WAIT_FOR(condition, limit, what) \
    waited = 0; \
    while (!(condition)) begin \
      @(posedge clk_core); \
      if (++waited > (limit)) give_up(what); \
    end

  // RUNS AND THE FINDINGS THEY COVER
  //   workload        R2 header_cycles, R3 demapper pace
  //   slice_narrow    R1, interleaver mode 4096, L1 header decided by the tie rule
  //   slice_notch     R1, notches, Dx 12, interleaver mode 4096, header peaks below 4096,
  //                   block refused after its head
  //   tables_max      largest tables over the ring, interleaver mode 1024, a five-cell slice
  //                   that loses a cell to the write walk
  //   l1_change       R7 superseded symbols and failed block, S3 set marks, seven-cell slice,
  //                   a notch moved in mid-symbol, a block refused after its notch records
  //   fec_stalls      R4, ingress-noise flag at random
  //   reset_core      R5 core reset
  //   reset_partners  R5 partner resets, S2
  //   ring_resets     R6, S4
  //   conflict        S5, slice overrun
  //   reader_lag      slice overrun with four finished symbols waiting for the reader
  //   csi             S1
  //   errors          refused headers and blocks, header errors, register map
  //   link_credits    first credits of every link at its link-up, small credits
  //   tdi_drop_readout short tdi partner resets during a readout
  //   set_behind_waiting a new set taken while two finished symbols wait behind the reader
  //   fifth_set       a fifth set change while four sets wait for their marks
  //   set_mark_token  a tdi link drop while a set mark waits in the slice buffer's token register
  //   set_marks_dropped three sets taken at once at a tdi link drop, one kept ahead of the reader

  task automatic run_workload();
    play_case("workload");
    checks++;
    if (tdi.headers_timed == 0) fail("workload: no FEC-frame header was timed");
    $display("FIGURE header_cycles %0d", tdi.header_cycles);
    if (tdi.header_cycles > 2048) fail($sformatf("header_cycles %0d above 2048", tdi.header_cycles));
  endtask

  task automatic run_slice_narrow();
    play_case("slice_narrow");
  endtask

  task automatic run_slice_notch();
    play_case("slice_notch");
  endtask

  task automatic run_tables_max();
    play_case("tables_max");
  endtask

  task automatic run_l1_change();
    fork
      hold_around_set_changes();
      check_block_mid_symbol(5, 648, 799);
    join_none
    play_case("l1_change");
    checks++;
    if (tdi.superseded_symbols == 0) fail("l1_change: no symbol was superseded by a set change");
  endtask

  task automatic run_fec_stalls();
    play_case("base");
  endtask

  task automatic run_reset_core();
    int waited;
    open_case("base");

    // mid-codeword
    start_case();
    `WAIT_FOR(fec.beat_count > 1500, 200_000, "codeword in progress")
    core_reset(7);

    // mid-bit-return
    start_case();
    `WAIT_FOR(fec.returning && fec.return_byte >= 3, 200_000, "block being returned")
    core_reset(12);

    // mid-traffic on every link, with tdi_out credits slowed so that the
    // first slice symbol is still leaving once the demapper has cells
    tdi.credit_percent = 20;
    start_case();
    `WAIT_FOR(tdi.cells_seen > 400 && dmp.cells_seen > 50 && tdi_out_valid && tdi_in_valid, 400_000,
              "cells moving on every link")
    core_reset(3);
    `WAIT_FOR(tdi.in_credit_pulses > 0, 2000, "tdi_in credit after the release")

    tdi.credit_percent = 100;
    start_case();
    run_later_ops();
    check_links_up();
  endtask

  // Bin by which a replayed base symbol has written well into its slice
  localparam int OVERRUN_BIN = 600;

  task automatic run_conflict();
    int start_word;
    int started;
    int cells_before;
    int waited;
    play_case("base");

    // overrun: the last data symbol is replayed with no tdi_out credit, then
    // replayed again over it until well into its slice
    tdi.allow_overrun = 1'b1;
    tdi.hold = 1'b1;
    tdi.credit_limit = 255;
    start_word = data_symbol_from_end(1);
    eq.start_at(start_word);
    while (!eq.finished()) @(posedge clk_core);
    started = eq.data_symbols_started;
    eq.start_at(start_word);
    `WAIT_FOR(eq.data_symbols_started > started && eq.last_bin >= OVERRUN_BIN, 20_000, "replay into the slice")
    eq.stop();
    reg_expect(REG_STATUS, STATUS_OVERRUN, STATUS_OVERRUN);
    cells_before = tdi.cells_seen;
    tdi.hold = 1'b0;
    `WAIT_FOR(tdi.cells_seen > cells_before + 100, 5000, "tdi_out cells after credits returned")
    checks++;
    if (tdi.extra_bad == 0) fail("conflict: no cell marked bad after the overrun");
    reg_write(REG_STATUS, STATUS_OVERRUN);
    reg_expect(REG_STATUS, 8'h00, STATUS_OVERRUN);
  endtask

  // READER LAG
  // slice_narrow read with one tdi_out credit at a time and a 2% chance of a grant in a cycle, until four
  // finished symbols wait behind the one being read, then with free credits.
  localparam int LAG_FIRST_SYMBOL = 2;    // data symbol of the case that carries the first slice symbol
  localparam int LAG_SLICE_BIN = 24;      // lowest slice bin of the case
  localparam int LAG_WAITING = 4;

  int          lag_start_symbol[$];       // eq data symbols started when each tdi_out symbol began
  int          lag_start_bin[$];          // and the last eq bin sent
  logic        lag_start_free[$];         // and whether credits were free

  always @(posedge clk_core) begin
    if (tdi_out_valid && tdi_out_symbol_start) begin
      lag_start_symbol.push_back(eq.data_symbols_started);
      lag_start_bin.push_back(eq.last_bin);
      lag_start_free.push_back(tdi.credit_limit != 1);
    end
  end

  task automatic run_reader_lag();
    int sampled;
    int waiting;
    int most_waiting;
    int symbols;
    int own;
    int overwritten;
    int clean;
    int counts[$];
    int replay;
    int cells_before;
    int symbols_before;
    int waited;
    open_case("slice_narrow");
    for (int w = 1; w <= tdo_count; w++) begin
      if (tdo_vec[w][32]) counts.push_back(0);
      counts[counts.size() - 1]++;
    end
    symbols = counts.size();
    lag_start_symbol.delete();
    lag_start_bin.delete();
    lag_start_free.delete();
    start_case();

    // A symbol counts as finished once the next data symbol has started on eq.
    sampled = 0;
    most_waiting = 0;
    while (!eq.finished()) begin
      @(posedge clk_core);
      if (eq.data_symbols_started == sampled) continue;
      sampled = eq.data_symbols_started;
      wait_cycles(200);
      waiting = sampled - LAG_FIRST_SYMBOL - tdi.symbols_seen;
      if (waiting > most_waiting) most_waiting = waiting;
      if (waiting >= LAG_WAITING && tdi.credit_limit == 1) begin
        info($sformatf("reader_lag: %0d finished symbols wait at data symbol %0d, credits now free", waiting, sampled));
        tdi.credit_limit = 255;
        tdi.credit_percent = 100;
      end
    end
    wait_complete();

    checks++;
    if (most_waiting != LAG_WAITING)
      fail($sformatf("reader_lag: at most %0d finished symbols waited, the run needs %0d", most_waiting, LAG_WAITING));
    expect_equal("reader_lag: data symbols on eq", eq.data_symbols_started, symbols + LAG_FIRST_SYMBOL - 1);
    expect_equal("reader_lag: cells beyond the expected stream", tdi.extra_cells, 0);

    // A symbol that began to leave after the next one was written whole was overwritten while it waited, so
    // every cell is bad. One that began on free credits before the next one reached the slice is clean.
    overwritten = 0;
    clean = 0;
    for (int k = 0; k < symbols; k++) begin
      checks++;
      if (k >= tdi.symbol_cells.size()) begin
        fail($sformatf("reader_lag: symbol %0d never left", k));
        continue;
      end
      own = k + LAG_FIRST_SYMBOL;
      info($sformatf("reader_lag: symbol %0d began at bin %0d of data symbol %0d, %0d of %0d cells bad",
                     k, lag_start_bin[k], lag_start_symbol[k], tdi.symbol_bad[k], tdi.symbol_cells[k]));
      if (lag_start_symbol[k] >= own + 2) begin
        overwritten++;
        if (tdi.symbol_bad[k] != counts[k])
          fail($sformatf("reader_lag: overwritten symbol %0d has %0d of %0d cells marked bad",
                         k, tdi.symbol_bad[k], counts[k]));
      end else if (lag_start_free[k] && (lag_start_symbol[k] <= own || lag_start_bin[k] < LAG_SLICE_BIN)) begin
        clean++;
        if (tdi.symbol_bad[k] != 0)
          fail($sformatf("reader_lag: symbol %0d has %0d cells marked bad", k, tdi.symbol_bad[k]));
      end
    end
    checks++;
    if (overwritten < 3 || clean == 0)
      fail($sformatf("reader_lag: %0d overwritten and %0d clean symbols, the run needs three and one",
                     overwritten, clean));

    reg_expect(REG_STATUS, STATUS_OVERRUN, STATUS_OVERRUN);
    reg_write(REG_STATUS, STATUS_OVERRUN);
    reg_expect(REG_STATUS, 8'h00, STATUS_OVERRUN);

    // full queue cleared by a partner reset
    // Credits are held, so of five replays of the last data symbol one stays with the reader and four wait. After
    // the reset nothing may leave until new symbols are written, and then each leaves once. An entry that the
    // reset left valid would leave among the four replays that follow.
    tdi.hold = 1'b1;
    replay = data_symbol_from_end(1);
    for (int n = 0; n <= LAG_WAITING; n++) begin
      eq.start_at(replay);
      while (!eq.finished()) @(posedge clk_core);
    end
    wait_cycles(200);
    cells_before = tdi.cells_seen;
    tdi_reset(30, 1.9);
    tdi.hold = 1'b0;
    `WAIT_FOR(tdi.up_count > 2000, 10_000, "tdi link back after its reset")
    expect_equal("reader_lag: cells after the reset of a full queue", tdi.cells_seen, cells_before);
    symbols_before = lag_start_symbol.size();
    for (int n = 0; n < LAG_WAITING; n++) begin
      eq.start_at(replay);
      while (!eq.finished()) @(posedge clk_core);
    end
    wait_cycles(1000);
    `WAIT_FOR(tdi.quiet_out > 2000, 20_000, "tdi_out quiet after the replays")
    expect_equal("reader_lag: symbols after the reset", lag_start_symbol.size(), symbols_before + LAG_WAITING);
    checks++;
    if (tdi.cells_seen - cells_before < LAG_WAITING * counts.min()[0]
        || tdi.cells_seen - cells_before > LAG_WAITING * counts.max()[0])
      fail($sformatf("reader_lag: %0d cells in the %0d symbols after the reset", tdi.cells_seen - cells_before,
                     LAG_WAITING));
    check_links_up();
  endtask

  task automatic run_csi();
    play_case("csi");
  endtask

  task automatic run_errors();
    logic [7:0] value;

    // reset values and the writable registers before the case programs them
    reg_expect(REG_ID, 8'hc2);
    reg_expect(REG_VERSION, 8'h01);
    for (int a = 8'h02; a <= 8'h17; a++) begin
      if (a == REG_STATE) reg_expect(8'(a), 8'h38);
      else reg_expect(8'(a), 8'h00);
    end
    foreach (writable[i]) begin
      reg_write(writable[i], 8'h5a);
      reg_expect(writable[i], 8'h5a, implemented[i]);
      reg_write(writable[i], 8'ha5);
      reg_expect(writable[i], 8'ha5, implemented[i]);
      reg_write(writable[i], 8'h00);
    end
    for (int a = 8'h08; a <= 8'h0e; a++) begin
      reg_write(8'(a), 8'hff);
      reg_expect(8'(a), (a == REG_STATE) ? 8'h38 : 8'h00);
    end
    reg_write(REG_STATUS, 8'hff);
    reg_expect(REG_STATUS, 8'h00);
    reg_read(8'h20, value);
    expect_equal("unlisted register 0x20", value, 0);

    play_case("errors");
  endtask

  // PARTNER RESETS
  task automatic tdi_reset(int hold_cycles, real offset_ns);
    fork
      tdi.own_reset(hold_cycles, offset_ns);
      begin
        wait (!tdi_peer_up);
        dmp.loose = 1'b1;
      end
    join
  endtask

  // Each partner goes through its own resets as soon as its traffic allows,
  // side by side with the others.
  task automatic run_reset_partners();
    int waited;
    open_case("base");
    start_case();
    fork
      begin
        int waited;
        `WAIT_FOR(dmp.cells_seen > 100 && dmp_valid && !dmp_frame_start, 400_000, "dmp moving")
        dmp.own_reset(25, 3.7);
        `WAIT_FOR(dmp.up_count > 300 && dmp.outstanding == dmp.depth && dmp.buffered == 0 && dmp.quiet > 100,
                  400_000, "dmp idle with every credit held")
        dmp.own_reset(25, 8.2);
        `WAIT_FOR(dmp.frames_after_reset > 0, 400_000, "a dmp frame after the demapper resets")
      end
      begin
        int waited;
        `WAIT_FOR(tdi_out_valid && !tdi_out_symbol_start && tdi.outstanding < tdi.credit_limit, 400_000,
                  "tdi_out moving")
        tdi_reset(30, 1.9);
        `WAIT_FOR(tdi.up_count > 800 && tdi.outstanding == tdi.credit_limit && tdi.quiet_out > 500, 400_000,
                  "tdi_out idle with every credit held")
        tdi_reset(45, 10.4);
      end
      begin
        int waited;
        `WAIT_FOR(fec.next_stream == 1 && fec.beat_count > 1000, 600_000, "second codeword in progress")
        fec.own_reset(20, 5.5);
        `WAIT_FOR(fec.up_count > 600 && fec.outstanding == fec.credit_limit && fec_quiet > 300, 400_000,
                  "FEC idle with every credit held")
        fec.own_reset(20, 0.6);
      end
    join

    // Frames lost to the resets leave the demapper short of its stream, so
    // the run ends once everything else is through and the demapper is quiet.
    `WAIT_FOR(eq.finished() && tdi.done() && fec.done() && (dmp.done() || dmp.quiet > 40_000), 1_000_000,
              "every stream through after the partner resets")
    wait_cycles(2000);
    check_links_up();
    checks++;
    if (fec.lost != 1) fail($sformatf("reset_partners: %0d L1 blocks lost, expected the one cut", fec.lost));
  endtask

  // LINK CREDITS
  // Every partner grants from the first cycle it sees the link up, and each
  // one with a credit of 1 or 2, so that a credit lost at a link-up stops its
  // link. The link-ups come from the core reset release and from partner
  // resets, with peer-up rising between edges or on an edge together with
  // the first grant.
  task automatic partner_resets(logic at_edge, real offset_ns);
    tdi.rise_at_edge = at_edge;
    fec.rise_at_edge = at_edge;
    dmp.rise_at_edge = at_edge;
    fork
      tdi.own_reset(4, offset_ns);
      fec.own_reset(5, offset_ns + 2.3);
      dmp.own_reset(6, offset_ns + 4.1);
    join
    wait_cycles(20);
  endtask

  // Each link must move within the limit, and one that does not is named.
  task automatic expect_traffic(int tdi_cells, int fec_beats, int dmp_cells, int limit, string when);
    int waited;
    waited = 0;
    while (!(tdi.cells_seen >= tdi_cells && fec.beats_total >= fec_beats && dmp.cells_seen >= dmp_cells)
           && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    checks++;
    if (tdi.cells_seen < tdi_cells)
      fail($sformatf("%s: %0d tdi_out cells in %0d cycles, expected %0d", when, tdi.cells_seen, waited, tdi_cells));
    if (fec.beats_total < fec_beats)
      fail($sformatf("%s: %0d fec_llr beats in %0d cycles, expected %0d", when, fec.beats_total, waited, fec_beats));
    if (dmp.cells_seen < dmp_cells)
      fail($sformatf("%s: %0d dmp cells in %0d cycles, expected %0d", when, dmp.cells_seen, waited, dmp_cells));
  endtask

  task automatic run_link_credits();
    int waited;
    int frames;
    open_case("base");

    // partner resets before any traffic, then the case on credits of 1
    partner_resets(1'b0, 3.7);
    partner_resets(1'b1, 0.0);
    start_case();
    expect_traffic(60, 200, 60, 150_000, "credit of 1 after partner resets");
    tdi.credit_limit = 2;
    fec.credit_limit = 2;

    // demapper resets in a frame, with credits of 1 and 2
    for (int step = 0; step < 3; step++) begin
      dmp.depth = (step == 0) ? 1 : 2;
      dmp.rise_at_edge = (step == 2);
      `WAIT_FOR(dmp_valid && !dmp_frame_start, 200_000, "dmp cells moving")
      frames = dmp.frames_seen;
      dmp.own_reset(3 + step, 1.3 + 3.1 * step);
      `WAIT_FOR(dmp.frames_seen > frames, 200_000, "a dmp frame after a demapper reset")
      wait_cycles(200);
    end

    // link-up by the core reset release, with the partners still granting at once
    core_reset(5);
    start_case();
    expect_traffic(60, 200, 60, 150_000, "credits after the core reset");
  endtask

  // SHORT TDI RESETS DURING A READOUT
  // The tdi partner drops peer-up for 3 to 6 cycles at several points of a
  // symbol's readout and grants its full credit from the first cycle up, the
  // last time from the edge on which it raises peer-up. The full credit is 255
  // and then 16. The symbol in flight is lost, and the next one must start
  // with its first cell. On tdi_in each reset falls between two C2 frames of
  // the case, each with one FEC frame of the selected PLP, and the demapper
  // stream is compared whole.
  localparam int READOUT_DROPS = 6;

  task automatic drops_in_readouts(output int done);
    int waited;
    int symbols;
    real lengths [0:READOUT_DROPS-1];
    int points [0:READOUT_DROPS-1];
    lengths = '{3.0, 3.5, 4.0, 4.5, 6.0, 5.0};
    points = '{40, 700, 1500, 2300, 2900, 3300};
    done = 0;
    for (int drop = 0; drop < READOUT_DROPS; drop++) begin
      tdi.rise_at_edge = (drop == READOUT_DROPS - 1);
      tdi.credit_limit = (drop < READOUT_DROPS / 2) ? 255 : 16;
      `WAIT_FOR(tdi.resets_passed == drop && tdi.next_in <= tdi_count && tdi_vec[tdi.next_in][35], 200_000,
                "tdi_in at the C2 frame after the next reset")
      `WAIT_FOR(tdi_out_valid && !tdi_out_symbol_start && readout_cells == points[drop] - 1, 200_000,
                "tdi_out readout at the drop point")
      symbols = tdi.symbols_seen;
      info($sformatf("tdi_drop_readout: reset %0d after %0d dmp frames", drop + 1, dmp.frames_seen));
      expect_equal("tdi_drop_readout: dmp frames before the reset", dmp.frames_seen, drop + 1);
      #(draw_ns(0.2, period_ns - 0.2));
      tdi.short_reset(lengths[drop] * period_ns);
      `WAIT_FOR(tdi.symbols_seen > symbols, 200_000, "a tdi_out symbol after the reset")
      done++;
    end
  endtask

  task automatic run_tdi_drop_readout();
    int waited;
    int drops;
    open_case("tdi_drops");
    start_case();
    fork
      drops_in_readouts(drops);
      run_later_ops();
    join
    check_links_up();
    checks++;
    if (drops != READOUT_DROPS) fail($sformatf("tdi_drop_readout: %0d of %0d resets made", drops, READOUT_DROPS));
    info($sformatf("tdi_drop_readout: %0d dmp frames, %0d after the last reset", dmp.frames_seen,
                   dmp.frames_seen - READOUT_DROPS));
    expect_equal("tdi_drop_readout: dmp frames", dmp.frames_seen, READOUT_DROPS + 1);
  endtask

  // SET MARKS
  // set_changes changes the set every C2 frame, with up to three set marks in
  // the de-interleaver at once, and set_mark_lost loses one in a tdi partner
  // reset. set_mark_ahead resets the partner while the first symbol under a new
  // set is written, so one set mark is lost and the next one still returns.
  // All three are listed in the sign-off configuration beyond the twelve.
  task automatic run_set_changes();
    play_case("set_changes");
    info($sformatf("set_changes: up to %0d set marks in the de-interleaver at once", tdi.most_marks_out));
    checks++;
    if (tdi.most_marks_out < 2) fail("set_changes: never two set marks in the de-interleaver at once");
  endtask

  // The partner resets once the second set mark has left on tdi_out and every
  // tdi_in cell before the reset has been taken.
  task automatic reset_after_second_set_mark();
    int waited;
    `WAIT_FOR(tdi.set_starts_seen >= 2 && tdi.next_in <= tdi_count && tdi_vec[tdi.next_in][35], 600_000,
              "second set mark sent and the tdi_in cells before the reset taken")
    wait_cycles(200);
    tdi.own_reset(int'(draw_ns(20.0, 400.0)), draw_ns(0.5, period_ns - 0.5));
  endtask

  task automatic run_set_mark_lost();
    fork
      reset_after_second_set_mark();
    join_none
    play_case("set_mark_lost");
    checks++;
    if (tdi.own_resets != 1) fail($sformatf("set_mark_lost: %0d tdi partner resets, expected 1", tdi.own_resets));
  endtask

  // Bin 1000 lies inside the slice of data symbol 3.
  task automatic reset_while_writing();
    int waited;
    `WAIT_FOR(tdi.set_starts_seen >= 1 && eq.data_symbols_started >= 3 && eq.last_bin >= 1000, 600_000,
              "data symbol 3 written into its slice")
    tdi.own_reset(int'(draw_ns(20.0, 400.0)), draw_ns(0.5, period_ns - 0.5));
  endtask

  task automatic run_set_mark_ahead();
    fork
      reset_while_writing();
    join_none
    play_case("set_mark_ahead");
    checks++;
    if (tdi.own_resets != 1) fail($sformatf("set_mark_ahead: %0d tdi partner resets, expected 1", tdi.own_resets));
    checks++;
    if (tdi.set_starts_lost != 1) fail($sformatf("set_mark_ahead: %0d set marks lost, expected 1", tdi.set_starts_lost));
  endtask

  // SET TAKEN BEHIND WAITING SYMBOLS
  // No tdi_out credit is granted from power-on until data symbol 5, the first
  // under PLP 22's set, has been written. Data symbols 2 to 4 are finished by
  // then, one with the reader and two waiting, and leave as zero cells.
  localparam int HELD_FIRST = 2;
  localparam int HELD_LAST = 5;
  localparam int HELD_SLICE_END = 2160;   // bin above the slice

  task automatic release_after_held_take();
    int waited;
    int waiting;
    `WAIT_FOR(eq.data_symbols_started >= HELD_LAST, 600_000, "data symbol 5 started")
    waiting = HELD_LAST - HELD_FIRST - tdi.symbols_seen - 1;
    info($sformatf("set_behind_waiting: %0d finished symbols wait behind the reader as the set is taken", waiting));
    checks++;
    if (waiting < 2) fail($sformatf("set_behind_waiting: %0d symbols waited at the take, the run needs two", waiting));
    `WAIT_FOR(eq.data_symbols_started > HELD_LAST || eq.last_bin >= HELD_SLICE_END + 40, 100_000,
              "data symbol 5 written")
    wait_cycles(100);
    expect_equal("set_behind_waiting: symbols read before the release", tdi.symbols_seen, 0);
    tdi.hold = 1'b0;
  endtask

  task automatic run_set_behind_waiting();
    fork
      release_after_held_take();
    join_none
    play_case("set_behind_waiting");
    // Every cell must match the model's, none pass as superseded or overrun.
    checks++;
    if (tdi.superseded_symbols != 0 || tdi.overrun_cells != 0)
      fail($sformatf("set_behind_waiting: %0d superseded symbols and %0d overrun cells beyond the model's",
                     tdi.superseded_symbols, tdi.overrun_cells));
  endtask

  // SET MARK IN THE TOKEN REGISTER
  // The tdi partner resets from bin 3300 of data symbol 3 until well after data
  // symbol 4, the first under PLP 22's set, has started. The mapper hands that
  // symbol's start and set mark to the slice buffer a few cycles after its first
  // cell, so the mark waits in the buffer's token register while the link is down.
  localparam int TOKEN_SYMBOL = 4;
  localparam int TOKEN_MARGIN = 20;       // cycles, beyond the mapper's latency to the token register

  longint      token_drop_start;
  longint      token_drop_end;
  longint      token_symbol_start;

  task automatic reset_around_set_symbol();
    int waited;
    `WAIT_FOR(eq.data_symbols_started == TOKEN_SYMBOL - 1 && eq.last_bin >= 3300 && tdi.next_in <= tdi_count
              && tdi_vec[tdi.next_in][35], 600_000, "bin 3300 of data symbol 3 with the tdi_in cells before the reset taken")
    token_drop_start = cycle;
    tdi.own_reset(1500, draw_ns(0.5, period_ns - 0.5));
    token_drop_end = cycle;
  endtask

  always @(posedge clk_core)
    if (eq_valid && eq_symbol_start && !eq_preamble && eq.data_symbols_started == TOKEN_SYMBOL)
      token_symbol_start = cycle;

  task automatic run_set_mark_token();
    token_drop_start = 0;
    token_drop_end = 0;
    token_symbol_start = 0;
    fork
      reset_around_set_symbol();
    join_none
    play_case("set_mark_token");
    info($sformatf("set_mark_token: tdi partner reset from %0d cycles before to %0d cycles after data symbol %0d started",
                   token_symbol_start - token_drop_start, token_drop_end - token_symbol_start, TOKEN_SYMBOL));
    checks++;
    if (token_symbol_start == 0 || token_drop_start > token_symbol_start - TOKEN_MARGIN
        || token_drop_end < token_symbol_start + TOKEN_MARGIN)
      fail("set_mark_token: the reset does not span the start of data symbol 4");
    expect_equal("set_mark_token: tdi partner resets", tdi.own_resets, 1);
    expect_equal("set_mark_token: set marks lost", tdi.set_starts_lost, 0);
    expect_equal("set_mark_token: set marks returned", tdi.set_starts_sent, 2);
  endtask

  // THREE SET MARKS LOST AT ONCE
  // The partner returns no set mark before its reset, which comes while data
  // symbol 5, the first under the fourth set, is written. Three marks are lost
  // and the fourth is still in the slice buffer.
  task automatic reset_while_writing_fourth_set();
    int waited;
    `WAIT_FOR(eq.data_symbols_started >= 5 && eq.last_bin >= 1000, 600_000, "data symbol 5 written into its slice")
    tdi.own_reset(int'(draw_ns(20.0, 400.0)), draw_ns(0.5, period_ns - 0.5));
  endtask

  task automatic run_set_marks_dropped();
    fork
      reset_while_writing_fourth_set();
    join_none
    play_case("set_marks_dropped");
    info($sformatf("set_marks_dropped: %0d set marks lost in the reset", tdi.set_starts_lost));
    expect_equal("set_marks_dropped: tdi partner resets", tdi.own_resets, 1);
    expect_equal("set_marks_dropped: set marks lost", tdi.set_starts_lost, 3);
  endtask

  // FIFTH SET
  // The first set mark returns only once all five have left on tdi_out, so the
  // fifth set reaches the tracker while four wait.
  task automatic run_fifth_set();
    play_case("fifth_set");
    info($sformatf("fifth_set: up to %0d set marks on their way at once", tdi.most_marks_out));
    expect_equal("fifth_set: set marks on their way at once", tdi.most_marks_out, 5);
  endtask

  `undef WAIT_FOR

  // RING RESETS
  task automatic write_all(logic [7:0] base);
    foreach (writable[i]) reg_write(writable[i], base + 8'(i));
  endtask

  task automatic expect_all(logic [7:0] base, string when);
    logic [7:0] value;
    foreach (writable[i]) begin
      reg_read_settled(writable[i], value);
      checks++;
      if ((value & implemented[i]) !== ((base + 8'(i)) & implemented[i]))
        fail($sformatf("%s: register 0x%02h reads 0x%02h, expected 0x%02h under mask 0x%02h", when, writable[i],
                       value, base + 8'(i), implemented[i]));
    end
  endtask

  // Registers after a disturbed write to one of them: that one holds its old
  // or its new value, every other one its old value.
  task automatic expect_old_or_new(logic [7:0] base, int target, logic [7:0] new_value, string when,
                                   output logic landed);
    logic [7:0] value;
    landed = 1'b0;
    foreach (writable[i]) begin
      reg_read_settled(writable[i], value);
      checks++;
      value &= implemented[i];
      if (i == target && value === (new_value & implemented[i]) && value !== ((base + 8'(i)) & implemented[i]))
        landed = 1'b1;
      else if (value !== ((base + 8'(i)) & implemented[i]))
        fail($sformatf("%s: register 0x%02h reads 0x%02h under mask 0x%02h, expected 0x%02h%s", when, writable[i],
                       value, implemented[i], (base + 8'(i)) & implemented[i],
                       (i == target) ? $sformatf(" or 0x%02h", new_value & implemented[i]) : ""));
    end
  endtask

  task automatic run_ring_resets();
    logic [7:0] value;
    logic [7:0] status;
    logic landed;
    int landed_count;
    int byte_mark;

    // accesses while the core is held in reset
    write_all(8'h10);
    expect_all(8'h10, "before the core reset");
    @(posedge clk_core);
    #(3.1);
    rst_core_n = 1'b0;
    repeat (8) @(posedge clk_ring);
    foreach (writable[i]) begin
      ring.access(1'b1, writable[i], 8'hc0 + 8'(i), value, status);
      expect_equal($sformatf("status of a write to 0x%02h in core reset", writable[i]), status, 8'h01);
    end
    ring.access(1'b0, REG_ID, 8'h00, value, status);
    expect_equal("status of a read in core reset", status, 8'h01);

    // an access in the first ring cycle after the core reset ends
    ring.foreign_percent = 0;
    while (ring.tx_head != ring.tx_tail) @(posedge clk_ring);
    fork
      ring.access(1'b1, REG_SEL_PLP, 8'h77, value, status);
      begin
        @(posedge clk_ring);
        #(1.0);
        rst_core_n = 1'b1;
      end
    join
    checks++;
    if (status != 8'h00 && status != 8'h01) fail($sformatf("first access after the core reset: status 0x%02h", status));
    ring.foreign_percent = 3;
    reg_read_settled(REG_ID, value);
    expect_equal("ID after the core reset", value, 8'hc2);
    foreach (writable[i]) begin
      reg_read_settled(writable[i], value);
      expect_equal($sformatf("register 0x%02h after refused writes", writable[i]), value,
                   (writable[i] == REG_SEL_PLP && status == 8'h00) ? 8'h77 : 8'h00);
    end

    // ring reset in each of the first core cycles after a write request
    landed_count = 0;
    for (int offset = 0; offset < 16; offset++) begin
      int target;
      target = offset % 6;
      write_all(8'h20);
      ring.foreign_percent = 0;
      while (ring.tx_head != ring.tx_tail) @(posedge clk_ring);
      byte_mark = ring.data_byte_seen;
      fork
        ring.access(1'b1, writable[target], 8'he0 + 8'(offset), value, status);
        begin
          do begin
            @(posedge clk_ring);
            #(0.1);
          end while (ring.data_byte_seen == byte_mark);
          repeat (offset) @(posedge clk_core);
          #(0.7);
          rst_ring_n = 1'b0;
          repeat (3) @(posedge clk_ring);
        end
      join
      // an access in the first ring cycle after the ring reset ends
      fork
        ring.access(1'b0, REG_ID, 8'h00, value, status);
        begin
          @(posedge clk_ring);
          #(draw_ns(1.0, 30.0));
          rst_ring_n = 1'b1;
        end
      join
      checks++;
      if (status == 8'h00 && value != 8'hc2) fail($sformatf("first read after a ring reset gives 0x%02h", value));
      ring.foreign_percent = 3;
      repeat (6) @(posedge clk_ring);
      expect_old_or_new(8'h20, target, 8'he0 + 8'(offset), $sformatf("ring reset %0d core cycles after a write", offset), landed);
      if (landed) landed_count++;
    end
    info($sformatf("ring reset after a write: new value landed %0d times of 16", landed_count));

    // core reset falling near clk_ring edges around an access
    for (int point = 0; point < 6; point++) begin
      for (int step = 0; step < 7; step++) begin
        real offsets [0:6];
        int target;
        offsets = '{-1.5, -0.4, -0.05, 0.0, 0.05, 0.4, 1.5};
        target = (point + step) % 6;
        write_all(8'h30);
        while (ring.tx_head != ring.tx_tail) @(posedge clk_ring);
        byte_mark = ring.data_byte_seen;
        fork
          ring.access(1'b1, writable[target], 8'h90 + 8'(step), value, status);
          begin
            do begin
              @(posedge clk_ring);
              #(0.1);
            end while (ring.data_byte_seen == byte_mark);
            repeat (point) @(posedge clk_ring);
            #(RING_PERIOD_NS - 0.1 + offsets[step]);
            rst_core_n = 1'b0;
            repeat (6) @(posedge clk_core);
            #(draw_ns(0.3, period_ns - 0.3));
            rst_core_n = 1'b1;
          end
        join
        checks++;
        if (status > 8'h03) fail($sformatf("access with a core reset near a ring edge: status 0x%02h", status));
        reg_read_settled(REG_ID, value);
        expect_equal("ID after a core reset near a ring edge", value, 8'hc2);
        foreach (writable[i]) begin
          reg_read_settled(writable[i], value);
          checks++;
          value &= implemented[i];
          if (!(value === 8'h00 || (i == target && status != 8'h01 && value === ((8'h90 + 8'(step)) & implemented[i]))))
            fail($sformatf("core reset at ring edge %0d, %.2f ns: register 0x%02h reads 0x%02h after status 0x%02h",
                           point, offsets[step], writable[i], value, status));
        end
      end
    end

    // core reset in each of the first core cycles after a read request: the
    // response is the register's value with status 0x00, a refusal or a
    // timeout, never status 0x00 with other data (the l1d interface, Resets)
    begin
      int outcome [4];
      outcome = '{0, 0, 0, 0};
      for (int offset = 0; offset < 16; offset++) begin
        while (ring.tx_head != ring.tx_tail) @(posedge clk_ring);
        ring.foreign_percent = 0;
        byte_mark = ring.data_byte_seen;
        fork
          ring.access(1'b0, REG_ID, 8'h00, value, status);
          begin
            do begin
              @(posedge clk_ring);
              #(0.1);
            end while (ring.data_byte_seen == byte_mark);
            repeat (offset) @(posedge clk_core);
            #(0.7);
            rst_core_n = 1'b0;
            repeat (6) @(posedge clk_core);
            #(draw_ns(0.3, period_ns - 0.3));
            rst_core_n = 1'b1;
          end
        join
        checks++;
        if (status > 8'h03 || status == 8'h02)
          fail($sformatf("read with a core reset %0d core cycles after its request: status 0x%02h", offset, status));
        else if (status == 8'h00 && value !== 8'hc2)
          fail($sformatf("read with a core reset %0d core cycles after its request: ID 0x%02h with status 0x00",
                         offset, value));
        else
          outcome[status]++;
        ring.foreign_percent = 3;
        reg_read_settled(REG_ID, value);
        expect_equal("ID after a core reset during a read", value, 8'hc2);
      end
      info($sformatf("core reset during a read: status 0x00 %0d, 0x01 %0d, 0x03 %0d of 16 offsets",
                     outcome[0], outcome[1], outcome[3]));
      checks++;
      if (outcome[0] == 0 || outcome[0] == 16)
        fail("core reset during a read: the offsets did not reach both sides of the acknowledge");
    end
    wait_cycles(20);
    check_links_up();
  endtask

  // PARTNER SETTINGS
  // Set before power-on, because partners grant their credit as soon as the
  // links come up.
  task automatic configure();
    case (test_name)
      "workload": dmp.stall_percent = 5;
      "slice_narrow": begin
        eq.jitter = 1;
        eq.gap_max = 200;
        dmp.stall_percent = 40;
        tdi.send_percent = 60;
      end
      "slice_notch": tdi.credit_percent = 70;
      "l1_change": begin
        tdi.credit_limit = 48;
        // Only the four symbols of the second to fourth frame may leave
        // superseded, so the notch changes after them are compared in full.
        tdi.supersede_symbols = 4;
        // The shortest symbol gap puts the third frame's take-over right
        // behind the last slice cell of its data symbol 0.
        eq.gap_max = 0;
        // A fixed decoder latency returns the sixth block near bin 700 of
        // its data symbol 0.
        fec.delay_min = 2000;
        fec.delay_max = 2000;
      end
      "fec_stalls": begin
        fec.stalls = 1'b1;
        fec.credit_limit = 7;
        fec.delay_max = 1000;
        // The base revision ignores the ingress-noise flag.
        eq.noise_percent = 50;
      end
      "reset_partners": begin
        tdi.credit_percent = 50;
        tdi.resync = 1'b1;
        tdi.allow_overrun = 1'b1;
        fec.resync = 1'b1;
        dmp.resync = 1'b1;
      end
      "set_changes": begin
        tdi.return_min = 100_000;
        tdi.return_max = 140_000;
        // The last set mark is held after the equalizer stream has ended.
        idle_limit = 200_000;
      end
      "set_mark_ahead": begin
        tdi.return_min = 100_000;
        tdi.return_max = 140_000;
        tdi.resync = 1'b1;
        idle_limit = 200_000;
      end
      "set_mark_lost": begin
        tdi.return_min = 60_000;
        tdi.return_max = 70_000;
        tdi.resync = 1'b1;
      end
      "set_behind_waiting": tdi.hold = 1'b1;
      "fifth_set": tdi.marks_before_return = 5;
      "set_mark_token": tdi.resync = 1'b1;
      "set_marks_dropped": tdi.resync = 1'b1;
      "conflict": begin
        tdi.credit_percent = 35;
        tdi.credit_limit = 3;
      end
      "reader_lag": begin
        tdi.credit_percent = 2;
        tdi.credit_limit = 1;
        tdi.allow_overrun = 1'b1;
      end
      "link_credits": begin
        tdi.settle = 0;
        fec.settle = 0;
        dmp.settle = 0;
        tdi.credit_limit = 1;
        fec.credit_limit = 1;
        dmp.depth = 1;
        tdi.resync = 1'b1;
        fec.resync = 1'b1;
        dmp.resync = 1'b1;
      end
      "tdi_drop_readout": begin
        tdi.settle = 0;
        tdi.resync = 1'b1;
        fec.resync = 1'b1;
        dmp.resync = 1'b1;
      end
      default: ;
    endcase
  endtask

  // RUN DISPATCH
  // Settings wait for every module's own initial values to be in place.
  initial begin
    #(1.0);
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("cycles=%d", cycle_limit));
    if ($value$plusargs("seed=%d", seed)) begin
      eq.seed = seed ^ 32'h1;
      tdi.seed = seed ^ 32'h2;
      tdi.seed_in = seed ^ 32'h3;
      fec.seed = seed ^ 32'h4;
      dmp.seed = seed ^ 32'h5;
      ring.seed = seed ^ 32'h6;
    end
    info($sformatf("test %s, clk_core period %.3f ns", test_name, period_ns));
    configure();
    power_on();
    case (test_name)
      "workload":       run_workload();
      "slice_narrow":   run_slice_narrow();
      "slice_notch":    run_slice_notch();
      "tables_max":     run_tables_max();
      "l1_change":      run_l1_change();
      "fec_stalls":     run_fec_stalls();
      "reset_core":     run_reset_core();
      "reset_partners": run_reset_partners();
      "ring_resets":    run_ring_resets();
      "conflict":       run_conflict();
      "csi":            run_csi();
      "errors":         run_errors();
      "reader_lag":     run_reader_lag();
      "link_credits":   run_link_credits();
      "tdi_drop_readout": run_tdi_drop_readout();
      "set_changes":    run_set_changes();
      "set_mark_lost":  run_set_mark_lost();
      "set_mark_ahead": run_set_mark_ahead();
      "set_behind_waiting": run_set_behind_waiting();
      "fifth_set":      run_fifth_set();
      "set_mark_token": run_set_mark_token();
      "set_marks_dropped": run_set_marks_dropped();
      default:          fail({"unknown test ", test_name});
    endcase
    end_run();
  end

endmodule

`ifdef L1D_TB_PORT_TIMING
// One interface's inputs, driven late by a set time
module l1d_tb_input_delay #(
  parameter int WIDTH = 1
) (
  input  real              delay_ns,
  input  logic [WIDTH-1:0] drive,
  output logic [WIDTH-1:0] late
);
  logic [WIDTH-1:0] delayed;

  // Transport delay, so that no change is lost. The copy starts 1 ps in, in case the partner's first value came
  // before this block was waiting.
  always @(drive) if (delay_ns > 0.0) delayed <= #(delay_ns) drive;
  initial #(0.001) if (delay_ns > 0.0) delayed <= #(delay_ns) drive;

  assign late = (delay_ns > 0.0) ? delayed : drive;
endmodule
`endif
