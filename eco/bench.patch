--- a/model/l1d_model.py
+++ b/model/l1d_model.py
@@ -204,7 +204,7 @@
     parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                       "..", "tests", "cases"))
     parser.add_argument("--case", action="append", help="only this case (repeatable)")
-    parser.add_argument("--revision", choices=("base", "eco"), default="base",
+    parser.add_argument("--revision", choices=("base", "eco"), default="eco",
                         help="eco zeroes the CSI of flagged slice cells and counts them into STATUS.NOISE")
     arguments = parser.parse_args()
 
--- a/tb/l1d_tb.sv
+++ b/tb/l1d_tb.sv
@@ -221,6 +221,7 @@
   localparam logic [7:0] REG_STATE        = 8'h08;
   localparam logic [7:0] REG_TABLE_SELECT = 8'h10;
   localparam logic [7:0] STATUS_OVERRUN   = 8'h04;
+  localparam logic [7:0] STATUS_NOISE     = 8'h10;
 
   logic [7:0] writable [0:5];
   logic [7:0] implemented [0:5];          // bits that hold a field
@@ -594,12 +595,13 @@
   //   tables_max      largest tables over the ring, interleaver mode 1024
   //   l1_change       R7 superseded symbols and failed block, S3 set marks, seven-cell slice,
   //                   a notch moved in mid-symbol, a block refused after its notch records
-  //   fec_stalls      R4, ingress-noise flag at random
+  //   fec_stalls      R4
   //   reset_core      R5 core reset
   //   reset_partners  R5 partner resets, S2
   //   ring_resets     R6, S4
   //   conflict        S5, slice overrun
-  //   csi             S1, then the ingress-noise flag on every kind of carrier
+  //   csi             S1, then the ingress-noise flag on every kind of carrier, NOISE against
+  //                   a core reset and against clearing writes
   //   errors          refused headers and blocks, header errors, register map
 
   task automatic run_workload();
@@ -704,6 +706,97 @@
     open_case("noise");
     core_reset(6);
     play_noise_case();
+    noise_core_reset();
+    noise_clear_sweep();
+  endtask
+
+  // NOISE AFTER THE NOISE CASE
+  // The last data symbol of the noise case has 65 flagged cells that are
+  // slice cells under either set and in every pilot phase, so every replay of
+  // it sets NOISE. Replayed cells lie beyond the expected tdi_out stream.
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
+  task automatic replay_last_symbol();
+    int started;
+    started = eq.data_symbols_started;
+    eq.start_at(data_symbol_from_end(1));
+    while (eq.data_symbols_started == started) @(posedge clk_core);
+  endtask
+
+  // A core reset in the middle of a symbol that has set NOISE clears the
+  // bit, and the whole case then passes again from the reset, its probes
+  // seeing the count start afresh.
+  task automatic noise_core_reset();
+    int last_flagged;
+    last_flagged = flagged_bin(data_symbol_from_end(1), 65);
+    tdi.allow_overrun = 1'b1;
+    replay_last_symbol();
+    while (eq.last_bin <= last_flagged + 20) @(posedge clk_core);
+    reg_expect(REG_STATUS, STATUS_NOISE, STATUS_NOISE);
+    core_reset(6);
+    tdi.allow_overrun = 1'b0;
+    reg_expect(REG_STATUS, 8'h00, STATUS_NOISE);
+    play_noise_case();
+  endtask
+
+  // A clearing write that reaches the core in the cycle of the 65th flagged
+  // cell leaves NOISE set, one before it is overtaken by the setting, and one
+  // after it clears the bit. The write is issued a few cycles later in every
+  // replay, so the reads must show the bit set and then clear, each at least
+  // once and never set again once clear. A sweep in steps of 8 cycles placed
+  // the setting between 64 and 72 cycles after the 57th flagged cell, so
+  // steps of one cycle around it make one write meet the setting. Which one
+  // does is not seen at the ports, so the bit's priority in that cycle is
+  // not decided here.
+  localparam int SWEEP_TRIALS = 8;
+  localparam int SWEEP_START = 8;         // cells before the 65th flagged cell
+  localparam int SWEEP_FIRST = 63;        // cycles
+  localparam int SWEEP_STEP = 1;          // cycles
+
+  task automatic noise_clear_sweep();
+    int start_bin;
+    int set_count;
+    int clear_count;
+    logic [7:0] value;
+    logic cleared;
+    start_bin = flagged_bin(data_symbol_from_end(1), 65 - SWEEP_START);
+    set_count = 0;
+    clear_count = 0;
+    cleared = 1'b0;
+    tdi.allow_overrun = 1'b1;
+    for (int trial = 0; trial < SWEEP_TRIALS; trial++) begin
+      replay_last_symbol();
+      while (eq.last_bin < start_bin) @(posedge clk_core);
+      wait_cycles(SWEEP_FIRST + trial * SWEEP_STEP);
+      reg_write(REG_STATUS, STATUS_NOISE);
+      while (!eq.finished()) @(posedge clk_core);
+      reg_read(REG_STATUS, value);
+      info($sformatf("clearing write %0d cycles after bin %0d: NOISE %b", SWEEP_FIRST + trial * SWEEP_STEP, start_bin,
+                     value[4]));
+      checks++;
+      if (value[4] && cleared)
+        fail($sformatf("clearing write %0d cycles after bin %0d leaves NOISE set after a sooner write cleared it",
+                       SWEEP_FIRST + trial * SWEEP_STEP, start_bin));
+      if (value[4]) set_count++;
+      else begin
+        clear_count++;
+        cleared = 1'b1;
+      end
+    end
+    checks++;
+    if (set_count == 0 || clear_count == 0)
+      fail($sformatf("clearing writes: NOISE set after %0d and clear after %0d of %0d, both must occur",
+                     set_count, clear_count, SWEEP_TRIALS));
+    wait_cycles(2000);
+    tdi.allow_overrun = 1'b0;
   endtask
 
   task automatic run_errors();
@@ -967,6 +1060,7 @@
         tdi.send_percent = 60;
       end
       "slice_notch": tdi.credit_percent = 70;
+      "csi": cycle_limit = 1_200_000;
       "l1_change": begin
         tdi.credit_limit = 48;
         // Only the five symbols of the second to fourth frame may leave
@@ -984,8 +1078,6 @@
         fec.stalls = 1'b1;
         fec.credit_limit = 7;
         fec.delay_max = 1000;
-        // The base revision ignores the ingress-noise flag.
-        eq.noise_percent = 50;
       end
       "reset_partners": begin
         tdi.credit_percent = 50;
