The bench gets the directed run hreset_hold (tb/bench_reset_hold.svh):
held transfers cut by hresetn pulses of 1, 2 and 16 edges, and a crossing
access cut by one, with hreadyout checked on every edge and the next
release's first transfer done exactly once. The four-state reset check
repeats the held-transfer sequences.

diff --git a/design.json b/design.json
index fa5d7dc..3b40985 100644
--- a/design.json
+++ b/design.json
@@ -80,6 +80,7 @@
       "+test=capture +seed=5",
       "+test=registers +seed=2",
       "+test=handshake +seed=7",
+      "+test=hreset_hold",
       "+test=align +part=0",
       "+test=align +part=1",
       "+test=stale",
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
diff --git a/tb/bench_reset_hold.svh b/tb/bench_reset_hold.svh
new file mode 100644
index 0000000..4837e91
--- /dev/null
+++ b/tb/bench_reset_hold.svh
@@ -0,0 +1,243 @@
+// hresetn asserted while the AHB slave holds a transfer, included inside greenfinch_tb
+
+// A reset controller stretches a reset request over some cycles of the
+// slowest clock it serves, so the first cases keep hresetn low for 16 hclk
+// cycles (40 ns), well beyond the slave's two-flop synchronizer and its two
+// hold flops. The later cases cut it to one or two edges, which the
+// interface allows, and leave the hold flops in mid-sequence.
+localparam int HOLD_LOW_CYCLES = 16;
+localparam int HOLD_COEF = 3;
+
+bit hold_watch = 1'b0;
+int hold_low_edges = 0;
+int hold_low_target = 0;
+string hold_case = "";
+
+// The plural is appended, because in a ?: of two strings Verilator pads the
+// shorter one with spaces
+function automatic string edge_count(input int edges);
+  string text;
+  text = $sformatf("%0d edge", edges);
+  if (edges != 1) text = {text, "s"};
+  return text;
+endfunction
+
+task automatic before_rising_edge();
+  #(real'(hclk_period_ps / 2 - 50) / 1000.0);
+endtask
+
+// hreadyout as every rising edge of hclk samples it while hresetn is low
+task automatic watch_reset_edges();
+  forever begin
+    @(negedge hclk);
+    before_rising_edge();
+    if (hold_watch && hresetn === 1'b0) begin
+      hold_low_edges++;
+      if (hreadyout !== 1'b1)
+        fail($sformatf("%s: hreadyout %b on hclk edge %0d of %0d with hresetn low", hold_case, hreadyout,
+                       hold_low_edges, hold_low_target));
+    end
+  end
+endtask
+
+// Called on a falling edge of hclk. hresetn falls 0.4 ns later, away from
+// the rising edge, stays low on low_edges rising edges and rises on the
+// falling edge before edge 1 of its release.
+task automatic hold_reset_low(input string name, input int low_edges);
+  hold_case = name;
+  hold_low_edges = 0;
+  hold_low_target = low_edges;
+  hold_watch = 1'b1;
+  #(0.4);
+  hresetn = 1'b0;
+  ahb_idle_bus();
+  repeat (low_edges) @(negedge hclk);
+  hresetn = 1'b1;
+  hold_watch = 1'b0;
+  if (hold_low_edges != low_edges)
+    fail($sformatf("%s: hreadyout checked on %0d edges of hresetn low, expected %0d", name, hold_low_edges,
+                   low_edges));
+endtask
+
+// Called on the falling edge that releases hresetn. The address phase meets
+// edge first_edge, and hreadyout must be high on that edge and every one
+// before it. Returns on the first falling edge of the data phase.
+// Edge 1 also ends the data phase of the IDLE transfer that the master drove
+// on the last edge of the reset, so it must see the zero-wait OKAY of AHB-Lite,
+// hreadyout high and hresp low, whatever the reset before it left behind.
+// A slave that still holds hreadyout low there gets the address phase
+// extended, as AHB requires, so that the checks after it see what a real
+// master would see.
+task automatic address_after_release(input int first_edge, input bit write, input logic [31:0] address,
+                                     input string name);
+  bit taken;
+  taken = 1'b0;
+  for (int e = 1; !taken; e++) begin
+    if (e == first_edge) begin
+      hsel = 1'b1;
+      htrans = HTRANS_NONSEQ;
+      haddr = address;
+      hwrite = write;
+      hsize = 3'b010;
+    end
+    before_rising_edge();
+    if (e <= first_edge && hreadyout !== 1'b1)
+      fail($sformatf("%s: hreadyout low on edge %0d after the release", name, e));
+    if (e <= first_edge && hresp !== 1'b0) fail($sformatf("%s: hresp high on edge %0d after the release", name, e));
+    taken = e >= first_edge && hreadyout === 1'b1;
+    @(negedge hclk);
+    if (e >= first_edge + AHB_TIMEOUT) begin
+      fail($sformatf("%s: address phase never taken", name));
+      taken = 1'b1;
+    end
+  end
+  ahb_idle_bus();
+  if (hreadyout !== 1'b0) fail($sformatf("%s: hreadyout high in the first cycle of the data phase", name));
+endtask
+
+task automatic end_of_data_phase(input string name, output logic [31:0] rdata, output ahb_result_t result);
+  int waited;
+  waited = 0;
+  while (hreadyout !== 1'b1 && waited < AHB_TIMEOUT) begin
+    @(negedge hclk);
+    waited++;
+  end
+  if (waited >= AHB_TIMEOUT) fail($sformatf("%s: transfer never ended", name));
+  rdata = hrdata;
+  result = hresp ? AHB_ERROR : AHB_OKAY;
+  @(negedge hclk);
+endtask
+
+// A COEF_NEXT write meets edge first_edge of a release and is held. hresetn
+// falls again after data_cycles cycles of its data phase, before the slave
+// raises the write's request on edge 4, so the write must be dropped. The
+// first transfer after the next release is a BANK write on edge next_edge,
+// which must end OKAY and swap exactly once.
+task automatic held_transfer_case(input int first_edge, input int data_cycles, input int low_edges,
+                                  input int next_edge, input int held_phase);
+  int swap_phase;
+  logic signed [15:0] kept;
+  logic [31:0] rdata;
+  ahb_result_t result;
+  string name;
+
+  swap_phase = held_phase + 1;
+  kept = mirror[held_phase][1 - mirror_active[held_phase]][HOLD_COEF];
+  name = $sformatf("write held from edge %0d, hresetn low for %s from data cycle %0d, BANK write on edge %0d",
+                   first_edge, edge_count(low_edges), data_cycles + 1, next_edge);
+
+  // Release with the bus idle
+  wait_hclk(8);
+  hold_reset_low($sformatf("%s, first reset", name), HOLD_LOW_CYCLES);
+
+  // Held write, cut by the second reset
+  address_after_release(first_edge, 1'b1, coef_next_address(held_phase, HOLD_COEF), name);
+  hwdata = {16'h0, kept ^ 16'h5A5A};
+  wait_hclk(data_cycles);
+  if (hreadyout !== 1'b0) fail($sformatf("%s: hreadyout high before hresetn fell", name));
+  hold_reset_low(name, low_edges);
+
+  // First transfer after the second release
+  Sets::push(swap_phase, mirror[swap_phase][1 - mirror_active[swap_phase]]);
+  address_after_release(next_edge, 1'b1, bank_address(swap_phase), name);
+  hwdata = 32'h1;
+  end_of_data_phase(name, rdata, result);
+  if (result != AHB_OKAY)
+    fail($sformatf("%s: BANK write ended with %s", name, result.name()));
+  mirror_active[swap_phase] = 1 - mirror_active[swap_phase];
+
+  reg_read(bank_address(swap_phase), rdata);
+  if (rdata[0] != mirror_active[swap_phase])
+    fail($sformatf("%s: BANK of phase %0d reads %0d after one swap, so the write was done twice or never", name,
+                   swap_phase, rdata[0]));
+  reg_read(coef_next_address(held_phase, HOLD_COEF), rdata);
+  if (rdata[15:0] !== kept)
+    fail($sformatf("%s: COEF_NEXT[%0d] of phase %0d reads %h, the held write was done", name, HOLD_COEF,
+                   held_phase, rdata[15:0]));
+  check_banks(held_phase);
+  check_banks(swap_phase);
+endtask
+
+// A BANK write in the crossing when hresetn falls. It must be done exactly
+// once, which the first transfer after the release, a BANK read on edge 1,
+// must show with OKAY.
+task automatic crossing_case(input int phase, input int low_edges);
+  logic [31:0] rdata;
+  ahb_result_t result;
+  string name;
+  name = $sformatf("BANK write in the crossing, hresetn low for %s", edge_count(low_edges));
+
+  Sets::push(phase, mirror[phase][1 - mirror_active[phase]]);
+  wait_hclk(8);
+  hsel = 1'b1;
+  htrans = HTRANS_NONSEQ;
+  haddr = bank_address(phase);
+  hwrite = 1'b1;
+  hsize = 3'b010;
+  @(negedge hclk);
+  ahb_idle_bus();
+  hwdata = 32'h1;
+
+  // The clk side has long reported idle, so the request rose on A0 + 1 and
+  // two cycles into the data phase the write is in the clk domain
+  wait_hclk(2);
+  if (hreadyout !== 1'b0) fail($sformatf("%s: the write ended before hresetn fell", name));
+  hold_reset_low(name, low_edges);
+  mirror_active[phase] = 1 - mirror_active[phase];
+
+  address_after_release(1, 1'b0, bank_address(phase), $sformatf("%s, BANK read", name));
+  end_of_data_phase(name, rdata, result);
+  if (result != AHB_OKAY) fail($sformatf("%s: BANK read on edge 1 after the release ended with %s", name,
+                                         result.name()));
+  else if (rdata[0] != mirror_active[phase])
+    fail($sformatf("%s: BANK of phase %0d reads %0d, so the write was done twice or never", name, phase,
+                   rdata[0]));
+  check_banks(phase);
+endtask
+
+task automatic run_hreset_hold();
+  logic signed [15:0] coefs [MAX_TERMS];
+  int held_phase;
+
+  watchdog_cycles = 60000;
+  plan_add(0, PLAN_GAPS, seed, 0);
+  rx_mask = 8'h00;
+  mirror_reset();
+  power_on(40);
+  Sets::single();
+  wait_init_done();
+  fork
+    watch_reset_edges();
+  join_none
+
+  // Distinct inactive banks, so that every swap shows on out_code
+  for (int p = 1; p < PHASES; p++) begin
+    random_set(coefs, 3000);
+    load_next(p, coefs);
+  end
+
+  // Stretched resets, next transfer on the held one's edge
+  held_transfer_case(1, 0, HOLD_LOW_CYCLES, 1, 1);
+  held_transfer_case(2, 0, HOLD_LOW_CYCLES, 2, 3);
+  held_transfer_case(1, 1, HOLD_LOW_CYCLES, 1, 5);
+  crossing_case(7, HOLD_LOW_CYCLES);
+
+  // Resets of one and two edges
+  // The next transfer meets edge 1. After a reset in the first data cycle it
+  // also meets edge 3, after the release is over, because a transfer on
+  // edge 1 or 2 overwrites the held address and would hide a hold flop that
+  // starts the dropped write again.
+  held_phase = 0;
+  for (int low_edges = 1; low_edges <= 2; low_edges++) begin
+    for (int first_edge = 1; first_edge <= 2; first_edge++)
+      for (int data_cycles = 0; data_cycles <= 1; data_cycles++)
+        for (int next_edge = 1; next_edge <= 3 - 2 * data_cycles; next_edge += 2) begin
+          held_transfer_case(first_edge, data_cycles, low_edges, next_edge, held_phase);
+          held_phase = (held_phase + 2) % (PHASES - 1);
+        end
+    crossing_case(7, low_edges);
+  end
+
+  check_scenarios_complete();
+  $display("bench: %0d words and %0d samples checked", words_checked, samples_checked);
+endtask
diff --git a/tb/greenfinch_tb.sv b/tb/greenfinch_tb.sv
index 7d5659a..18c188d 100644
--- a/tb/greenfinch_tb.sv
+++ b/tb/greenfinch_tb.sv
@@ -174,6 +174,7 @@ module greenfinch_tb;
   `include "ahb_master.svh"
   `include "bench_model.svh"
   `include "bench_runs.svh"
+  `include "bench_reset_hold.svh"
   `include "bench_directed.svh"
 
   initial begin
@@ -187,6 +188,7 @@ module greenfinch_tb;
       "capture":   run_capture();
       "registers": run_registers();
       "handshake": run_handshake();
+      "hreset_hold": run_hreset_hold();
       "align":     run_align();
       "stale":     run_stale();
       "long_trip": run_long_trip();
diff --git a/tb/run.sh b/tb/run.sh
index 9fbfee0..457f6b0 100755
--- a/tb/run.sh
+++ b/tb/run.sh
@@ -24,6 +24,7 @@ declare -A runs=(
   [capture]="+test=capture +seed=5"
   [registers]="+test=registers +seed=2"
   [handshake]="+test=handshake +seed=7"
+  [hreset_hold]="+test=hreset_hold"
   [align_low]="+test=align +part=0"
   [align_high]="+test=align +part=1"
   [stale]="+test=stale"
@@ -32,7 +33,7 @@ declare -A runs=(
   [engine]="+test=engine"
   [directed]="+test=directed +seed=4"
 )
-order=(workload extremes capture registers handshake align_low align_high stale long_trip quiet engine directed)
+order=(workload extremes capture registers handshake hreset_hold align_low align_high stale long_trip quiet engine directed)
 selected=("$@")
 [[ ${#selected[@]} -eq 0 ]] && selected=("${order[@]}")
 period_ns=0.8888
diff --git a/tests/reset_check/README.rst b/tests/reset_check/README.rst
index e37de97..273a99e 100644
--- a/tests/reset_check/README.rst
+++ b/tests/reset_check/README.rst
@@ -37,11 +37,29 @@ must ignore them. The AHB master is idle with ``hready`` high.
    * - 20 clocks after release
      - 64 valid words with random codes
    * - INIT_DONE
-     - read of STATUS, then 400 more clocks
+     - read of STATUS
+   * - after that read
+     - ``hresetn`` alone for 16 ``hclk`` cycles, then a read of INFO on
+       edge 1 of its release, held by the slave. ``hresetn`` is asserted
+       again in the read's first data cycle, for another 16 cycles, and a
+       read of INFO on edge 1 of the next release ends OKAY
+   * - after that read
+     - the same with both reads on edge 2
+   * - after that read
+     - three more held reads of INFO, cut by an ``hresetn`` pulse of one
+       ``hclk`` edge: from edge 1 and from edge 2 with the pulse in the
+       read's first data cycle, and from edge 1 with it in the second. Each
+       next release starts with a read of INFO on edge 1. Then 400 more
+       clocks
 
 The first read's address phase meets the first ``hclk`` edge at which
 ``hresetn`` is high, so the check also covers the slave's handling of a
-transfer met during its reset release.
+transfer met during its reset release. The later ``hresetn`` pulses cover a
+reset that meets such a held transfer. A one-edge pulse leaves the slave's
+hold flops in a state that a long pulse clears, so those get reads of their
+own. Each pulse falls 0.4 ns after a falling edge of ``hclk`` and rises on
+one, and ``haddr``, ``hwrite``, ``hsize`` and ``hwdata`` are unknown while
+it is low.
 
 Checked signals
 ---------------
@@ -96,15 +114,35 @@ value and runs on that copy.
 Results
 -------
 
-On the current RTL the check passes. The INFO read ends with ERROR, because
-the ``clk`` side has not yet reported ready, and the STATUS read returns
-INIT_DONE::
+On the slave of release 1.1 the check passes. The first INFO read ends
+with ERROR, because the ``clk`` side has not yet reported ready, the STATUS
+read returns INIT_DONE, and the INFO reads after the held ones return
+INFO::
 
-   59.1 ns: read of 0x00000000 ended with hresp 1, hrdata 0xxxxxxxxx
+   54.1 ns: read of 0x00000000 ended with hresp 1, hrdata 0xxxxxxxxx
    176.6 ns: read of 0x00000008 ended with hresp 0, hrdata 0x00000001
-   reset check: 585 clk and 208 hclk checks, 0 unknown
+   220.4 ns: read held from edge 1, hreadyout 0, 16-edge hresetn pulse in data cycle 1
+   284.1 ns: read of 0x00000000 ended with hresp 0, hrdata 0x0000010e
+   330.4 ns: read held from edge 2, hreadyout 0, 16-edge hresetn pulse in data cycle 1
+   394.1 ns: read of 0x00000000 ended with hresp 0, hrdata 0x0000010e
+   437.9 ns: read held from edge 1, hreadyout 0, 1-edge hresetn pulse in data cycle 1
+   464.1 ns: read of 0x00000000 ended with hresp 0, hrdata 0x0000010e
+   510.4 ns: read held from edge 2, hreadyout 0, 1-edge hresetn pulse in data cycle 1
+   536.6 ns: read of 0x00000000 ended with hresp 0, hrdata 0x0000010e
+   582.9 ns: read held from edge 1, hreadyout 0, 1-edge hresetn pulse in data cycle 2
+   609.1 ns: read of 0x00000000 ended with hresp 0, hrdata 0x0000010e
+   reset check: 1072 clk and 381 hclk checks, 0 unknown
    reset check passed
 
+The check looks for unknown values only. A slave that keeps ``hreadyout``
+low on the first edges of a pulse, or on edge 1 after a one-edge pulse,
+still passes it, because the level is known, and the top-level testbench
+checks that level instead. The slave of release 1.0 passes in this way.
+Note that the check's master does not extend an address phase that meets
+``hreadyout`` low, so on that slave the reads after the first two one-edge
+pulses are not taken, and the lines printed for them (444.1 and 496.6 ns)
+show the previous read's data.
+
 With the reset of ``out_valid`` removed from ``south_port`` the check
 fails. ``out_valid`` stays unknown for the whole reset, and a few clocks
 beyond it, until the release has passed the reset synchronizer and the
@@ -114,8 +152,33 @@ port's own reset register and ``out_valid`` is loaded from ``ret_valid``::
    12.4 ns: out_valid unknown
    13.3 ns: out_valid unknown
    ...
-   reset check: 585 clk and 208 hclk checks, 35 unknown
-   ERROR: .../reset_check_tb.sv:238: reset check failed: control outputs unknown after reset
-
-The check covers the power-up case only. Each reset alone, in mid-traffic,
-is covered by the top-level testbench.
+   reset check: 1072 clk and 381 hclk checks, 35 unknown
+   ERROR: .../reset_check_tb.sv:284: reset check failed: control outputs unknown after reset
+
+The pulses were checked the same way on a copy of the bench whose master
+drives ``hsel`` and ``htrans`` unknown while ``hresetn`` is low. The slave's
+hold flops then take the unknown, and ``hreadyout`` is unknown on the first
+``hclk`` falling edges after most releases::
+
+   217.9 ns: hreadyout unknown
+   220.4 ns: read held from edge 1, hreadyout x, 16-edge hresetn pulse in data cycle 1
+   220.4 ns: hreadyout unknown
+   260.4 ns: hreadyout unknown
+   ...
+   reset check: 1021 clk and 363 hclk checks, 19 unknown
+
+The same master, unknown only during the one-edge pulses, leaves the first
+two of them clean. The read's first hold flop is still set on the single
+low edge, so the slave does not sample the bus. In the second data cycle
+that flop has already passed its value to the second one, which the slave
+ignores while its reset is asserted, so the slave samples the unknown and
+``hreadyout`` is unknown on three edges after the release::
+
+   582.9 ns: read held from edge 1, hreadyout 0, 1-edge hresetn pulse in data cycle 2
+   585.4 ns: hreadyout unknown
+   587.9 ns: hreadyout unknown
+   590.4 ns: hreadyout unknown
+   reset check: 1055 clk and 375 hclk checks, 3 unknown
+
+Apart from these pulses the check covers the power-up case only. Each
+reset alone, in mid-traffic, is covered by the top-level testbench.
diff --git a/tests/reset_check/reset_check_tb.sv b/tests/reset_check/reset_check_tb.sv
index 15443ee..c2f0e70 100644
--- a/tests/reset_check/reset_check_tb.sv
+++ b/tests/reset_check/reset_check_tb.sv
@@ -8,6 +8,7 @@ module reset_check_tb;
   localparam realtime RESET_TIME = 40.0;
   localparam realtime SETTLE_TIME = 12.0;
   localparam int RUN_CLOCKS = 400;
+  localparam int HRESET_CYCLES = 16;
 
   logic                        clk = 1'b0;
   logic                        hclk = 1'b0;
@@ -171,6 +172,45 @@ module reset_check_tb;
     $display("%0.1f ns: read of 0x%08h ended with hresp %b, hrdata 0x%08h", $realtime, address, hresp, hrdata);
   endtask
 
+  // hresetn alone, low on low_edges rising edges of hclk. It falls 0.4 ns
+  // after a falling edge and rises on one, with the address and data inputs
+  // unknown while the master is held idle.
+  task automatic hclk_reset_pulse(int low_edges);
+    #0.4 hresetn = 1'b0;
+    haddr = 'x;
+    hwrite = 1'bx;
+    hsize = 'x;
+    hwdata = 'x;
+    repeat (low_edges) @(negedge hclk);
+    haddr = '0;
+    hwrite = 1'b0;
+    hsize = 3'b010;
+    hwdata = '0;
+    hresetn = 1'b1;
+  endtask
+
+  // A read of INFO met on edge first_edge of an hresetn release is held by
+  // the slave, and hresetn is asserted again in data cycle data_cycle of the
+  // read, low on low_edges edges. The next release starts with a read on
+  // edge next_edge.
+  task automatic reset_during_hold(int first_edge, int data_cycle, int low_edges, int next_edge);
+    @(negedge hclk);
+    hclk_reset_pulse(HRESET_CYCLES);
+    repeat (first_edge - 1) @(negedge hclk);
+    hsel = 1'b1;
+    haddr = 32'h0000_0000;
+    htrans = 2'b10;
+    @(negedge hclk);
+    hsel = 1'b0;
+    htrans = 2'b00;
+    repeat (data_cycle - 1) @(negedge hclk);
+    $display("%0.1f ns: read held from edge %0d, hreadyout %b, %0d-edge hresetn pulse in data cycle %0d", $realtime,
+             first_edge, hreadyout, low_edges, data_cycle);
+    hclk_reset_pulse(low_edges);
+    repeat (next_edge - 1) @(negedge hclk);
+    ahb_read(32'h0000_0000, 1);
+  endtask
+
   // Sequence
   initial begin
     // Both resets asserted from power-up, with the data inputs and the
@@ -232,6 +272,11 @@ module reset_check_tb;
     join
     wait (dut.engine_init_done === 1'b1);
     ahb_read(32'h0000_0008);
+    reset_during_hold(1, 1, HRESET_CYCLES, 1);
+    reset_during_hold(2, 1, HRESET_CYCLES, 2);
+    reset_during_hold(1, 1, 1, 1);
+    reset_during_hold(2, 1, 1, 1);
+    reset_during_hold(1, 2, 1, 1);
     repeat (RUN_CLOCKS) @(posedge clk);
 
     $display("reset check: %0d clk and %0d hclk checks, %0d unknown", clk_checks, hclk_checks, unknown_count);
