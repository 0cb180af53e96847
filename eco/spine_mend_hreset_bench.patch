The AHB slave takes hresetn's fall on the next hclk edge: a held write whose request rises on that edge is done exactly once, and an earlier fall drops it. Edge 1 of a release gives the master's IDLE a zero-wait OKAY when the fall cut an ERROR response or the transfer before it.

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
@@ -195,6 +205,102 @@
   check_banks(phase);
 endtask
 
+// Transfers that end with ERROR: a word read of an unaligned address and a
+// halfword read, which the slave refuses itself, and a read of an address
+// outside the map and a write of the read-only INFO, which the clk side
+// answers with ERROR.
+localparam int ERROR_KINDS = 4;
+int error_cases_run = 0;
+int error_resets_run = 0;
+
+function automatic string error_kind_name(input int kind);
+  case (kind)
+    0: return "unaligned word read of 0x0002";
+    1: return "halfword read of STATUS";
+    2: return "read of 0x1000 outside the map";
+    default: return "write of INFO";
+  endcase
+endfunction
+
+// Called on a falling edge of hclk. The address phase of the transfer meets
+// the next rising edge, A. Returns on the falling edge of the first cycle of
+// the data phase.
+task automatic error_transfer_start(input int kind);
+  wait_hclk(8);
+  hsel = 1'b1;
+  htrans = HTRANS_NONSEQ;
+  hwrite = (kind == 3);
+  hsize = (kind == 1) ? 3'b001 : 3'b010;
+  case (kind)
+    0: haddr = 32'h0000_0002;
+    1: haddr = 32'h0000_0008;
+    2: haddr = 32'h0000_1000;
+    default: haddr = 32'h0000_0000;
+  endcase
+  @(negedge hclk);
+  ahb_idle_bus();
+  hwdata = 32'h0000_A5A5;
+endtask
+
+// The cycle of the data phase, counted from 0 for the one after edge A, in
+// which the ERROR response starts, from a transfer that no reset cuts. The
+// response must take two cycles: hreadyout low and hresp high, then both
+// high.
+task automatic error_first_cycle(input int kind, output int first);
+  string name;
+  name = error_kind_name(kind);
+  error_transfer_start(kind);
+  first = 0;
+  while (!(hresp === 1'b1 && hreadyout === 1'b0) && first < AHB_TIMEOUT) begin
+    if (hreadyout !== 1'b0) fail($sformatf("%s: ended without ERROR in data cycle %0d", name, first));
+    @(negedge hclk);
+    first++;
+  end
+  if (first >= AHB_TIMEOUT) fail($sformatf("%s: ERROR response never started", name));
+  @(negedge hclk);
+  if (hresp !== 1'b1 || hreadyout !== 1'b1)
+    fail($sformatf("%s: second cycle of the ERROR response gave hreadyout %b, hresp %b", name, hreadyout,
+                   hresp));
+endtask
+
+// The transfer meets edge A, and hresetn falls in cycle fall_cycle of its
+// data phase and stays low for low_edges edges. Edge 1 of the release ends
+// the data phase of the IDLE transfer that the master drove on the reset's
+// last edge, so it must give the zero-wait OKAY, hreadyout high and hresp
+// low, whatever the slave took on the edge of the fall
+// (address_after_release checks it). The BANK read whose address phase
+// meets edge 1 must then end OKAY with the active bank.
+task automatic error_reset_case(input int kind, input int fall_cycle, input int first, input int low_edges,
+                                input int phase);
+  logic [31:0] rdata;
+  ahb_result_t result;
+  string name;
+  name = $sformatf("%s, hresetn falling in data cycle %0d (ERROR from cycle %0d), low for %s",
+                   error_kind_name(kind), fall_cycle, first, edge_count(low_edges));
+
+  error_transfer_start(kind);
+  wait_hclk(fall_cycle);
+  hold_reset_low(name, low_edges);
+  address_after_release(1, 1'b0, bank_address(phase), $sformatf("%s, BANK read", name));
+  end_of_data_phase(name, rdata, result);
+  if (result != AHB_OKAY)
+    fail($sformatf("%s: BANK read on edge 1 after the release ended with %s", name, result.name()));
+  else if (rdata[0] != mirror_active[phase])
+    fail($sformatf("%s: BANK of phase %0d reads %0d, expected %0d", name, phase, rdata[0], mirror_active[phase]));
+  error_resets_run++;
+endtask
+
+// Every fall from the first cycle of the data phase to the cycle after the
+// ERROR response, so that the edge of the fall finds the slave waiting, on
+// the edge that starts the ERROR, in either ERROR cycle, or idle again
+task automatic error_cases(input int kind, input int low_edges);
+  int first;
+  error_first_cycle(kind, first);
+  for (int fall_cycle = 0; fall_cycle <= first + 2; fall_cycle++)
+    error_reset_case(kind, fall_cycle, first, low_edges, (kind + fall_cycle) % PHASES);
+  error_cases_run++;
+endtask
+
 task automatic run_hreset_hold();
   logic signed [15:0] coefs [MAX_TERMS];
   int held_phase;
@@ -238,6 +344,13 @@
     crossing_case(7, low_edges);
   end
 
+  // ERROR responses cut by resets of one and two edges
+  for (int low_edges = 1; low_edges <= 2; low_edges++)
+    for (int kind = 0; kind < ERROR_KINDS; kind++) error_cases(kind, low_edges);
+  if (error_cases_run != 2 * ERROR_KINDS)
+    fail($sformatf("%0d of %0d ERROR sweeps ran", error_cases_run, 2 * ERROR_KINDS));
+  $display("bench: %0d ERROR responses cut by hresetn in %0d sweeps", error_resets_run, error_cases_run);
+
   check_scenarios_complete();
   $display("bench: %0d words and %0d samples checked", words_checked, samples_checked);
 endtask
