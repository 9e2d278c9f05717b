--- a/rtl/lpc_ingress.sv
+++ b/rtl/lpc_ingress.sv
@@ -42,6 +42,7 @@
 );
 
   localparam logic [4:0] WAIT_LIMIT = 5'd16;
+  localparam logic [7:0] MARKER_WAIT_LIMIT = 8'd160;
 
   logic        local_full_q;
   logic [31:0] local_data_q;
@@ -53,6 +54,9 @@
   logic        remote_ready_q;
   logic        aligned_q;
   logic [4:0]  wait_count_q;
+  logic [7:0]  skip_owed_q;
+  logic        skip_remote_q;
+  logic [7:0]  marker_wait_q;
   logic        dump_busy_q;
   logic        dump_wait_q;
 
@@ -67,6 +71,8 @@
   logic        remote_plain_drop;
   logic        local_timeout;
   logic        remote_timeout;
+  logic        marker_alone;
+  logic        marker_timeout;
   logic        local_drop;
   logic        remote_drop;
   logic        local_full_next;
@@ -74,6 +80,13 @@
   logic        local_waiting;
   logic        remote_waiting;
   logic [4:0]  wait_count_next;
+  logic        local_skipping;
+  logic        remote_skipping;
+  logic        skip_own_drop;
+  logic        skip_other_drop;
+  logic [7:0]  skip_owed_next;
+  logic [7:0]  marker_wait_next;
+  logic        marker_timeout_ahead;
   logic        dump_wait_next;
   logic        intake_open;
   logic        timeout_ahead;
@@ -139,7 +152,7 @@
   assign local_timeout = pair_ready & local_waiting & (wait_count_q == WAIT_LIMIT);
   assign remote_timeout = pair_ready & remote_waiting & (wait_count_q == WAIT_LIMIT);
 
-  assign local_drop = local_plain_drop | local_timeout;
+  assign local_drop = local_plain_drop | local_timeout | marker_timeout;
   assign remote_drop = remote_plain_drop | remote_timeout;
   assign local_end_drop = local_drop & local_user_q[1];
   assign start_timeout = local_timeout | remote_timeout;
@@ -147,7 +160,7 @@
   always_comb begin
     if (core_reset | pair | local_timeout | remote_timeout | ~(local_waiting | remote_waiting)) begin
       wait_count_next = '0;
-    end else if ((local_waiting & remote_drop) | (remote_waiting & local_drop)) begin
+    end else if ((local_waiting & remote_drop & ~remote_skipping) | (remote_waiting & local_drop & ~local_skipping)) begin
       wait_count_next = wait_count_q + 5'd1;
     end else begin
       wait_count_next = wait_count_q;
@@ -158,9 +171,69 @@
     wait_count_q <= wait_count_next;
   end
 
+  // pulse skip after a timeout
+  // A site whose start beat timed out is 16 beats behind the other, and drops of the other site put
+  // it further behind, until it has caught up by its own drops or a pair forms. While it is behind,
+  // its drops are the rest of the skipped pulse and say nothing about the other site's next start
+  // beat, so they are not counted toward that beat's wait. Counting them would let backlogged
+  // sources time each other out at every pulse start. The count runs on through a later timeout of
+  // the same site, so a second lost start beat at either site is still found.
+  assign local_skipping = (skip_owed_q != 8'd0) & ~skip_remote_q;
+  assign remote_skipping = (skip_owed_q != 8'd0) & skip_remote_q;
+  assign skip_own_drop = skip_remote_q ? remote_plain_drop : local_plain_drop;
+  assign skip_other_drop = skip_remote_q ? local_drop : remote_drop;
+
+  always_comb begin
+    if (skip_owed_q == 8'd0) begin
+      skip_owed_next = '0;
+    end else if (skip_other_drop & ~skip_own_drop & ~&skip_owed_q) begin
+      skip_owed_next = skip_owed_q + 8'd1;
+    end else if (skip_own_drop & ~skip_other_drop) begin
+      skip_owed_next = skip_owed_q - 8'd1;
+    end else begin
+      skip_owed_next = skip_owed_q;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (core_reset | pair) begin
+      skip_owed_q <= '0;
+      skip_remote_q <= 1'b0;
+    end else if (local_timeout & ~local_skipping) begin
+      skip_owed_q <= {3'd0, WAIT_LIMIT};
+      skip_remote_q <= 1'b0;
+    end else if (remote_timeout & ~remote_skipping) begin
+      skip_owed_q <= {3'd0, WAIT_LIMIT};
+      skip_remote_q <= 1'b1;
+    end else begin
+      skip_owed_q <= skip_owed_next;
+    end
+  end
+
+  // wait limit for a lone local marker beat
+  // After the marker no remote beat comes until the next pulse, so a lost remote marker beat would
+  // hold the code-cycle end past the blanking. The local marker beat waits at most
+  // MARKER_WAIT_LIMIT cycles in ALIGNED and is then dropped as by rule 3, which ends the cycle.
+  assign marker_alone = aligned_q & local_full_q & local_user_q[1] & ~local_user_q[0] & ~remote_full_q;
+  assign marker_timeout = decide & marker_alone & (marker_wait_q == MARKER_WAIT_LIMIT);
+
+  always_comb begin
+    if (core_reset | ~marker_alone) begin
+      marker_wait_next = '0;
+    end else if (marker_wait_q != MARKER_WAIT_LIMIT) begin
+      marker_wait_next = marker_wait_q + 8'd1;
+    end else begin
+      marker_wait_next = marker_wait_q;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    marker_wait_q <= marker_wait_next;
+  end
+
   // alignment state
   always_ff @(posedge clk) begin
-    if (core_reset | mismatch | local_plain_drop | remote_plain_drop) begin
+    if (core_reset | mismatch | local_plain_drop | remote_plain_drop | marker_timeout) begin
       aligned_q <= 1'b0;
     end else if (pair) begin
       aligned_q <= 1'b1;
@@ -189,14 +262,17 @@
   // ready registers
   // A local beat with TUSER[1] may be dropped in the next cycle, which ends the code cycle, and no
   // beat may follow it until the dump is over. The remote slot therefore takes nothing in that
-  // cycle, and neither slot does in a cycle in which a timed-out start beat is dropped.
+  // cycle, and neither slot does in a cycle in which a timed-out start beat is dropped. Nor does the
+  // remote slot while a lone local marker beat is at its wait limit, so no beat follows its drop.
   assign intake_open = pair_ready_ahead & ~dump_wait_next & ~dump_busy_q & ~core_reset;
   assign timeout_ahead = wait_count_next == WAIT_LIMIT;
+  assign marker_timeout_ahead = marker_wait_next == MARKER_WAIT_LIMIT;
   assign local_marker_taken = local_take & s_loc_tuser[1];
 
   always_ff @(posedge clk) begin
     local_ready_q <= intake_open & ~local_full_next & ~timeout_ahead;
-    remote_ready_q <= intake_open & ~remote_full_next & ~timeout_ahead & ~local_marker_taken;
+    remote_ready_q <= intake_open & ~remote_full_next & ~timeout_ahead & ~local_marker_taken
+                      & ~marker_timeout_ahead;
   end
 
   // pair to the history and the sequencer
