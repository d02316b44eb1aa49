--- a/rtl/slice_buffer.v
+++ b/rtl/slice_buffer.v
@@ -23,6 +23,7 @@
     output reg          tdi_out_set_start,
     output reg          tdi_out_bad,
 
+    output wire         st_noise,
     output reg          st_slice_overrun
 );
 
@@ -43,9 +44,7 @@
     reg         cell_valid;
     reg  [31:0] cell_bytes;         // shifts out a byte per cycle to the channels
     reg  [3:0]  bytes_left;         // one bit per byte still to cross
-    // verilator lint_off UNUSEDSIGNAL
-    (* keep *) reg cell_noise;      // ingress-noise flag for the ECO revision, read by nothing here
-    // verilator lint_on UNUSEDSIGNAL
+    reg         cell_noise;
     reg         token_valid;
     reg         token_end;
     reg         token_take;
@@ -126,7 +125,7 @@
             end
             if (sb_valid) begin
                 cell_valid <= 1'b1;
-                cell_bytes <= sb_cell;
+                cell_bytes <= {sb_cell[31:24] & {8{~sb_noise}}, sb_cell[23:0]};
                 bytes_left <= 4'b1111;
                 cell_noise <= sb_noise;
             end
@@ -202,6 +201,24 @@
         end
     end
 
+    // NOISE COUNT
+    // The count stops at 65, so each symbol sets STATUS.NOISE at most once.
+    reg  [6:0]  noise_count;
+
+    wire        noise_write = write_fire & cell_noise;
+
+    assign st_noise = noise_write & (noise_count == 7'd64);
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            noise_count <= 7'd0;
+        end else if (start_fire) begin
+            noise_count <= 7'd0;
+        end else if (noise_write & (noise_count != 7'd65)) begin
+            noise_count <= noise_count + 7'd1;
+        end
+    end
+
     // READ QUEUE
     // Finished symbols wait here while the reader is still on an older one.
     // A symbol is {count, read order, mode, frame start, set start, bad, zero}.
--- a/rtl/reg_bank.v
+++ b/rtl/reg_bank.v
@@ -33,6 +33,7 @@
     input  wire        st_l1_unsupported,
     input  wire        st_slice_overrun,
     input  wire        st_header_error,
+    input  wire        st_noise,
     input  wire        st_set_missing,
     input  wire        st_set_changed,
 
@@ -70,7 +71,7 @@
     localparam [7:0] ADDR_TABLE_DATA6  = 8'h17;
 
     localparam [7:0] CHIP_ID      = 8'hC2;
-    localparam [7:0] CHIP_VERSION = 8'h01;
+    localparam [7:0] CHIP_VERSION = 8'h02;
 
     // REQUEST SYNCHRONIZER
     wire req_sync;
@@ -89,7 +90,6 @@
     wire write  = access && hold_write;
 
     // STATUS BITS
-    // Bit 4 (NOISE) has no flop in the base revision and reads 0.
     wire [5:0] status_set   = {st_set_changed, st_set_missing, st_header_error,
                                st_slice_overrun, st_l1_unsupported, st_l1_fec_error};
     wire [5:0] status_clear = {hold_wdata[6:5], hold_wdata[3:0]};
@@ -106,6 +106,20 @@
         end
     end
 
+    // NOISE BIT
+    // Bit 4 has a flop of its own, so that the other status flops keep their names.
+    reg        status_noise;
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            status_noise <= 1'b0;
+        end else if (status_write && hold_wdata[4]) begin
+            status_noise <= st_noise;
+        end else begin
+            status_noise <= status_noise | st_noise;
+        end
+    end
+
     // HEADER COUNT
     reg [7:0] header_count;
 
@@ -163,7 +177,7 @@
             ADDR_WINDOW_HI:    read_value = window_start_hi;
             ADDR_SEL_SLICE:    read_value = cfg_sel_slice;
             ADDR_SEL_PLP:      read_value = cfg_sel_plp;
-            ADDR_STATUS:       read_value = {1'b0, status[5:4], 1'b0, status[3:0]};
+            ADDR_STATUS:       read_value = {1'b0, status[5:4], status_noise, status[3:0]};
             ADDR_STATE:        read_value = {2'b00, dmp_up, fec_up, tdi_up, tracker_locked, set_valid, l1_valid};
             ADDR_CHANGE_COUNT: read_value = l1_change_counter;
             ADDR_NUM_DSLICE:   read_value = {4'd0, num_dslice};
--- a/rtl/l1d.v
+++ b/rtl/l1d.v
@@ -204,6 +204,7 @@
     wire         st_reader_unsupported;
     wire         st_slice_overrun;
     wire         st_header_error;
+    wire         st_noise;
     wire         st_set_missing;
     wire         st_set_changed;
     wire         set_valid;
@@ -356,6 +357,7 @@
         .tdi_out_frame_start  (tdi_out_frame_start),
         .tdi_out_set_start    (tdi_out_set_start),
         .tdi_out_bad          (tdi_out_bad),
+        .st_noise             (st_noise),
         .st_slice_overrun     (st_slice_overrun)
     );
 
@@ -460,6 +462,7 @@
         .st_l1_unsupported (st_parser_unsupported || st_reader_unsupported),
         .st_slice_overrun  (st_slice_overrun),
         .st_header_error   (st_header_error),
+        .st_noise          (st_noise),
         .st_set_missing    (st_set_missing),
         .st_set_changed    (st_set_changed),
         .set_valid         (set_valid),
