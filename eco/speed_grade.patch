Release 3.0, the 1.25 GHz speed grade: the reset synchronizers' test bypass
is built from kit cells behind the wrapper reset_bypass, so that with
scan_mode low the asynchronous reset stops inside the AO22 (design review,
L5). INFO's version field reads 0x30: the release in the high nibble and
the metal revision from four tie cells (revision_ties) in the low one.
The design file lists the new files and gives clk's 800 ps period.

diff --git a/design.json b/design.json
index c786423..6e94c50 100644
--- a/design.json
+++ b/design.json
@@ -3,7 +3,9 @@
   "files": [
     "rtl/greenfinch_pkg.sv",
     "rtl/lib/clock_gate.sv",
+    "rtl/lib/reset_bypass.sv",
     "rtl/lib/reset_sync.sv",
+    "rtl/lib/revision_ties.sv",
     "rtl/lib/rf_128x64.sv",
     "rtl/lib/sram_256x64.sv",
     "rtl/lib/sync_2ff.sv",
@@ -40,8 +42,8 @@
   "clocks": [
     {
       "port": "clk",
-      "period_ns": 0.8888,
-      "target_ns": 0.8888
+      "period_ns": 0.8,
+      "target_ns": 0.8
     },
     {
       "port": "hclk",
@@ -101,7 +103,7 @@
   "flow": {
     "config": "flow/greenfinch_dpc/config.mk",
     "sdc": [
-      "constraints/greenfinch_dpc.func.sdc",
+      "constraints/greenfinch_dpc_speed.func.sdc",
       "constraints/greenfinch_dpc.shift.sdc"
     ]
   },
diff --git a/rtl/lib/reset_bypass.sv b/rtl/lib/reset_bypass.sv
new file mode 100644
index 0000000..8eb16b5
--- /dev/null
+++ b/rtl/lib/reset_bypass.sv
@@ -0,0 +1,28 @@
+// Test-mode bypass of a reset synchronizer, built from kit cells
+module reset_bypass (
+  input  logic scan_mode,
+  input  logic rst_n_async,
+  input  logic rst_n_sync,
+  output logic rst_n
+);
+
+  logic functional_mode;
+
+  // The multiplexer is placed as kit cells. Written as an assign, it was
+  // built as an OA222 with a consensus term that kept a path from the
+  // asynchronous reset into the domain with scan_mode low. Here that path
+  // ends at the AND with scan_mode inside the AO22.
+  INVx1_ASAP7_75t_L u_mode_inv (
+    .A (scan_mode),
+    .Y (functional_mode)
+  );
+
+  AO22x1_ASAP7_75t_L u_bypass (
+    .A1 (scan_mode),
+    .A2 (rst_n_async),
+    .B1 (functional_mode),
+    .B2 (rst_n_sync),
+    .Y  (rst_n)
+  );
+
+endmodule
diff --git a/rtl/lib/reset_sync.sv b/rtl/lib/reset_sync.sv
index 6174061..c024693 100644
--- a/rtl/lib/reset_sync.sv
+++ b/rtl/lib/reset_sync.sv
@@ -17,6 +17,11 @@ module reset_sync (
   end
 
   // In test mode the tester drives the reset port directly
-  assign rst_n = scan_mode ? rst_n_async : stages[1];
+  reset_bypass u_bypass (
+    .scan_mode   (scan_mode),
+    .rst_n_async (rst_n_async),
+    .rst_n_sync  (stages[1]),
+    .rst_n       (rst_n)
+  );
 
 endmodule
diff --git a/rtl/lib/revision_ties.sv b/rtl/lib/revision_ties.sv
new file mode 100644
index 0000000..d076d11
--- /dev/null
+++ b/rtl/lib/revision_ties.sv
@@ -0,0 +1,14 @@
+// Metal revision number, one tie cell per bit
+module revision_ties (
+  output logic [3:0] minor
+);
+
+  // Revision 0 is four TIELO cells, u_minor_0 (bit 0) to u_minor_3. Each bit
+  // has a cell of its own so that a metal-only revision can move it by
+  // rewiring its net to a spare tie cell of the other kind.
+  TIELOx1_ASAP7_75t_L u_minor_0 (.L (minor[0]));
+  TIELOx1_ASAP7_75t_L u_minor_1 (.L (minor[1]));
+  TIELOx1_ASAP7_75t_L u_minor_2 (.L (minor[2]));
+  TIELOx1_ASAP7_75t_L u_minor_3 (.L (minor[3]));
+
+endmodule
diff --git a/rtl/spine/register_hub.sv b/rtl/spine/register_hub.sv
index ce9aed6..ab18a53 100644
--- a/rtl/spine/register_hub.sv
+++ b/rtl/spine/register_hub.sv
@@ -71,7 +71,14 @@ module register_hub
     reset_n <= rst_n;
   end
 
-  localparam logic [7:0] VERSION = 8'd1;
+  // Release and metal revision
+  localparam logic [3:0] RELEASE = 4'd3;
+
+  logic [3:0] revision;
+
+  revision_ties u_revision (
+    .minor (revision)
+  );
 
   typedef enum logic [1:0] {
     HUB_IDLE,
@@ -210,7 +217,7 @@ module register_hub
     global_rdata = 32'd0;
     global_read_ok = 1'b1;
     case (global_index)
-      6'd0: global_rdata = {16'd0, VERSION, 8'(NUM_TERMS)};
+      6'd0: global_rdata = {16'd0, RELEASE, revision, 8'(NUM_TERMS)};
       6'd1: global_rdata = {24'd0, adapt_en};
       6'd2: global_rdata = {16'd0, seed_pending_q, 1'b0, slot_phase_q, 1'b0, align_set, busy_q, init_done_q};
       6'd3: global_rdata = {12'd0, strobe_phase, 4'd0, tag_offset};
diff --git a/sim/cells/AO22x1_ASAP7_75t_L.v b/sim/cells/AO22x1_ASAP7_75t_L.v
new file mode 100644
index 0000000..764fc60
--- /dev/null
+++ b/sim/cells/AO22x1_ASAP7_75t_L.v
@@ -0,0 +1,12 @@
+// Simulation model of the kit's AND-OR gate, for the project's own runs
+module AO22x1_ASAP7_75t_L (
+  input  A1,
+  input  A2,
+  input  B1,
+  input  B2,
+  output Y
+);
+
+  assign Y = (A1 & A2) | (B1 & B2);
+
+endmodule
diff --git a/sim/cells/INVx1_ASAP7_75t_L.v b/sim/cells/INVx1_ASAP7_75t_L.v
new file mode 100644
index 0000000..ca7d2c8
--- /dev/null
+++ b/sim/cells/INVx1_ASAP7_75t_L.v
@@ -0,0 +1,9 @@
+// Simulation model of the kit's inverter, for the project's own runs
+module INVx1_ASAP7_75t_L (
+  input  A,
+  output Y
+);
+
+  assign Y = ~A;
+
+endmodule
diff --git a/sim/cells/TIEHIx1_ASAP7_75t_L.v b/sim/cells/TIEHIx1_ASAP7_75t_L.v
new file mode 100644
index 0000000..916fa6a
--- /dev/null
+++ b/sim/cells/TIEHIx1_ASAP7_75t_L.v
@@ -0,0 +1,8 @@
+// Simulation model of the kit's tie-high cell, for the project's own runs
+module TIEHIx1_ASAP7_75t_L (
+  output H
+);
+
+  assign H = 1'b1;
+
+endmodule
diff --git a/sim/cells/TIELOx1_ASAP7_75t_L.v b/sim/cells/TIELOx1_ASAP7_75t_L.v
new file mode 100644
index 0000000..43dd5f9
--- /dev/null
+++ b/sim/cells/TIELOx1_ASAP7_75t_L.v
@@ -0,0 +1,8 @@
+// Simulation model of the kit's tie-low cell, for the project's own runs
+module TIELOx1_ASAP7_75t_L (
+  output L
+);
+
+  assign L = 1'b0;
+
+endmodule
