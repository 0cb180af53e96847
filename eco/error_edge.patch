Release 1.1: a slot takes the loopback error that it tested

The loopback alignment tests a phase's kept error (age and swap) through
two registers, usable_q and candidate_usable, but took the error and tag
for the candidate through one. An error kept in the clock between
(registered at the south port on edge S - 5 for a slot starting on S) thus
reached the slot untested, and if it had been measured before the phase's
last swap, the slot updated the weights from a stale error. We give the
error and tag a second register (selected_error, selected_tag), so the
slot takes the error that it tested, the newest registered on S - 6 or
earlier, and a later one waits for the phase's next slot.

diff --git a/rtl/spine/loopback_align.sv b/rtl/spine/loopback_align.sv
index 958c6d2..933ad34 100644
--- a/rtl/spine/loopback_align.sv
+++ b/rtl/spine/loopback_align.sv
@@ -201,9 +201,17 @@ module loopback_align
     end
   end
 
+  // The error and tag take the same two registers as the tests, so the
+  // slot gets the error that it tested. With one register they ran a clock
+  // ahead, and an error kept in that clock reached the slot untested.
+  logic [15:0] selected_error;
+  logic [11:0] selected_tag;
+
   always_ff @(posedge clk) begin
-    candidate_error <= error[select_q];
-    candidate_tag <= tag[select_q];
+    selected_error <= error[select_q];
+    selected_tag <= tag[select_q];
+    candidate_error <= selected_error;
+    candidate_tag <= selected_tag;
   end
 
 endmodule
