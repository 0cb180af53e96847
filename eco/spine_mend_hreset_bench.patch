The AHB slave takes hresetn's fall on the next hclk edge: a held write whose request rises on that edge is done exactly once, and an earlier fall drops it.

--- a/tb/bench_reset_hold.svh
+++ b/tb/bench_reset_hold.svh
@@ -109,20 +109,26 @@
 endtask
 
 // A COEF_NEXT write meets edge first_edge of a release and is held. hresetn
-// falls again after data_cycles cycles of its data phase, before the slave
-// raises the write's request on edge 4, so the write must be dropped. The
-// first transfer after the next release is a BANK write on edge next_edge,
-// which must end OKAY and swap exactly once.
+// falls again after data_cycles cycles of its data phase. The slave takes
+// the fall on the next hclk edge. Before the cycle that ends on edge 4, on
+// which the write's request rises, the write must be dropped. A fall in that
+// cycle leaves the request rising on edge 4, and the write must be done
+// exactly once. The first transfer after the next release is a BANK write on
+// edge next_edge, which must end OKAY and swap exactly once.
 task automatic held_transfer_case(input int first_edge, input int data_cycles, input int low_edges,
                                   input int next_edge, input int held_phase);
   int swap_phase;
   logic signed [15:0] kept;
+  logic signed [15:0] written;
   logic [31:0] rdata;
   ahb_result_t result;
   string name;
+  bit done;
 
   swap_phase = held_phase + 1;
   kept = mirror[held_phase][1 - mirror_active[held_phase]][HOLD_COEF];
+  written = kept ^ 16'h5A5A;
+  done = (first_edge + data_cycles == 3);
   name = $sformatf("write held from edge %0d, hresetn low for %s from data cycle %0d, BANK write on edge %0d",
                    first_edge, edge_count(low_edges), data_cycles + 1, next_edge);
 
@@ -132,10 +138,11 @@
 
   // Held write, cut by the second reset
   address_after_release(first_edge, 1'b1, coef_next_address(held_phase, HOLD_COEF), name);
-  hwdata = {16'h0, kept ^ 16'h5A5A};
+  hwdata = {16'h0, written};
   wait_hclk(data_cycles);
   if (hreadyout !== 1'b0) fail($sformatf("%s: hreadyout high before hresetn fell", name));
   hold_reset_low(name, low_edges);
+  if (done) mirror[held_phase][1 - mirror_active[held_phase]][HOLD_COEF] = written;
 
   // First transfer after the second release
   Sets::push(swap_phase, mirror[swap_phase][1 - mirror_active[swap_phase]]);
@@ -151,9 +158,12 @@
     fail($sformatf("%s: BANK of phase %0d reads %0d after one swap, so the write was done twice or never", name,
                    swap_phase, rdata[0]));
   reg_read(coef_next_address(held_phase, HOLD_COEF), rdata);
-  if (rdata[15:0] !== kept)
+  if (!done && rdata[15:0] !== kept)
     fail($sformatf("%s: COEF_NEXT[%0d] of phase %0d reads %h, the held write was done", name, HOLD_COEF,
                    held_phase, rdata[15:0]));
+  if (done && rdata[15:0] !== written)
+    fail($sformatf("%s: COEF_NEXT[%0d] of phase %0d reads %h, the held write was dropped", name, HOLD_COEF,
+                   held_phase, rdata[15:0]));
   check_banks(held_phase);
   check_banks(swap_phase);
 endtask
