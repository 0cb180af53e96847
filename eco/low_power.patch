Release 3.1, power recovery of the 1.25 GHz grade. Each SRAM of the
partition gets a clock gate of its own behind the clock_gate wrapper,
enabled by the SRAM's own chip enable and forced on by scan_en, so that
the macro is clocked only on the clocks that access it. The history unit
takes scan_en for its gate's test enable. INFO's version field reads 0x31:
the revision tie on bit 0 becomes a TIEHI cell.

diff -ruN a/rtl/corrector/corrector.sv b/rtl/corrector/corrector.sv
--- a/rtl/corrector/corrector.sv
+++ b/rtl/corrector/corrector.sv
@@ -185,6 +185,7 @@
   corrector_history u_history (
     .clk              (clk),
     .rst_n            (rst_n_r1),
+    .scan_en          (scan_en),
     .store_r1         (win_hist_we_r1),
     .store_address_r1 (win_hist_addr_r1),
     .window_valid_r1  (win_valid_r1),
diff -ruN a/rtl/corrector/corrector_capture.sv b/rtl/corrector/corrector_capture.sv
--- a/rtl/corrector/corrector_capture.sv
+++ b/rtl/corrector/corrector_capture.sv
@@ -2,7 +2,8 @@
 // Arming clears DONE, sets BUSY and starts with the sample that is on
 // cor_code in the first clock of BUSY. Even pairs wait in a register and
 // are written with the following odd pair, two pairs per word. The control
-// runs on a gated clock that is enabled while busy, on arming and in reset.
+// runs on a gated clock that is enabled while busy, on arming and in reset,
+// and the SRAM on one that is enabled for each access.
 module corrector_capture
   import greenfinch_pkg::*;
 (
@@ -29,6 +30,7 @@
   logic                   memory_enable;
   logic [7:0]             memory_address;
   logic [63:0]            memory_write_data;
+  logic                   memory_clk;
 
   clock_gate u_capture_gate (
     .clk         (clk),
@@ -71,8 +73,16 @@
                               2'b00, even_pair[2*CODE_BITS-1:CODE_BITS],
                               2'b00, even_pair[CODE_BITS-1:0]};
 
+  // The SRAM's clock runs only on the clocks that access it
+  clock_gate u_memory_gate (
+    .clk         (clk),
+    .enable      (memory_enable),
+    .test_enable (scan_en),
+    .gated_clk   (memory_clk)
+  );
+
   sram_256x64 u_capture_ram (
-    .clk        (clk),
+    .clk        (memory_clk),
     .enable     (memory_enable),
     .write      (write_now),
     .address    (memory_address),
diff -ruN a/rtl/corrector/corrector_history.sv b/rtl/corrector/corrector_history.sv
--- a/rtl/corrector/corrector_history.sv
+++ b/rtl/corrector/corrector_history.sv
@@ -8,6 +8,7 @@
 (
   input  logic                   clk,
   input  logic                   rst_n,
+  input  logic                   scan_en,
 
   input  logic                   store_r1,
   input  logic [7:0]             store_address_r1,
@@ -32,6 +33,7 @@
   logic                   memory_enable;
   logic [7:0]             memory_address;
   logic [63:0]            memory_write_data;
+  logic                   memory_clk;
   // Bits [63:60] are stored as zero and never read back
   /* verilator lint_off UNUSEDSIGNAL */
   logic [63:0]            memory_read_data;
@@ -46,8 +48,16 @@
   assign memory_address = store_r1 ? store_address_r1 : read_address;
   assign memory_write_data = {4'b0000, window_valid_r1, window_code_r1};
 
+  // The SRAM's clock runs only on the clocks that access it
+  clock_gate u_memory_gate (
+    .clk         (clk),
+    .enable      (memory_enable),
+    .test_enable (scan_en),
+    .gated_clk   (memory_clk)
+  );
+
   sram_256x64 u_history_ram (
-    .clk        (clk),
+    .clk        (memory_clk),
     .enable     (memory_enable),
     .write      (store_r1),
     .address    (memory_address),
diff -ruN a/rtl/lib/revision_ties.sv b/rtl/lib/revision_ties.sv
--- a/rtl/lib/revision_ties.sv
+++ b/rtl/lib/revision_ties.sv
@@ -3,10 +3,11 @@
   output logic [3:0] minor
 );
 
-  // Revision 0 is four TIELO cells, u_minor_0 (bit 0) to u_minor_3. Each bit
-  // has a cell of its own so that a metal-only revision can move it by
-  // rewiring its net to a spare tie cell of the other kind.
-  TIELOx1_ASAP7_75t_L u_minor_0 (.L (minor[0]));
+  // Revision 1 is a TIEHI cell on u_minor_0 (bit 0) and TIELO cells on
+  // u_minor_1 to u_minor_3. Each bit has a cell of its own so that a
+  // metal-only revision can move it by rewiring its net to a spare tie cell
+  // of the other kind.
+  TIEHIx1_ASAP7_75t_L u_minor_0 (.H (minor[0]));
   TIELOx1_ASAP7_75t_L u_minor_1 (.L (minor[1]));
   TIELOx1_ASAP7_75t_L u_minor_2 (.L (minor[2]));
   TIELOx1_ASAP7_75t_L u_minor_3 (.L (minor[3]));
