--- a/rtl/carrier/llr_pack.sv
+++ b/rtl/carrier/llr_pack.sv
@@ -17,7 +17,9 @@
   // two beats are enough because the sequencer checks sym_space at the start of every payload
   // slot, and that slot's own symbol is the only one that reaches the packer before the next check
   localparam int Depth = 2;
-  localparam logic [19:0] AbsentSymbol = {4{5'b10000}};
+  // an absent symbol goes out as an erasure, because the decoder clamps every field to -15 to +15
+  // before it reads the tag and would take 10000 as a confident value
+  localparam logic [19:0] AbsentSymbol = {4{5'b00000}};
 
   // pairing
   logic        half_valid;
