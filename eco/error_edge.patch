Release 1.1: a slot never takes an error other than the one it tested

The loopback alignment tests a phase's kept error (age and swap) one
register ahead of the error and tag that go with the candidate, so an
error that replaces the kept one on the edge between (registered at the
south port on edge S - 5 for a slot starting on S) was taken untested. If
that error was measured before the phase's last swap, the slot updated
the weights from a stale error. We keep the pipeline and refuse the
candidate while the kept tag differs from the tested one, which is a
12-bit compare and one AND term on candidate_usable. Such an error waits
for the phase's next slot, where it is tested like any other.

diff --git a/rtl/spine/loopback_align.sv b/rtl/spine/loopback_align.sv
index 958c6d2..6f00e48 100644
--- a/rtl/spine/loopback_align.sv
+++ b/rtl/spine/loopback_align.sv
@@ -189,7 +189,14 @@ module loopback_align
   // Candidate for the next slot
   // The slot asks for its phase long before it starts, so one more register
   // after the age and swap tests costs nothing and keeps them off the mux.
+  // The tests then run a clock ahead of the error and tag that go with
+  // them, so a candidate is usable only while the kept tag is still the one
+  // that was tested. An error that replaces it in that clock waits for the
+  // phase's next slot, because it may have been measured before a swap.
   logic [PHASES-1:0] usable_q;
+  logic              tested_kept;
+
+  assign tested_kept = (tag[select_q] == candidate_tag);
 
   always_ff @(posedge clk) begin
     if (!reset_n) begin
@@ -197,7 +204,7 @@ module loopback_align
       candidate_usable <= 1'b0;
     end else begin
       usable_q <= usable;
-      candidate_usable <= usable_q[select_q];
+      candidate_usable <= usable_q[select_q] && tested_kept;
     end
   end
 
