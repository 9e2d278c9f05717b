--- a/rtl/lpc_ingress.sv
+++ b/rtl/lpc_ingress.sv
@@ -71,7 +71,7 @@
   logic        remote_plain_drop;
   logic        local_timeout;
   logic        remote_timeout;
-  logic        marker_alone;
+  logic        marker_held;
   logic        marker_timeout;
   logic        local_drop;
   logic        remote_drop;
@@ -158,8 +158,11 @@
   assign start_timeout = local_timeout | remote_timeout;
 
   always_comb begin
-    if (core_reset | pair | local_timeout | remote_timeout | ~(local_waiting | remote_waiting)) begin
+    if (core_reset | pair | local_timeout | remote_timeout | marker_timeout | ~(local_waiting | remote_waiting)) begin
       wait_count_next = '0;
+    end else if (((local_waiting & local_skipping) | (remote_waiting & remote_skipping))
+                 & (skip_owed_next >= {3'd0, WAIT_LIMIT})) begin
+      wait_count_next = WAIT_LIMIT;
     end else if ((local_waiting & remote_drop & ~remote_skipping) | (remote_waiting & local_drop & ~local_skipping)) begin
       wait_count_next = wait_count_q + 5'd1;
     end else begin
@@ -176,8 +179,10 @@
   // it further behind, until it has caught up by its own drops or a pair forms. While it is behind,
   // its drops are the rest of the skipped pulse and say nothing about the other site's next start
   // beat, so they are not counted toward that beat's wait. Counting them would let backlogged
-  // sources time each other out at every pulse start. The count runs on through a later timeout of
-  // the same site, so a second lost start beat at either site is still found.
+  // sources time each other out at every pulse start. The other site has dropped as many beats of
+  // the pulse as the count says, so a start beat of the site that is behind is at the wait limit
+  // once the count reaches it. The count runs on through that timeout, so a second lost start beat
+  // at either site is still found while the sources are alike and the pulse has 18 samples or more.
   assign local_skipping = (skip_owed_q != 8'd0) & ~skip_remote_q;
   assign remote_skipping = (skip_owed_q != 8'd0) & skip_remote_q;
   assign skip_own_drop = skip_remote_q ? remote_plain_drop : local_plain_drop;
@@ -210,15 +215,18 @@
     end
   end
 
-  // wait limit for a lone local marker beat
+  // wait limit for a local marker beat
   // After the marker no remote beat comes until the next pulse, so a lost remote marker beat would
-  // hold the code-cycle end past the blanking. The local marker beat waits at most
-  // MARKER_WAIT_LIMIT cycles in ALIGNED and is then dropped as by rule 3, which ends the cycle.
-  assign marker_alone = aligned_q & local_full_q & local_user_q[1] & ~local_user_q[0] & ~remote_full_q;
-  assign marker_timeout = decide & marker_alone & (marker_wait_q == MARKER_WAIT_LIMIT);
+  // hold the code-cycle end past the blanking. A local marker beat that waits in its slot (in
+  // ALIGNED, or with TUSER[0] in either state) is dropped as by rule 3 after MARKER_WAIT_LIMIT
+  // cycles, which ends the cycle. A remote beat taken up to the limit still pairs with it, or is
+  // dropped beside it in SEEK.
+  assign marker_held = local_full_q & local_user_q[1] & (aligned_q | local_user_q[0]);
+  assign marker_timeout = decide & marker_held & ~pair & ~local_plain_drop
+                        & (marker_wait_q == MARKER_WAIT_LIMIT);
 
   always_comb begin
-    if (core_reset | ~marker_alone) begin
+    if (core_reset | ~marker_held) begin
       marker_wait_next = '0;
     end else if (marker_wait_q != MARKER_WAIT_LIMIT) begin
       marker_wait_next = marker_wait_q + 8'd1;
@@ -263,7 +271,7 @@
   // A local beat with TUSER[1] may be dropped in the next cycle, which ends the code cycle, and no
   // beat may follow it until the dump is over. The remote slot therefore takes nothing in that
   // cycle, and neither slot does in a cycle in which a timed-out start beat is dropped. Nor does the
-  // remote slot while a lone local marker beat is at its wait limit, so no beat follows its drop.
+  // remote slot while a local marker beat is at its wait limit, so no beat follows its drop.
   assign intake_open = pair_ready_ahead & ~dump_wait_next & ~dump_busy_q & ~core_reset;
   assign timeout_ahead = wait_count_next == WAIT_LIMIT;
   assign marker_timeout_ahead = marker_wait_next == MARKER_WAIT_LIMIT;
