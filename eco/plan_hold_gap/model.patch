--- a/model/numfor/carrier.py
+++ b/model/numfor/carrier.py
@@ -140,6 +140,7 @@
     stream = []
     llrs = []
     position = 0
+    gap = False
 
     for stage, indices in stages:
         if stage == "replay":
@@ -155,7 +156,11 @@
                 if dfe_steps is not None:
                     dfe = arith.apply_dfe_step(dfe, dfe_steps)
 
-            erased = sequence[n] is None
+            # from the first lost payload symbol on, the rest of the payload is erased
+            lost_here = sequence[n] is None
+            erased = lost_here or (stage == "payload" and gap)
+            if stage == "payload" and lost_here:
+                gap = True
             window = arith.ffe_window(samples, n, ffe_taps)
             y = arith.ffe_output(ffe, window)
             cos_value, sin_value = arith.phasor(phase)
--- a/model/numfor/device.py
+++ b/model/numfor/device.py
@@ -38,6 +38,7 @@
         self.plan = [None] * 256
         self.reference = [None] * 256
         self.plan_length = 1
+        self.hold = False
         self.packet_address = 0
         self.packet_left = 0
         self.dwells = 0
@@ -56,8 +57,12 @@
 
     def write(self, address, data):
         if address == 0:
+            hold = bool(data >> 16 & 1)
             self.plan_length = (data & 0xFF) + 1
-            self.announce((data >> 8) & 0xFF)
+            # a write with HOLD at 0 while HOLD is 1 keeps the announced dwell
+            if hold or not self.hold:
+                self.announce((data >> 8) & 0xFF)
+            self.hold = hold
         elif 0x100 <= address < 0x200:
             self.plan[address - 0x100] = data
         elif 0x200 <= address < 0x300:
@@ -88,7 +93,7 @@
         current = self.announced
         if current.contexts is None:
             raise ValueError(f"plan entry {current.entry} used before it was written")
-        self.announce(self.next_entry(current.entry))
+        self.announce(current.entry if self.hold else self.next_entry(current.entry))
         self.dwells += 1
 
         results = []
--- a/model/numfor/packets.py
+++ b/model/numfor/packets.py
@@ -25,8 +25,8 @@
     return beats
 
 
-def plan_ctrl(length, restart=0):
-    return ((length - 1) & 0xFF) | ((restart & 0xFF) << 8)
+def plan_ctrl(length, restart=0, hold=False):
+    return ((length - 1) & 0xFF) | ((restart & 0xFF) << 8) | (int(hold) << 16)
 
 
 def plan_entry(contexts, modulations):
--- a/model/tests/test_config.py
+++ b/model/tests/test_config.py
@@ -97,6 +97,45 @@
     assert seen == [0, 1, 0, 1]
 
 
+def test_plan_hold_and_release():
+    demod = Demod(8)
+    entries = [([k] * 4, [QPSK] * 4) for k in range(4)]
+    setup(demod, entries)
+    seen = []
+
+    def hop(count=1):
+        for _ in range(count):
+            seen.append(demod.announced.entry)
+            demod.dwell([[]] * 4)
+
+    def write(word):
+        for tag, value in packets.packet(0, [word]):
+            demod.beat(tag, value)
+
+    hop()
+    write(packets.plan_ctrl(4, 2, hold=True))
+    hop(3)
+    # a release keeps the held entry announced and ignores its restart entry
+    write(packets.plan_ctrl(4, 0))
+    hop(3)
+    write(packets.plan_ctrl(4, 3, hold=True))
+    write(packets.plan_ctrl(4, 1, hold=True))
+    hop(2)
+    write(packets.plan_ctrl(1, 2))
+    write(packets.plan_ctrl(1, 0))
+    hop(2)
+    assert seen == [0, 2, 2, 2, 2, 3, 0, 1, 1, 0, 0]
+
+    # plan entries are read again for every held announcement
+    write(packets.plan_ctrl(4, 3, hold=True))
+    hop()
+    for tag, value in packets.packet(0x103, [packets.plan_entry([5] * 4, [PSK8] * 4)]):
+        demod.beat(tag, value)
+    assert demod.announced.contexts == [3] * 4
+    hop()
+    assert demod.announced.contexts == [5] * 4 and demod.announced.modulations == [PSK8] * 4
+
+
 def test_references_are_taken_at_announcement():
     demod = Demod(8)
     entries = [([0] * 4, [QPSK] * 4), ([1] * 4, [QPSK] * 4), ([1] * 4, [QPSK] * 4)]
--- a/model/tests/test_dwell.py
+++ b/model/tests/test_dwell.py
@@ -127,6 +127,34 @@
     assert result.beats == [0, 0 | arith.ABSENT_SYMBOL << 20]
 
 
+def test_gap_erases_the_rest_of_the_payload():
+    registers = Registers(hdr_len=2, mu=packets.mu_value(4, 5), loop=packets.loop_value(0, 3), llr_shift=6)
+    symbols = [((40, -30), (10, 5)), ((-44, 30), (0, 0)), ((50, 50), (3, 3))] * 4
+    lossless = run_dwell(Context.initial(8), QPSK, symbols, [0, 3], registers, 8)
+    context = Context.initial(8)
+    result = run_dwell(context, QPSK, symbols[:5] + symbols[6:], [0, 3], registers, 8, lost=[5])
+    records = payload(result.stream)
+    assert [record.erased for record in records] == [False] * 3 + [True] * 7
+    assert result.llrs[:1] == lossless.llrs[:1]
+    assert result.llrs[3:] == [[0, 0]] * 7
+    assert all(record.phase_error == 0 for record in records[3:])
+    # the erased symbols after the loss keep their own samples, and the taps stay as before the gap
+    samples = [sample for symbol in expand_losses(symbols[:5] + symbols[6:], [5])
+               for sample in (symbol or [(0, 0), (0, 0)])]
+    assert records[6].y == arith.ffe_output(context.ffe, arith.ffe_window(samples, 8, 8))
+    assert records[4].decision == arith.slice_symbol(QPSK, records[4].q)[0]
+    assert records[5].q == arith.subtract_feedback(records[5].z, arith.feedback_sum(
+        context.dfe, [records[4].decision, records[3].decision, records[2].decision, records[1].decision]))
+
+
+def test_gap_not_set_by_header_losses():
+    registers = Registers(hdr_len=3, mu=packets.mu_value(4, 5), loop=packets.loop_value(0, 3), llr_shift=6)
+    symbols = flat_symbols(9, (50, -40))
+    result = run_dwell(Context.initial(8), QPSK, symbols, [0, 1, 2], registers, 8, lost=[1])
+    assert [record.erased for record in result.stream] == [False, True, False] * 2 + [False] * 7
+    assert all(llrs != [0, 0] for llrs in result.llrs)
+
+
 @pytest.mark.parametrize("count, beats", [(1, 1), (2, 1), (3, 2), (4, 2), (7, 4)])
 def test_llr_packing_of_odd_payloads(count, beats):
     registers = Registers(hdr_len=2, mu=FROZEN_TAPS, loop=FROZEN_LOOP, llr_shift=6)
