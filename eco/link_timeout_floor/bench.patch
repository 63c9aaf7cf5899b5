diff --git a/tb/ete_bench_pkg.sv b/tb/ete_bench_pkg.sv
index 9282532..75b539e 100644
--- a/tb/ete_bench_pkg.sv
+++ b/tb/ete_bench_pkg.sv
@@ -75,10 +75,14 @@ package ete_bench_pkg;
 
   logic [63:0] file_words [FILE_DEPTH];
 
+  // a patched copy of the project keeps its cases in a folder of its own, given by +cases
   task automatic read_case(input string suffix, input bit need_entries, output int count);
+    string folder;
     string path;
     int handle;
-    path = {"tests/cases/", test_name, ".", suffix};
+    if (!$value$plusargs("cases=%s", folder))
+      folder = "tests/cases/";
+    path = {folder, test_name, ".", suffix};
     count = 0;
     handle = $fopen(path, "r");
     if (handle == 0) begin
