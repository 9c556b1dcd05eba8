--- a/tb/numfor_demod_tb.sv
+++ b/tb/numfor_demod_tb.sv
@@ -8,7 +8,7 @@
   localparam int MaxConfig = 16384;
   localparam int MaxSymbols = 32768;
   localparam int MaxBeats = 16384;
-  localparam logic [19:0] Absent = 20'h84210;
+  localparam logic [19:0] Absent = 20'h00000;
   localparam real Eps = 0.002;
 
   localparam int Gap0Normal = 0;
@@ -281,7 +281,7 @@
   task automatic load_case(string name);
     string dir;
     int sum;
-    dir = {"tests/cases/", name, "/"};
+    dir = {"build/fix/src/tests/cases/", name, "/"};
     if (!file_exists({dir, "counts.hex"})) begin
       fail({"missing case ", dir});
       $finish;
