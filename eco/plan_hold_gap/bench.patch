--- a/tb/numfor_demod_tb.sv
+++ b/tb/numfor_demod_tb.sv
@@ -38,6 +38,8 @@
     int ctx;
     int modulation;
     bit lenient;
+    bit header_loss;
+    bit exact_before_gap;
   } dwell_record_t;
 
   typedef struct {
@@ -116,6 +118,8 @@
   bit [31:0] shadow_plan_ctrl;
   int shadow_plan_length;
   int shadow_position;
+  bit shadow_hold;
+  int shadow_live_position;
   bit [31:0] shadow_pending;
   bit [31:0] shadow_live;
   bit shadow_open;
@@ -136,6 +140,25 @@
   int loss_arm_dwell;
   bit contaminated [4][64];
 
+  // payload symbols of the dwell in progress, as received and as in the case, for the gap rule
+  logic [19:0] got_symbols [4][$];
+  logic [19:0] want_symbols [4][$];
+  int gap_start [4][MaxDwells];
+  int gap_payload [4][MaxDwells];
+  bit gap_first_erased [4][MaxDwells];
+  int gap_mismatches [4][MaxDwells];
+  int gap_first_dwell;
+  int gap_last_dwell;
+  int header_loss_dwell;
+  int exact_dwell;
+
+  // plan probes: each plan entry has its own set of carriers that are not idle
+  bit probe_mode;
+  int probe_beats [4];
+  int probe_expected_beats;
+  int probe_dwell_index;
+  int streaming_dwell;
+
   // clocks and counters
   int cycle;
   int ref_edge;
@@ -281,7 +304,7 @@
   task automatic load_case(string name);
     string dir;
     int sum;
-    dir = {"build/fix/src/tests/cases/", name, "/"};
+    dir = {"build/fix2/src/tests/cases/", name, "/"};
     if (!file_exists({dir, "counts.hex"})) begin
       fail({"missing case ", dir});
       $finish;
@@ -341,6 +364,7 @@
   function automatic void shadow_reset();
     shadow_plan_length = 1;
     shadow_position = 0;
+    shadow_hold = 0;
     shadow_pending = shadow_plan[0];
     shadow_open = 0;
     for (int c = 0; c < 4; c++)
@@ -351,8 +375,12 @@
     if (address == 0) begin
       shadow_plan_ctrl = data;
       shadow_plan_length = int'(data[7:0]) + 1;
-      shadow_position = int'(data[15:8]);
-      shadow_pending = shadow_plan[shadow_position];
+      // a release keeps the announced dwell and ignores the restart entry
+      if (data[16] || !shadow_hold) begin
+        shadow_position = int'(data[15:8]);
+        shadow_pending = shadow_plan[shadow_position];
+      end
+      shadow_hold = data[16];
     end else if (address >= 'h100 && address < 'h200) begin
       shadow_plan[address - 'h100] = data;
     end else if (address >= 'h200 && address < 'h300) begin
@@ -407,7 +435,10 @@
       r.payload = n - header;
       r.beats = (r.modulation == 3) ? 0 : (r.payload + 1) / 2;
       r.first = assign_pointer[c];
-      r.lenient = (dwell == lossy_dwell) || contaminated[c][r.ctx];
+      r.lenient = (dwell == lossy_dwell) || contaminated[c][r.ctx] ||
+                  (dwell >= gap_first_dwell && dwell <= gap_last_dwell);
+      r.header_loss = (dwell == header_loss_dwell);
+      r.exact_before_gap = (dwell == exact_dwell) && !contaminated[c][r.ctx];
       if (have_dwell_beats && r.beats != int'(dwell_beats_mem[dwell][16 * c +: 16]))
         fail($sformatf("case %s carrier %0d dwell %0d: the configuration as sent gives %0d beats, the case lists %0d",
                        loaded_case, c, dwell, r.beats, dwell_beats_mem[dwell][16 * c +: 16]));
@@ -437,17 +468,63 @@
     return 1;
   endfunction
 
+  // every payload symbol from the first loss to the dwell's end is an erasure, and those before it are as without loss
+  function automatic void check_gap(int c, dwell_record_t r);
+    int tail;
+    int count;
+    count = got_symbols[c].size();
+    tail = count;
+    while (tail > 0 && got_symbols[c][tail - 1] == 20'd0) tail--;
+    gap_start[c][r.dwell] = tail;
+    gap_payload[c][r.dwell] = count;
+    gap_first_erased[c][r.dwell] = (count > 0 && got_symbols[c][0] == 20'd0);
+    gap_mismatches[c][r.dwell] = dwell_mismatches[c];
+    if (count != r.payload)
+      fail($sformatf("carrier %0d dwell %0d: %0d payload symbols, %0d expected", c, r.dwell, count, r.payload));
+    // two erasures in a row ahead of a symbol with LLRs: a symbol after a loss was not erased
+    for (int i = 0; i + 1 < tail; i++)
+      if (got_symbols[c][i] == 20'd0 && got_symbols[c][i + 1] == 20'd0) begin
+        fail($sformatf("carrier %0d dwell %0d: payload symbols %0d and %0d erased, but symbol %0d of %0d has LLRs %h", c,
+                       r.dwell, i, i + 1, tail - 1, count, got_symbols[c][tail - 1]));
+        break;
+      end
+    // the FFE window of a symbol reaches up to three symbols ahead, into the first lost one
+    if (r.exact_before_gap)
+      for (int i = 0; i < tail - 4; i++)
+        if (got_symbols[c][i] !== want_symbols[c][i]) begin
+          fail($sformatf("carrier %0d dwell %0d: payload symbol %0d of %0d, ahead of the gap at %0d, is %h, expected %h", c,
+                         r.dwell, i, count, tail, got_symbols[c][i], want_symbols[c][i]));
+          break;
+        end
+    if (tail < count)
+      $display("GAP carrier %0d dwell %0d: payload symbols %0d to %0d erased", c, r.dwell, tail, count - 1);
+  endfunction
+
   function automatic void close_dwell(int c, dwell_record_t r);
     if (verbose) $display("%0.1f ns: carrier %0d dwell %0d out", $realtime, c, r.dwell);
     if (!r.lenient) return;
     $display("LOSS carrier %0d dwell %0d context %0d: %0d of %0d symbols erased, %0d beats differ from the lossless case",
              c, r.dwell, r.ctx, dwell_erasures[c], r.payload, dwell_mismatches[c]);
     total_erasures += dwell_erasures[c];
-    if (dwell_erasures[c] > 0) contaminated[c][r.ctx] = 1;
+    check_gap(c, r);
+    if (dwell_erasures[c] > 0 || r.header_loss) contaminated[c][r.ctx] = 1;
     else if (dwell_mismatches[c] > 0)
       fail($sformatf("carrier %0d dwell %0d lost no symbol but %0d beats differ", c, r.dwell, dwell_mismatches[c]));
   endfunction
 
+  // a probe dwell's beats tell which carriers its plan entry leaves idle
+  function automatic void take_probe_beat(logic [3:0] tag, logic [39:0] data);
+    int c;
+    c = int'(tag[1:0]);
+    beats_seen[c]++;
+    if (tag[2] !== (probe_beats[c] == 0) || tag[3] !== (probe_beats[c] == probe_expected_beats - 1))
+      fail($sformatf("carrier %0d probe beat %0d of %0d: flags first %b last %b", c, probe_beats[c], probe_expected_beats,
+                     tag[2], tag[3]));
+    if (!fields_ok(data[19:0], 0) || !fields_ok(data[39:20], 0))
+      fail($sformatf("carrier %0d probe beat %h outside QPSK", c, data));
+    probe_beats[c]++;
+  endfunction
+
   function automatic void take_beat(logic [3:0] tag, logic [39:0] data);
     int c;
     dwell_record_t r;
@@ -468,6 +545,8 @@
     if (first) begin
       dwell_erasures[c] = 0;
       dwell_mismatches[c] = 0;
+      got_symbols[c].delete();
+      want_symbols[c].delete();
       if (r.dwell == loss_arm_dwell) begin
         stall_active = 1;
         stall_release_ns = 0.0;
@@ -480,6 +559,10 @@
                      tag[2], tag[3]));
     for (int h = 0; h < 2; h++) begin
       half = data[20 * h +: 20];
+      if (!(last && h == 1 && r.payload % 2 == 1)) begin
+        got_symbols[c].push_back(half);
+        want_symbols[c].push_back(expected[20 * h +: 20]);
+      end
       if (last && h == 1 && r.payload % 2 == 1) begin
         if (half !== Absent) fail($sformatf("carrier %0d dwell %0d: the absent symbol reads %h", c, r.dwell, half));
       end else if (!fields_ok(half, r.modulation)) begin
@@ -548,7 +631,10 @@
         if (waiting && (llr_valid !== 1'b1 || llr_data !== held_data || llr_tag !== held_tag))
           fail($sformatf("a waiting beat changed: valid %b data %h tag %h, was %h tag %h", llr_valid, llr_data, llr_tag,
                          held_data, held_tag));
-        if (llr_valid === 1'b1 && llr_ready === 1'b1) take_beat(llr_tag, llr_data);
+        if (llr_valid === 1'b1 && llr_ready === 1'b1) begin
+          if (probe_mode) take_probe_beat(llr_tag, llr_data);
+          else take_beat(llr_tag, llr_data);
+        end
         waiting = (llr_valid === 1'b1 && llr_ready !== 1'b1);
         held_data = llr_data;
         held_tag = llr_tag;
@@ -626,8 +712,9 @@
                           shadow_pending);
     if (hop_kind == HopNone) return;
     shadow_live = shadow_pending;
-    if (hop_kind == HopDwell) push_records(hop_case_dwell, shadow_pending);
-    shadow_position = (shadow_position + 1 >= shadow_plan_length) ? 0 : shadow_position + 1;
+    shadow_live_position = shadow_position;
+    if (hop_kind == HopDwell && !probe_mode) push_records(hop_case_dwell, shadow_pending);
+    if (!shadow_hold) shadow_position = (shadow_position + 1 >= shadow_plan_length) ? 0 : shadow_position + 1;
     shadow_pending = shadow_plan[shadow_position];
     hops_done++;
   endfunction
@@ -792,7 +879,8 @@
 
   function automatic bit needs_wait(int dwell);
     if (dwell == 0) return 1;
-    return wait_before_hop || wait_every_hop || gap_beats[dwell] > 0 || (stall_symbols > 0 && dwell % 2 == 0);
+    return wait_before_hop || wait_every_hop || gap_beats[dwell] > 0 || (stall_symbols > 0 && dwell % 2 == 0) ||
+           dwell == gap_last_dwell + 1;
   endfunction
 
   function automatic int symbols_left();
@@ -825,6 +913,7 @@
     real hop_ns;
     hop_ns = strobe_ns;
     dwell_hop_ns = strobe_ns;
+    streaming_dwell = k;
     for (int c = 0; c < 4; c++) begin
       remaining[c] = dwell_symbols(k, c);
       symbol_next[c] = symbol_start[c][k];
@@ -1552,6 +1641,7 @@
     end
     wait_before_hop = 1;
     loss_arm_dwell = lossy_dwell;
+    exact_dwell = lossy_dwell;
     $display("dwell %0d loses symbols to a stall", lossy_dwell);
     start_pass(Gap0Normal);
     while (next_dwell < dwell_count) begin
@@ -1566,6 +1656,7 @@
     $display("LOSS total %0d erased symbols", total_erasures);
     if (total_erasures == 0) fail("the stall lost no symbol");
     lossy_dwell = -1;
+    exact_dwell = -1;
     wait_before_hop = 0;
   endtask
 
@@ -1732,6 +1823,423 @@
     play_case();
   endtask
 
+  // plan probes
+  function automatic bit [31:0] probe_entry(int entry);
+    bit [31:0] word;
+    for (int c = 0; c < 4; c++) word[8 * c +: 8] = (((entry + 1) >> c) & 1) ? 8'(entry) : 8'hc0;
+    return word;
+  endfunction
+
+  function automatic int probe_pattern(bit [31:0] word);
+    int pattern;
+    pattern = 0;
+    for (int c = 0; c < 4; c++)
+      if (word[8 * c + 6 +: 2] != 2'd3) pattern |= 1 << c;
+    return pattern;
+  endfunction
+
+  function automatic bit [31:0] plan_ctrl(int length, int restart, bit hold);
+    return {15'd0, hold, 8'(restart), 8'(length - 1)};
+  endfunction
+
+  // taps and loop state at zero, no header and frozen taps, so that a probe dwell gives zero LLRs on every carrier that
+  // is not idle
+  task automatic probe_setup(int length);
+    probe_mode = 1;
+    clear_expectations();
+    for (int entry = 0; entry < length; entry++) begin
+      queue_beat(4'd14, {8'd0, 8'd4, 16'('h200 + 4 * entry)});
+      for (int w = 0; w < 4; w++) queue_beat(4'd15, 32'd0);
+      for (int c = 0; c < 4; c++) begin
+        queue_beat(4'd14, {8'd0, 8'd16, 16'('h1400 + 'h800 * c + 16 * entry)});
+        for (int h = 0; h < 16; h++) queue_beat(4'd15, 32'd0);
+      end
+    end
+    for (int c = 0; c < 4; c++) begin
+      queue_beat(4'd14, {8'd0, 8'd4, 16'('h1000 + 'h800 * c)});
+      queue_beat(4'd15, 32'd0);
+      queue_beat(4'd15, 32'hff);
+      queue_beat(4'd15, 32'hff);
+      queue_beat(4'd15, 32'd0);
+    end
+    queue_beat(4'd14, {8'd0, 8'(length), 16'h0100});
+    for (int entry = 0; entry < length; entry++) queue_beat(4'd15, probe_entry(entry));
+    queue_write(0, plan_ctrl(length, 0, 0));
+    send_queue();
+    idle(PlanSettle);
+    dwell_count = MaxDwells;
+    for (int c = 0; c < 4; c++)
+      for (int i = 0; i < 512; i++) symbols[c][i] = rnd();
+  endtask
+
+  task automatic plan_write(bit [31:0] value);
+    queue_write(0, value);
+    send_queue();
+    idle(PlanSettle);
+  endtask
+
+  // the next probe dwell, sent after its own strobe unless one is already scheduled
+  task automatic probe_send(int count);
+    int k;
+    probe_dwell_index = (probe_dwell_index + 1) % MaxDwells;
+    k = probe_dwell_index;
+    dwell_mem[k] = {4{16'(count)}};
+    for (int c = 0; c < 4; c++) begin
+      symbol_start[c][k] = 0;
+      probe_beats[c] = 0;
+    end
+    probe_expected_beats = (count + 1) / 2;
+    hop(k);
+    stream_dwell(k);
+  endtask
+
+  function automatic int probe_seen();
+    int pattern;
+    pattern = 0;
+    for (int c = 0; c < 4; c++) begin
+      if (probe_beats[c] > 0) pattern |= 1 << c;
+      if (probe_beats[c] != 0 && probe_beats[c] != probe_expected_beats)
+        fail($sformatf("carrier %0d: %0d probe beats of %0d", c, probe_beats[c], probe_expected_beats));
+    end
+    return pattern;
+  endfunction
+
+  // returns the entry that the dwell used, -1 for a pattern of no entry
+  task automatic probe_dwell(output int entry, input int count = 2);
+    int pattern;
+    probe_send(count);
+    idle(300);
+    pattern = probe_seen();
+    entry = pattern - 1;
+  endtask
+
+  task automatic probe_expect(string what, int count = 2);
+    int entry;
+    int expected;
+    probe_dwell(entry, count);
+    expected = probe_pattern(shadow_live) - 1;
+    $display("PLAN %s: dwell on entry %0d, expected %0d (position %0d, HOLD %0d)", what, entry, expected,
+             shadow_live_position, shadow_hold);
+    if (entry != expected) fail($sformatf("%s: the dwell used plan entry %0d, expected %0d", what, entry, expected));
+  endtask
+
+  task automatic test_plan_hold();
+    int ref_index;
+    probe_setup(6);
+    probe_expect("plan in order");
+    probe_expect("plan in order");
+    plan_write(plan_ctrl(6, 3, 1));
+    for (int i = 0; i < 3; i++) probe_expect("held");
+
+    // three hops wait behind a dwell whose beats the sink holds back; HOLD is released and set between them
+    stall_active = 1;
+    stall_release_ns = 0.0;
+    probe_send(300);
+    ref_index = first_edge_after(last_carrier_ns + 66.0 * period);
+    schedule_strobe(ref_index, HopEmpty, -1);
+    wait_strobe_done();
+    idle(20);
+    queue_write(0, plan_ctrl(6, 5, 0));
+    send_queue();
+    schedule_strobe(last_strobe + 8, HopEmpty, -1);
+    wait_strobe_done();
+    idle(20);
+    queue_write(0, plan_ctrl(6, 1, 1));
+    send_queue();
+    schedule_strobe(last_strobe + 8, HopEmpty, -1);
+    wait_strobe_done();
+    $display("three hops wait behind the held dwell, HOLD released and set again between them");
+    idle(100);
+    stall_release_ns = $realtime;
+    idle(3000);
+    if (probe_seen() != probe_pattern(probe_entry(3)))
+      fail("the held dwell before the waiting hops gave the wrong beats");
+    for (int i = 0; i < 2; i++) probe_expect("held again after the waiting hops");
+
+    // a release keeps the announced dwell and ignores its restart entry
+    plan_write(plan_ctrl(6, 4, 0));
+    for (int i = 0; i < 4; i++) probe_expect("released");
+
+    // HOLD set again while it is set moves the hold to the new restart entry
+    plan_write(plan_ctrl(6, 5, 1));
+    probe_expect("held");
+    plan_write(plan_ctrl(6, 2, 1));
+    probe_expect("held on a new entry");
+    probe_expect("held on a new entry");
+
+    // a plan of length one, held, with its entry written again between hops
+    plan_write(plan_ctrl(1, 0, 1));
+    probe_expect("length one, held");
+    probe_expect("length one, held");
+    queue_write('h100, probe_entry(4));
+    send_queue();
+    probe_expect("length one, entry read again");
+    probe_expect("length one, entry read again");
+    plan_write(plan_ctrl(1, 3, 0));
+    probe_expect("length one, released");
+    probe_expect("length one, released");
+    queue_write('h100, probe_entry(0));
+    send_queue();
+    plan_write(plan_ctrl(4, 2, 0));
+    for (int i = 0; i < 4; i++) probe_expect("length four from entry 2");
+  endtask
+
+  // a PLAN_CTRL write whose data beat is sampled offset cycles from the strobe's sampling edge
+  task automatic edge_trial(int kind, int offset, output int first, output int second, output int third);
+    int ref_index;
+    int strobe_core_edge;
+    int target;
+    bit [31:0] value;
+    plan_write(plan_ctrl(6, 2, 1));
+    if (kind == 0 || kind == 2) plan_write(plan_ctrl(6, 0, 0));
+    case (kind)
+      0: value = plan_ctrl(6, 4, 0);
+      1: value = plan_ctrl(6, 4, 0);
+      default: value = plan_ctrl(6, 4, 1);
+    endcase
+    probe_dwell_index = (probe_dwell_index + 1) % MaxDwells;
+    dwell_mem[probe_dwell_index] = {4{16'(2)}};
+    for (int c = 0; c < 4; c++) begin
+      symbol_start[c][probe_dwell_index] = 0;
+      probe_beats[c] = 0;
+    end
+    probe_expected_beats = 1;
+    ref_index = first_edge_after($realtime + 40.0 * period);
+    while (phase_bin(ref_index) != 3) ref_index++;
+    schedule_strobe(ref_index, HopDwell, probe_dwell_index);
+    strobe_core_edge = cycle + int'($floor((ref_time(ref_index) - $realtime) / period + 0.5));
+    target = strobe_core_edge + offset - 2;
+    while (cycle < target - 1) tick();
+    queue_write(0, value);
+    stream_dwell(probe_dwell_index);
+    idle(300);
+    first = probe_seen() - 1;
+    probe_dwell(second);
+    probe_dwell(third);
+  endtask
+
+  // a write in every cycle around a hop: well before the hop it gives the early outcome, from the hop's cycle on the
+  // late one
+  task automatic edge_sweep(int kind, string name, int early [3], int late [3], output int first_late);
+    int outcome [$];
+    int got [3];
+    first_late = 99;
+    for (int offset = -10; offset <= 10; offset++) begin
+      edge_trial(kind, offset, got[0], got[1], got[2]);
+      if (got == early) outcome.push_back(0);
+      else if (got == late) begin
+        outcome.push_back(1);
+        if (first_late == 99) first_late = offset;
+      end
+      else begin
+        outcome.push_back(2);
+        fail($sformatf("%s written %0d cycles from the strobe: dwells on entries %0d %0d %0d, expected %p or %p", name,
+                       offset, got[0], got[1], got[2], early, late));
+      end
+    end
+    $display("EDGE %s, offsets -10 to 10 (0 early, 1 late): %p", name, outcome);
+    if (outcome[0] != 0 || outcome[outcome.size() - 1] != 1)
+      fail($sformatf("%s: the sweep does not span the hop", name));
+    for (int i = 1; i < outcome.size(); i++)
+      if (outcome[i] < outcome[i - 1]) fail($sformatf("%s: early outcome after a late one", name));
+  endtask
+
+  task automatic test_plan_hold_edge();
+    int release_switch;
+    int write_switch;
+    probe_setup(6);
+    probe_expect("plan in order");
+    edge_sweep(1, "release", '{2, 3, 4}, '{2, 2, 3}, release_switch);
+    edge_sweep(0, "write", '{4, 5, 0}, '{2, 4, 5}, write_switch);
+    // a write one cycle ahead of the hop still has its read in flight, while a release then is already seen
+    if (release_switch <= write_switch)
+      fail($sformatf("a release is late from offset %0d, a write only from %0d", release_switch, write_switch));
+    edge_sweep(2, "hold", '{4, 4, 4}, '{2, 4, 4}, write_switch);
+    edge_sweep(3, "hold while held", '{4, 4, 4}, '{2, 4, 4}, write_switch);
+  endtask
+
+  task automatic test_plan_hold_reset();
+    int ref_index;
+    probe_setup(6);
+    plan_write(plan_ctrl(6, 3, 1));
+    probe_expect("held");
+
+    // a core reset in the middle of a held dwell, and the write in the first cycle after it
+    abort_cycle = cycle + 400;
+    probe_send(200);
+    abort_cycle = -1;
+    core_reset(8);
+    queue_write(0, plan_ctrl(6, 4, 0));
+    send_queue();
+    for (int c = 0; c < 4; c++) begin
+      queue_beat(4'd14, {8'd0, 8'd4, 16'('h1000 + 'h800 * c)});
+      queue_beat(4'd15, 32'd0);
+      queue_beat(4'd15, 32'hff);
+      queue_beat(4'd15, 32'hff);
+      queue_beat(4'd15, 32'd0);
+    end
+    send_queue();
+    idle(PlanSettle);
+    for (int c = 0; c < 4; c++) probe_beats[c] = 0;
+    probe_expect("after a core reset, restarted");
+    probe_expect("after a core reset, in order");
+
+    // clk_ref reset alone in the middle of a held dwell, then strobes on the edges that it swallows
+    plan_write(plan_ctrl(6, 2, 1));
+    probe_expect("held");
+    ref_reset_cycles = 300;
+    probe_send(200);
+    idle(300);
+    while (ref_edge < ref_fall_edge + ref_low_edges + 6) tick();
+    for (int d = 4; d <= 8; d += 4) begin
+      ref_index = ref_edge + 3 + d;
+      if (ref_index < last_strobe + 4) ref_index = last_strobe + 4;
+      ref_fall_edge = ref_index - d;
+      ref_low_edges = 4;
+      schedule_strobe(ref_index, HopNone, -1);
+      wait_strobe_done();
+      while (ref_edge < ref_fall_edge + ref_low_edges + 6) tick();
+      $display("clk_ref reset falls %0d edges before a strobe", d);
+    end
+    probe_expect("held after clk_ref resets");
+    probe_expect("held after clk_ref resets");
+    plan_write(plan_ctrl(6, 0, 0));
+    probe_expect("released");
+    probe_expect("released");
+  endtask
+
+  // gap erasure: one pass of the case with the sink held from an offset after a dwell's strobe until a number of
+  // carrier 0 symbols of a later dwell have been sent. The dwell after that waits for the backlog, because lost
+  // symbols take their slots too and could overflow the buffer again.
+  task automatic gap_pass(int stall_dwell, int stall_offset, int release_dwell, int release_sent, int dwells);
+    for (int c = 0; c < 4; c++)
+      for (int k = 0; k < MaxDwells; k++) gap_start[c][k] = -1;
+    gap_first_dwell = stall_dwell;
+    gap_last_dwell = release_dwell;
+    for (int c = 0; c < 4; c++)
+      for (int x = 0; x < 64; x++) contaminated[c][x] = 0;
+    start_pass(Gap0Normal);
+    hold_from_dwell = stall_dwell;
+    hold_offset = stall_offset;
+    release_at_dwell = release_dwell;
+    release_at_sent = release_sent;
+    sink_hold_armed = 1;
+    while (next_dwell < dwells) play_dwell();
+    end_pass(0);
+    gap_first_dwell = -1;
+    gap_last_dwell = -1;
+  endtask
+
+  int hold_from_dwell;
+  int hold_offset;
+  int release_at_dwell;
+  int release_at_sent;
+  bit sink_hold_armed;
+
+  initial begin
+    real start_ns;
+    sink_hold_armed = 0;
+    forever begin
+      wait (sink_hold_armed);
+      while (streaming_dwell != hold_from_dwell) @(negedge clk_core);
+      start_ns = dwell_hop_ns + hold_offset * period;
+      while ($realtime < start_ns) @(negedge clk_core);
+      stall_active = 1;
+      stall_release_ns = 0.0;
+      if (verbose) $display("%0.1f ns: sink held in dwell %0d", $realtime, streaming_dwell);
+      while (streaming_dwell < release_at_dwell ||
+             (streaming_dwell == release_at_dwell && dwell_sent[0] < release_at_sent))
+        @(negedge clk_core);
+      if (verbose)
+        $display("%0.1f ns: sink released in dwell %0d after %0d symbols", $realtime, streaming_dwell, dwell_sent[0]);
+      stall_release_ns = $realtime;
+      sink_hold_armed = 0;
+    end
+  end
+
+  task automatic test_gap();
+    int low;
+    int high;
+    int middle;
+    int payload;
+    int header;
+    bit found;
+    // the searches below replay the case some 30 times
+    if (watchdog_us < 5000.0) watchdog_us = 5000.0;
+    load_case(case_name == "" ? "gap" : case_name);
+    play_case();
+    header = int'(shadow_reg[0][0][6:0]);
+    for (int c = 0; c < 4; c++)
+      for (int x = 0; x < 64; x++) contaminated[c][x] = 0;
+
+    // a gap in mid-payload, with symbols stored after it; the dwell after it starts clean
+    exact_dwell = 1;
+    gap_pass(1, 0, 1, 330, 3);
+    exact_dwell = -1;
+    payload = dwell_symbols(1, 0) - header;
+    $display("GAP mid-payload: carrier 0 dwell 1 erased from payload symbol %0d of %0d", gap_start[0][1], payload);
+    if (gap_start[0][1] >= payload) fail("the held sink lost no symbol in mid-payload");
+    if (gap_start[0][1] > 330 - header - 20) fail("the gap begins too late to have stored symbols after it");
+
+    // a loss in the last payload symbol alone: the latest start of the hold that still loses a symbol
+    low = 0;
+    high = int'(dwell_symbols(1, 0) * 1000.0 / rate_msps / period);
+    found = 0;
+    exact_dwell = 1;
+    while (high - low > 1 && !found) begin
+      middle = (low + high) / 2;
+      gap_pass(1, middle, 1, dwell_symbols(1, 0), 3);
+      $display("GAP sink held %0d cycles after the strobe: carrier 0 dwell 1 erased from %0d of %0d", middle,
+               gap_start[0][1], payload);
+      if (gap_start[0][1] == payload - 1) found = 1;
+      else if (gap_start[0][1] >= payload) high = middle;
+      else low = middle;
+    end
+    exact_dwell = -1;
+    if (!found) fail("no start of the hold loses the last payload symbol alone");
+
+    // a loss in the first payload symbol after the replay, from the backlog of the dwell before: the latest start
+    // of the hold that still loses that symbol
+    low = 0;
+    high = int'(dwell_symbols(0, 0) * 1000.0 / rate_msps / period);
+    while (high - low > 1) begin
+      middle = (low + high) / 2;
+      gap_pass(0, middle, 1, header + 1, 3);
+      $display("GAP sink held %0d cycles after strobe 0: carrier 0 dwell 0 erased from %0d, dwell 1 from %0d", middle,
+               gap_start[0][0], gap_start[0][1]);
+      if (gap_first_erased[0][1]) low = middle;
+      else high = middle;
+    end
+    gap_pass(0, low, 1, header + 1, 3);
+    $display("GAP first payload symbol: carrier 0 dwell 0 erased from %0d of %0d, dwell 1 from %0d", gap_start[0][0],
+             dwell_symbols(0, 0) - header, gap_start[0][1]);
+    if (!gap_first_erased[0][1]) fail("no start of the hold loses the first payload symbol");
+    else if (gap_start[0][1] != 0) fail("a loss in the first payload symbol left later payload symbols with LLRs");
+    if (gap_start[0][0] != dwell_symbols(0, 0) - header)
+      fail("the dwell before the first payload loss lost symbols too");
+
+    // losses in the header alone set no gap: the hold starts earlier, step by step, and ends within the header,
+    // until the payload's LLRs show that header symbols were lost
+    found = 0;
+    for (int back = 20; back <= 200 && !found; back += 20) begin
+      header_loss_dwell = 1;
+      gap_pass(0, low - back, 1, header - 8, 3);
+      header_loss_dwell = -1;
+      $display("GAP sink held %0d cycles after strobe 0 until header symbol %0d: carrier 0 dwell 0 erased from %0d, %s",
+               low - back, header - 8, gap_start[0][0],
+               $sformatf("dwell 1 from %0d, %0d beats differ", gap_start[0][1], gap_mismatches[0][1]));
+      if (gap_start[0][0] < dwell_symbols(0, 0) - header) break;
+      found = gap_mismatches[0][1] > 0;
+    end
+    if (!found) fail("no start of the hold loses header symbols alone");
+    else if (gap_first_erased[0][1] || gap_start[0][1] < payload) fail("header losses erased payload symbols");
+
+    // a lossless pass again, every dwell exact
+    for (int c = 0; c < 4; c++)
+      for (int x = 0; x < 64; x++) contaminated[c][x] = 0;
+    play_case();
+  endtask
+
   task automatic init_state();
     errors = 0;
     rng_state = 32'h9e3779b9 ^ seed;
@@ -1818,6 +2326,15 @@
     lossy_dwell = -1;
     loss_arm_dwell = -1;
     total_erasures = 0;
+    gap_first_dwell = -1;
+    gap_last_dwell = -1;
+    header_loss_dwell = -1;
+    exact_dwell = -1;
+    probe_mode = 0;
+    probe_expected_beats = 0;
+    probe_dwell_index = 0;
+    streaming_dwell = -1;
+    shadow_live_position = 0;
     beats_checked = 0;
     shadow_plan_ctrl = '0;
     shadow_live = '0;
@@ -1882,7 +2399,7 @@
         forever #50.0 clk_ref = ~clk_ref;
       end
       begin
-        #(watchdog_us * 1000.0);
+        while ($realtime < watchdog_us * 1000.0) #1000.0;
         fail($sformatf("watchdog after %0.0f us", watchdog_us));
         $finish;
       end
@@ -1908,6 +2425,10 @@
       end
       "reset_core": test_reset_core();
       "reset_ref": test_reset_ref();
+      "plan_hold": test_plan_hold();
+      "plan_hold_edge": test_plan_hold_edge();
+      "plan_hold_reset": test_plan_hold_reset();
+      "gap": test_gap();
       default: fail({"unknown test ", test_name});
     endcase
 
