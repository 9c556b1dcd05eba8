`timescale 1ns / 1ps

module numfor_demod_tb;

  localparam int MaxDwells = 512;
  // cycles after a PLAN_CTRL write before the reference SRAM may be written again
  localparam int PlanSettle = 64;
  localparam int MaxConfig = 16384;
  localparam int MaxSymbols = 32768;
  localparam int MaxBeats = 16384;
  localparam logic [19:0] Absent = 20'h84210;
  localparam real Eps = 0.002;

  localparam int Gap0Normal = 0;
  localparam int Gap0Single = 1;
  localparam int Gap0Reframed = 2;
  localparam int Gap0Registers = 3;
  localparam int Gap0RegistersFirst = 4;

  localparam int HopDwell = 0;
  localparam int HopEmpty = 1;
  localparam int HopNone = 2;

  localparam int ReadyAlways = 0;
  localparam int ReadyRandom = 1;
  localparam int ReadyToggle = 2;

  localparam int DriveIdle = 0;
  localparam int DriveSymbol = 1;
  localparam int DriveConfig = 2;
  localparam int DriveStray = 3;

  typedef struct {
    int dwell;
    int beats;
    int first;
    int payload;
    int ctx;
    int modulation;
    bit lenient;
  } dwell_record_t;

  typedef struct {
    logic [3:0] tag;
    logic [31:0] data;
    bit commit;
  } port_beat_t;

  // run settings
  real period_ns;
  real period;
  real rate_msps;
  real watchdog_us;
  real ref_offset_ns;
  real ref_t0;
  string test_name;
  string case_name;
  int unsigned seed;

  // ports
  logic        clk_core;
  logic        clk_ref;
  logic        rst_core_n;
  logic        rst_ref_n;
  logic        hop_strobe;
  logic [31:0] smp_data;
  logic        smp_valid;
  logic [3:0]  smp_tag;
  logic [39:0] llr_data;
  logic [3:0]  llr_tag;
  logic        llr_valid;
  logic        llr_ready;
  logic [9:0]  scan_out;

  numfor_demod dut (
    .clk_core   (clk_core),
    .clk_ref    (clk_ref),
    .rst_core_n (rst_core_n),
    .rst_ref_n  (rst_ref_n),
    .hop_strobe (hop_strobe),
    .smp_data   (smp_data),
    .smp_valid  (smp_valid),
    .smp_tag    (smp_tag),
    .llr_data   (llr_data),
    .llr_tag    (llr_tag),
    .llr_valid  (llr_valid),
    .llr_ready  (llr_ready),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    (10'd0),
    .scan_out   (scan_out)
  );

  // case data
  logic [31:0] counts_mem [10];
  logic [43:0] config_mem [MaxConfig];
  logic [63:0] dwell_mem [MaxDwells];
  logic [63:0] dwell_beats_mem [MaxDwells];
  bit have_dwell_beats;
  logic [31:0] symbol_load [MaxSymbols];
  logic [43:0] llr_load [MaxBeats];
  logic [31:0] symbols [4][MaxSymbols];
  logic [43:0] llrs [4][MaxBeats];
  int dwell_count;
  int config_count;
  int symbol_total [4];
  int llr_total [4];
  int symbol_start [4][MaxDwells];
  int gap_beats [MaxDwells];
  string loaded_case;

  // register map as the bench has written it
  bit [31:0] shadow_plan [256];
  bit [31:0] shadow_ref [256];
  bit [31:0] shadow_reg [4][4];
  bit [31:0] shadow_plan_ctrl;
  int shadow_plan_length;
  int shadow_position;
  bit [31:0] shadow_pending;
  bit [31:0] shadow_live;
  bit shadow_open;
  int shadow_address;
  int shadow_left;

  // expected beats, one record per dwell and carrier that emits any
  dwell_record_t records [4][$];
  int record_index [4];
  int beat_index [4];
  int assign_pointer [4];
  int beats_seen [4];
  int beats_checked;
  int dwell_erasures [4];
  int dwell_mismatches [4];
  int total_erasures;
  int lossy_dwell;
  int loss_arm_dwell;
  bit contaminated [4][64];

  // clocks and counters
  int cycle;
  int ref_edge;
  int strobe_edge;
  int ref_fall_edge;
  int ref_low_edges;

  // sink
  int ready_mode;
  int ready_percent;
  int ready_period;
  bit stall_active;
  real stall_release_ns;

  // llr port monitor
  int monitor_from;
  int reset_from;
  int reset_to;
  bit waiting;
  logic [39:0] held_data;
  logic [3:0] held_tag;

  // guard gap and strobe spacing as sent
  real checked_carrier_ns;
  real guard_end_ns;
  real closest_before;
  real closest_after;
  bit after_pending;
  int last_strobe_seen;

  // source
  port_beat_t config_queue [$];
  port_beat_t drive_beat;
  int drive_kind;
  int drive_pick;
  bit port_quiet;
  int remaining [4];
  int symbol_next [4];
  real credit [4];
  int sent_cycle [4];
  int lead;
  int hold_carrier;
  int hold_dwell;
  bit hold_scheduled;
  real hold_sample_ns;
  real last_carrier_ns;
  int late_carrier;
  bit unflagged [4];
  int unflag_every;
  int unflag_dwells;
  int unflagged_ends;
  bit inject_reserved;
  bit inject_orphans;
  int inject_percent;
  bit random_idle;

  // strobes
  bit strobe_active;
  bit hop_applied;
  int hop_kind;
  int hop_case_dwell;
  real strobe_ns;
  int last_strobe;
  int hops_done;
  int phase_target;
  int phase_hits [8];

  // rate measurement
  bit measure_rate;
  real lowest_rate;
  real dwell_first_ns [4];
  real dwell_last_ns [4];
  int dwell_sent [4];
  real dwell_hop_ns;

  // dwell control
  int next_dwell;
  bit wait_before_hop;
  bit tight_gaps;
  int abort_cycle;
  int stall_symbols;
  int stall_before_hop;
  int stall_gaps [$];
  int ref_reset_cycles;
  bit collision_hooks;
  bit registers_poisoned;
  int poisoned_contexts [$];
  int late_entries;
  int spanning_packets;
  int reannouncements;
  int poisoned_references;
  bit [31:0] idle_entry;

  // failures, random numbers and diagnostic switches
  int errors;
  int max_failures;
  int extra_gap;
  int gap_delay;
  int replan_gap;
  bit verbose;
  bit wait_every_hop;
  bit skip_restart;
  int unsigned rng_state;
  int unsigned ready_rng_state;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    if (errors >= max_failures) begin
      $display("stopping after %0d failures", errors);
      $finish;
    end
  endfunction

  function automatic int unsigned xorshift(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int unsigned rnd();
    return xorshift(rng_state);
  endfunction

  function automatic int rnd_range(int low, int high);
    return low + int'(rnd() % unsigned'(high - low + 1));
  endfunction

  function automatic int dwell_symbols(int dwell, int carrier);
    return int'(dwell_mem[dwell][16 * carrier +: 16]);
  endfunction

  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) return 0;
    $fclose(fd);
    return 1;
  endfunction

  // case files
  task automatic load_case(string name);
    string dir;
    int sum;
    dir = {"tests/cases/", name, "/"};
    if (!file_exists({dir, "counts.hex"})) begin
      fail({"missing case ", dir});
      $finish;
    end
    foreach (counts_mem[i]) counts_mem[i] = '1;
    $readmemh({dir, "counts.hex"}, counts_mem);
    dwell_count = int'(counts_mem[0]);
    config_count = int'(counts_mem[1]);
    if (dwell_count < 1 || dwell_count > MaxDwells || config_count > MaxConfig) begin
      fail($sformatf("case %s: %0d dwells and %0d configuration beats", name, dwell_count, config_count));
      $finish;
    end
    for (int c = 0; c < 4; c++) begin
      symbol_total[c] = int'(counts_mem[2 + c]);
      llr_total[c] = int'(counts_mem[6 + c]);
      if (symbol_total[c] > MaxSymbols || llr_total[c] > MaxBeats) begin
        fail($sformatf("case %s: carrier %0d is larger than the bench holds", name, c));
        $finish;
      end
    end

    if (config_count > 0) $readmemh({dir, "config.hex"}, config_mem);
    $readmemh({dir, "dwells.hex"}, dwell_mem);
    have_dwell_beats = file_exists({dir, "dwell_llr.hex"});
    if (have_dwell_beats) $readmemh({dir, "dwell_llr.hex"}, dwell_beats_mem);
    for (int c = 0; c < 4; c++) begin
      if (symbol_total[c] > 0) begin
        $readmemh({dir, $sformatf("symbols_c%0d.hex", c)}, symbol_load);
        for (int i = 0; i < symbol_total[c]; i++) symbols[c][i] = symbol_load[i];
      end
      if (llr_total[c] > 0) begin
        $readmemh({dir, $sformatf("llr_c%0d.hex", c)}, llr_load);
        for (int i = 0; i < llr_total[c]; i++) llrs[c][i] = llr_load[i];
      end
      sum = 0;
      for (int k = 0; k < dwell_count; k++) begin
        symbol_start[c][k] = sum;
        sum += dwell_symbols(k, c);
      end
      if (sum != symbol_total[c])
        fail($sformatf("case %s: carrier %0d dwells hold %0d symbols, counts say %0d", name, c, sum, symbol_total[c]));
    end

    for (int g = 0; g < MaxDwells; g++) gap_beats[g] = 0;
    for (int i = 0; i < config_count; i++) begin
      if (int'(config_mem[i][43:36]) >= dwell_count)
        fail($sformatf("case %s: configuration beat %0d is for gap %0d", name, i, config_mem[i][43:36]));
      else gap_beats[int'(config_mem[i][43:36])]++;
    end
    loaded_case = name;
    $display("case %s: %0d dwells, %0d configuration beats, symbols %0d %0d %0d %0d, beats %0d %0d %0d %0d", name,
             dwell_count, config_count, symbol_total[0], symbol_total[1], symbol_total[2], symbol_total[3],
             llr_total[0], llr_total[1], llr_total[2], llr_total[3]);
  endtask

  // register map
  function automatic void shadow_reset();
    shadow_plan_length = 1;
    shadow_position = 0;
    shadow_pending = shadow_plan[0];
    shadow_open = 0;
    for (int c = 0; c < 4; c++)
      for (int r = 0; r < 4; r++) shadow_reg[c][r] = '0;
  endfunction

  function automatic void shadow_write(int address, bit [31:0] data);
    if (address == 0) begin
      shadow_plan_ctrl = data;
      shadow_plan_length = int'(data[7:0]) + 1;
      shadow_position = int'(data[15:8]);
      shadow_pending = shadow_plan[shadow_position];
    end else if (address >= 'h100 && address < 'h200) begin
      shadow_plan[address - 'h100] = data;
    end else if (address >= 'h200 && address < 'h300) begin
      shadow_ref[address - 'h200] = data;
    end else begin
      for (int c = 0; c < 4; c++)
        if (address >= 'h1000 + 'h800 * c && address < 'h1004 + 'h800 * c)
          shadow_reg[c][address - 'h1000 - 'h800 * c] = data;
    end
  endfunction

  function automatic void shadow_beat(port_beat_t beat);
    if (beat.tag == 4'd14) begin
      shadow_open = 1;
      shadow_address = int'(beat.data[15:0]);
      shadow_left = (beat.data[23:16] == 0) ? 256 : int'(beat.data[23:16]);
    end else if (beat.tag == 4'd15 && shadow_open) begin
      if (beat.commit) shadow_write(shadow_address, beat.data);
      shadow_address = (shadow_address + 1) & 'hffff;
      shadow_left--;
      if (shadow_left == 0) shadow_open = 0;
    end
  endfunction

  // expected beats
  function automatic bit all_out();
    for (int c = 0; c < 4; c++)
      if (record_index[c] != records[c].size()) return 0;
    return 1;
  endfunction

  function automatic void clear_expectations();
    for (int c = 0; c < 4; c++) begin
      records[c].delete();
      record_index[c] = 0;
      beat_index[c] = 0;
      assign_pointer[c] = 0;
    end
  endfunction

  function automatic void push_records(int dwell, bit [31:0] entry);
    dwell_record_t r;
    int n;
    int header;
    for (int c = 0; c < 4; c++) begin
      n = dwell_symbols(dwell, c);
      header = int'(shadow_reg[c][0][6:0]);
      if (header > n) header = n;
      r.dwell = dwell;
      r.modulation = int'(entry[8 * c + 6 +: 2]);
      r.ctx = int'(entry[8 * c +: 6]);
      r.payload = n - header;
      r.beats = (r.modulation == 3) ? 0 : (r.payload + 1) / 2;
      r.first = assign_pointer[c];
      r.lenient = (dwell == lossy_dwell) || contaminated[c][r.ctx];
      if (have_dwell_beats && r.beats != int'(dwell_beats_mem[dwell][16 * c +: 16]))
        fail($sformatf("case %s carrier %0d dwell %0d: the configuration as sent gives %0d beats, the case lists %0d",
                       loaded_case, c, dwell, r.beats, dwell_beats_mem[dwell][16 * c +: 16]));
      if (r.beats == 0) continue;
      if (r.first + r.beats > llr_total[c]) begin
        fail($sformatf("case %s carrier %0d dwell %0d: the configuration gives %0d beats, the case has %0d left",
                       loaded_case, c, dwell, r.beats, llr_total[c] - r.first));
        continue;
      end
      for (int i = 0; i < r.beats; i++)
        if (llrs[c][r.first + i][40] != (i == 0) || llrs[c][r.first + i][41] != (i == r.beats - 1)) begin
          fail($sformatf("case %s carrier %0d dwell %0d: expected beat %0d has flags %b, the configuration gives %0d beats",
                         loaded_case, c, dwell, i, llrs[c][r.first + i][41:40], r.beats));
          break;
        end
      records[c].push_back(r);
      assign_pointer[c] += r.beats;
    end
  endfunction

  function automatic bit fields_ok(logic [19:0] symbol, int modulation);
    for (int k = 0; k < 4; k++) begin
      if (symbol[5 * k +: 5] == 5'b10000) return 0;
      if (modulation == 0 && k >= 2 && symbol[5 * k +: 5] != 0) return 0;
      if (modulation == 1 && k == 3 && symbol[5 * k +: 5] != 0) return 0;
    end
    return 1;
  endfunction

  function automatic void close_dwell(int c, dwell_record_t r);
    if (verbose) $display("%0.1f ns: carrier %0d dwell %0d out", $realtime, c, r.dwell);
    if (!r.lenient) return;
    $display("LOSS carrier %0d dwell %0d context %0d: %0d of %0d symbols erased, %0d beats differ from the lossless case",
             c, r.dwell, r.ctx, dwell_erasures[c], r.payload, dwell_mismatches[c]);
    total_erasures += dwell_erasures[c];
    if (dwell_erasures[c] > 0) contaminated[c][r.ctx] = 1;
    else if (dwell_mismatches[c] > 0)
      fail($sformatf("carrier %0d dwell %0d lost no symbol but %0d beats differ", c, r.dwell, dwell_mismatches[c]));
  endfunction

  function automatic void take_beat(logic [3:0] tag, logic [39:0] data);
    int c;
    dwell_record_t r;
    logic [43:0] expected;
    bit first;
    bit last;
    logic [19:0] half;
    c = int'(tag[1:0]);
    beats_seen[c]++;
    if (record_index[c] >= records[c].size()) begin
      fail($sformatf("carrier %0d: beat %h tag %h with none expected", c, data, tag));
      return;
    end
    r = records[c][record_index[c]];
    expected = llrs[c][r.first + beat_index[c]];
    first = (beat_index[c] == 0);
    last = (beat_index[c] == r.beats - 1);
    if (first) begin
      dwell_erasures[c] = 0;
      dwell_mismatches[c] = 0;
      if (r.dwell == loss_arm_dwell) begin
        stall_active = 1;
        stall_release_ns = 0.0;
        loss_arm_dwell = -1;
        $display("llr_ready held low from the first beat of dwell %0d", r.dwell);
      end
    end
    if (tag[2] !== first || tag[3] !== last)
      fail($sformatf("carrier %0d dwell %0d beat %0d of %0d: flags first %b last %b", c, r.dwell, beat_index[c], r.beats,
                     tag[2], tag[3]));
    for (int h = 0; h < 2; h++) begin
      half = data[20 * h +: 20];
      if (last && h == 1 && r.payload % 2 == 1) begin
        if (half !== Absent) fail($sformatf("carrier %0d dwell %0d: the absent symbol reads %h", c, r.dwell, half));
      end else if (!fields_ok(half, r.modulation)) begin
        fail($sformatf("carrier %0d dwell %0d beat %0d: symbol %0d has LLR fields %h outside its modulation", c, r.dwell,
                       beat_index[c], h, half));
      end else if (half == 20'd0) begin
        dwell_erasures[c]++;
      end
    end
    if (data !== expected[39:0]) begin
      if (r.lenient) dwell_mismatches[c]++;
      else fail($sformatf("carrier %0d dwell %0d beat %0d of %0d (case beat %0d): got %h, expected %h", c, r.dwell,
                          beat_index[c], r.beats, r.first + beat_index[c], data, expected[39:0]));
    end else begin
      beats_checked++;
    end
    beat_index[c]++;
    if (beat_index[c] == r.beats) begin
      close_dwell(c, r);
      record_index[c]++;
      beat_index[c] = 0;
    end
  endfunction

  // counters and the clk_ref side
  always @(posedge clk_core) cycle <= cycle + 1;

  always @(posedge clk_ref) begin
    hop_strobe <= (ref_edge + 1 == strobe_edge);
    rst_ref_n <= !(ref_edge >= ref_fall_edge && ref_edge < ref_fall_edge + ref_low_edges);
    ref_edge <= ref_edge + 1;
  end

  function automatic real ref_time(int ref_index);
    return ref_t0 + 100.0 * ref_index;
  endfunction

  // sink
  always @(posedge clk_core) begin
    bit ready;
    ready = 1'b1;
    if (ready_mode == ReadyRandom) ready = (xorshift(ready_rng_state) % 100) < unsigned'(ready_percent);
    if (ready_mode == ReadyToggle) ready = ((cycle / ready_period) % 2) == 0;
    if (stall_active) begin
      if (stall_release_ns > 0.0 && $realtime >= stall_release_ns - Eps) begin
        stall_active = 0;
        stall_release_ns = 0.0;
      end else begin
        ready = 1'b0;
      end
    end
    llr_ready <= ready;
  end

  // llr port monitor
  always @(posedge clk_core) begin
    if (cycle >= monitor_from) begin
      if (cycle >= reset_from && cycle <= reset_to) begin
        if (cycle == reset_from) clear_expectations();
        if (llr_valid !== 1'b0) fail("llr_valid is not 0 while the core is in reset");
        waiting = 0;
      end else begin
        if (llr_valid !== 1'b0 && llr_valid !== 1'b1) fail("llr_valid is unknown");
        // the core may already be in reset one edge before llr_valid must be 0
        if (cycle == reset_from - 1) waiting = 0;
        if (waiting && (llr_valid !== 1'b1 || llr_data !== held_data || llr_tag !== held_tag))
          fail($sformatf("a waiting beat changed: valid %b data %h tag %h, was %h tag %h", llr_valid, llr_data, llr_tag,
                         held_data, held_tag));
        if (llr_valid === 1'b1 && llr_ready === 1'b1) take_beat(llr_tag, llr_data);
        waiting = (llr_valid === 1'b1 && llr_ready !== 1'b1);
        held_data = llr_data;
        held_tag = llr_tag;
      end
    end
  end

  // the bench checks its own guard gaps and strobe spacing
  always @(posedge clk_ref) begin
    if (hop_strobe === 1'b1) begin
      if (checked_carrier_ns > $realtime - 64.0 * period + Eps)
        fail("bench error: carrier beat in the guard gap before a strobe");
      if (($realtime - checked_carrier_ns) / period < closest_before)
        closest_before = ($realtime - checked_carrier_ns) / period;
      after_pending = 1;
      if (ref_edge - last_strobe_seen < 4) fail("bench error: strobes closer than 4 clk_ref cycles");
      guard_end_ns = $realtime + 8.0 * period;
      last_strobe_seen = ref_edge;
    end
  end

  always @(posedge clk_core) begin
    if (smp_valid === 1'b1 && smp_tag < 4'd8) begin
      if ($realtime < guard_end_ns - Eps) fail("bench error: carrier beat in the guard gap after a strobe");
      if (after_pending && ($realtime - guard_end_ns) / period + 8.0 < closest_after)
        closest_after = ($realtime - guard_end_ns) / period + 8.0;
      after_pending = 0;
      checked_carrier_ns = $realtime;
    end
  end

  // strobes
  function automatic int first_edge_after(real t);
    int ref_index;
    ref_index = int'($ceil((t - ref_t0) / 100.0));
    if (ref_index < ref_edge + 2) ref_index = ref_edge + 2;
    if (ref_index < last_strobe + 4) ref_index = last_strobe + 4;
    return ref_index;
  endfunction

  // position of a clk_ref edge within the clk_core cycle, whose rising edges lie at (k + 1/2) periods
  function automatic int phase_bin(int ref_index);
    real offset;
    offset = (ref_time(ref_index) - period / 2.0) / period;
    return int'($floor((offset - $floor(offset)) * 8.0)) % 8;
  endfunction

  function automatic int pick_edge(real earliest);
    int ref_index;
    ref_index = first_edge_after(earliest);
    if (phase_target >= 0) begin
      for (int n = ref_index; n < ref_index + 32; n++)
        if (phase_bin(n) == phase_target) begin
          ref_index = n;
          break;
        end
      phase_target = (phase_target + 3) % 8;
    end
    return ref_index;
  endfunction

  function automatic void schedule_strobe(int ref_index, int kind, int case_dwell);
    strobe_edge = ref_index;
    strobe_ns = ref_time(ref_index);
    strobe_active = 1;
    hop_applied = 0;
    hop_kind = kind;
    hop_case_dwell = case_dwell;
    last_strobe = ref_index;
    phase_hits[phase_bin(ref_index)]++;
  endfunction

  function automatic void shadow_hop();
    if (verbose) $display("%0.1f ns: strobe sampled, kind %0d, dwell %0d, entry %h", strobe_ns, hop_kind, hop_case_dwell,
                          shadow_pending);
    if (hop_kind == HopNone) return;
    shadow_live = shadow_pending;
    if (hop_kind == HopDwell) push_records(hop_case_dwell, shadow_pending);
    shadow_position = (shadow_position + 1 >= shadow_plan_length) ? 0 : shadow_position + 1;
    shadow_pending = shadow_plan[shadow_position];
    hops_done++;
  endfunction

  // source: every core cycle takes the beat sampled at this edge into account, then drives the next one
  function automatic bit in_guard(real sample_ns);
    return strobe_active && sample_ns > strobe_ns - 64.0 * period - Eps && sample_ns < strobe_ns + 8.0 * period + Eps;
  endfunction

  // before a pending strobe only the held last beat of the old dwell may go; the new dwell starts after the gap
  function automatic bit may_send(int c, real sample_ns);
    if (remaining[c] == 0) return 0;
    if (credit[c] < 0.999999) return 0;
    if (sent_cycle[c] == cycle) return 0;
    if (c == hold_carrier && remaining[c] == 1) return sample_ns >= hold_sample_ns - Eps;
    if (c == late_carrier) begin
      for (int other = 0; other < 4; other++)
        if (remaining[other] > remaining[c] + 1) return 0;
      late_carrier = -1;
    end
    if (strobe_active && sample_ns < strobe_ns) return 0;
    return 1;
  endfunction

  always @(posedge clk_core) begin
    real sample_ns;
    int pick;
    port_beat_t beat;

    if (strobe_active && !hop_applied && $realtime > strobe_ns) begin
      hop_applied = 1;
      shadow_hop();
    end
    case (drive_kind)
      DriveSymbol: begin
        if (dwell_sent[drive_pick] == 0) begin
          dwell_first_ns[drive_pick] = $realtime;
          if ($realtime < dwell_hop_ns + 8.0 * period - Eps) fail("bench error: a dwell began before its strobe and gap");
        end
        dwell_last_ns[drive_pick] = $realtime;
        dwell_sent[drive_pick]++;
        if (drive_pick == hold_carrier && remaining[drive_pick] == 1 && hold_scheduled &&
            $realtime > strobe_ns - 64.0 * period)
          fail("bench error: a held last beat missed its guard gap");
        if (remaining[drive_pick] > 0) remaining[drive_pick]--;
        symbol_next[drive_pick]++;
        credit[drive_pick] -= 1.0;
        sent_cycle[drive_pick] = cycle;
        lead = (drive_pick + 1) % 4;
        last_carrier_ns = $realtime;
      end
      DriveConfig: shadow_beat(drive_beat);
      DriveStray: last_carrier_ns = $realtime;
      default: ;
    endcase
    if (strobe_active && $realtime + period > strobe_ns + 8.0 * period + Eps) strobe_active = 0;

    // the last beat of a tight gap waits for the last core edge that keeps the guard gap
    if (hold_carrier >= 0 && !hold_scheduled && !strobe_active && remaining[hold_carrier] == 1 &&
        remaining[0] + remaining[1] + remaining[2] + remaining[3] == 1) begin
      hold_scheduled = 1;
      schedule_strobe(pick_edge($realtime + 80.0 * period), HopDwell, hold_dwell);
      hold_sample_ns = $realtime + period * $floor((strobe_ns - 64.0 * period - Eps - $realtime) / period);
      if (verbose) $display("%0.1f ns: carrier %0d holds its last beat until %0.1f ns, strobe at %0.1f ns", $realtime,
                            hold_carrier, hold_sample_ns, strobe_ns);
    end

    sample_ns = $realtime + period;
    for (int c = 0; c < 4; c++)
      if (remaining[c] > 0) begin
        credit[c] += rate_msps * period / 1000.0;
        if (credit[c] > 2.0) credit[c] = 2.0;
      end
    pick = -1;
    drive_kind = DriveIdle;
    if (!port_quiet && !in_guard(sample_ns))
      for (int i = 0; i < 4; i++)
        if (pick < 0 && may_send((lead + i) % 4, sample_ns)) pick = (lead + i) % 4;
    if (port_quiet) begin
      smp_valid <= 1'b0;
      smp_tag <= 4'd0;
      smp_data <= 32'd0;
    end else if (pick >= 0) begin
      smp_valid <= 1'b1;
      smp_tag <= (remaining[pick] == 1 && !unflagged[pick]) ? 4'(4 + pick) : 4'(pick);
      smp_data <= symbols[pick][symbol_next[pick]];
      drive_kind = DriveSymbol;
      drive_pick = pick;
    end else if (config_queue.size() > 0 && !(config_queue[0].tag < 4'd8 && in_guard(sample_ns))) begin
      beat = config_queue.pop_front();
      smp_valid <= 1'b1;
      smp_tag <= beat.tag;
      smp_data <= beat.data;
      drive_kind = (beat.tag < 4'd8) ? DriveStray : DriveConfig;
      drive_beat = beat;
    end else if (inject_reserved && rnd() % 100 < unsigned'(inject_percent)) begin
      smp_valid <= 1'b1;
      smp_tag <= 4'(rnd_range(8, 13));
      smp_data <= rnd();
    end else if (inject_orphans && !shadow_open && config_queue.size() == 0 && rnd() % 100 < unsigned'(inject_percent)) begin
      beat.tag = 4'd15;
      beat.data = rnd();
      beat.commit = 0;
      smp_valid <= 1'b1;
      smp_tag <= beat.tag;
      smp_data <= beat.data;
      drive_kind = DriveConfig;
      drive_beat = beat;
    end else begin
      smp_valid <= 1'b0;
      smp_tag <= random_idle ? 4'(rnd()) : 4'd0;
      smp_data <= random_idle ? rnd() : 32'd0;
    end
  end

  // sequencing runs on the falling edge, between the source's decisions
  task automatic tick();
    @(negedge clk_core);
  endtask

  task automatic idle(int cycles);
    repeat (cycles) tick();
  endtask

  task automatic send_queue();
    while (config_queue.size() > 0) tick();
    tick();
  endtask

  function automatic void queue_beat(logic [3:0] tag, logic [31:0] data, bit commit = 1);
    port_beat_t beat;
    beat.tag = tag;
    beat.data = data;
    beat.commit = commit;
    config_queue.push_back(beat);
  endfunction

  function automatic void queue_write(int address, logic [31:0] data, bit commit = 1);
    queue_beat(4'd14, {8'd0, 8'd1, 16'(address)}, commit);
    queue_beat(4'd15, data, commit);
  endfunction

  task automatic wait_strobe_done();
    while (strobe_active) tick();
  endtask

  // schedules the strobe of a dwell unless a tight gap already has; the source holds symbols back until the gap ends
  task automatic hop(int case_dwell);
    real earliest;
    if (!strobe_active) begin
      earliest = last_carrier_ns + (64.0 + extra_gap) * period + 2.0 * Eps;
      if (earliest < $realtime + 2.0 * period) earliest = $realtime + 2.0 * period;
      schedule_strobe(pick_edge(earliest), HopDwell, case_dwell);
      if (verbose) $display("%0.1f ns: strobe for dwell %0d at %0.1f ns", $realtime, case_dwell, strobe_ns);
    end
    if (stall_before_hop > 0) begin
      stall_release_ns = strobe_ns - stall_before_hop * period;
      $display("llr_ready rises %0d cycles before the strobe of dwell %0d", stall_before_hop, case_dwell);
      stall_before_hop = 0;
    end
  endtask

  function automatic bit needs_wait(int dwell);
    if (dwell == 0) return 1;
    return wait_before_hop || wait_every_hop || gap_beats[dwell] > 0 || (stall_symbols > 0 && dwell % 2 == 0);
  endfunction

  function automatic int symbols_left();
    return remaining[0] + remaining[1] + remaining[2] + remaining[3];
  endfunction

  // some dwells end without the last flag, so that the next hop closes them; carrier 0 is always one of them
  function automatic void pick_unflagged(int k);
    int pattern;
    for (int c = 0; c < 4; c++) unflagged[c] = 0;
    if (unflag_every <= 0 || k + 1 >= dwell_count || needs_wait(k + 1)) return;
    unflag_dwells++;
    if (unflag_dwells % unflag_every != 0) return;
    pattern = (unflag_dwells / unflag_every) % 8;
    for (int c = 0; c < 4; c++) begin
      unflagged[c] = (((pattern << 1) | 1) >> c) & 1;
      if (unflagged[c] && remaining[c] > 0) unflagged_ends++;
    end
    if (verbose) $display("%0.1f ns: dwell %0d ends without the last flag on carriers %b%b%b%b", $realtime, k, unflagged[3],
                          unflagged[2], unflagged[1], unflagged[0]);
  endfunction

  task automatic stream_dwell_body(int k);
    int most;
    int holder;
    bit stalled;
    bit reannounced;
    bit poisoned;
    bit straddle_sent;
    real hop_ns;
    hop_ns = strobe_ns;
    dwell_hop_ns = strobe_ns;
    for (int c = 0; c < 4; c++) begin
      remaining[c] = dwell_symbols(k, c);
      symbol_next[c] = symbol_start[c][k];
      credit[c] = 1.0;
      dwell_sent[c] = 0;
    end
    lead = (hops_done * 3) % 4;
    pick_unflagged(k);
    holder = -1;
    if (tight_gaps && k + 1 < dwell_count && !needs_wait(k + 1))
      for (int i = 0; i < 4; i++)
        if (holder < 0 && remaining[(hops_done + i) % 4] > 0) holder = (hops_done + i) % 4;
    hold_sample_ns = 1.0e18;
    hold_dwell = k + 1;
    hold_scheduled = 0;
    hold_carrier = holder;
    stalled = 0;
    reannounced = 0;
    poisoned = 0;
    straddle_sent = 0;

    while (symbols_left() > 0 || (collision_hooks && !poisoned)) begin
      if (abort_cycle >= 0 && cycle >= abort_cycle) begin
        for (int c = 0; c < 4; c++) remaining[c] = 0;
        hold_carrier = -1;
        return;
      end
      if (stall_symbols > 0 && !stalled && k % 2 == 0 && k + 1 < dwell_count) begin
        most = 0;
        for (int c = 0; c < 4; c++)
          if (remaining[c] > most) most = remaining[c];
        if (most <= stall_symbols) begin
          stalled = 1;
          stall_active = 1;
          stall_release_ns = 0.0;
          stall_before_hop = stall_gaps[0];
          stall_gaps.push_back(stall_gaps.pop_front());
        end
      end
      if (ref_reset_cycles > 0 && $realtime > hop_ns + ref_reset_cycles * period) begin
        ref_fall_edge = ref_edge + 1;
        ref_low_edges = 4;
        if (last_strobe < ref_fall_edge + 5) last_strobe = ref_fall_edge + 5;
        ref_reset_cycles = 0;
        $display("clk_ref reset alone in dwell %0d", k);
      end
      if (collision_hooks) begin
        if (!straddle_sent && $realtime > hop_ns + 28.0 * period) begin
          straddle_sent = 1;
          finish_straddle();
        end
        if (!reannounced && $realtime > hop_ns + 600.0 * period) begin
          reannounced = 1;
          reannounce();
        end
        if (!poisoned && $realtime > hop_ns + 1000.0 * period) begin
          poisoned = 1;
          poison_references();
        end
      end
      tick();
    end
    hold_carrier = -1;
    for (int c = 0; c < 4; c++) unflagged[c] = 0;
    send_queue();

    if (measure_rate)
      for (int c = 0; c < 4; c++)
        if (dwell_sent[c] >= 16) begin
          real rate;
          rate = (dwell_sent[c] - 1) * 1000.0 / (dwell_last_ns[c] - dwell_first_ns[c]);
          if (rate < lowest_rate) lowest_rate = rate;
        end
  endtask

  task automatic wait_all_out(int limit_cycles = 40000);
    int quiet;
    int seen;
    int last_seen;
    quiet = 0;
    last_seen = -1;
    while (!all_out()) begin
      seen = beats_seen[0] + beats_seen[1] + beats_seen[2] + beats_seen[3];
      if (seen != last_seen) quiet = 0;
      else quiet++;
      last_seen = seen;
      if (quiet > limit_cycles) begin
        for (int c = 0; c < 4; c++)
          if (record_index[c] < records[c].size())
            fail($sformatf("carrier %0d dwell %0d: %0d of %0d beats received", c, records[c][record_index[c]].dwell,
                           beat_index[c], records[c][record_index[c]].beats));
        $finish;
      end
      tick();
    end
  endtask

  task automatic play_dwell_body();
    int k;
    k = next_dwell;
    if (k > 0 && needs_wait(k)) begin
      if (stall_before_hop > 0) begin
        stall_release_ns = $realtime;
        stall_before_hop = 0;
      end
      wait_all_out();
      idle(50 + gap_delay);
      if (collision_hooks) restore_poisoned();
      if (k == replan_gap) begin
        queue_write(0, {16'd0, 8'(shadow_position), 8'(shadow_plan_length - 1)});
        send_queue();
        idle(PlanSettle);
      end
      push_gap(k);
      send_queue();
    end
    if (collision_hooks) before_hop(k);
    hop(k);
    stream_dwell_body(k);
    next_dwell++;
  endtask

  task automatic start_pass_body(int gap0_mode);
    wait_all_out();
    clear_expectations();
    push_gap0(gap0_mode);
    send_queue();
    if (collision_hooks) poison_plan();
    next_dwell = 0;
  endtask

  task automatic end_pass_body(bit whole);
    wait_all_out();
    idle(200);
    if (whole)
      for (int c = 0; c < 4; c++)
        if (assign_pointer[c] != llr_total[c])
          fail($sformatf("case %s carrier %0d: the configuration gives %0d beats, the case has %0d", loaded_case, c,
                         assign_pointer[c], llr_total[c]));
  endtask

  task automatic play_case_body(int gap0_mode = Gap0Normal, int dwells = -1);
    if (dwells < 0 || dwells > dwell_count) dwells = dwell_count;
    start_pass_body(gap0_mode);
    while (next_dwell < dwells) play_dwell_body();
    end_pass_body(dwells == dwell_count);
  endtask

  // one process runs the long sequences, so that each exists once however many tests use it
  localparam int OpPlayCase = 1;
  localparam int OpStartPass = 2;
  localparam int OpPlayDwell = 3;
  localparam int OpEndPass = 4;
  localparam int OpStream = 5;

  int command_op;
  int command_a;
  int command_b;
  bit command_busy;

  initial begin
    command_busy = 0;
    forever begin
      wait (command_busy);
      case (command_op)
        OpPlayCase: play_case_body(command_a, command_b);
        OpStartPass: start_pass_body(command_a);
        OpPlayDwell: play_dwell_body();
        OpEndPass: end_pass_body(command_a != 0);
        OpStream: stream_dwell_body(command_a);
        default: ;
      endcase
      command_busy = 0;
    end
  end

  task automatic run_command(int op, int a = 0, int b = 0);
    command_op = op;
    command_a = a;
    command_b = b;
    command_busy = 1;
    wait (!command_busy);
  endtask

  task automatic play_case(int gap0_mode = Gap0Normal, int dwells = -1);
    run_command(OpPlayCase, gap0_mode, dwells);
  endtask

  task automatic start_pass(int gap0_mode);
    run_command(OpStartPass, gap0_mode);
  endtask

  task automatic play_dwell();
    run_command(OpPlayDwell);
  endtask

  task automatic end_pass(bit whole);
    run_command(OpEndPass, whole ? 1 : 0);
  endtask

  task automatic stream_dwell(int k);
    run_command(OpStream, k);
  endtask

  // configuration streams
  int write_address [$];
  logic [31:0] write_data [$];
  logic [31:0] final_value [int];

  function automatic void collect_writes(int gap);
    bit open;
    int address;
    int left;
    write_address.delete();
    write_data.delete();
    final_value.delete();
    open = 0;
    for (int i = 0; i < config_count; i++) begin
      if (int'(config_mem[i][43:36]) != gap) continue;
      if (config_mem[i][35:32] == 4'd14) begin
        open = 1;
        address = int'(config_mem[i][15:0]);
        left = (config_mem[i][23:16] == 0) ? 256 : int'(config_mem[i][23:16]);
      end else if (config_mem[i][35:32] == 4'd15 && open) begin
        write_address.push_back(address);
        write_data.push_back(config_mem[i][31:0]);
        final_value[address] = config_mem[i][31:0];
        address++;
        left--;
        if (left == 0) open = 0;
      end
    end
  endfunction

  function automatic bit is_context_word(int address);
    for (int c = 0; c < 4; c++)
      if (address >= 'h1400 + 'h800 * c && address < 'h1800 + 'h800 * c) return 1;
    return 0;
  endfunction

  function automatic bit is_register(int address);
    for (int c = 0; c < 4; c++)
      if (address >= 'h1000 + 'h800 * c && address < 'h1004 + 'h800 * c) return 1;
    return 0;
  endfunction

  function automatic void push_gap(int gap);
    for (int i = 0; i < config_count; i++)
      if (int'(config_mem[i][43:36]) == gap) queue_beat(config_mem[i][35:32], config_mem[i][31:0]);
  endfunction

  // single-word packets, and before each context low half a stray low half of another word
  function automatic void push_single();
    for (int i = 0; i < write_address.size(); i++) begin
      if (is_context_word(write_address[i]) && write_address[i] % 2 == 0) queue_write(write_address[i] ^ 8, rnd(), 0);
      queue_write(write_address[i], write_data[i]);
    end
  endfunction

  // packets of random length from the top address down, some closed early by the next header, some followed by an
  // orphan data word that would land on a word already written
  function automatic void push_reframed();
    int addresses [$];
    int chunk_start [$];
    int chunk_length [$];
    int i;
    int length;
    int target;
    int claimed;
    foreach (final_value[a])
      if (a != 0) addresses.push_back(a);
    i = 0;
    while (i < addresses.size()) begin
      length = 1;
      target = rnd_range(1, 12);
      while (i + length < addresses.size() && addresses[i + length] == addresses[i] + length && length < target) length++;
      if (is_context_word(addresses[i + length - 1]) && addresses[i + length - 1] % 2 == 0 &&
          i + length < addresses.size() && addresses[i + length] == addresses[i] + length)
        length++;
      chunk_start.push_back(i);
      chunk_length.push_back(length);
      i += length;
    end
    for (int n = chunk_start.size() - 1; n >= 0; n--) begin
      claimed = chunk_length[n];
      if (rnd() % 4 == 0) claimed = (rnd() % 2 == 0) ? 0 : chunk_length[n] + rnd_range(1, 5);
      if (claimed > 255) claimed = 255;
      queue_beat(4'd14, {8'd0, 8'(claimed), 16'(addresses[chunk_start[n]])});
      for (int j = 0; j < chunk_length[n]; j++) begin
        if (rnd() % 8 == 0) queue_beat(4'(rnd_range(8, 13)), rnd(), 0);
        queue_beat(4'd15, final_value[addresses[chunk_start[n] + j]]);
      end
      if (claimed == chunk_length[n] && rnd() % 3 == 0) queue_beat(4'd15, rnd(), 0);
    end
    if (final_value.exists(0)) queue_write(0, final_value[0]);
  endfunction

  function automatic int access_carrier();
    for (int c = 0; c < 4; c++)
      if (final_value.exists('h1000 + 'h800 * c) && final_value['h1000 + 'h800 * c][6:0] != 0) return c;
    return 0;
  endfunction

  function automatic void push_registers(int first_carrier);
    int base;
    if (first_carrier >= 0) begin
      base = 'h1000 + 'h800 * first_carrier;
      queue_beat(4'd14, {8'd0, 8'd4, 16'(base)});
      for (int r = 0; r < 4; r++) queue_beat(4'd15, final_value.exists(base + r) ? final_value[base + r] : 32'd0);
    end
    for (int c = 0; c < 4; c++)
      if (c != first_carrier) begin
        base = 'h1000 + 'h800 * c;
        for (int r = 0; r < 4; r++)
          if (final_value.exists(base + r)) queue_write(base + r, final_value[base + r]);
      end
  endfunction

  function automatic void push_gap0(int mode);
    collect_writes(0);
    case (mode)
      Gap0Single: push_single();
      Gap0Reframed: push_reframed();
      Gap0Registers: begin
        push_registers(-1);
        if (final_value.exists(0)) queue_write(0, final_value[0]);
      end
      Gap0RegistersFirst: begin
        push_registers(access_carrier());
        foreach (final_value[a])
          if (a != 0 && !is_register(a)) queue_write(a, final_value[a]);
        if (final_value.exists(0)) queue_write(0, final_value[0]);
      end
      default: push_gap(0);
    endcase
  endfunction

  // resets
  task automatic core_reset(int low_cycles, bit with_ref = 0);
    rst_core_n = 1'b0;
    port_quiet = 1;
    reset_from = cycle + 4;
    reset_to = 32'h7fffffff;
    config_queue.delete();
    for (int c = 0; c < 4; c++) remaining[c] = 0;
    hold_carrier = -1;
    if (with_ref) begin
      ref_fall_edge = ref_edge + 1;
      ref_low_edges = 4;
      if (last_strobe < ref_fall_edge + 5) last_strobe = ref_fall_edge + 5;
    end
    $display("core reset for %0d cycles%s", low_cycles, with_ref ? ", clk_ref reset with it" : "");
    idle(low_cycles);
    rst_core_n = 1'b1;
    reset_to = cycle + 3;
    shadow_reset();
    idle(2);
    port_quiet = 0;
  endtask

  task automatic power_on_reset(int core_cycles, int ref_edges);
    ref_fall_edge = -1;
    ref_low_edges = ref_edges;
    reset_from = 4;
    reset_to = 32'h7fffffff;
    monitor_from = 4;
    last_strobe = ref_edges + 1;
    port_quiet = 1;
    while (cycle < core_cycles) tick();
    rst_core_n = 1'b1;
    reset_to = cycle + 3;
    shadow_reset();
    idle(2);
    port_quiet = 0;
    while (ref_edge < ref_edges + 2) tick();
  endtask

  // symbols outside any dwell: none may give a beat unless a hop has opened a dwell for them
  task automatic stray_symbols();
    for (int i = 0; i < 6; i++)
      for (int c = 0; c < 4; c++) queue_beat((i == 5) ? 4'(4 + c) : 4'(c), rnd(), 0);
    send_queue();
  endtask

  // collision hooks
  function automatic int next_position(int steps);
    int p;
    p = shadow_position;
    repeat (steps) p = (p + 1 >= shadow_plan_length) ? 0 : p + 1;
    return p;
  endfunction

  task automatic poison_plan();
    if (shadow_plan_length < 2) return;
    queue_beat(4'd14, {8'd0, 8'(shadow_plan_length - 1), 16'h0101}, 0);
    for (int m = 1; m < shadow_plan_length; m++) queue_beat(4'd15, idle_entry, 0);
    send_queue();
  endtask

  function automatic void queue_references(bit [31:0] entry);
    bit done [64];
    int ctx;
    for (int c = 0; c < 4; c++) begin
      ctx = int'(entry[8 * c +: 6]);
      if (entry[8 * c + 6 +: 2] == 2'd3 || done[ctx]) continue;
      done[ctx] = 1;
      queue_beat(4'd14, {8'd0, 8'd4, 16'('h200 + 4 * ctx)});
      for (int w = 0; w < 4; w++) queue_beat(4'd15, shadow_ref[4 * ctx + w]);
    end
  endfunction

  // the case's own gap may announce a dwell again, so poisoned words are put back before it
  task automatic restore_poisoned();
    if (registers_poisoned) begin
      for (int c = 0; c < 4; c++) begin
        queue_beat(4'd14, {8'd0, 8'd4, 16'('h1000 + 'h800 * c)});
        for (int r = 0; r < 4; r++) queue_beat(4'd15, shadow_reg[c][r]);
      end
      registers_poisoned = 0;
    end
    while (poisoned_contexts.size() > 0) begin
      int ctx;
      ctx = poisoned_contexts.pop_front();
      queue_beat(4'd14, {8'd0, 8'd4, 16'('h200 + 4 * ctx)});
      for (int w = 0; w < 4; w++) queue_beat(4'd15, shadow_ref[4 * ctx + w]);
    end
    send_queue();
  endtask

  // the next plan entry is written close before its announcement, or by a packet whose data word follows the hop
  task automatic before_hop(int k);
    int announced;
    int following;
    real earliest;
    announced = next_position(1);
    queue_references(shadow_plan[announced]);
    send_queue();

    earliest = last_carrier_ns + 64.0 * period + 2.0 * Eps;
    if (earliest < $realtime + 80.0 * period) earliest = $realtime + 80.0 * period;
    schedule_strobe(pick_edge(earliest), HopDwell, k);
    while ($realtime + period < strobe_ns - 34.0 * period) tick();
    if (announced % 2 == 1) begin
      queue_write('h100 + announced, shadow_plan[announced]);
      late_entries++;
    end
    following = next_position(2);
    if (following % 2 == 0 && shadow_plan_length > 2) begin
      while ($realtime + period < strobe_ns - 14.0 * period) tick();
      queue_beat(4'd14, {8'd0, 8'd1, 16'('h100 + following)});
    end
  endtask

  task automatic finish_straddle();
    int following;
    following = next_position(1);
    if (following % 2 == 0 && shadow_plan_length > 2) begin
      queue_beat(4'd15, shadow_plan[following]);
      spanning_packets++;
    end
  endtask

  // the dwell in progress keeps the registers it took, and PLAN_CTRL announces the next dwell again
  task automatic reannounce();
    int announced;
    int restart;
    announced = shadow_position;
    for (int c = 0; c < 4; c++) begin
      queue_beat(4'd14, {8'd0, 8'd4, 16'('h1000 + 'h800 * c)}, 0);
      queue_beat(4'd15, 32'(rnd_range(1, 64)), 0);
      queue_beat(4'd15, rnd() & 32'hff, 0);
      queue_beat(4'd15, rnd() & 32'hff, 0);
      queue_beat(4'd15, rnd() & 32'hf, 0);
    end
    registers_poisoned = 1;
    reannouncements++;
    if (shadow_plan_length > 1) begin
      restart = (announced == 0) ? 1 : 0;
      queue_write(0, {16'd0, 8'(restart), 8'(shadow_plan_length - 1)});
      queue_write(0, {16'd0, 8'(announced), 8'(shadow_plan_length - 1)});
    end
  endtask

  // the announced dwell has fetched its reference words, so overwriting them must not reach it
  task automatic poison_references();
    bit done [64];
    int ctx;
    for (int c = 0; c < 4; c++) begin
      ctx = int'(shadow_pending[8 * c +: 6]);
      if (shadow_pending[8 * c + 6 +: 2] == 2'd3 || done[ctx]) continue;
      done[ctx] = 1;
      poisoned_contexts.push_back(ctx);
      poisoned_references++;
      queue_beat(4'd14, {8'd0, 8'd4, 16'('h200 + 4 * ctx)}, 0);
      for (int w = 0; w < 4; w++) queue_beat(4'd15, rnd(), 0);
    end
  endtask

  // tests
  task automatic test_workload();
    load_case(case_name == "" ? "workload" : case_name);
    measure_rate = 1;
    play_case();
    measure_rate = 0;
    if (errors == 0) $display("FIGURE carrier_msps %0.2f", lowest_rate);
    if (lowest_rate < 20.0) fail($sformatf("%0.2f Msym/s per carrier sustained, below 20.0", lowest_rate));
  endtask

  task automatic test_dwell_length();
    unflag_every = 2;
    load_case("min_dwell");
    play_case();
    core_reset(8);
    load_case("short_dwell");
    play_case();
    play_queued(2, 2, 0);
    core_reset(8);
    load_case("min_dwell");
    stall_symbols = 90;
    stall_gaps = '{2, 9, 24, 64, 150, 5};
    repeat (4) play_case();
    stall_symbols = 0;
    play_queued(1, -1, 1);
    unflag_every = 0;
    $display("dwell ends without the last flag %0d", unflagged_ends);
    if (unflagged_ends == 0) fail("no dwell ended without its last flag");
  endtask

  task automatic test_hop_phase();
    load_case(case_name == "" ? "odd_payload" : case_name);
    tight_gaps = 1;
    unflag_every = 3;
    phase_target = 0;
    for (int b = 0; b < 8; b++) phase_hits[b] = 0;
    while (hops_done < 32) play_case();
    tight_gaps = 0;
    unflag_every = 0;
    $display("dwell ends without the last flag %0d", unflagged_ends);
    if (unflagged_ends == 0) fail("no dwell ended without its last flag");
    phase_target = -1;
    $display("closest carrier beats to a strobe: %0.2f cycles before, %0.2f cycles after", closest_before, closest_after);
    $display("strobe phase against clk_core in eighths of a cycle: %0d %0d %0d %0d %0d %0d %0d %0d", phase_hits[0],
             phase_hits[1], phase_hits[2], phase_hits[3], phase_hits[4], phase_hits[5], phase_hits[6], phase_hits[7]);
    for (int b = 0; b < 8; b++)
      if (phase_hits[b] < 2) fail($sformatf("strobe phase bin %0d hit %0d times", b, phase_hits[b]));
  endtask

  // an extra hop in the middle of the first configuration of a replay, so that context writes meet the write-back
  // and prefetch of that hop
  task automatic replay_with_hop(int carrier, int offset);
    int target;
    int first_beat;
    int ref_index;
    int index;
    bit open;
    int address;
    int left;
    int base;
    int live;
    wait_all_out();
    clear_expectations();
    live = int'(shadow_live[8 * carrier +: 6]);
    base = 'h1400 + 'h800 * carrier + 16 * live;
    first_beat = -1;
    index = 0;
    open = 0;
    for (int i = 0; i < config_count && first_beat < 0; i++) begin
      if (config_mem[i][43:36] != 0) continue;
      if (config_mem[i][35:32] == 4'd14) begin
        open = 1;
        address = int'(config_mem[i][15:0]);
        left = (config_mem[i][23:16] == 0) ? 256 : int'(config_mem[i][23:16]);
      end else if (open) begin
        if (address >= base && address < base + 16) first_beat = index;
        address++;
        left--;
        if (left == 0) open = 0;
      end
      index++;
    end
    if (first_beat < 0) first_beat = index / 2;
    target = first_beat + offset;
    if (target < 0) target = 0;
    ref_index = first_edge_after($realtime + (target + 4) * period);
    while ($realtime + (target + 2) * period < ref_time(ref_index)) tick();
    $display("replay with a hop at configuration beat %0d, context %0d of carrier %0d written from beat %0d", target, live,
             carrier, first_beat);
    schedule_strobe(ref_index, HopEmpty, -1);
    push_gap(0);
    send_queue();
    wait_strobe_done();
    queue_write(0, shadow_plan_ctrl);
    send_queue();
    idle(PlanSettle);
    next_dwell = 0;
    while (next_dwell < dwell_count) play_dwell();
    end_pass(1);
  endtask

  // dwells without symbols at the least strobe spacing, so that three hops wait behind the dwell before them
  task automatic queued_hops(int count);
    int ref_index;
    for (int i = 0; i < count; i++) begin
      if (i == 0) ref_index = first_edge_after(last_carrier_ns + 66.0 * period);
      else ref_index = last_strobe + 4;
      schedule_strobe(ref_index, HopEmpty, -1);
      wait_strobe_done();
    end
  endtask

  // the dwell before the hops keeps its backlog by a late carrier or by a held sink
  task automatic play_queued(int leading, int late, bit hold);
    start_pass(Gap0Normal);
    while (next_dwell < leading) begin
      if (next_dwell == leading - 1) late_carrier = late;
      if (next_dwell == leading - 1 && hold) begin
        fork
          begin
            wait (symbols_left() > 0);
            wait (symbols_left() < 150);
            stall_active = 1;
            stall_release_ns = 0.0;
          end
        join_none
      end
      play_dwell();
      late_carrier = -1;
    end
    queued_hops(3);
    if (hold) begin
      idle(300);
      stall_release_ns = $realtime;
    end
    $display("three hops wait behind dwell %0d, %s", leading - 1, hold ? "sink held" : $sformatf("carrier %0d late", late));
    wait_all_out();
    idle(100);
    queue_write(0, {16'd0, 8'(leading), 8'(shadow_plan_length - 1)});
    send_queue();
    idle(PlanSettle);
    while (next_dwell < dwell_count) play_dwell();
    end_pass(1);
  endtask

  task automatic test_contexts();
    load_case(case_name == "" ? "contexts" : case_name);
    play_case();
    replay_with_hop(0, -10);
    ready_mode = ReadyRandom;
    ready_percent = 80;
    replay_with_hop(1, -3);
    replay_with_hop(2, 4);
    replay_with_hop(3, 12);
    replay_with_hop(2, -6);
    ready_mode = ReadyAlways;
  endtask

  task automatic test_collisions();
    load_case(case_name == "" ? "contexts" : case_name);
    collision_hooks = 1;
    wait_before_hop = 1;
    play_case(Gap0Single);
    $display("plan entries written just before their announcement %0d, by a packet across a hop %0d", late_entries,
             spanning_packets);
    $display("dwells announced again %0d, contexts whose reference words were overwritten after the fetch %0d",
             reannouncements, poisoned_references);
    collision_hooks = 0;
    wait_before_hop = 0;
  endtask

  task automatic test_packets();
    int ctx;
    load_case(case_name == "" ? "config" : case_name);
    inject_reserved = 1;
    inject_orphans = 1;
    inject_percent = 20;
    random_idle = 1;
    play_case();

    core_reset(8);
    play_case(Gap0Reframed);

    // a core reset closes the open packet, so the data words after it are orphans
    core_reset(8);
    start_pass(Gap0Normal);
    ctx = int'(shadow_pending[5:0]);
    for (int c = 3; c >= 0; c--)
      if (shadow_pending[8 * c + 6 +: 2] != 2'd3) ctx = int'(shadow_pending[8 * c +: 6]);
    inject_orphans = 0;
    queue_beat(4'd14, {8'd0, 8'd4, 16'('h200 + 4 * ctx)});
    queue_beat(4'd15, shadow_ref[4 * ctx]);
    send_queue();
    core_reset(8);
    for (int i = 0; i < 3; i++) queue_beat(4'd15, rnd(), 0);
    push_gap0(Gap0Registers);
    send_queue();
    inject_orphans = 1;
    next_dwell = 0;
    while (next_dwell < dwell_count) play_dwell();
    end_pass(1);
  endtask

  task automatic test_odd_payload();
    load_case(case_name == "" ? "odd_payload" : case_name);
    ready_mode = ReadyRandom;
    ready_percent = 70;
    play_case();
    ready_mode = ReadyToggle;
    ready_period = 1;
    play_case();
    ready_mode = ReadyAlways;
  endtask

  task automatic test_loss();
    int best;
    int size;
    load_case(case_name == "" ? "workload" : case_name);
    best = 0;
    for (int k = 0; k < dwell_count; k++) begin
      size = 0;
      for (int c = 0; c < 4; c++) size += dwell_symbols(k, c);
      if (size > best) begin
        best = size;
        lossy_dwell = k;
      end
    end
    wait_before_hop = 1;
    loss_arm_dwell = lossy_dwell;
    $display("dwell %0d loses symbols to a stall", lossy_dwell);
    start_pass(Gap0Normal);
    while (next_dwell < dwell_count) begin
      play_dwell();
      if (next_dwell == lossy_dwell + 1) begin
        while (loss_arm_dwell >= 0) tick();
        idle(100);
        stall_release_ns = $realtime;
      end
    end
    end_pass(1);
    $display("LOSS total %0d erased symbols", total_erasures);
    if (total_erasures == 0) fail("the stall lost no symbol");
    lossy_dwell = -1;
    wait_before_hop = 0;
  endtask

  // long stalls at random points, short enough that no buffer overflows
  task automatic random_stalls();
    forever begin
      idle(rnd_range(1500, 4000));
      stall_active = 1;
      stall_release_ns = $realtime + rnd_range(60, 400) * period;
    end
  endtask

  task automatic test_backpressure();
    load_case(case_name == "" ? "min_dwell" : case_name);
    wait_before_hop = 1;
    repeat (2) begin
      start_pass(Gap0Normal);
      while (next_dwell < dwell_count) begin
        case (next_dwell % 3)
          0: begin
            ready_mode = ReadyRandom;
            ready_percent = rnd_range(50, 95);
          end
          1: begin
            ready_mode = ReadyToggle;
            ready_period = rnd_range(1, 4);
          end
          default: ready_mode = ReadyAlways;
        endcase
        play_dwell();
      end
      end_pass(1);
    end
    ready_mode = ReadyAlways;
    wait_before_hop = 0;
  endtask

  task automatic reset_mid_traffic(int dwells, int cut_after, bit with_ref, bit hold_ready = 0);
    int cut;
    start_pass(Gap0Normal);
    while (next_dwell < dwells - 1) play_dwell();
    cut = cycle + cut_after;
    abort_cycle = cut;
    if (hold_ready) begin
      stall_active = 1;
      stall_release_ns = 0.0;
    end
    play_dwell();
    abort_cycle = -1;
    while (cycle < cut) tick();
    core_reset(8, with_ref);
    stall_active = 0;
    if (with_ref) while (ref_edge < ref_fall_edge + 10) tick();
    wait_strobe_done();
    play_case(Gap0RegistersFirst, dwells);
  endtask

  task automatic test_reset_core();
    int ref_index;
    int first_core_edge;
    load_case(case_name == "" ? "contexts" : case_name);
    play_case(Gap0RegistersFirst, 2);

    ready_mode = ReadyRandom;
    ready_percent = 60;
    reset_mid_traffic(2, 900, 0);
    reset_mid_traffic(2, 2500, 0);
    reset_mid_traffic(2, 1800, 0, 1);
    reset_mid_traffic(2, 1400, 1);
    ready_mode = ReadyAlways;

    // a core reset in every cycle of the strobe crossing; no hop may follow, so stray symbols are dropped
    // the case played after each reset counts its hops from that reset and leaves MU at its reset value
    load_case("defaults");
    for (int d = -6; d <= 10; d++) begin
      ref_index = first_edge_after($realtime + 30.0 * period);
      first_core_edge = cycle + int'($floor((ref_time(ref_index) - $realtime) / period + 0.5));
      schedule_strobe(ref_index, HopNone, -1);
      while (cycle < first_core_edge + d) tick();
      core_reset(8);
      wait_strobe_done();
      idle(12);
      stray_symbols();
      idle(100);
      play_case();
    end
    load_case(case_name == "" ? "contexts" : case_name);
    play_case(Gap0RegistersFirst, 2);
  endtask

  // a strobe against a clk_ref reset whose pin falls d edges before the sampling edge
  function automatic int ref_outcome(int d);
    if (d <= 0) return HopDwell;
    if (d <= 3) return HopEmpty;
    if (d <= 7) return HopNone;
    if (d == 8) return HopEmpty;
    return HopDwell;
  endfunction

  task automatic ref_reset_step(int d);
    int ref_index;
    int outcome;
    int k;
    if (next_dwell >= dwell_count) begin
      end_pass(1);
      start_pass(Gap0Normal);
    end
    k = next_dwell;
    outcome = ref_outcome(d);
    wait_all_out();
    idle(50);
    // a gap that writes reference words must follow any PLAN_CTRL write that announces the pending dwell again
    if (outcome == HopDwell && k > 0) begin
      push_gap(k);
      send_queue();
    end
    ref_index = first_edge_after(last_carrier_ns + 66.0 * period);
    if (ref_index < ref_edge + 3 + (d > 0 ? d : 0)) ref_index = ref_edge + 3 + (d > 0 ? d : 0);
    if (ref_index < ref_fall_edge + ref_low_edges + 6) ref_index = ref_fall_edge + ref_low_edges + 6;
    ref_fall_edge = ref_index - d;
    ref_low_edges = 4;
    $display("clk_ref reset falls %0d edges before the strobe: %s", d,
             outcome == HopDwell ? "hop" : outcome == HopNone ? "no hop" : "either");
    schedule_strobe(ref_index, outcome == HopDwell ? HopDwell : HopNone, k);
    if (outcome != HopDwell) begin
      wait_strobe_done();
      while (ref_edge < ref_fall_edge + ref_low_edges + 6) tick();
      if (outcome == HopEmpty || ((d == 5 || d == 7) && !skip_restart)) begin
        queue_write(0, {16'd0, 8'(shadow_position), 8'(shadow_plan_length - 1)});
        send_queue();
        idle(PlanSettle);
      end
      if (k > 0) begin
        push_gap(k);
        send_queue();
      end
      hop(k);
    end
    stream_dwell(k);
    next_dwell++;
  endtask

  task automatic test_reset_ref();
    int sweep [$];
    load_case(case_name == "" ? "contexts" : case_name);
    start_pass(Gap0Normal);
    play_dwell();
    ref_reset_cycles = 400;
    play_dwell();

    sweep = '{-2, 0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10};
    foreach (sweep[i]) ref_reset_step(sweep[i]);
    while (next_dwell < dwell_count) play_dwell();
    end_pass(1);

    // both resets together at their minimum lengths
    core_reset(8, 1);
    while (ref_edge < ref_fall_edge + 10) tick();
    play_case(Gap0RegistersFirst);

    // core reset alone, MU left at 0
    core_reset(8);
    load_case("defaults");
    play_case();
  endtask

  task automatic init_state();
    errors = 0;
    rng_state = 32'h9e3779b9 ^ seed;
    ready_rng_state = 32'h2545f491 ^ (seed * 7);
    void'(rnd());
    cycle = 0;
    ref_edge = 0;
    strobe_edge = -100;
    ref_fall_edge = -1;
    ref_low_edges = 4;
    clk_core = 1'b0;
    clk_ref = 1'b0;
    rst_core_n = 1'b0;
    rst_ref_n = 1'b0;
    hop_strobe = 1'b0;
    smp_data = 32'd0;
    smp_valid = 1'b0;
    smp_tag = 4'd0;
    llr_ready = 1'b1;
    ready_mode = ReadyAlways;
    ready_percent = 100;
    ready_period = 1;
    stall_active = 0;
    stall_release_ns = 0.0;
    monitor_from = 4;
    reset_from = 4;
    reset_to = 32'h7fffffff;
    waiting = 0;
    held_data = '0;
    held_tag = '0;
    checked_carrier_ns = -1.0e6;
    closest_before = 1.0e9;
    closest_after = 1.0e9;
    after_pending = 0;
    guard_end_ns = -1.0e6;
    last_strobe_seen = -100;
    drive_kind = DriveIdle;
    drive_pick = 0;
    drive_beat.tag = 4'd0;
    drive_beat.data = 32'd0;
    drive_beat.commit = 0;
    port_quiet = 1;
    lead = 0;
    hold_carrier = -1;
    hold_dwell = 0;
    hold_scheduled = 0;
    hold_sample_ns = 0.0;
    last_carrier_ns = -1.0e6;
    for (int c = 0; c < 4; c++) unflagged[c] = 0;
    late_carrier = -1;
    unflag_every = 0;
    unflag_dwells = 0;
    unflagged_ends = 0;
    inject_reserved = 0;
    inject_orphans = 0;
    inject_percent = 0;
    random_idle = 0;
    strobe_active = 0;
    hop_applied = 0;
    hop_kind = HopNone;
    hop_case_dwell = 0;
    strobe_ns = 0.0;
    dwell_hop_ns = 0.0;
    last_strobe = -100;
    hops_done = 0;
    phase_target = -1;
    for (int b = 0; b < 8; b++) phase_hits[b] = 0;
    measure_rate = 0;
    lowest_rate = 1.0e9;
    next_dwell = 0;
    wait_before_hop = 0;
    tight_gaps = 0;
    abort_cycle = -1;
    stall_symbols = 0;
    stall_before_hop = 0;
    ref_reset_cycles = 0;
    collision_hooks = 0;
    registers_poisoned = 0;
    late_entries = 0;
    spanning_packets = 0;
    reannouncements = 0;
    poisoned_references = 0;
    idle_entry = 32'hc0c0c0c0;
    lossy_dwell = -1;
    loss_arm_dwell = -1;
    total_erasures = 0;
    beats_checked = 0;
    shadow_plan_ctrl = '0;
    shadow_live = '0;
    for (int i = 0; i < 256; i++) begin
      shadow_plan[i] = '0;
      shadow_ref[i] = '0;
    end
    for (int c = 0; c < 4; c++) begin
      remaining[c] = 0;
      symbol_next[c] = 0;
      credit[c] = 0.0;
      sent_cycle[c] = -10;
      beats_seen[c] = 0;
      dwell_sent[c] = 0;
      dwell_erasures[c] = 0;
      dwell_mismatches[c] = 0;
      for (int x = 0; x < 64; x++) contaminated[c][x] = 0;
    end
    clear_expectations();
    shadow_reset();
  endtask

  task automatic read_settings();
    period_ns = 7.518;
    rate_msps = 20.2;
    watchdog_us = 2000.0;
    ref_offset_ns = 13.7171;
    test_name = "workload";
    case_name = "";
    seed = 1;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("rate_msps=%f", rate_msps));
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    void'($value$plusargs("ref_offset_ns=%f", ref_offset_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    max_failures = 8;
    extra_gap = 0;
    gap_delay = 0;
    replan_gap = -1;
    void'($value$plusargs("max_failures=%d", max_failures));
    void'($value$plusargs("extra_gap=%d", extra_gap));
    void'($value$plusargs("gap_delay=%d", gap_delay));
    void'($value$plusargs("replan_gap=%d", replan_gap));
    verbose = $test$plusargs("verbose");
    wait_every_hop = $test$plusargs("wait_hops");
    skip_restart = $test$plusargs("no_restart");
    period = 2.0 * $floor(period_ns * 500.0 + 0.5) / 1000.0;
    ref_t0 = ref_offset_ns + 50.0;
  endtask

  initial begin
    read_settings();
    init_state();
    $display("test %s, case %s, core period %0.3f ns, %0.2f Msym/s per carrier, seed %0d", test_name, case_name, period,
             rate_msps, seed);
    fork
      forever #(period / 2.0) clk_core = ~clk_core;
      begin
        #(ref_offset_ns);
        forever #50.0 clk_ref = ~clk_ref;
      end
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog after %0.0f us", watchdog_us));
        $finish;
      end
    join_none

    if (test_name == "reset_core") power_on_reset(8, 4);
    else power_on_reset(16, 4);

    case (test_name)
      "workload": test_workload();
      "dwell_length": test_dwell_length();
      "hop_phase": test_hop_phase();
      "contexts": test_contexts();
      "collisions": test_collisions();
      "packets": test_packets();
      "odd_payload": test_odd_payload();
      "loss": test_loss();
      "backpressure": begin
        fork
          random_stalls();
        join_none
        test_backpressure();
      end
      "reset_core": test_reset_core();
      "reset_ref": test_reset_ref();
      default: fail({"unknown test ", test_name});
    endcase

    wait_all_out();
    idle(500);
    $display("beats checked %0d, received %0d %0d %0d %0d, hops %0d, %0.1f us simulated", beats_checked, beats_seen[0],
             beats_seen[1], beats_seen[2], beats_seen[3], hops_done, $realtime / 1000.0);
    if (errors == 0) $display("BENCH PASS");
    $finish;
  end

endmodule
