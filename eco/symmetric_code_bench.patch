Release 2.1: the model and the bench expect the corrected code in the
symmetric range [-8191, +8191]. The model's correct() and the bench's
reference clip with sat14s, and the extremes case file is regenerated,
since its expected -8192 outputs become -8191. The directed run gets a
section of its own (tb/bench_symmetric.svh): -8192 and -8192 + 2^k with
zero coefficients on every phase, sums below, at and beyond both limits
from two coefficient sets, and capture pairs read back over AHB.

diff --git a/model/corrector.py b/model/corrector.py
index 88199f2..e40e735 100644
--- a/model/corrector.py
+++ b/model/corrector.py
@@ -34,6 +34,11 @@ def sat14(value: int) -> int:
     return max(CODE_MIN, min(CODE_MAX, value))
 
 
+def sat14s(value: int) -> int:
+    """Corrected code, clipped at the same magnitude on both sides."""
+    return max(-CODE_MAX, min(CODE_MAX, value))
+
+
 def sat16(value: int) -> int:
     return max(COEF_MIN, min(COEF_MAX, value))
 
@@ -59,7 +64,7 @@ def correct(window, coefs) -> int:
     accumulator = 0
     for coef, term in zip(coefs, terms(window, len(coefs))):
         accumulator += coef * term
-    return sat14(window[0] + ((accumulator + (1 << 15)) >> 16))
+    return sat14s(window[0] + ((accumulator + (1 << 15)) >> 16))
 
 
 def window_of(word, previous_word, phase: int):
diff --git a/tb/bench_directed.svh b/tb/bench_directed.svh
index e4ff61a..05e9a42 100644
--- a/tb/bench_directed.svh
+++ b/tb/bench_directed.svh
@@ -360,7 +360,7 @@ function automatic int corrected_with(input logic signed [15:0] coefs [MAX_TERMS
   longint accumulator;
   accumulator = 0;
   for (int k = 0; k < NUM_TERMS; k++) accumulator += longint'(coefs[k]) * t[k];
-  return Kernel::sat14(t[0] + ((accumulator + 32768) >>> 16));
+  return Kernel::sat14s(t[0] + ((accumulator + 32768) >>> 16));
 endfunction
 
 // Outputs of one phase over a span of words, against the set each word must
@@ -547,6 +547,7 @@ task automatic run_directed();
   power_on(40);
   Sets::single();
   wait_init_done();
+  symmetric_code_checks();
   release_checks();
   counter_checks();
   ctrl_slot_checks();
diff --git a/tb/bench_model.svh b/tb/bench_model.svh
index e8e6203..103a3e4 100644
--- a/tb/bench_model.svh
+++ b/tb/bench_model.svh
@@ -146,12 +146,19 @@ int ring_directed [RING];
 logic [PHASES*CODE_BITS-1:0] ring_out_code [RING];
 bit ring_out_valid [RING];
 bit forced_invalid [RING];
+// Whole words that replace the stream, by clock
+logic [PHASES*CODE_BITS-1:0] pinned_code [int unsigned];
 
 always @(negedge clk) begin
   logic [PHASES*CODE_BITS-1:0] codes;
   bit valid;
   int directed;
   stream_word(cycle + 1, codes, valid, directed);
+  if (pinned_code.exists(cycle + 1)) begin
+    codes = pinned_code[cycle + 1];
+    valid = 1'b1;
+    pinned_code.delete(cycle + 1);
+  end
   if (forced_invalid[(cycle + 1) % RING]) begin
     valid = 1'b0;
     forced_invalid[(cycle + 1) % RING] = 1'b0;
diff --git a/tb/bench_symmetric.svh b/tb/bench_symmetric.svh
new file mode 100644
index 0000000..23836b4
--- /dev/null
+++ b/tb/bench_symmetric.svh
@@ -0,0 +1,183 @@
+// Symmetric output range, a section of the directed run, included inside greenfinch_tb
+
+// Words pinned on the input in a row, each with the code that every phase
+// must show on out_code 12 clocks later. A phase with an empty case name is
+// left to the output checker alone.
+localparam int SYMMETRIC_MAX = 40;
+localparam int SYMMETRIC_DELAY = 16;
+
+string symmetric_case [SYMMETRIC_MAX][PHASES];
+int symmetric_code [SYMMETRIC_MAX][PHASES];
+int symmetric_expected [SYMMETRIC_MAX][PHASES];
+int symmetric_observed [SYMMETRIC_MAX][PHASES];
+int unsigned symmetric_cycle [SYMMETRIC_MAX];
+int symmetric_count = 0;
+
+// Set A scales x0 by 1.25, so each x0 below gives an exact sum. Set B
+// subtracts a quarter of x1, and its words alternate in sign so that
+// neighbouring phases clip on opposite sides.
+int set_a_code [PHASES] = '{-8192, -6555, -6554, -6553, -6552, 6553, 6554, 8191};
+int set_a_sum [PHASES] = '{-10240, -8194, -8192, -8191, -8190, 8191, 8193, 10239};
+int set_a_expected [PHASES] = '{-8191, -8191, -8191, -8191, -8190, 8191, 8191, 8191};
+int set_b_code [2][PHASES] = '{'{-7000, 6441, -6585, 6554, -6553, 6554, -6555, 6552},
+                               '{6999, -6442, 6584, -6554, 6553, -6553, 6553, -6555}};
+int set_b_sum [2][PHASES] = '{'{-8192, 8191, -8195, 8200, -8191, 8192, -8193, 8191},
+                              '{8191, -8192, 8195, -8200, 8192, -8191, 8191, -8193}};
+int set_b_before [2] = '{4768, -4768};
+
+function automatic void symmetric_add(input int codes [PHASES], input int expected [PHASES],
+                                      input string labels [PHASES]);
+  for (int p = 0; p < PHASES; p++) begin
+    symmetric_code[symmetric_count][p] = codes[p];
+    symmetric_expected[symmetric_count][p] = expected[p];
+    symmetric_case[symmetric_count][p] = labels[p];
+  end
+  symmetric_count++;
+endfunction
+
+// Words first to last on consecutive clocks, then their outputs
+task automatic pin_symmetric(input int first, input int last);
+  logic [PHASES*CODE_BITS-1:0] word;
+  int unsigned start;
+  start = cycle + SYMMETRIC_DELAY;
+  for (int w = first; w <= last; w++) begin
+    for (int p = 0; p < PHASES; p++) word[p*CODE_BITS +: CODE_BITS] = symmetric_code[w][p];
+    symmetric_cycle[w] = start + w - first;
+    pinned_code[symmetric_cycle[w]] = word;
+  end
+  wait_until(symmetric_cycle[last] + OUT_DELAY + 2);
+
+  for (int w = first; w <= last; w++) begin
+    if (!ring_out_valid[(symmetric_cycle[w] + OUT_DELAY) % RING]) begin
+      if (symmetric_case[w][0] != "") fail($sformatf("%s: out_valid low 12 clocks after the input", symmetric_case[w][0]));
+      continue;
+    end
+    for (int p = 0; p < PHASES; p++) begin
+      symmetric_observed[w][p] = Kernel::code_of(ring_out_code[(symmetric_cycle[w] + OUT_DELAY) % RING], p);
+      if (symmetric_case[w][p] != "" && symmetric_observed[w][p] != symmetric_expected[w][p])
+        fail($sformatf("%s: phase %0d out %0d, expected %0d 12 clocks after the input", symmetric_case[w][p], p,
+                       symmetric_observed[w][p], symmetric_expected[w][p]));
+    end
+  end
+endtask
+
+// Pairs of words first to last in a capture of one phase. The pair of the
+// first word is found by its input code, and the others follow it. The
+// interface document does not fix the clock of the first pair, so we look a
+// few pairs either side of the one that left 8 clocks after edge K of the
+// arming write, which is where this design puts it.
+localparam int CAPTURE_FIRST_PAIR = 8;
+localparam int CAPTURE_SEARCH = 3;
+
+task automatic check_symmetric_capture(input int phase, input int unsigned armed_k, input int first, input int last);
+  logic [31:0] value;
+  int centre;
+  int pair;
+
+  for (int attempt = 0; attempt < 50; attempt++) begin
+    reg_read(capture_address(phase), value);
+    if (value[1:0] == 2'b10) break;
+    wait_cycles(32);
+  end
+  if (value[1:0] != 2'b10) fail($sformatf("CAPTURE of phase %0d reads %h, expected DONE", phase, value));
+
+  centre = int'(symmetric_cycle[first] + OUT_DELAY - armed_k) - CAPTURE_FIRST_PAIR;
+  pair = -1;
+  for (int offset = 0; offset <= 2 * CAPTURE_SEARCH && pair < 0; offset++) begin
+    int n;
+    n = centre + ((offset % 2) ? (offset + 1) / 2 : -offset / 2);
+    if (n < 0 || n >= 512) continue;
+    reg_read(capture_memory_address(phase, n), value);
+    if (value[13:0] == 14'(symmetric_code[first][phase])) pair = n;
+  end
+  if (pair < 0) begin
+    fail($sformatf("%s: capture of phase %0d holds no pair with input %0d near pair %0d", symmetric_case[first][phase],
+                   phase, symmetric_code[first][phase], centre));
+    return;
+  end
+
+  for (int w = first; w <= last; w++) begin
+    if (w > first) reg_read(capture_memory_address(phase, pair + w - first), value);
+    if (value[13:0] != 14'(symmetric_code[w][phase]))
+      fail($sformatf("%s: capture of phase %0d pair %0d holds input %0d, expected %0d", symmetric_case[w][phase],
+                     phase, pair + w - first, $signed(value[13:0]), symmetric_code[w][phase]));
+    else if (value[29:16] != 14'(symmetric_expected[w][phase]) || value[29:16] != 14'(symmetric_observed[w][phase]))
+      fail($sformatf("%s: capture of phase %0d pair %0d reads corrected code %0d, expected %0d, out_code gave %0d",
+                     symmetric_case[w][phase], phase, pair + w - first, $signed(value[29:16]),
+                     symmetric_expected[w][phase], symmetric_observed[w][phase]));
+  end
+endtask
+
+// Loads one set into every phase and swaps it in
+task automatic load_everywhere(input logic signed [15:0] coefs [MAX_TERMS]);
+  for (int p = 0; p < PHASES; p++) begin
+    load_next(p, coefs);
+    swap_banks(p, 1'b1);
+  end
+endtask
+
+// Called with every coefficient zero, as after rst_n
+task automatic symmetric_code_checks();
+  logic signed [15:0] coefs [MAX_TERMS];
+  int codes [PHASES];
+  int expected [PHASES];
+  string labels [PHASES];
+  int first;
+  int unsigned armed_k;
+
+  mirror_reset();
+  symmetric_count = 0;
+
+  // Zero coefficients: -8192 leaves as -8191, and -8192 + 2^k unchanged
+  for (int k = -1; k <= 12; k++)
+    for (int p = 0; p < PHASES; p++) begin
+      codes[p] = (k < 0) ? -8192 : -8192 + (1 << k);
+      expected[p] = (k < 0) ? -8191 : codes[p];
+      labels[p] = (k < 0) ? "zero coefficients, x0 -8192" : $sformatf("zero coefficients, x0 -8192 + 2^%0d", k);
+      if (p == PHASES - 1) symmetric_add(codes, expected, labels);
+    end
+  reg_write(capture_address(5), 32'h1);
+  armed_k = transfer_edge_k;
+  pin_symmetric(0, symmetric_count - 1);
+  check_symmetric_capture(5, armed_k, 0, symmetric_count - 1);
+
+  // Set A, each sum on every phase in turn
+  for (int k = 0; k < MAX_TERMS; k++) coefs[k] = 0;
+  coefs[0] = 16384;
+  load_everywhere(coefs);
+  first = symmetric_count;
+  for (int n = 0; n < PHASES; n++) begin
+    for (int p = 0; p < PHASES; p++) begin
+      codes[p] = set_a_code[(p + n) % PHASES];
+      expected[p] = set_a_expected[(p + n) % PHASES];
+      labels[p] = $sformatf("set A (c0 16384), x0 %0d, sum %0d", codes[p], set_a_sum[(p + n) % PHASES]);
+    end
+    symmetric_add(codes, expected, labels);
+  end
+  reg_write(capture_address(2), 32'h1);
+  armed_k = transfer_edge_k;
+  pin_symmetric(first, symmetric_count - 1);
+  check_symmetric_capture(2, armed_k, first, symmetric_count - 1);
+
+  // Set B, each word after one that sets x1 of phase 0
+  coefs[0] = 0;
+  coefs[1] = -16384;
+  load_everywhere(coefs);
+  first = symmetric_count;
+  for (int n = 0; n < 2; n++) begin
+    for (int p = 0; p < PHASES; p++) begin
+      codes[p] = (p == PHASES - 1) ? set_b_before[n] : 0;
+      labels[p] = "";
+    end
+    symmetric_add(codes, codes, labels);
+    for (int p = 0; p < PHASES; p++) begin
+      codes[p] = set_b_code[n][p];
+      expected[p] = (set_b_sum[n][p] < 0) ? -8191 : 8191;
+      labels[p] = $sformatf("set B (c1 -16384), x0 %0d, x1 %0d, sum %0d", codes[p],
+                            (p > 0) ? set_b_code[n][p - 1] : set_b_before[n], set_b_sum[n][p]);
+    end
+    symmetric_add(codes, expected, labels);
+  end
+  pin_symmetric(first, symmetric_count - 1);
+  $display("bench: symmetric output range checked on %0d words", symmetric_count);
+endtask
diff --git a/tb/greenfinch_bench_pkg.sv b/tb/greenfinch_bench_pkg.sv
index cc440ba..709ccb7 100644
--- a/tb/greenfinch_bench_pkg.sv
+++ b/tb/greenfinch_bench_pkg.sv
@@ -74,6 +74,13 @@ package greenfinch_bench_pkg;
       return int'(value);
     endfunction
 
+    // Corrected code, clipped at the same magnitude on both sides
+    static function int sat14s(input longint value);
+      if (value > 8191) return 8191;
+      if (value < -8191) return -8191;
+      return int'(value);
+    endfunction
+
     static function int sat16(input longint value);
       if (value > 32767) return 32767;
       if (value < -32768) return -32768;
@@ -131,7 +138,7 @@ package greenfinch_bench_pkg;
       longint accumulator;
       accumulator = 0;
       for (int k = 0; k < NUM_TERMS; k++) accumulator += longint'(coef[s][phase][m][k]) * t[k];
-      return Kernel::sat14(t[0] + ((accumulator + 32768) >>> 16));
+      return Kernel::sat14s(t[0] + ((accumulator + 32768) >>> 16));
     endfunction
 
     // One scenario with a zero set in every phase, as after rst_n
diff --git a/tb/greenfinch_tb.sv b/tb/greenfinch_tb.sv
index d6c9368..96f2cdc 100644
--- a/tb/greenfinch_tb.sv
+++ b/tb/greenfinch_tb.sv
@@ -175,6 +175,7 @@ module greenfinch_tb;
   `include "bench_model.svh"
   `include "bench_runs.svh"
   `include "bench_reset_hold.svh"
+  `include "bench_symmetric.svh"
   `include "bench_directed.svh"
   `include "bench_error_edge.svh"
 
diff --git a/tests/cases/extremes.hex b/tests/cases/extremes.hex
index 51013ca..2738540 100644
--- a/tests/cases/extremes.hex
+++ b/tests/cases/extremes.hex
@@ -4,13 +4,13 @@
 00000000 00000000 00004a38 00000000 00000000 00001b58 00000000 00000000
 00000004 00000000 00000001 00000005 00000000 00001b57 00000000 00000000
 00000000 00001b58 00000004 00000000 00000000 00001b88 00000001 00000005
-00000000 00000030 00000001 e000e000 e000e000 e000e000 e000e000 e856e000
-ed61e000 e000e1f0 ebe6e000 00000001 e000e000 e000e000 e000e000 e000e000
-eb82e211 ed61e000 e000e1f0 ebe6e000 00000001 e000e000 e000e000 e000e000
-e000e000 eb82e211 ed61e000 e000e1f0 ebe6e000 00000001 e000e000 e000e000
-e000e000 e000e000 eb82e211 ed61e000 e000e1f0 ebe6e000 00000001 e000e000
-e000e000 e000e000 e000e000 eb82e211 ed61e000 e000e1f0 ebe6e000 00000001
-e000e000 e000e000 e000e000 e000e000 eb82e211 ed61e000 e000e1f0 ebe6e000
+00000000 00000030 00000001 e000e000 e000e000 e000e000 e000e000 e856e001
+ed61e001 e001e1f0 ebe6e001 00000001 e000e000 e000e000 e000e000 e000e000
+eb82e211 ed61e001 e001e1f0 ebe6e001 00000001 e000e000 e000e000 e000e000
+e000e000 eb82e211 ed61e001 e001e1f0 ebe6e001 00000001 e000e000 e000e000
+e000e000 e000e000 eb82e211 ed61e001 e001e1f0 ebe6e001 00000001 e000e000
+e000e000 e000e000 e000e000 eb82e211 ed61e001 e001e1f0 ebe6e001 00000001
+e000e000 e000e000 e000e000 e000e000 eb82e211 ed61e001 e001e1f0 ebe6e001
 00000001 1fff1fff 1fff1fff 1fff1fff 1fff1fff 04ac1fff 17671fff 11f41fff
 13381fff 00000001 1fff1fff 1fff1fff 1fff1fff 1fff1fff 042f1fff 17671fff
 11f41fff 13381fff 00000001 1fff1fff 1fff1fff 1fff1fff 1fff1fff 042f1fff
@@ -18,47 +18,47 @@ e000e000 e000e000 e000e000 e000e000 eb82e211 ed61e000 e000e1f0 ebe6e000
 042f1fff 17671fff 11f41fff 13381fff 00000001 1fff1fff 1fff1fff 1fff1fff
 1fff1fff 042f1fff 17671fff 11f41fff 13381fff 00000001 1fff1fff 1fff1fff
 1fff1fff 1fff1fff 042f1fff 17671fff 11f41fff 13381fff 00000001 e000e000
-e000e000 e000e000 e000e000 e000e000 ed61e000 e000e1f0 ebe6e000 00000001
+e000e000 e000e000 e000e000 e001e001 ed61e001 e001e1f0 ebe6e001 00000001
 1fff1fff 1fff1fff 1fff1fff 1fff1fff 04ac1fff 17671fff 11f41fff 13381fff
-00000001 e000e000 e000e000 e000e000 e000e000 e000e000 ed61e000 e000e1f0
-ebe6e000 00000001 1fff1fff 1fff1fff 1fff1fff 1fff1fff 04ac1fff 17671fff
-11f41fff 13381fff 00000001 e000e000 e000e000 e000e000 e000e000 e000e000
-ed61e000 e000e1f0 ebe6e000 00000001 1fff1fff 1fff1fff 1fff1fff 1fff1fff
+00000001 e000e000 e000e000 e000e000 e000e000 e001e001 ed61e001 e001e1f0
+ebe6e001 00000001 1fff1fff 1fff1fff 1fff1fff 1fff1fff 04ac1fff 17671fff
+11f41fff 13381fff 00000001 e000e000 e000e000 e000e000 e000e000 e001e001
+ed61e001 e001e1f0 ebe6e001 00000001 1fff1fff 1fff1fff 1fff1fff 1fff1fff
 04ac1fff 17671fff 11f41fff 13381fff 00000001 e000e000 e000e000 e000e000
-e000e000 e000e000 ed61e000 e000e1f0 ebe6e000 00000001 1fff1fff 1fff1fff
+e000e000 e001e001 ed61e001 e001e1f0 ebe6e001 00000001 1fff1fff 1fff1fff
 1fff1fff 1fff1fff 04ac1fff 17671fff 11f41fff 13381fff 00000001 1fffe000
-1fffe000 1fffe000 1fffe000 fe09e000 1fffe12c fe6de000 1c66e036 00000001
-e0001fff e0001fff e0001fff e0001fff ed2b1fff f7ba1fff e0001ae7 03b91fff
-00000001 1fffe000 1fffe000 1fffe000 1fffe000 05d8e000 1fffe000 fe6de000
+1fffe000 1fffe000 1fffe000 fe09e001 1fffe12c fe6de001 1c66e036 00000001
+e0001fff e0001fff e0001fff e0001fff ed2b1fff f7ba1fff e0011ae7 03b91fff
+00000001 1fffe000 1fffe000 1fffe000 1fffe000 05d8e001 1fffe001 fe6de001
 1c66e036 00000001 e0001fff e0001fff e0001fff e0001fff ed2b1fff f7ba1fff
-e0001ae7 03b91fff 00000001 1fffe000 1fffe000 1fffe000 1fffe000 05d8e000
-1fffe000 fe6de000 1c66e036 00000001 e0001fff e0001fff e0001fff e0001fff
-ed2b1fff f7ba1fff e0001ae7 03b91fff 00000001 1fffe000 1fffe000 1fffe000
-1fffe000 05d8e000 1fffe000 fe6de000 1c66e036 00000001 e0001fff e0001fff
-e0001fff e0001fff ed2b1fff f7ba1fff e0001ae7 03b91fff 00000001 e000e000
-1fff1fff e000e000 1fff1fff e000e000 19d81fff e000e79a 0be51fff 00000001
-1fff1fff e000e000 1fff1fff e000e000 042f1fff eaf0e000 0f831fff f339e000
-00000001 e000e000 1fff1fff e000e000 1fff1fff eb82e000 19d81fff e000e79a
-0be51fff 00000001 1fff1fff e000e000 1fff1fff e000e000 042f1fff eaf0e000
-0f831fff f339e000 00000001 e000e000 1fff1fff e000e000 1fff1fff eb82e000
-19d81fff e000e79a 0be51fff 00000001 1fff1fff e000e000 1fff1fff e000e000
-042f1fff eaf0e000 0f831fff f339e000 00000001 e000e000 1fff1fff e000e000
-1fff1fff eb82e000 19d81fff e000e79a 0be51fff 00000001 1fff1fff e000e000
-1fff1fff e000e000 042f1fff eaf0e000 0f831fff f339e000 00000000 00000000
+e0011ae7 03b91fff 00000001 1fffe000 1fffe000 1fffe000 1fffe000 05d8e001
+1fffe001 fe6de001 1c66e036 00000001 e0001fff e0001fff e0001fff e0001fff
+ed2b1fff f7ba1fff e0011ae7 03b91fff 00000001 1fffe000 1fffe000 1fffe000
+1fffe000 05d8e001 1fffe001 fe6de001 1c66e036 00000001 e0001fff e0001fff
+e0001fff e0001fff ed2b1fff f7ba1fff e0011ae7 03b91fff 00000001 e000e000
+1fff1fff e000e000 1fff1fff e001e001 19d81fff e001e79a 0be51fff 00000001
+1fff1fff e000e000 1fff1fff e000e000 042f1fff eaf0e001 0f831fff f339e001
+00000001 e000e000 1fff1fff e000e000 1fff1fff eb82e001 19d81fff e001e79a
+0be51fff 00000001 1fff1fff e000e000 1fff1fff e000e000 042f1fff eaf0e001
+0f831fff f339e001 00000001 e000e000 1fff1fff e000e000 1fff1fff eb82e001
+19d81fff e001e79a 0be51fff 00000001 1fff1fff e000e000 1fff1fff e000e000
+042f1fff eaf0e001 0f831fff f339e001 00000001 e000e000 1fff1fff e000e000
+1fff1fff eb82e001 19d81fff e001e79a 0be51fff 00000001 1fff1fff e000e000
+1fff1fff e000e000 042f1fff eaf0e001 0f831fff f339e001 00000000 00000000
 00000000 00000000 00000000 00000000 00000000 00000000 00000000 00000001
-1fff1fff 1fff1fff e000e000 e000e000 08551fff 17671fff e000e5a6 ebe6e000
-00000001 1fff1fff 1fff1fff e000e000 e000e000 04ac1fff 17671fff e000e5a6
-ebe6e000 00000001 1fff1fff 1fff1fff e000e000 e000e000 04ac1fff 17671fff
-e000e5a6 ebe6e000 00000001 00000000 00000000 00000000 00000000 ffc2007d
+1fff1fff 1fff1fff e000e000 e000e000 08551fff 17671fff e001e5a6 ebe6e001
+00000001 1fff1fff 1fff1fff e000e000 e000e000 04ac1fff 17671fff e001e5a6
+ebe6e001 00000001 1fff1fff 1fff1fff e000e000 e000e000 04ac1fff 17671fff
+e001e5a6 ebe6e001 00000001 00000000 00000000 00000000 00000000 ffc2007d
 000005dc 00000000 00000000 00000001 00000000 00000000 00000000 00000000
 00000000 00000000 00000000 00000000 00000001 e0011fff e0011fff e0011fff
-e0011fff e6181fff f7bb1fff e0001ae7 03b91fff 00000001 1fdae026 1fdae026
-1fdae026 1fdae026 05d1e000 1fffe000 fe8fe000 1c32e04c 00000001 e04b1fb5
-e04b1fb5 e04b1fb5 e04b1fb5 ed661fff f7ab1fff e0001abf 038c1fff 00000001
-1f90e070 1f90e070 1f90e070 1f90e070 05d2e000 1fffe000 fed2e000 1bcce076
-00000001 e0951f6b e0951f6b e0951f6b e0951f6b eda01fff f79c1fff e0001a96
-035f1fff 00000001 1f46e0ba 1f46e0ba 1f46e0ba 1f46e0ba 05d3e000 1fffe000
-ff14e000 1b67e0a1 0000005f 00000000 00000000 00007fff 00000000 00000003
+e0011fff e6181fff f7bb1fff e0011ae7 03b91fff 00000001 1fdae026 1fdae026
+1fdae026 1fdae026 05d1e001 1fffe001 fe8fe001 1c32e04c 00000001 e04b1fb5
+e04b1fb5 e04b1fb5 e04b1fb5 ed661fff f7ab1fff e0011abf 038c1fff 00000001
+1f90e070 1f90e070 1f90e070 1f90e070 05d2e001 1fffe001 fed2e001 1bcce076
+00000001 e0951f6b e0951f6b e0951f6b e0951f6b eda01fff f79c1fff e0011a96
+035f1fff 00000001 1f46e0ba 1f46e0ba 1f46e0ba 1f46e0ba 05d3e001 1fffe001
+ff14e001 1b67e0a1 0000005f 00000000 00000000 00007fff 00000000 00000003
 ffffd8f0 00000000 00000004 00007530 00000000 00000005 00000bb8 00000000
 00000006 ffffd120 00000000 00000007 fffff830 00000000 00000008 00000bb8
 00000000 00000009 00001b58 00000000 0000000a 00001388 00000000 0000000b
