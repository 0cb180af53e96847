Release 3.1's bench: INFO's version field reads 0x31.

diff -ruN a/tb/greenfinch_tb.sv b/tb/greenfinch_tb.sv
--- a/tb/greenfinch_tb.sv
+++ b/tb/greenfinch_tb.sv
@@ -11,9 +11,9 @@
   localparam int MAX_PLAN = 64;
   localparam int NEVER = 32'h7fff_ffff;
 
-  // Release 3.0's INFO version: the release in the high nibble, and the
-  // metal revision, set by tie cells, in the low one
-  localparam logic [7:0] VERSION = 8'h30;
+  // Release 3.1's INFO version: the release in the high nibble, and the
+  // revision, set by tie cells, in the low one
+  localparam logic [7:0] VERSION = 8'h31;
 
   // Address map
   localparam logic [31:0] INFO = 32'h00;
