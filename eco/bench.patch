--- a/model/l1d_model.py
+++ b/model/l1d_model.py
@@ -211,7 +211,7 @@
     parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                       "..", "tests", "cases"))
     parser.add_argument("--case", action="append", help="only this case (repeatable)")
-    parser.add_argument("--revision", choices=("base", "eco"), default="base",
+    parser.add_argument("--revision", choices=("base", "eco"), default="eco",
                         help="eco zeroes the CSI of flagged slice cells and counts them into STATUS.NOISE")
     arguments = parser.parse_args()
 
--- a/tb/l1d_tb.sv
+++ b/tb/l1d_tb.sv
@@ -17,10 +17,19 @@
     forever #(period_ns / 2.0) clk_core = ~clk_core;
   end
 
+  // A later rising edge can be asked for, which stretches one low phase.
+  real         ring_rise_ns;              // time of the next rising edge of clk_ring, 0 for none
+
   initial begin
     clk_ring = 1'b0;
+    ring_rise_ns = 0.0;
     #(7.3);
-    forever #(RING_PERIOD_NS / 2.0) clk_ring = ~clk_ring;
+    forever begin
+      #(RING_PERIOD_NS / 2.0);
+      if (!clk_ring && ring_rise_ns > $realtime) #(ring_rise_ns - $realtime);
+      if (!clk_ring) ring_rise_ns = 0.0;
+      clk_ring = ~clk_ring;
+    end
   end
 
   always @(posedge clk_core) cycle++;
@@ -313,6 +322,7 @@
   localparam logic [7:0] REG_STATE        = 8'h08;
   localparam logic [7:0] REG_TABLE_SELECT = 8'h10;
   localparam logic [7:0] STATUS_OVERRUN   = 8'h04;
+  localparam logic [7:0] STATUS_NOISE     = 8'h10;
 
   logic [7:0] writable [0:5];
   logic [7:0] implemented [0:5];          // bits that hold a field
@@ -697,13 +707,14 @@
   //                   that loses a cell to the write walk
   //   l1_change       R7 superseded symbols and failed block, S3 set marks, seven-cell slice,
   //                   a notch moved in mid-symbol, a block refused after its notch records
-  //   fec_stalls      R4, ingress-noise flag at random
+  //   fec_stalls      R4
   //   reset_core      R5 core reset
   //   reset_partners  R5 partner resets, S2
   //   ring_resets     R6, S4
   //   conflict        S5, slice overrun
   //   reader_lag      slice overrun with four finished symbols waiting for the reader
-  //   csi             S1
+  //   csi             the ingress-noise flag on every kind of carrier, NOISE against RUN at 0,
+  //                   clearing writes and a core reset, then S1
   //   errors          refused headers and blocks, header errors, register map
   //   link_credits    first credits of every link at its link-up, small credits
   //   tdi_drop_readout short tdi partner resets during a readout
@@ -935,16 +946,136 @@
     check_links_up();
   endtask
 
+  // No tdi_out credit from the start of the given data symbol until just after
+  // the next one starts.
+  task automatic hold_data_symbol(int number);
+    while (eq.data_symbols_started < number) @(posedge clk_core);
+    tdi.hold = 1'b1;
+    while (eq.data_symbols_started == number && eq.running) @(posedge clk_core);
+    wait_cycles(40);
+    tdi.hold = 1'b0;
+  endtask
+
+  // The fifth data symbol of the noise case is held so that it leaves
+  // superseded. The case ends with RUN at 0.
   task automatic run_csi();
+    open_case("noise");
+    start_case();
+    fork
+      hold_data_symbol(5);
+    join_none
+    run_later_ops();
+    check_links_up();
+    noise_clear_sweep();
+    noise_core_reset();
     play_case("csi");
   endtask
 
+  // NOISE AFTER THE NOISE CASE
+  // The last data symbol of the noise case has 65 flagged cells that are
+  // slice cells under either set and in every pilot phase, so every replay of
+  // it with RUN set sets NOISE. Replayed cells lie beyond the expected tdi_out
+  // stream.
+  function automatic int flagged_bin(int first_word, int number);
+    int seen;
+    seen = 0;
+    for (int w = first_word; w <= eq_count; w++) begin
+      if (eq_vec[w][46]) seen++;
+      if (seen == number) return int'(eq_vec[w][43:32]);
+    end
+    return -1;
+  endfunction
+
+  // A clearing write swept across the 65th flagged cell, with clk_ring moved
+  // against clk_core by less than a core cycle from one replay to the next,
+  // so that the writes land in consecutive core cycles around the setting. A
+  // write up to the cycle of the setting must leave NOISE set and a later one
+  // clear, so the reads must show the bit set and then clear, each at least
+  // once, and never set again once clear. Which write met the setting is not
+  // seen at the ports, so the priority in that cycle is not decided here. The
+  // edge count and lead place the writes in the cycle before, the cycle of
+  // and the cycle after the setting in this design, at least 2 ns from the
+  // point where a write moves to the next cycle.
+  localparam int SWEEP_TRIALS = 5;
+  localparam real SWEEP_STEP_NS = 6.0;
+  localparam int SWEEP_RING_EDGES = 1275;       // from the moved edge to the write
+  localparam real SWEEP_LEAD_NS = 68.5;         // from the replay's start to the moved edge, 40 ns at least
+
+  task automatic sweep_trial(int trial, output logic noise);
+    real rise_ns;
+    logic [7:0] value;
+    logic [7:0] status;
+    @(posedge clk_core);
+    #(1.0);
+    rise_ns = $realtime + SWEEP_LEAD_NS + trial * SWEEP_STEP_NS;
+    ring_rise_ns = rise_ns;
+    eq.start_at(data_symbol_from_end(1));
+    do @(posedge clk_ring); while ($realtime < rise_ns - 0.01);
+    repeat (SWEEP_RING_EDGES) @(posedge clk_ring);
+    #(1.0);
+    ring.access(1'b1, REG_STATUS, STATUS_NOISE, value, status);
+    expect_equal("status of a clearing write in the sweep", status, 8'h00);
+    while (!eq.finished()) @(posedge clk_core);
+    reg_read(REG_STATUS, value);
+    noise = value[4];
+    info($sformatf("clearing write %.1f ns later: NOISE %b", trial * SWEEP_STEP_NS, noise));
+  endtask
+
+  task automatic noise_clear_sweep();
+    int set_count;
+    int clear_count;
+    int gap_max;
+    logic noise;
+    logic cleared;
+    set_count = 0;
+    clear_count = 0;
+    cleared = 1'b0;
+    reg_write(REG_CONTROL, 8'h01);
+    tdi.allow_overrun = 1'b1;
+    ring.foreign_percent = 0;
+    gap_max = eq.gap_max;
+    eq.gap_max = 0;
+    for (int trial = 0; trial < SWEEP_TRIALS; trial++) begin
+      sweep_trial(trial, noise);
+      checks++;
+      if (noise && cleared)
+        fail($sformatf("clearing write %.1f ns later leaves NOISE set after a sooner write cleared it",
+                       trial * SWEEP_STEP_NS));
+      if (noise) set_count++;
+      else begin
+        clear_count++;
+        cleared = 1'b1;
+      end
+    end
+    checks++;
+    if (set_count == 0 || clear_count == 0)
+      fail($sformatf("clearing writes: NOISE set after %0d and clear after %0d of %0d, both must occur",
+                     set_count, clear_count, SWEEP_TRIALS));
+    ring.foreign_percent = 3;
+    eq.gap_max = gap_max;
+  endtask
+
+  // A core reset in the middle of a symbol that has set NOISE clears the
+  // bit. The csi case then passes from the reset.
+  task automatic noise_core_reset();
+    int last_flagged;
+    int started;
+    last_flagged = flagged_bin(data_symbol_from_end(1), 65);
+    started = eq.data_symbols_started;
+    eq.start_at(data_symbol_from_end(1));
+    while (eq.data_symbols_started == started || eq.last_bin <= last_flagged + 20) @(posedge clk_core);
+    reg_expect(REG_STATUS, STATUS_NOISE, STATUS_NOISE);
+    core_reset(6);
+    tdi.allow_overrun = 1'b0;
+    reg_expect(REG_STATUS, 8'h00, STATUS_NOISE);
+  endtask
+
   task automatic run_errors();
     logic [7:0] value;
 
     // reset values and the writable registers before the case programs them
     reg_expect(REG_ID, 8'hc2);
-    reg_expect(REG_VERSION, 8'h01);
+    reg_expect(REG_VERSION, 8'h02);
     for (int a = 8'h02; a <= 8'h17; a++) begin
       if (a == REG_STATE) reg_expect(8'(a), 8'h38);
       else reg_expect(8'(a), 8'h00);
@@ -1428,8 +1559,6 @@
         fec.stalls = 1'b1;
         fec.credit_limit = 7;
         fec.delay_max = 1000;
-        // The base revision ignores the ingress-noise flag.
-        eq.noise_percent = 50;
       end
       "reset_partners": begin
         tdi.credit_percent = 50;
