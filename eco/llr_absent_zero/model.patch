--- a/model/numfor/arith.py
+++ b/model/numfor/arith.py
@@ -233,7 +233,7 @@
 
 # llr beats
 
-ABSENT_SYMBOL = 0x84210
+ABSENT_SYMBOL = 0x00000
 
 
 def pack_symbol(llrs):
--- a/model/tests/test_arith.py
+++ b/model/tests/test_arith.py
@@ -154,7 +154,7 @@
 
 def test_packing():
     assert arith.pack_symbol([15, -9]) == 0x2EF
-    assert arith.pack_symbol([-16, -16, -16, -16]) == arith.ABSENT_SYMBOL
+    assert arith.pack_symbol([0, 0, 0, 0]) == arith.ABSENT_SYMBOL
     assert arith.pack_beats([[1, 2], [3, 4], [-1, 0]]) == [
         (1 | 2 << 5) | (3 | 4 << 5) << 20,
         0x1F | arith.ABSENT_SYMBOL << 20,
