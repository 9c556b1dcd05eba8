--- a/tb/numfor_demod_tb.sv
+++ b/tb/numfor_demod_tb.sv
@@ -57,6 +57,11 @@
   real ref_t0;
   string test_name;
   string case_name;
+  string test_list [$];
+  string default_case;
+  real default_watchdog_us;
+  real watchdog_from_ns;
+  bit random_stalls_on;
   int unsigned seed;
 
   // ports
@@ -120,6 +125,12 @@
   int shadow_position;
   bit shadow_hold;
   int shadow_live_position;
+  bit shadow_hop_seen;
+  bit shadow_waiting;
+  int shadow_wait_position;
+  bit [31:0] shadow_wait_entry;
+  real shadow_strobe_ns;
+  bit plan_timing_free;
   bit [31:0] shadow_pending;
   bit [31:0] shadow_live;
   bit shadow_open;
@@ -156,6 +167,8 @@
   bit probe_mode;
   int probe_beats [4];
   int probe_expected_beats;
+  int probe_groups [4][$];
+  int probe_open [4];
   int probe_dwell_index;
   int streaming_dwell;
 
@@ -250,6 +263,7 @@
   int spanning_packets;
   int reannouncements;
   int poisoned_references;
+  int empty_hops;
   bit [31:0] idle_entry;
 
   // failures, random numbers and diagnostic switches
@@ -304,7 +318,7 @@
   task automatic load_case(string name);
     string dir;
     int sum;
-    dir = {"build/fix2/src/tests/cases/", name, "/"};
+    dir = {"build/fix3/src/tests/cases/", name, "/"};
     if (!file_exists({dir, "counts.hex"})) begin
       fail({"missing case ", dir});
       $finish;
@@ -366,19 +380,42 @@
     shadow_position = 0;
     shadow_hold = 0;
     shadow_pending = shadow_plan[0];
+    shadow_hop_seen = 0;
+    shadow_waiting = 0;
+    shadow_wait_position = 0;
+    shadow_wait_entry = '0;
     shadow_open = 0;
     for (int c = 0; c < 4; c++)
       for (int r = 0; r < 4; r++) shadow_reg[c][r] = '0;
   endfunction
 
+  // Near a strobe the order of a PLAN_CTRL write and the hop is free, and that order decides the outcome, so only
+  // the sweep writes there and predicts the outcome itself.
+  function automatic void check_plan_timing();
+    if (plan_timing_free) return;
+    if ($realtime < shadow_strobe_ns + 8.0 * period + Eps)
+      fail($sformatf("bench error: PLAN_CTRL written %0.1f cycles after a strobe",
+                     ($realtime - shadow_strobe_ns) / period));
+    if (strobe_active && !hop_applied && $realtime > strobe_ns - 8.0 * period - Eps)
+      fail($sformatf("bench error: PLAN_CTRL written %0.1f cycles before a strobe", (strobe_ns - $realtime) / period));
+  endfunction
+
   function automatic void shadow_write(int address, bit [31:0] data);
     if (address == 0) begin
+      check_plan_timing();
+      late_write_ns = $realtime;
       shadow_plan_ctrl = data;
       shadow_plan_length = int'(data[7:0]) + 1;
-      // a release keeps the announced dwell and ignores the restart entry
+      // a release keeps the announced dwell, or the entry of a write that waits, and ignores the restart entry
       if (data[16] || !shadow_hold) begin
-        shadow_position = int'(data[15:8]);
-        shadow_pending = shadow_plan[shadow_position];
+        if (shadow_hop_seen) begin
+          shadow_waiting = 1;
+          shadow_wait_position = int'(data[15:8]);
+          shadow_wait_entry = shadow_plan[shadow_wait_position];
+        end else begin
+          shadow_position = int'(data[15:8]);
+          shadow_pending = shadow_plan[shadow_position];
+        end
       end
       shadow_hold = data[16];
     end else if (address >= 'h100 && address < 'h200) begin
@@ -419,6 +456,7 @@
       beat_index[c] = 0;
       assign_pointer[c] = 0;
     end
+    probe_clear();
   endfunction
 
   function automatic void push_records(int dwell, bit [31:0] entry);
@@ -512,19 +550,35 @@
       fail($sformatf("carrier %0d dwell %0d lost no symbol but %0d beats differ", c, r.dwell, dwell_mismatches[c]));
   endfunction
 
-  // a probe dwell's beats tell which carriers its plan entry leaves idle
+  // a probe dwell's beats tell which carriers its plan entry leaves idle, and each carrier's beats group into dwells by
+  // their flags
   function automatic void take_probe_beat(logic [3:0] tag, logic [39:0] data);
     int c;
     c = int'(tag[1:0]);
     beats_seen[c]++;
-    if (tag[2] !== (probe_beats[c] == 0) || tag[3] !== (probe_beats[c] == probe_expected_beats - 1))
+    if (probe_expected_beats > 0 &&
+        (tag[2] !== (probe_beats[c] == 0) || tag[3] !== (probe_beats[c] == probe_expected_beats - 1)))
       fail($sformatf("carrier %0d probe beat %0d of %0d: flags first %b last %b", c, probe_beats[c], probe_expected_beats,
                      tag[2], tag[3]));
-    if (!fields_ok(data[19:0], 0) || !fields_ok(data[39:20], 0))
-      fail($sformatf("carrier %0d probe beat %h outside QPSK", c, data));
+    if ((tag[2] === 1'b1) !== (probe_open[c] == 0))
+      fail($sformatf("carrier %0d probe beat %0d of a dwell has the first flag %b", c, probe_open[c], tag[2]));
+    if (data !== 40'd0) fail($sformatf("carrier %0d probe beat %h, zero LLRs expected", c, data));
+    probe_open[c]++;
+    if (tag[3] === 1'b1) begin
+      probe_groups[c].push_back(probe_open[c]);
+      probe_open[c] = 0;
+    end
     probe_beats[c]++;
   endfunction
 
+  function automatic void probe_clear();
+    for (int c = 0; c < 4; c++) begin
+      probe_beats[c] = 0;
+      probe_groups[c].delete();
+      probe_open[c] = 0;
+    end
+  endfunction
+
   function automatic void take_beat(logic [3:0] tag, logic [39:0] data);
     int c;
     dwell_record_t r;
@@ -710,12 +764,21 @@
   function automatic void shadow_hop();
     if (verbose) $display("%0.1f ns: strobe sampled, kind %0d, dwell %0d, entry %h", strobe_ns, hop_kind, hop_case_dwell,
                           shadow_pending);
+    shadow_strobe_ns = strobe_ns;
     if (hop_kind == HopNone) return;
     shadow_live = shadow_pending;
     shadow_live_position = shadow_position;
     if (hop_kind == HopDwell && !probe_mode) push_records(hop_case_dwell, shadow_pending);
-    if (!shadow_hold) shadow_position = (shadow_position + 1 >= shadow_plan_length) ? 0 : shadow_position + 1;
-    shadow_pending = shadow_plan[shadow_position];
+    // a write that waited for this hop replaces its advance and keeps the entry read at the write
+    if (shadow_waiting) begin
+      shadow_position = shadow_wait_position;
+      shadow_pending = shadow_wait_entry;
+      shadow_waiting = 0;
+    end else begin
+      if (!shadow_hold) shadow_position = (shadow_position + 1 >= shadow_plan_length) ? 0 : shadow_position + 1;
+      shadow_pending = shadow_plan[shadow_position];
+    end
+    shadow_hop_seen = 1;
     hops_done++;
   endfunction
 
@@ -861,6 +924,29 @@
     while (strobe_active) tick();
   endtask
 
+  // After the first hop a PLAN_CTRL write waits for the next hop, which keeps the dwell prepared before the write. At
+  // a pass start or a restart by the bench a strobe with no symbols takes that hop, so that the next dwell starts on
+  // the written entry. A case's own write in a later gap waits for the case's hop, as the case expects.
+  task automatic take_waiting_write();
+    real earliest;
+    if (!shadow_waiting) return;
+    earliest = last_carrier_ns + (64.0 + extra_gap) * period + 2.0 * Eps;
+    if (earliest < $realtime + 12.0 * period) earliest = $realtime + 12.0 * period;
+    schedule_strobe(pick_edge(earliest), HopEmpty, -1);
+    if (verbose) $display("%0.1f ns: empty dwell at %0.1f ns takes the waiting PLAN_CTRL write", $realtime, strobe_ns);
+    wait_strobe_done();
+    empty_hops++;
+  endtask
+
+  // The written dwell fetches its reference words after the empty dwell's hop. The gap that follows waits 64 cycles,
+  // because the case's reference words in it are meant for later dwells.
+  task automatic restart_plan(bit [31:0] value);
+    queue_write(0, value);
+    send_queue();
+    take_waiting_write();
+    idle(PlanSettle);
+  endtask
+
   // schedules the strobe of a dwell unless a tight gap already has; the source holds symbols back until the gap ends
   task automatic hop(int case_dwell);
     real earliest;
@@ -1022,14 +1108,11 @@
       wait_all_out();
       idle(50 + gap_delay);
       if (collision_hooks) restore_poisoned();
-      if (k == replan_gap) begin
-        queue_write(0, {16'd0, 8'(shadow_position), 8'(shadow_plan_length - 1)});
-        send_queue();
-        idle(PlanSettle);
-      end
+      if (k == replan_gap) restart_plan({16'd0, 8'(shadow_position), 8'(shadow_plan_length - 1)});
       push_gap(k);
       send_queue();
     end
+    if (k == 0) take_waiting_write();
     if (collision_hooks) before_hop(k);
     hop(k);
     stream_dwell_body(k);
@@ -1376,11 +1459,13 @@
     end
   endtask
 
-  // the dwell in progress keeps the registers it took, and PLAN_CTRL announces the next dwell again
+  // The dwell in progress keeps the registers it took. Two PLAN_CTRL writes wait for the next hop, which keeps the
+  // dwell prepared before them, and the last one announces the dwell after it again. Its plan entry is read at the
+  // write and may still hold the poisoned word, so the real word is written first.
   task automatic reannounce();
-    int announced;
+    int following;
     int restart;
-    announced = shadow_position;
+    following = next_position(1);
     for (int c = 0; c < 4; c++) begin
       queue_beat(4'd14, {8'd0, 8'd4, 16'('h1000 + 'h800 * c)}, 0);
       queue_beat(4'd15, 32'(rnd_range(1, 64)), 0);
@@ -1391,9 +1476,10 @@
     registers_poisoned = 1;
     reannouncements++;
     if (shadow_plan_length > 1) begin
-      restart = (announced == 0) ? 1 : 0;
+      restart = (following == 0) ? 1 : 0;
+      queue_write('h100 + following, shadow_plan[following]);
       queue_write(0, {16'd0, 8'(restart), 8'(shadow_plan_length - 1)});
-      queue_write(0, {16'd0, 8'(announced), 8'(shadow_plan_length - 1)});
+      queue_write(0, {16'd0, 8'(following), 8'(shadow_plan_length - 1)});
     end
   endtask
 
@@ -1443,12 +1529,14 @@
   endtask
 
   task automatic test_hop_phase();
+    int first_hop;
     load_case(case_name == "" ? "odd_payload" : case_name);
     tight_gaps = 1;
     unflag_every = 3;
     phase_target = 0;
     for (int b = 0; b < 8; b++) phase_hits[b] = 0;
-    while (hops_done < 32) play_case();
+    first_hop = hops_done;
+    while (hops_done - first_hop < 32) play_case();
     tight_gaps = 0;
     unflag_every = 0;
     $display("dwell ends without the last flag %0d", unflagged_ends);
@@ -1505,9 +1593,7 @@
     push_gap(0);
     send_queue();
     wait_strobe_done();
-    queue_write(0, shadow_plan_ctrl);
-    send_queue();
-    idle(PlanSettle);
+    restart_plan(shadow_plan_ctrl);
     next_dwell = 0;
     while (next_dwell < dwell_count) play_dwell();
     end_pass(1);
@@ -1550,9 +1636,7 @@
     $display("three hops wait behind dwell %0d, %s", leading - 1, hold ? "sink held" : $sformatf("carrier %0d late", late));
     wait_all_out();
     idle(100);
-    queue_write(0, {16'd0, 8'(leading), 8'(shadow_plan_length - 1)});
-    send_queue();
-    idle(PlanSettle);
+    restart_plan({16'd0, 8'(leading), 8'(shadow_plan_length - 1)});
     while (next_dwell < dwell_count) play_dwell();
     end_pass(1);
   endtask
@@ -1662,8 +1746,10 @@
 
   // long stalls at random points, short enough that no buffer overflows
   task automatic random_stalls();
-    forever begin
+    random_stalls_on = 1;
+    while (random_stalls_on) begin
       idle(rnd_range(1500, 4000));
+      if (!random_stalls_on) break;
       stall_active = 1;
       stall_release_ns = $realtime + rnd_range(60, 400) * period;
     end
@@ -1773,6 +1859,7 @@
       push_gap(k);
       send_queue();
     end
+    if (k == 0) take_waiting_write();
     ref_index = first_edge_after(last_carrier_ns + 66.0 * period);
     if (ref_index < ref_edge + 3 + (d > 0 ? d : 0)) ref_index = ref_edge + 3 + (d > 0 ? d : 0);
     if (ref_index < ref_fall_edge + ref_low_edges + 6) ref_index = ref_fall_edge + ref_low_edges + 6;
@@ -1784,11 +1871,9 @@
     if (outcome != HopDwell) begin
       wait_strobe_done();
       while (ref_edge < ref_fall_edge + ref_low_edges + 6) tick();
-      if (outcome == HopEmpty || ((d == 5 || d == 7) && !skip_restart)) begin
-        queue_write(0, {16'd0, 8'(shadow_position), 8'(shadow_plan_length - 1)});
-        send_queue();
-        idle(PlanSettle);
-      end
+      // whether or not the strobe gave a hop, the empty dwell that takes the write leaves the restart entry announced
+      if (outcome == HopEmpty || ((d == 5 || d == 7) && !skip_restart))
+        restart_plan({16'd0, 8'(shadow_position), 8'(shadow_plan_length - 1)});
       if (k > 0) begin
         push_gap(k);
         send_queue();
@@ -1864,9 +1949,7 @@
     end
     queue_beat(4'd14, {8'd0, 8'(length), 16'h0100});
     for (int entry = 0; entry < length; entry++) queue_beat(4'd15, probe_entry(entry));
-    queue_write(0, plan_ctrl(length, 0, 0));
-    send_queue();
-    idle(PlanSettle);
+    restart_plan(plan_ctrl(length, 0, 0));
     dwell_count = MaxDwells;
     for (int c = 0; c < 4; c++)
       for (int i = 0; i < 512; i++) symbols[c][i] = rnd();
@@ -1878,16 +1961,18 @@
     idle(PlanSettle);
   endtask
 
+  function automatic int probe_prepare(int count);
+    probe_dwell_index = (probe_dwell_index + 1) % MaxDwells;
+    dwell_mem[probe_dwell_index] = {4{16'(count)}};
+    for (int c = 0; c < 4; c++) symbol_start[c][probe_dwell_index] = 0;
+    return probe_dwell_index;
+  endfunction
+
   // the next probe dwell, sent after its own strobe unless one is already scheduled
   task automatic probe_send(int count);
     int k;
-    probe_dwell_index = (probe_dwell_index + 1) % MaxDwells;
-    k = probe_dwell_index;
-    dwell_mem[k] = {4{16'(count)}};
-    for (int c = 0; c < 4; c++) begin
-      symbol_start[c][k] = 0;
-      probe_beats[c] = 0;
-    end
+    k = probe_prepare(count);
+    probe_clear();
     probe_expected_beats = (count + 1) / 2;
     hop(k);
     stream_dwell(k);
@@ -1900,6 +1985,9 @@
       if (probe_beats[c] > 0) pattern |= 1 << c;
       if (probe_beats[c] != 0 && probe_beats[c] != probe_expected_beats)
         fail($sformatf("carrier %0d: %0d probe beats of %0d", c, probe_beats[c], probe_expected_beats));
+      if (probe_groups[c].size() > 1 || probe_open[c] != 0)
+        fail($sformatf("carrier %0d: %0d probe dwells and %0d beats of another", c, probe_groups[c].size(),
+                       probe_open[c]));
     end
     return pattern;
   endfunction
@@ -1923,12 +2011,14 @@
     if (entry != expected) fail($sformatf("%s: the dwell used plan entry %0d, expected %0d", what, entry, expected));
   endtask
 
+  // After the first hop a write takes effect one hop later: the next dwell keeps the entry prepared before it.
   task automatic test_plan_hold();
     int ref_index;
     probe_setup(6);
     probe_expect("plan in order");
     probe_expect("plan in order");
     plan_write(plan_ctrl(6, 3, 1));
+    probe_expect("prepared before the write");
     for (int i = 0; i < 3; i++) probe_expect("held");
 
     // three hops wait behind a dwell whose beats the sink holds back; HOLD is released and set between them
@@ -1962,13 +2052,36 @@
 
     // HOLD set again while it is set moves the hold to the new restart entry
     plan_write(plan_ctrl(6, 5, 1));
+    probe_expect("prepared before the write");
     probe_expect("held");
     plan_write(plan_ctrl(6, 2, 1));
+    probe_expect("prepared before the write");
     probe_expect("held on a new entry");
     probe_expect("held on a new entry");
 
+    // while a write waits for its hop, a second write replaces its entry and a release keeps that entry
+    plan_write(plan_ctrl(6, 0, 1));
+    plan_write(plan_ctrl(6, 4, 1));
+    plan_write(plan_ctrl(6, 1, 0));
+    probe_expect("prepared before the writes");
+    probe_expect("last write, released while it waited");
+    probe_expect("in order after the release");
+    probe_expect("in order after the release");
+
+    // a plan write after PLAN_CTRL misses the waiting load, which read its entry at the write
+    queue_write(0, plan_ctrl(6, 2, 0));
+    queue_write('h102, probe_entry(5));
+    send_queue();
+    idle(PlanSettle);
+    probe_expect("prepared before the write");
+    probe_expect("entry as read at the write");
+    queue_write('h102, probe_entry(2));
+    send_queue();
+    probe_expect("in order after the write");
+
     // a plan of length one, held, with its entry written again between hops
     plan_write(plan_ctrl(1, 0, 1));
+    probe_expect("prepared before the write");
     probe_expect("length one, held");
     probe_expect("length one, held");
     queue_write('h100, probe_entry(4));
@@ -1981,81 +2094,228 @@
     queue_write('h100, probe_entry(0));
     send_queue();
     plan_write(plan_ctrl(4, 2, 0));
+    probe_expect("prepared before the write");
     for (int i = 0; i < 4; i++) probe_expect("length four from entry 2");
   endtask
 
-  // a PLAN_CTRL write whose data beat is sampled offset cycles from the strobe's sampling edge
-  task automatic edge_trial(int kind, int offset, output int first, output int second, output int third);
-    int ref_index;
-    int strobe_core_edge;
-    int target;
-    bit [31:0] value;
-    plan_write(plan_ctrl(6, 2, 1));
-    if (kind == 0 || kind == 2) plan_write(plan_ctrl(6, 0, 0));
+  // Late announcement sweep. Entry P is announced for the dwell of the first of two strobes that are spacing clk_ref
+  // cycles apart, and a PLAN_CTRL write is sampled offset cycles after the first core edge behind the first strobe's
+  // sampling edge. The dwell between the two strobes is empty, and the dwells of the next three hops carry 2, 4 and 6
+  // symbols, so that each carrier's beats tell its dwells apart.
+  localparam int LateRelease = 0;
+  localparam int LateWrite = 1;
+  localparam int LateHold = 2;
+  localparam int LateHoldHeld = 3;
+  localparam int LateLength = 15;
+  localparam int LatePrepared = 5;
+  localparam int LateRestart = 14;
+
+  int late_got [3];
+  real late_write_ns;
+  real late_sample_ns;
+  real late_first_ns;
+  real late_second_ns;
+  int late_beats [4];
+  int release_first [8][2];
+  bit release_done [8];
+
+  function automatic int late_after(int entry, int steps);
+    int e;
+    e = entry;
+    repeat (steps) e = (e + 1 >= LateLength) ? 0 : e + 1;
+    return e;
+  endfunction
+
+  // The entries of the three dwells after the second strobe, by the number of the two hops that the write comes
+  // after (zone). A release comes after a hop from the hop's own cycle, since that hop takes HOLD from before the
+  // write. Any other write taken in the hop's cycle joins that hop's own announcement, so it comes after the hop
+  // only from the next cycle (h + 1 in the scheduler).
+  function automatic int late_expected(int kind, int zone, int dwell);
+    int p;
+    int r;
+    p = LatePrepared;
+    r = LateRestart;
     case (kind)
-      0: value = plan_ctrl(6, 4, 0);
-      1: value = plan_ctrl(6, 4, 0);
-      default: value = plan_ctrl(6, 4, 1);
+      LateRelease: return late_after(p, (dwell + 1 > zone) ? dwell + 1 - zone : 0);
+      LateWrite: begin
+        if (dwell + 1 > zone) return late_after(r, dwell - zone);
+        return late_after(p, dwell + 1);
+      end
+      LateHold: return (dwell + 1 > zone) ? r : late_after(p, dwell + 1);
+      default: return (dwell + 1 > zone) ? r : p;
     endcase
-    probe_dwell_index = (probe_dwell_index + 1) % MaxDwells;
-    dwell_mem[probe_dwell_index] = {4{16'(2)}};
+  endfunction
+
+  function automatic string late_name(int kind);
+    case (kind)
+      LateRelease: return "release";
+      LateWrite: return "write";
+      LateHold: return "hold";
+      default: return "hold while held";
+    endcase
+  endfunction
+
+  // The setup writes for a trial are taken in the middle of a dwell and wait for its closing hop, which announces P.
+  // Writing HOLD and then releasing it leaves P announced without the hold.
+  function automatic void late_setup(int kind);
+    queue_write(0, plan_ctrl(LateLength, LatePrepared, 1));
+    if (kind == LateWrite || kind == LateHold) queue_write(0, plan_ctrl(LateLength, 0, 0));
+  endfunction
+
+  function automatic bit [31:0] late_value(int kind);
+    return plan_ctrl(LateLength, LateRestart, kind == LateHold || kind == LateHoldHeld);
+  endfunction
+
+  task automatic late_trial(int kind, int spacing, int offset, int next_kind);
+    int first_edge;
+    real earliest;
+    real target;
+    bit queued;
+    bit second;
+    int k;
+    int size;
+    int pattern [3];
+    earliest = last_carrier_ns + 66.0 * period;
+    if (earliest < $realtime + 40.0 * period) earliest = $realtime + 40.0 * period;
+    first_edge = first_edge_after(earliest);
+    while (phase_bin(first_edge) != 3) first_edge++;
+    schedule_strobe(first_edge, HopEmpty, -1);
+    late_first_ns = strobe_ns;
+    target = ($floor(strobe_ns / period - 0.5) + 1.5 + offset) * period;
+    queued = 0;
+    second = 0;
+    while (!queued || !second || strobe_active) begin
+      if (!queued && $realtime > target - 2.5 * period - Eps) begin
+        plan_timing_free = 1;
+        queue_write(0, late_value(kind));
+        queued = 1;
+      end
+      if (!second && !strobe_active) begin
+        schedule_strobe(first_edge + spacing, HopEmpty, -1);
+        late_second_ns = strobe_ns;
+        second = 1;
+      end
+      tick();
+    end
+    send_queue();
+    plan_timing_free = 0;
+    if (late_write_ns < target - Eps || late_write_ns > target + Eps)
+      fail($sformatf("bench error: PLAN_CTRL sampled at %0.3f ns, planned at %0.3f ns", late_write_ns, target));
+    late_sample_ns = late_write_ns;
+
+    probe_clear();
+    probe_expected_beats = 0;
+    k = probe_prepare(2);
+    stream_dwell(k);
+    k = probe_prepare(4);
+    hop(k);
+    wait_strobe_done();
+    late_setup(next_kind);
+    stream_dwell(k);
+    k = probe_prepare(6);
+    hop(k);
+    stream_dwell(k);
+    idle(100);
+
+    for (int d = 0; d < 3; d++) pattern[d] = 0;
     for (int c = 0; c < 4; c++) begin
-      symbol_start[c][probe_dwell_index] = 0;
-      probe_beats[c] = 0;
+      size = 0;
+      for (int g = 0; g < probe_groups[c].size(); g++) begin
+        if (probe_groups[c][g] <= size || probe_groups[c][g] > 3)
+          fail($sformatf("%s at offset %0d: carrier %0d gave a probe dwell of %0d beats after one of %0d",
+                         late_name(kind), offset, c, probe_groups[c][g], size));
+        else pattern[probe_groups[c][g] - 1] |= 1 << c;
+        size = probe_groups[c][g];
+        late_beats[c] += probe_groups[c][g];
+      end
+      if (probe_open[c] != 0) fail($sformatf("carrier %0d: a probe dwell without its last beat", c));
+    end
+    for (int d = 0; d < 3; d++) late_got[d] = pattern[d] - 1;
+  endtask
+
+  // Each sweep checks every offset against the outcome that the interface manual allows there (either hop's order
+  // is free within 8 cycles of its strobe's sampling edge), that the outcome moves only forward, and that a write
+  // passes each hop exactly one offset after a release does.
+  task automatic late_sweep(int kind, int spacing, int next_kind);
+    int last_offset;
+    int zone;
+    int low;
+    int high;
+    int previous;
+    int first_zone [2];
+    real distance [2];
+    last_offset = int'($ceil(spacing * 100.0 / period)) + 30;
+    previous = 0;
+    first_zone = '{99, 99};
+    for (int c = 0; c < 4; c++) late_beats[c] = 0;
+    for (int offset = -16; offset <= last_offset; offset++) begin
+      late_trial(kind, spacing, offset, (offset == last_offset) ? next_kind : kind);
+      distance[0] = (late_sample_ns - late_first_ns) / period;
+      distance[1] = (late_sample_ns - late_second_ns) / period;
+      low = 0;
+      high = 0;
+      for (int h = 0; h < 2; h++) begin
+        if (distance[h] >= 8.0) low++;
+        if (distance[h] > -8.0) high++;
+      end
+      zone = -1;
+      for (int z = 0; z < 3; z++)
+        if (late_got[0] == late_expected(kind, z, 0) && late_got[1] == late_expected(kind, z, 1) &&
+            late_got[2] == late_expected(kind, z, 2))
+          zone = z;
+      if (zone < low || zone > high) begin
+        fail($sformatf("%s at offset %0d, %0.2f cycles after the first strobe: dwells on entries %0d %0d %0d, %s",
+                       late_name(kind), offset, distance[0], late_got[0], late_got[1], late_got[2],
+                       $sformatf("expected %0d %0d %0d", late_expected(kind, low, 0), late_expected(kind, low, 1),
+                                 late_expected(kind, low, 2))));
+        if (high > low)
+          $display("  or %0d %0d %0d", late_expected(kind, high, 0), late_expected(kind, high, 1),
+                   late_expected(kind, high, 2));
+        zone = previous;
+      end
+      if (zone < previous) fail($sformatf("%s at offset %0d: the outcome went back", late_name(kind), offset));
+      for (int z = previous; z < zone; z++) first_zone[z] = offset;
+      previous = zone;
+      if (verbose) $display("LATE %s offset %0d: entries %0d %0d %0d, zone %0d", late_name(kind), offset, late_got[0],
+                            late_got[1], late_got[2], zone);
+    end
+    if (first_zone[1] == 99) fail($sformatf("%s: the sweep does not span both hops", late_name(kind)));
+    if (kind == LateRelease) begin
+      release_first[spacing] = first_zone;
+      release_done[spacing] = 1;
+    end else if (release_done[spacing]) begin
+      for (int h = 0; h < 2; h++)
+        if (first_zone[h] != release_first[spacing][h] + 1)
+          fail($sformatf("%s: hop %0d is passed from offset %0d, a release from %0d, one cycle earlier expected",
+                         late_name(kind), h + 1, first_zone[h], release_first[spacing][h]));
+    end else begin
+      fail($sformatf("%s: no release sweep with strobes %0d clk_ref cycles apart", late_name(kind), spacing));
     end
-    probe_expected_beats = 1;
-    ref_index = first_edge_after($realtime + 40.0 * period);
-    while (phase_bin(ref_index) != 3) ref_index++;
-    schedule_strobe(ref_index, HopDwell, probe_dwell_index);
-    strobe_core_edge = cycle + int'($floor((ref_time(ref_index) - $realtime) / period + 0.5));
-    target = strobe_core_edge + offset - 2;
-    while (cycle < target - 1) tick();
-    queue_write(0, value);
-    stream_dwell(probe_dwell_index);
-    idle(300);
-    first = probe_seen() - 1;
-    probe_dwell(second);
-    probe_dwell(third);
-  endtask
-
-  // a write in every cycle around a hop: well before the hop it gives the early outcome, from the hop's cycle on the
-  // late one
-  task automatic edge_sweep(int kind, string name, int early [3], int late [3], output int first_late);
-    int outcome [$];
-    int got [3];
-    first_late = 99;
-    for (int offset = -10; offset <= 10; offset++) begin
-      edge_trial(kind, offset, got[0], got[1], got[2]);
-      if (got == early) outcome.push_back(0);
-      else if (got == late) begin
-        outcome.push_back(1);
-        if (first_late == 99) first_late = offset;
-      end
-      else begin
-        outcome.push_back(2);
-        fail($sformatf("%s written %0d cycles from the strobe: dwells on entries %0d %0d %0d, expected %p or %p", name,
-                       offset, got[0], got[1], got[2], early, late));
-      end
-    end
-    $display("EDGE %s, offsets -10 to 10 (0 early, 1 late): %p", name, outcome);
-    if (outcome[0] != 0 || outcome[outcome.size() - 1] != 1)
-      fail($sformatf("%s: the sweep does not span the hop", name));
-    for (int i = 1; i < outcome.size(); i++)
-      if (outcome[i] < outcome[i - 1]) fail($sformatf("%s: early outcome after a late one", name));
-  endtask
-
-  task automatic test_plan_hold_edge();
-    int release_switch;
-    int write_switch;
-    probe_setup(6);
+    $display("LATE %s, strobes %0d clk_ref cycles apart, offsets -16 to %0d: %s, %s, %s", late_name(kind), spacing,
+             last_offset, $sformatf("hop 1 passed from offset %0d, hop 2 from %0d", first_zone[0], first_zone[1]),
+             $sformatf("entries %0d %0d %0d / %0d %0d %0d / %0d %0d %0d", late_expected(kind, 0, 0),
+                       late_expected(kind, 0, 1), late_expected(kind, 0, 2), late_expected(kind, 1, 0),
+                       late_expected(kind, 1, 1), late_expected(kind, 1, 2), late_expected(kind, 2, 0),
+                       late_expected(kind, 2, 1), late_expected(kind, 2, 2)),
+             $sformatf("beats on carriers 0 to 3 %0d %0d %0d %0d", late_beats[0], late_beats[1], late_beats[2],
+                       late_beats[3]));
+    for (int c = 0; c < 4; c++)
+      if (late_beats[c] == 0) fail($sformatf("%s: carrier %0d took part in no probe dwell", late_name(kind), c));
+  endtask
+
+  task automatic test_late_announce();
+    int kinds [6];
+    int spacings [6];
+    if (watchdog_us < 5000.0) watchdog_us = 5000.0;
+    probe_setup(LateLength);
     probe_expect("plan in order");
-    edge_sweep(1, "release", '{2, 3, 4}, '{2, 2, 3}, release_switch);
-    edge_sweep(0, "write", '{4, 5, 0}, '{2, 4, 5}, write_switch);
-    // a write one cycle ahead of the hop still has its read in flight, while a release then is already seen
-    if (release_switch <= write_switch)
-      fail($sformatf("a release is late from offset %0d, a write only from %0d", release_switch, write_switch));
-    edge_sweep(2, "hold", '{4, 4, 4}, '{2, 4, 4}, write_switch);
-    edge_sweep(3, "hold while held", '{4, 4, 4}, '{2, 4, 4}, write_switch);
+    probe_expect("plan in order");
+    late_setup(LateRelease);
+    send_queue();
+    probe_expect("prepared before the setup writes");
+    kinds = '{LateRelease, LateWrite, LateHold, LateHoldHeld, LateRelease, LateWrite};
+    spacings = '{4, 4, 4, 4, 5, 5};
+    for (int i = 0; i < 6; i++) late_sweep(kinds[i], spacings[i], (i < 5) ? kinds[i + 1] : LateRelease);
   endtask
 
   task automatic test_plan_hold_reset();
@@ -2080,12 +2340,13 @@
     end
     send_queue();
     idle(PlanSettle);
-    for (int c = 0; c < 4; c++) probe_beats[c] = 0;
+    probe_clear();
     probe_expect("after a core reset, restarted");
     probe_expect("after a core reset, in order");
 
     // clk_ref reset alone in the middle of a held dwell, then strobes on the edges that it swallows
     plan_write(plan_ctrl(6, 2, 1));
+    probe_expect("prepared before the write");
     probe_expect("held");
     ref_reset_cycles = 300;
     probe_send(200);
@@ -2322,6 +2583,9 @@
     spanning_packets = 0;
     reannouncements = 0;
     poisoned_references = 0;
+    empty_hops = 0;
+    shadow_strobe_ns = -1.0e6;
+    plan_timing_free = 0;
     idle_entry = 32'hc0c0c0c0;
     lossy_dwell = -1;
     loss_arm_dwell = -1;
@@ -2333,6 +2597,7 @@
     probe_mode = 0;
     probe_expected_beats = 0;
     probe_dwell_index = 0;
+    for (int i = 0; i < 8; i++) release_done[i] = 0;
     streaming_dwell = -1;
     shadow_live_position = 0;
     beats_checked = 0;
@@ -2385,13 +2650,15 @@
     skip_restart = $test$plusargs("no_restart");
     period = 2.0 * $floor(period_ns * 500.0 + 0.5) / 1000.0;
     ref_t0 = ref_offset_ns + 50.0;
+    default_case = case_name;
+    default_watchdog_us = watchdog_us;
+    watchdog_from_ns = 0.0;
+    random_stalls_on = 0;
   endtask
 
   initial begin
     read_settings();
     init_state();
-    $display("test %s, case %s, core period %0.3f ns, %0.2f Msym/s per carrier, seed %0d", test_name, case_name, period,
-             rate_msps, seed);
     fork
       forever #(period / 2.0) clk_core = ~clk_core;
       begin
@@ -2399,15 +2666,106 @@
         forever #50.0 clk_ref = ~clk_ref;
       end
       begin
-        while ($realtime < watchdog_us * 1000.0) #1000.0;
-        fail($sformatf("watchdog after %0.0f us", watchdog_us));
+        while ($realtime - watchdog_from_ns < watchdog_us * 1000.0) #1000.0;
+        fail($sformatf("watchdog after %0.0f us of test %s", watchdog_us, test_name));
         $finish;
       end
     join_none
 
-    if (test_name == "reset_core") power_on_reset(8, 4);
+    split_tests(test_name);
+    if (test_list[0] == "reset_core") power_on_reset(8, 4);
     else power_on_reset(16, 4);
 
+    for (int i = 0; i < test_list.size(); i++) begin
+      if (i > 0) next_test();
+      run_test(test_list[i]);
+    end
+
+    wait_all_out();
+    idle(500);
+    $display("beats checked %0d, received %0d %0d %0d %0d, hops %0d, %0d of them empty for PLAN_CTRL, %0.1f us simulated",
+             beats_checked, beats_seen[0], beats_seen[1], beats_seen[2], beats_seen[3], hops_done, empty_hops,
+             $realtime / 1000.0);
+    if (errors == 0) $display("BENCH PASS");
+    $finish;
+  end
+
+  // +test= takes a list of tests, separated by commas, each with an optional case after a colon
+  function automatic void split_tests(string list);
+    int start;
+    start = 0;
+    for (int i = 0; i <= list.len(); i++)
+      if (i == list.len() || list.getc(i) == ",") begin
+        test_list.push_back(list.substr(start, i - 1));
+        start = i + 1;
+      end
+  endfunction
+
+  // between the tests of one run the core is reset, and every setting that a test changes goes back to its default
+  task automatic next_test();
+    random_stalls_on = 0;
+    wait_all_out();
+    wait_strobe_done();
+    idle(500);
+    ready_mode = ReadyAlways;
+    ready_percent = 100;
+    ready_period = 1;
+    stall_active = 0;
+    stall_release_ns = 0.0;
+    closest_before = 1.0e9;
+    closest_after = 1.0e9;
+    unflag_every = 0;
+    unflag_dwells = 0;
+    unflagged_ends = 0;
+    inject_reserved = 0;
+    inject_orphans = 0;
+    inject_percent = 0;
+    random_idle = 0;
+    phase_target = -1;
+    for (int b = 0; b < 8; b++) phase_hits[b] = 0;
+    measure_rate = 0;
+    lowest_rate = 1.0e9;
+    wait_before_hop = 0;
+    tight_gaps = 0;
+    abort_cycle = -1;
+    stall_symbols = 0;
+    stall_before_hop = 0;
+    stall_gaps.delete();
+    ref_reset_cycles = 0;
+    collision_hooks = 0;
+    registers_poisoned = 0;
+    poisoned_contexts.delete();
+    late_entries = 0;
+    spanning_packets = 0;
+    reannouncements = 0;
+    poisoned_references = 0;
+    lossy_dwell = -1;
+    loss_arm_dwell = -1;
+    total_erasures = 0;
+    gap_first_dwell = -1;
+    gap_last_dwell = -1;
+    header_loss_dwell = -1;
+    exact_dwell = -1;
+    probe_mode = 0;
+    probe_expected_beats = 0;
+    for (int i = 0; i < 8; i++) release_done[i] = 0;
+    for (int c = 0; c < 4; c++)
+      for (int x = 0; x < 64; x++) contaminated[c][x] = 0;
+    core_reset(8);
+  endtask
+
+  task automatic run_test(string item);
+    test_name = item;
+    case_name = default_case;
+    for (int i = 0; i < item.len(); i++)
+      if (item.getc(i) == ":") begin
+        test_name = item.substr(0, i - 1);
+        case_name = item.substr(i + 1, item.len() - 1);
+      end
+    watchdog_us = default_watchdog_us;
+    watchdog_from_ns = $realtime;
+    $display("test %s, case %s, core period %0.3f ns, %0.2f Msym/s per carrier, seed %0d", test_name, case_name, period,
+             rate_msps, seed);
     case (test_name)
       "workload": test_workload();
       "dwell_length": test_dwell_length();
@@ -2426,18 +2784,11 @@
       "reset_core": test_reset_core();
       "reset_ref": test_reset_ref();
       "plan_hold": test_plan_hold();
-      "plan_hold_edge": test_plan_hold_edge();
+      "late_announce": test_late_announce();
       "plan_hold_reset": test_plan_hold_reset();
       "gap": test_gap();
       default: fail({"unknown test ", test_name});
     endcase
-
-    wait_all_out();
-    idle(500);
-    $display("beats checked %0d, received %0d %0d %0d %0d, hops %0d, %0.1f us simulated", beats_checked, beats_seen[0],
-             beats_seen[1], beats_seen[2], beats_seen[3], hops_done, $realtime / 1000.0);
-    if (errors == 0) $display("BENCH PASS");
-    $finish;
-  end
+  endtask
 
 endmodule
--- a/tests/top/numfor_demod_reset_tb.sv
+++ b/tests/top/numfor_demod_reset_tb.sv
@@ -372,9 +372,11 @@
     dwell("restart entry 1 after the core reset", 12, 1'b0, 1'b0);
     dwell("entry 0 after the restart entry", 14, 1'b1, 1'b0);
 
-    // back to a plan of one active entry
+    // back to a plan of one active entry; after the first hop the write waits
+    // for the next hop, which an empty dwell takes
     write_word(16'h0000, 32'h0000_0000);
     idle_cycles(80);
+    dwell("empty dwell that takes the PLAN_CTRL write", 0, 1'b0, 1'b0);
 
     // reference reset in mid-dwell: the dwell goes on, and strobes sampled in
     // that reset and on the first edge after it give no hop
