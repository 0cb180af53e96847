Release 1.1: the patched bench reads its own case files

The bench finds its case files in tests/cases from the project's root. A
patched copy of the bench lives in a folder of its own, with case files
that its patches regenerate, so the folder is a define (CASE_FOLDER) that
the copy's design file sets. Without the define the bench reads
tests/cases as before.

diff --git a/tb/greenfinch_bench_pkg.sv b/tb/greenfinch_bench_pkg.sv
index 92ccc51..cc440ba 100644
--- a/tb/greenfinch_bench_pkg.sv
+++ b/tb/greenfinch_bench_pkg.sv
@@ -1,6 +1,11 @@
 // Case files, kernel arithmetic and the coefficient sets the bench expects.
 // They are class methods because the simulator then compiles each of them
 // once, instead of once per call site.
+// A patched copy of the bench names its own folder of case files
+`ifndef CASE_FOLDER
+`define CASE_FOLDER "tests/cases"
+`endif
+
 package greenfinch_bench_pkg;
   import greenfinch_pkg::*;
 
@@ -16,7 +21,7 @@ package greenfinch_bench_pkg;
 
     static function string load(input string name);
       string path;
-      path = {"tests/cases/", name, ".hex"};
+      path = {`CASE_FOLDER, "/", name, ".hex"};
       for (int i = 0; i < CASE_WORDS; i++) mem[i] = 32'h0;
       for (int i = 0; i < 16; i++) offset[i] = -1;
       $readmemh(path, mem);
