Release 1.1: hreadyout high while hresetn is low

In release 1.0 the slave drives hreadyout from its accepting term alone.
A transfer met on edge 1 or 2 after an hresetn release is kept in the two
hold flops (early, early_held) with hreadyout low, and these flops and
the transfer state only clear on the hclk edges after hresetn falls. If
hresetn is asserted again while such a transfer is held, hreadyout stays
low on the first edges of that reset, where AHB-Lite wants it high. We
force hreadyout high from the hresetn port itself, which is the smallest
change: one OR term, no new register, and the hold and transfer logic
stay as they are.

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
index ea321db..aad561b 100644
--- a/rtl/spine/ahb_slave.sv
+++ b/rtl/spine/ahb_slave.sv
@@ -10,6 +10,7 @@
 module ahb_slave (
   input  logic        hclk,
   input  logic        hrst_n,
+  input  logic        hresetn,
 
   input  logic        hsel,
   input  logic [31:0] haddr,
@@ -183,7 +184,11 @@ module ahb_slave (
     end
   end
 
-  assign hreadyout = accepting;
+  // hreadyout is forced high while the hresetn port is low. The hold
+  // flops and the state only clear on the hclk edges after hresetn falls,
+  // so a transfer held from the previous release would otherwise keep
+  // hreadyout low on the first two edges of the reset.
+  assign hreadyout = accepting || !hresetn;
   assign hresp = (state == SLAVE_ERROR_FIRST) || (state == SLAVE_ERROR_SECOND);
 
   logic unused_fields;
