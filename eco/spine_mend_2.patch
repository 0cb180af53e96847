Release 2.2's RTL: errors measured before an ALIGN or BANK write are refused, as after the engine's swap; the AHB slave's reset changes only on hclk edges, and hresp is low while that reset is low; INFO's version field reads 0x22.

--- a/rtl/lib/reset_sync.sv
+++ b/rtl/lib/reset_sync.sv
@@ -1,5 +1,9 @@
-// Reset synchronizer: asserts at once, releases after two clock edges
-module reset_sync (
+// Reset synchronizer: releases after two clock edges. It asserts at once,
+// or with REGISTERED set on the first clock edge after the reset port
+// falls, so that its output then changes only on clock edges.
+module reset_sync #(
+  parameter bit REGISTERED = 1'b0
+) (
   input  logic clk,
   input  logic rst_n_async,
   input  logic scan_mode,
@@ -7,6 +11,7 @@
 );
 
   logic [1:0] stages;
+  logic       synchronized;
 
   always_ff @(posedge clk or negedge rst_n_async) begin
     if (!rst_n_async) begin
@@ -16,7 +21,22 @@
     end
   end
 
+  // The registered copy takes the first stage, as the second stage does, so
+  // it gives the second stage's value after every edge. It has no reset:
+  // the port's fall reaches it on the next edge.
+  if (REGISTERED) begin : g_registered
+    logic copy;
+
+    always_ff @(posedge clk) begin
+      copy <= stages[0];
+    end
+
+    assign synchronized = copy;
+  end else begin : g_direct
+    assign synchronized = stages[1];
+  end
+
   // In test mode the tester drives the reset port directly
-  assign rst_n = scan_mode ? rst_n_async : stages[1];
+  assign rst_n = scan_mode ? rst_n_async : synchronized;
 
 endmodule
--- a/rtl/spine/ahb_slave.sv
+++ b/rtl/spine/ahb_slave.sv
@@ -6,7 +6,11 @@
 // request that was cut short and an old answer never completes a new
 // transfer. A transfer whose address phase meets one of the two hclk edges
 // on which the reset synchronizer is still releasing is held, with
-// hreadyout low, and started once the slave is out of reset.
+// hreadyout low, and started once the slave is out of reset. hrst_n is the
+// reset synchronizer's registered output: with scan_mode low it changes only
+// on hclk edges, so hresetn's asynchronous fall reaches no flop here between
+// edges, and the request and the held word load on the same edge or not at
+// all.
 module ahb_slave (
   input  logic        hclk,
   input  logic        hrst_n,
@@ -81,7 +85,12 @@
   logic         pending_write;
   logic         pending_unsupported;
 
-  assign accepting = ((state == SLAVE_IDLE) || (state == SLAVE_ERROR_SECOND)) && !early && !(early_held && hrst_n);
+  // The registered reset reaches the state one edge after hresetn falls, so
+  // on that edge the state still moves as if no reset had come. The slave
+  // accepts as from reset on the next edge all the same, where the master's
+  // IDLE of the reset's last edge needs its zero-wait OKAY.
+  assign accepting = ((state == SLAVE_IDLE) || (state == SLAVE_ERROR_SECOND) || !hrst_n) && !early &&
+                     !(early_held && hrst_n);
   assign transfer = accepting && hsel && hready && htrans[1];
   assign unsupported = (hsize != 3'b010) || (haddr[1:0] != 2'b00);
 
@@ -192,7 +201,12 @@
   // so a transfer held from the previous release would otherwise keep
   // hreadyout low on the first edges of the reset.
   assign hreadyout = accepting || !hresetn;
-  assign hresp = (state == SLAVE_ERROR_FIRST) || (state == SLAVE_ERROR_SECOND);
+
+  // hresp is low while hrst_n is low. The state clears on the edge after
+  // hrst_n falls, so on the edge that took hresetn's fall it may still enter
+  // or stay in an ERROR state, and edge 1 of a one-edge reset must still
+  // give the master's IDLE its zero-wait OKAY.
+  assign hresp = hrst_n && ((state == SLAVE_ERROR_FIRST) || (state == SLAVE_ERROR_SECOND));
 
   logic unused_fields;
   assign unused_fields = ^{haddr[31:16], htrans[0]};
--- a/rtl/spine/loopback_align.sv
+++ b/rtl/spine/loopback_align.sv
@@ -1,8 +1,10 @@
 // Loopback alignment: keeps the newest error of each phase with its aligned
 // tag, and decides whether a slot may use it. An error is usable while its
 // window is still in the history (age below 255 instants) and it was measured
-// after the phase's last swap reached the DAC port. The instant counter and
-// clock phase arrive from the north port one clock late.
+// after the phase's last event reached the DAC port. The events are the
+// engine's swap of the phase, a BANK write to the phase and an ALIGN write
+// (all phases): each changes what an error measured before it means. The
+// instant counter and clock phase arrive from the north port one clock late.
 module loopback_align
   import greenfinch_pkg::*;
 (
@@ -22,6 +24,10 @@
   // ALIGN.TAG_OFFSET from the register hub
   input  logic [11:0] tag_offset,
 
+  // ALIGN writes (all phases) and BANK writes (one phase) from the register
+  // hub, one clock each
+  input  logic [PHASES-1:0] refresh,
+
   // slot control
   input  logic [2:0]  select_phase,
   input  logic        take,
@@ -55,6 +61,7 @@
   logic [11:0] take_tag_q;
   logic        swap_q;
   logic [2:0]  swap_phase_q;
+  logic [PHASES-1:0] refresh_q;
 
   always_ff @(posedge clk) begin
     if (!reset_n) begin
@@ -62,11 +69,13 @@
       phase_q <= 4'd0;
       take_q <= 1'b0;
       swap_q <= 1'b0;
+      refresh_q <= '0;
     end else begin
       instant_q <= north_instant;
       phase_q <= north_phase;
       take_q <= take;
       swap_q <= swap;
+      refresh_q <= refresh;
     end
   end
 
@@ -122,7 +131,8 @@
   assign arrival_age = instant_q + ~arrival_tag;
   assign arrival_accept = arrival_valid & (arrival_age < 12'd255);
 
-  // Kept error and swap instant of each phase
+  // Kept error of each phase, and the instant of its last event
+  // (swap_instant) with whether that event is recent (swap_recent)
   logic [PHASES-1:0][15:0] error;
   logic [PHASES-1:0][11:0] tag;
   logic [PHASES-1:0]       flag;
@@ -136,13 +146,16 @@
     logic [11:0] since_swap;
     logic [11:0] after_swap;
     logic        fresh;
+    logic        event_now;
 
     assign age = instant_q + ~tag[p];
     assign expired = (age >= 12'd255);
 
-    // Once the swap is 256 instants old, every error young enough to use
-    // was measured after it. We drop the swap test then, because the
-    // modulo-4096 comparison would refuse good errors once the swap is
+    assign event_now = (swap_q && swap_phase_q == 3'(p)) || refresh_q[p];
+
+    // Once the event is 256 instants old, every error young enough to use
+    // was measured after it. The event test is dropped then, because the
+    // modulo-4096 comparison would refuse good errors once the event is
     // 2048 instants old.
     assign since_swap = instant_q + ~swap_instant[p];
     assign after_swap = tag[p] - swap_instant[p];
@@ -172,7 +185,7 @@
     always_ff @(posedge clk) begin
       if (!reset_n) begin
         swap_recent[p] <= 1'b0;
-      end else if (swap_q && swap_phase_q == 3'(p)) begin
+      end else if (event_now) begin
         swap_recent[p] <= 1'b1;
       end else if (since_swap >= 12'd256 && since_swap < 12'd2048) begin
         swap_recent[p] <= 1'b0;
@@ -180,7 +193,7 @@
     end
 
     always_ff @(posedge clk) begin
-      if (swap_q && swap_phase_q == 3'(p)) begin
+      if (event_now) begin
         swap_instant[p] <= instant_q + 12'd2;
       end
     end
--- a/rtl/spine/register_hub.sv
+++ b/rtl/spine/register_hub.sv
@@ -25,6 +25,7 @@
 
   // loopback alignment
   output logic [11:0]                 tag_offset,
+  output logic [PHASES-1:0]           refresh,
   input  logic [31:0]                 lb_last,
   input  logic [11:0]                 lb_instant,
 
@@ -71,7 +72,8 @@
     reset_n <= rst_n;
   end
 
-  localparam logic [7:0] VERSION = 8'd1;
+  // Release 2, revision 2
+  localparam logic [7:0] VERSION = 8'h22;
 
   typedef enum logic [1:0] {
     HUB_IDLE,
@@ -324,6 +326,28 @@
     end
   end
 
+  // Writes that change what a loopback error means: ALIGN for every phase,
+  // and a BANK write that swaps the banks for its phase. Loopback alignment
+  // refuses the errors measured before them. The conditions are those under
+  // which the access sequence above writes ALIGN or sends the BANK write on.
+  logic serving_access;
+
+  assign serving_access = (hub_state == HUB_IDLE) && !seed_waiting && access_pending && write_q;
+
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      refresh <= '0;
+    end else begin
+      refresh <= '0;
+      if (serving_access && global_region && global_index == 6'd3) begin
+        refresh <= '1;
+      end
+      if (serving_access && partition_region && target_word == 10'h020 && wdata_q[0] && !bank_locked) begin
+        refresh[target_phase] <= 1'b1;
+      end
+    end
+  end
+
   // Request and answer fields
   always_ff @(posedge clk) begin
     if (hub_state == HUB_IDLE) begin
--- a/rtl/greenfinch_dpc.sv
+++ b/rtl/greenfinch_dpc.sv
@@ -58,7 +58,11 @@
     .rst_n       (clk_rst_n)
   );
 
-  reset_sync u_hrst_sync (
+  // The AHB slave keeps state through hresetn, so its reset changes only on
+  // hclk edges (with scan_mode low)
+  reset_sync #(
+    .REGISTERED (1'b1)
+  ) u_hrst_sync (
     .clk         (hclk),
     .rst_n_async (hresetn),
     .scan_mode   (scan_mode),
@@ -166,6 +170,7 @@
   // Registers
   logic [3:0]                         strobe_phase;
   logic [11:0]                        tag_offset;
+  logic [PHASES-1:0]                  refresh;
   logic [PHASES-1:0]                  adapt_en;
 
   // AHB crossing
@@ -258,6 +263,7 @@
     .instant          (instant),
     .strobe_phase     (strobe_phase),
     .tag_offset       (tag_offset),
+    .refresh          (refresh),
     .lb_last          (lb_last),
     .lb_instant       (lb_instant),
     .adapt_en         (adapt_en),
@@ -840,6 +846,7 @@
     .north_instant    (instant),
     .north_phase      (clock_phase),
     .tag_offset       (tag_offset),
+    .refresh          (refresh),
     .select_phase     (select_phase),
     .take             (take),
     .take_phase       (take_phase),
