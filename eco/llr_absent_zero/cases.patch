--- a/tests/cases/contexts/llr_c0.hex
+++ b/tests/cases/contexts/llr_c0.hex
@@ -164,7 +164,7 @@
 0044d205a29
 00222b04535
 003f1705e2b
-28421005a28
+20000005a28
 11ea2ef6e26
 049bd130f6f
 039091d1799
@@ -327,7 +327,7 @@
 00022f001ef
 0001ef0022f
 00022f001ef
-2842100018f
+2000000018f
 104713061ea
 0047710562a
 0046d60222a
@@ -412,7 +412,7 @@
 00453503cb4
 003e590622b
 003ef703cf5
-28421002627
+20000002627
 1e61e5e5dfb
 01ea2dce23e
 0314511ea31
@@ -511,4 +511,4 @@
 041471d933a
 049c312ee31
 0c1c7cdde3b
-28421038b51
+20000038b51
--- a/tests/cases/contexts/llr_c1.hex
+++ b/tests/cases/contexts/llr_c1.hex
@@ -75,7 +75,7 @@
 00477b038dd
 0048dc0477a
 00509c06de5
-284210065a2
+200000065a2
 1001ef00231
 0001cf002f3
 00022b002b1
@@ -145,7 +145,7 @@
 00025100229
 00025100173
 000232001f1
-2842100022e
+2000000022e
 11883320bcd
 0e0c41e0c42
 017b080f2b8
@@ -211,7 +211,7 @@
 0e0c4218bac
 017717e0c42
 0e0fc117508
-284210e0fbd
+200000e0fbd
 1002310022f
 0001ef001ea
 0001ef001f1
--- a/tests/cases/contexts/llr_c2.hex
+++ b/tests/cases/contexts/llr_c2.hex
@@ -148,7 +148,7 @@
 016e33d1786
 0cd9e21e9ef
 01e9edde5fc
-2842101ee2d
+2000001ee2d
 1001f100231
 0001f1001ef
 00022f0022f
@@ -303,7 +303,7 @@
 00022f0022f
 00022f001ef
 0001f1001f1
-2842100022f
+2000000022f
 1001ef001f1
 00022f0022f
 000231001f1
@@ -611,7 +611,7 @@
 02edf141471
 0aaba259491
 030cafde5fc
-284210d90a6
+200000d90a6
 10023100231
 0001ef001ef
 0001f10022f
--- a/tests/cases/contexts/llr_c3.hex
+++ b/tests/cases/contexts/llr_c3.hex
@@ -114,7 +114,7 @@
 0001f100231
 0001ef00231
 000231001ef
-284210001f1
+200000001f1
 179d4fc9dcc
 0ac5f9936b7
 06210f7a4ef
@@ -229,7 +229,7 @@
 0b45f98b946
 02d5f1cc5ec
 045def7a151
-2842108b565
+2000008b565
 1045f1045f1
 003e2f03de9
 0035ef0662f
@@ -341,7 +341,7 @@
 00463103def
 003e2e045ef
 0045b10462c
-284210045f1
+200000045f1
 103e2f03e38
 00322f03df1
 00462b031ef
@@ -584,7 +584,7 @@
 0001f10022f
 0001ef0022f
 0001ef0022f
-284210001f1
+200000001f1
 1288b127ab1
 03138fc1c63
 0c1f7c17233
@@ -704,4 +704,4 @@
 0ba0821e9ed
 0c9f5c27591
 0c9b85165f2
-28421041371
+20000041371
--- a/tests/cases/defaults/llr_c0.hex
+++ b/tests/cases/defaults/llr_c0.hex
@@ -31,4 +31,4 @@
 00098403f71
 003e2d015ef
 00459103df9
-284210065e9
+200000065e9
--- a/tests/cases/defaults/llr_c2.hex
+++ b/tests/cases/defaults/llr_c2.hex
@@ -44,4 +44,4 @@
 00022500231
 0001f10022f
 00022f001ea
-28421000231
+20000000231
--- a/tests/cases/defaults/llr_c3.hex
+++ b/tests/cases/defaults/llr_c3.hex
@@ -30,7 +30,7 @@
 0001ef001f1
 0001f10028f
 0002200022f
-28421000011
+20000000011
 1044f1019ef
 003e2f045f1
 003df5045ef
--- a/tests/cases/odd_payload/llr_c0.hex
+++ b/tests/cases/odd_payload/llr_c0.hex
@@ -14,7 +14,7 @@
 00022f001ef
 00022f001f1
 0001ef00231
-284210001f1
+200000001f1
 1051e6011eb
 00322805e2d
 001e2d065ec
@@ -35,7 +35,7 @@
 00463c04628
 003d5a05a28
 204716051e6
-3842101622d
+3000001622d
 3001ef001f1
 1001f100231
 0001ef001ef
@@ -62,6 +62,6 @@
 00023100231
 000231001f1
 00023100231
-284210001ef
+200000001ef
 303fd103c71
-384210fedf8
+300000fedf8
--- a/tests/cases/odd_payload/llr_c1.hex
+++ b/tests/cases/odd_payload/llr_c1.hex
@@ -15,7 +15,7 @@
 000d8306662
 003f7a048bc
 0011e4075e6
-28421000de5
+20000000de5
 1e0c5d187ac
 018bcc1844b
 0e0fbd18854
@@ -37,7 +37,7 @@
 01806bff283
 01fb29293ef
 2e8842e8bc3
-384210001f1
+300000001f1
 30479a011e5
 10373d03c7a
 00475b06624
@@ -65,5 +65,5 @@
 00198203c7b
 001a2503f3b
 2038fd03c7b
-3842100f91a
+3000000f91a
 30022f001f1
--- a/tests/cases/odd_payload/llr_c2.hex
+++ b/tests/cases/odd_payload/llr_c2.hex
@@ -16,7 +16,7 @@
 010b6fd5de3
 02ea2f1f232
 01ea3116a33
-284210d5a3c
+200000d5a3c
 1001ef00231
 0001ef001ef
 00022f001ef
@@ -39,7 +39,7 @@
 00022f0022f
 000231001f1
 20023100231
-38421005e2a
+30000005e2a
 3d5e3cc243a
 1c1f7c0f9b6
 0b2462d6a22
@@ -67,7 +67,7 @@
 0510afee625
 01e9f1f6a26
 04146f38caf
-284210c9865
+200000c9865
 3001ef001f1
 105de7044b4
-28421002e27
+20000002e27
--- a/tests/cases/odd_payload/llr_c3.hex
+++ b/tests/cases/odd_payload/llr_c3.hex
@@ -17,7 +17,7 @@
 0001f1001ef
 00022f00231
 000231001f1
-28421000231
+20000000231
 103def0462f
 00462f03df1
 003e3103def
@@ -41,7 +41,7 @@
 004e2f045f1
 00462f03e2f
 203e3103e31
-3842106a8cf
+3000006a8cf
 3001f10022f
 1001f1001ef
 000231001f1
@@ -70,6 +70,6 @@
 0001ef001f1
 00023100231
 2001ef0022f
-384210045ef
+300000045ef
 1f5231aaa75
 2fd22fff1ed
--- a/tests/cases/short_dwell/llr_c2.hex
+++ b/tests/cases/short_dwell/llr_c2.hex
@@ -58,7 +58,7 @@
 0e65e4ee625
 0de6232f66f
 2dde3b2f22f
-3842100022f
+3000000022f
 103cd50322a
 003cf40722f
 00562a03ed5
--- a/tests/cases/workload/llr_c0.hex
+++ b/tests/cases/workload/llr_c0.hex
@@ -156,7 +156,7 @@
 00022f0022f
 00022f001ef
 00022f001ef
-28421000231
+20000000231
 10447204698
 003d3504de7
 003e3b0222e
@@ -472,7 +472,7 @@
 01e63128f6f
 026defc98bb
 0c98a326a31
-28421026df1
+20000026df1
 1001f1001ef
 000231001ee
 0001f1001ef
@@ -662,7 +662,7 @@
 0001ef00231
 00022f001f1
 0002310022f
-284210001ef
+200000001ef
 106628021ea
 00477403f33
 00457503d78
@@ -805,7 +805,7 @@
 003ef502a28
 0059e70262a
 00451702de7
-2842100622c
+2000000622c
 1308d11e62e
 0414713944f
 0d5e23d623d
@@ -938,4 +938,4 @@
 0e65e53906f
 0e663be0ce6
 0314713984f
-284210271b1
+200000271b1
--- a/tests/cases/workload/llr_c1.hex
+++ b/tests/cases/workload/llr_c1.hex
@@ -127,7 +127,7 @@
 00477a04779
 00122501623
 00349c00e26
-284210044db
+200000044db
 10fb19eeda1
 0ef182178d8
 0eeda1e0fdd
@@ -350,7 +350,7 @@
 0001f10022f
 0001910016f
 0001d10028e
-2842100024f
+2000000024f
 101224011c4
 001582044bb
 00122403b7b
@@ -621,7 +621,7 @@
 0e69feeedbe
 0174e8e0c41
 02082de0c3c
-284210eee3d
+200000eee3d
 10026c001ef
 00022f001f1
 0001d1002af
--- a/tests/cases/workload/llr_c2.hex
+++ b/tests/cases/workload/llr_c2.hex
@@ -257,7 +257,7 @@
 005629044d3
 0011ee04735
 0046d8044b3
-28421004516
+20000004516
 1e663b20b71
 03072fc9b5b
 026e31b27bd
@@ -327,7 +327,7 @@
 04147126e2f
 0c9885d14a5
 026e2fdde24
-2842101e9f2
+2000001e9f2
 10022f001ef
 00023100231
 0001f10022f
@@ -421,7 +421,7 @@
 0001ef0022f
 0002370022f
 0001ef0022f
-284210001ef
+200000001ef
 1069ec06dee
 0029ea01a29
 00473503ef3
@@ -510,4 +510,4 @@
 0046f5039e7
 0046d3029e7
 003ed602628
-284210019ea
+200000019ea
--- a/tests/cases/workload/llr_c3.hex
+++ b/tests/cases/workload/llr_c3.hex
@@ -324,7 +324,7 @@
 0dc9f4aa953
 0bc5f6365ef
 06a1114ddef
-284210569ef
+200000569ef
 1001f100231
 000231001ef
 00023100231
@@ -640,4 +640,4 @@
 07a2d1c45eb
 02d22f8bc95
 0628af59f11
-2842107ab51
+2000007ab51
