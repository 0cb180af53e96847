Release 2.1: the corrected code saturates symmetrically at [-8191, +8191].
A result below -8191, and -8192 itself, leaves the output stage as -8191;
every other code is unchanged. The product terms keep their own sat14.

--- a/rtl/corrector/corrector_round_sat.sv
+++ b/rtl/corrector/corrector_round_sat.sv
@@ -1,4 +1,6 @@
-// Output stage: y = sat14(x0 + ((sum + 2^15) >>> 16)) into the R8 register
+// Output stage: y = sat14s(x0 + ((sum + 2^15) >>> 16)) into the R8 register.
+// Release 2.1 limits y to the symmetric range [-8191, +8191], so a clipped
+// waveform is clipped at the same magnitude on both sides.
 module corrector_round_sat
   import greenfinch_pkg::*;
 (
@@ -36,8 +38,8 @@
   always_comb begin
     if (shifted > 35'sd8191) begin
       saturated = 14'h1FFF;
-    end else if (shifted < -35'sd8192) begin
-      saturated = 14'h2000;
+    end else if (shifted < -35'sd8191) begin
+      saturated = 14'h2001;
     end else begin
       saturated = shifted[CODE_BITS-1:0];
     end
