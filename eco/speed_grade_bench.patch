Release 3.0's bench: INFO's version field reads 0x30, the bench script
runs clk at 800 ps, and the reset check reads every cell model in
sim/cells.

diff --git a/tb/bench_runs.svh b/tb/bench_runs.svh
index ca919ba..53d2611 100644
--- a/tb/bench_runs.svh
+++ b/tb/bench_runs.svh
@@ -185,7 +185,7 @@ endtask
 
 // The first access after a reset may be refused, but an OKAY must be right
 task automatic first_access_info(input string which, input logic [31:0] rdata, input ahb_result_t result);
-  if (result == AHB_OKAY && rdata[15:0] != {8'd1, 8'(NUM_TERMS)})
+  if (result == AHB_OKAY && rdata[15:0] != {VERSION, 8'(NUM_TERMS)})
     fail($sformatf("first access after %s: INFO read %h with OKAY", which, rdata));
 endtask
 
@@ -214,7 +214,7 @@ task automatic run_scenario_case(input string name, input bit measure, input bit
     if (problem != "") fail(problem);
   end
   wait_init_done();
-  expect_read(INFO, 32'hFFFF, {8'd1, 8'(NUM_TERMS)});
+  expect_read(INFO, 32'hFFFF, {VERSION, 8'(NUM_TERMS)});
 
   // Latency, from the marker word sent while the coefficients are zero
   if (measure) begin
@@ -264,7 +264,7 @@ task automatic run_scenario_case(input string name, input bit measure, input bit
   // hresetn alone while the engine works
   if (CaseFile::param(PARAM_HRESET_CYCLE) != 0) begin
     wait_until(CaseFile::param(PARAM_HRESET_CYCLE));
-    hreset_access_done(2, 1, 1'b0, INFO, {8'd1, 8'(NUM_TERMS)}, 32'hFFFF, "during adaptation");
+    hreset_access_done(2, 1, 1'b0, INFO, {VERSION, 8'(NUM_TERMS)}, 32'hFFFF, "during adaptation");
   end
 
   if (settle) begin
@@ -553,8 +553,8 @@ task automatic run_registers();
   wait_init_done();
 
   // Reset values and the identity
-  expect_read(INFO, 32'hFFFF, {8'd1, 8'(NUM_TERMS)});
-  expect_read(32'hFFFF_0000 | INFO, 32'hFFFF, {8'd1, 8'(NUM_TERMS)});
+  expect_read(INFO, 32'hFFFF, {VERSION, 8'(NUM_TERMS)});
+  expect_read(32'hFFFF_0000 | INFO, 32'hFFFF, {VERSION, 8'(NUM_TERMS)});
   expect_read(CTRL, 32'hFFFF_FFFF, 32'h0);
   expect_read(ALIGN, 32'hFFFF_FFFF, 32'h0);
   expect_read(STATUS, 32'h0000_FF07, 32'h1);
diff --git a/tb/greenfinch_tb.sv b/tb/greenfinch_tb.sv
index 96f2cdc..4243a80 100644
--- a/tb/greenfinch_tb.sv
+++ b/tb/greenfinch_tb.sv
@@ -11,6 +11,10 @@ module greenfinch_tb;
   localparam int MAX_PLAN = 64;
   localparam int NEVER = 32'h7fff_ffff;
 
+  // Release 3.0's INFO version: the release in the high nibble, and the
+  // metal revision, set by tie cells, in the low one
+  localparam logic [7:0] VERSION = 8'h30;
+
   // Address map
   localparam logic [31:0] INFO = 32'h00;
   localparam logic [31:0] CTRL = 32'h04;
diff --git a/tb/run.sh b/tb/run.sh
index 6d05616..fe93be3 100755
--- a/tb/run.sh
+++ b/tb/run.sh
@@ -35,7 +35,7 @@ declare -A runs=(
 order=(workload extremes capture registers handshake hreset_hold trials long_trip quiet engine directed error_edge)
 selected=("$@")
 [[ ${#selected[@]} -eq 0 ]] && selected=("${order[@]}")
-period_ns=0.8888
+period_ns=0.8
 
 # Design files, in the order the package needs
 mkdir -p "$build"
diff --git a/tests/reset_check/run.py b/tests/reset_check/run.py
index e760e20..0fa13fb 100755
--- a/tests/reset_check/run.py
+++ b/tests/reset_check/run.py
@@ -18,7 +18,7 @@ def sources():
     for unit in ("corrector", "spine", "engine"):
         rtl += sorted((ROOT / "rtl" / unit).glob("*.sv"))
     rtl.append(ROOT / "rtl" / "greenfinch_dpc.sv")
-    models = [ROOT / "sim" / "cells" / "ICGx1_ASAP7_75t_R.v", *sorted((ROOT / "sim" / "macros").glob("*.v"))]
+    models = [*sorted((ROOT / "sim" / "cells").glob("*.v")), *sorted((ROOT / "sim" / "macros").glob("*.v"))]
     return rtl, models
 
 
