Release 1.1: hreadyout high while hresetn is low

In release 1.0 the slave drives hreadyout from its accepting term alone.
A transfer met on edge 1 or 2 after an hresetn release is kept in the two
hold flops (early, early_held) with hreadyout low, and these flops and
the transfer state clear only on the hclk edges after hresetn falls. If
hresetn is asserted again while such a transfer is held, hreadyout stays
low on the first edges of that reset, where AHB-Lite wants it high. We
force hreadyout high from the hresetn port itself. A pulse of one edge
can still leave early_held set into the next release, which would hold
hreadyout low on its first edge, so accepting ignores early_held while
hrst_n is low; it has cleared by the time hrst_n rises. Both changes are
combinational, and no register is added.

diff --git a/rtl/greenfinch_dpc.sv b/rtl/greenfinch_dpc.sv
index 3de5700..15fa555 100644
--- a/rtl/greenfinch_dpc.sv
+++ b/rtl/greenfinch_dpc.sv
@@ -201,6 +201,7 @@ module greenfinch_dpc
   ahb_slave u_ahb (
     .hclk        (hclk),
     .hrst_n      (ahb_rst_n),
+    .hresetn     (hresetn),
     .hsel        (hsel),
     .haddr       (haddr),
     .htrans      (htrans),
diff --git a/rtl/spine/ahb_slave.sv b/rtl/spine/ahb_slave.sv
index ea321db..5714fbe 100644
--- a/rtl/spine/ahb_slave.sv
+++ b/rtl/spine/ahb_slave.sv
@@ -10,6 +10,7 @@
 module ahb_slave (
   input  logic        hclk,
   input  logic        hrst_n,
+  input  logic        hresetn,
 
   input  logic        hsel,
   input  logic [31:0] haddr,
@@ -80,7 +81,7 @@ module ahb_slave (
   logic         pending_write;
   logic         pending_unsupported;
 
-  assign accepting = ((state == SLAVE_IDLE) || (state == SLAVE_ERROR_SECOND)) && !early && !early_held;
+  assign accepting = ((state == SLAVE_IDLE) || (state == SLAVE_ERROR_SECOND)) && !early && !(early_held && hrst_n);
   assign transfer = accepting && hsel && hready && htrans[1];
   assign unsupported = (hsize != 3'b010) || (haddr[1:0] != 2'b00);
 
@@ -101,6 +102,9 @@ module ahb_slave (
   logic start;
   logic refused;
 
+  // An hresetn pulse of one edge can set early_held from a transfer of the
+  // release that it cut short. The slave ignores it while hrst_n is low,
+  // and it has cleared by the time hrst_n rises.
   always_ff @(posedge hclk) begin
     early <= transfer && !hrst_n;
     early_held <= early && !hrst_n;
@@ -183,7 +187,11 @@ module ahb_slave (
     end
   end
 
-  assign hreadyout = accepting;
+  // hreadyout is forced high while the hresetn port is low. The hold
+  // flops and the state only clear on the hclk edges after hresetn falls,
+  // so a transfer held from the previous release would otherwise keep
+  // hreadyout low on the first edges of the reset.
+  assign hreadyout = accepting || !hresetn;
   assign hresp = (state == SLAVE_ERROR_FIRST) || (state == SLAVE_ERROR_SECOND);
 
   logic unused_fields;
