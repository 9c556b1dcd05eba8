`timescale 1ns / 1ps

module numfor_demod_tb;

  localparam int MaxDwells = 512;
  // cycles after a PLAN_CTRL write before the reference SRAM may be written again
  localparam int PlanSettle = 64;
  localparam int MaxConfig = 16384;
  localparam int MaxSymbols = 32768;
  localparam int MaxBeats = 16384;
  localparam logic [19:0] Absent = 20'h00000;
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
    bit header_loss;
    bit exact_before_gap;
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
  string test_list [$];
  string default_case;
  real default_rate_msps;
  string case_root;
  real default_watchdog_us;
  real watchdog_from_ns;
  bit random_stalls_on;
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
  logic [15:0] bits_load [MaxBeats];
  logic [15:0] sent_bits [4][MaxBeats];
  bit have_bits;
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
  bit shadow_hold;
  int shadow_live_position;
  bit shadow_hop_seen;
  bit shadow_waiting;
  int shadow_wait_position;
  bit [31:0] shadow_wait_entry;
  real shadow_strobe_ns;
  bit plan_timing_free;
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

  // payload symbols of the dwell in progress, as received and as in the case, for the gap rule
  logic [19:0] got_symbols [4][$];
  logic [19:0] want_symbols [4][$];
  int gap_start [4][MaxDwells];
  int gap_payload [4][MaxDwells];
  bit gap_first_erased [4][MaxDwells];
  int gap_mismatches [4][MaxDwells];
  int gap_first_dwell;
  int gap_last_dwell;
  int header_loss_dwell;
  int exact_dwell;

  // dwells that the bench builds itself: beats as received, each dwell's beat count in hop order, and the beats of a
  // reference run for comparison
  bit capture_mode;
  logic [41:0] captured [4][$];
  logic [41:0] reference_beats [4][$];
  int expected_beats [4][$];
  int expected_dwell [4][$];
  int capture_dwell [4];
  int capture_position [4];
  int built_symbols [4];
  real header_sampled_ns;

  // beats that differ from the case are counted rather than failed one by one, and payload bits are decided by the
  // sign of their LLR
  bit tally_beats;
  int tally_mismatches [4];
  int bit_errors [4][3];
  int bit_count [4][3];

  // plan probes: each plan entry has its own set of carriers that are not idle
  bit probe_mode;
  int probe_beats [4];
  int probe_expected_beats;
  int probe_groups [4][$];
  int probe_open [4];
  int probe_dwell_index;
  int streaming_dwell;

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
  bit [3:0] unflag_mask;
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
  int pause_at;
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
  int empty_hops;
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
    dir = {case_root, name, "/"};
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
    have_bits = file_exists({dir, "bits_c0.hex"});
    if (have_dwell_beats) $readmemh({dir, "dwell_llr.hex"}, dwell_beats_mem);
    for (int c = 0; c < 4; c++) begin
      if (symbol_total[c] > 0) begin
        $readmemh({dir, $sformatf("symbols_c%0d.hex", c)}, symbol_load);
        for (int i = 0; i < symbol_total[c]; i++) symbols[c][i] = symbol_load[i];
      end
      if (llr_total[c] > 0) begin
        $readmemh({dir, $sformatf("llr_c%0d.hex", c)}, llr_load);
        for (int i = 0; i < llr_total[c]; i++) llrs[c][i] = llr_load[i];
        if (have_bits) begin
          $readmemh({dir, $sformatf("bits_c%0d.hex", c)}, bits_load);
          for (int i = 0; i < llr_total[c]; i++) sent_bits[c][i] = bits_load[i];
        end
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
    shadow_hold = 0;
    shadow_pending = shadow_plan[0];
    shadow_hop_seen = 0;
    shadow_waiting = 0;
    shadow_wait_position = 0;
    shadow_wait_entry = '0;
    shadow_open = 0;
    for (int c = 0; c < 4; c++)
      for (int r = 0; r < 4; r++) shadow_reg[c][r] = '0;
  endfunction

  // Near a strobe the order of a PLAN_CTRL write and the hop is free, and that order decides the outcome, so only
  // the sweep writes there and predicts the outcome itself.
  function automatic void check_plan_timing();
    if (plan_timing_free) return;
    if ($realtime < shadow_strobe_ns + 8.0 * period + Eps)
      fail($sformatf("bench error: PLAN_CTRL written %0.1f cycles after a strobe",
                     ($realtime - shadow_strobe_ns) / period));
    if (strobe_active && !hop_applied && $realtime > strobe_ns - 8.0 * period - Eps)
      fail($sformatf("bench error: PLAN_CTRL written %0.1f cycles before a strobe", (strobe_ns - $realtime) / period));
  endfunction

  function automatic void shadow_write(int address, bit [31:0] data);
    if (address == 0) begin
      check_plan_timing();
      late_write_ns = $realtime;
      shadow_plan_ctrl = data;
      shadow_plan_length = int'(data[7:0]) + 1;
      // a release keeps the announced dwell, or the entry of a write that waits, and ignores the restart entry
      if (data[16] || !shadow_hold) begin
        if (shadow_hop_seen) begin
          shadow_waiting = 1;
          shadow_wait_position = int'(data[15:8]);
          shadow_wait_entry = shadow_plan[shadow_wait_position];
        end else begin
          shadow_position = int'(data[15:8]);
          shadow_pending = shadow_plan[shadow_position];
        end
      end
      shadow_hold = data[16];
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
    config_sampled++;
    config_sampled_ns = $realtime;
    if (beat.tag == 4'd14) begin
      header_sampled_ns = $realtime;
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
    probe_clear();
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
      r.lenient = (dwell == lossy_dwell) || contaminated[c][r.ctx] ||
                  (dwell >= gap_first_dwell && dwell <= gap_last_dwell);
      r.header_loss = (dwell == header_loss_dwell);
      r.exact_before_gap = (dwell == exact_dwell) && !contaminated[c][r.ctx];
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

  // every payload symbol from the first loss to the dwell's end is an erasure, and those before it are as without loss
  function automatic void check_gap(int c, dwell_record_t r);
    int tail;
    int count;
    count = got_symbols[c].size();
    tail = count;
    while (tail > 0 && got_symbols[c][tail - 1] == 20'd0) tail--;
    gap_start[c][r.dwell] = tail;
    gap_payload[c][r.dwell] = count;
    gap_first_erased[c][r.dwell] = (count > 0 && got_symbols[c][0] == 20'd0);
    gap_mismatches[c][r.dwell] = dwell_mismatches[c];
    if (count != r.payload)
      fail($sformatf("carrier %0d dwell %0d: %0d payload symbols, %0d expected", c, r.dwell, count, r.payload));
    // two erasures in a row ahead of a symbol with LLRs: a symbol after a loss was not erased
    for (int i = 0; i + 1 < tail; i++)
      if (got_symbols[c][i] == 20'd0 && got_symbols[c][i + 1] == 20'd0) begin
        fail($sformatf("carrier %0d dwell %0d: payload symbols %0d and %0d erased, but symbol %0d of %0d has LLRs %h", c,
                       r.dwell, i, i + 1, tail - 1, count, got_symbols[c][tail - 1]));
        break;
      end
    // the FFE window of a symbol reaches up to three symbols ahead, into the first lost one
    if (r.exact_before_gap)
      for (int i = 0; i < tail - 4; i++)
        if (got_symbols[c][i] !== want_symbols[c][i]) begin
          fail($sformatf("carrier %0d dwell %0d: payload symbol %0d of %0d, ahead of the gap at %0d, is %h, expected %h", c,
                         r.dwell, i, count, tail, got_symbols[c][i], want_symbols[c][i]));
          break;
        end
    if (tail < count)
      $display("GAP carrier %0d dwell %0d: payload symbols %0d to %0d erased", c, r.dwell, tail, count - 1);
  endfunction

  function automatic void close_dwell(int c, dwell_record_t r);
    if (verbose) $display("%0.1f ns: carrier %0d dwell %0d out", $realtime, c, r.dwell);
    if (!r.lenient) return;
    $display("LOSS carrier %0d dwell %0d context %0d: %0d of %0d symbols erased, %0d beats differ from the lossless case",
             c, r.dwell, r.ctx, dwell_erasures[c], r.payload, dwell_mismatches[c]);
    total_erasures += dwell_erasures[c];
    check_gap(c, r);
    if (dwell_erasures[c] > 0 || r.header_loss) contaminated[c][r.ctx] = 1;
    else if (dwell_mismatches[c] > 0)
      fail($sformatf("carrier %0d dwell %0d lost no symbol but %0d beats differ", c, r.dwell, dwell_mismatches[c]));
  endfunction

  // a probe dwell's beats tell which carriers its plan entry leaves idle, and each carrier's beats group into dwells by
  // their flags
  function automatic void take_probe_beat(logic [3:0] tag, logic [39:0] data);
    int c;
    c = int'(tag[1:0]);
    beats_seen[c]++;
    if (probe_expected_beats > 0 &&
        (tag[2] !== (probe_beats[c] == 0) || tag[3] !== (probe_beats[c] == probe_expected_beats - 1)))
      fail($sformatf("carrier %0d probe beat %0d of %0d: flags first %b last %b", c, probe_beats[c], probe_expected_beats,
                     tag[2], tag[3]));
    if ((tag[2] === 1'b1) !== (probe_open[c] == 0))
      fail($sformatf("carrier %0d probe beat %0d of a dwell has the first flag %b", c, probe_open[c], tag[2]));
    if (data !== 40'd0) fail($sformatf("carrier %0d probe beat %h, zero LLRs expected", c, data));
    probe_open[c]++;
    if (tag[3] === 1'b1) begin
      probe_groups[c].push_back(probe_open[c]);
      probe_open[c] = 0;
    end
    probe_beats[c]++;
  endfunction

  function automatic void probe_clear();
    for (int c = 0; c < 4; c++) begin
      probe_beats[c] = 0;
      probe_groups[c].delete();
      probe_open[c] = 0;
    end
  endfunction

  function automatic void push_counts(int dwell, bit [31:0] entry);
    int n;
    int header;
    for (int c = 0; c < 4; c++) begin
      n = dwell_symbols(dwell, c);
      header = int'(shadow_reg[c][0][6:0]);
      if (header > n) header = n;
      if (entry[8 * c + 6 +: 2] == 2'd3 || n == header) continue;
      expected_beats[c].push_back((n - header + 1) / 2);
      expected_dwell[c].push_back(dwell);
    end
  endfunction

  function automatic int expected_total(int c);
    int sum;
    sum = 0;
    for (int i = 0; i < expected_beats[c].size(); i++) sum += expected_beats[c][i];
    return sum;
  endfunction

  function automatic void capture_clear(bit keep = 1);
    for (int c = 0; c < 4; c++) begin
      captured[c].delete();
      expected_beats[c].delete();
      expected_dwell[c].delete();
      capture_dwell[c] = 0;
      capture_position[c] = 0;
      if (!keep) reference_beats[c].delete();
    end
  endfunction

  function automatic void keep_reference();
    for (int c = 0; c < 4; c++) reference_beats[c] = captured[c];
  endfunction

  // flags against the dwell's beat count, and data against the reference run where there is one
  function automatic void take_capture_beat(logic [3:0] tag, logic [39:0] data);
    int c;
    int index;
    int beats;
    c = int'(tag[1:0]);
    beats_seen[c]++;
    index = captured[c].size();
    captured[c].push_back({tag[3], tag[2], data});
    if (capture_dwell[c] >= expected_beats[c].size()) begin
      fail($sformatf("carrier %0d: beat %h tag %h with none expected", c, data, tag));
      return;
    end
    beats = expected_beats[c][capture_dwell[c]];
    if (tag[2] !== (capture_position[c] == 0) || tag[3] !== (capture_position[c] == beats - 1))
      fail($sformatf("carrier %0d dwell %0d beat %0d of %0d: flags first %b last %b", c,
                     expected_dwell[c][capture_dwell[c]], capture_position[c], beats, tag[2], tag[3]));
    if (index < reference_beats[c].size() && {tag[3], tag[2], data} !== reference_beats[c][index]) begin
      fail($sformatf("carrier %0d dwell %0d beat %0d of %0d: got %h, the run without it gave %h", c,
                     expected_dwell[c][capture_dwell[c]], capture_position[c], beats, data,
                     reference_beats[c][index][39:0]));
    end
    capture_position[c]++;
    if (capture_position[c] == beats) begin
      capture_position[c] = 0;
      capture_dwell[c]++;
    end
  endfunction

  task automatic wait_captured(int limit_cycles = 20000);
    int quiet;
    int seen;
    int last_seen;
    bit done;
    quiet = 0;
    last_seen = -1;
    forever begin
      done = 1;
      for (int c = 0; c < 4; c++)
        if (captured[c].size() < expected_total(c)) done = 0;
      if (done) break;
      seen = beats_seen[0] + beats_seen[1] + beats_seen[2] + beats_seen[3];
      if (seen != last_seen) quiet = 0;
      else quiet++;
      last_seen = seen;
      if (quiet > limit_cycles) begin
        for (int c = 0; c < 4; c++)
          if (captured[c].size() < expected_total(c))
            fail($sformatf("carrier %0d: %0d of %0d beats received, none for %0d cycles", c, captured[c].size(),
                           expected_total(c), limit_cycles));
        $finish;
      end
      tick();
    end
  endtask

  function automatic void count_bit_errors(int c, int modulation, logic [39:0] data, logic [15:0] bits);
    logic signed [4:0] llr;
    for (int k = 0; k < 8; k++)
      if (bits[8 + k]) begin
        llr = data[5 * k +: 5];
        bit_count[c][modulation]++;
        if (llr == 0 || (bits[k] ? llr > 0 : llr < 0)) bit_errors[c][modulation]++;
      end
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
      got_symbols[c].delete();
      want_symbols[c].delete();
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
      if (!(last && h == 1 && r.payload % 2 == 1)) begin
        got_symbols[c].push_back(half);
        want_symbols[c].push_back(expected[20 * h +: 20]);
      end
      if (last && h == 1 && r.payload % 2 == 1) begin
        if (half !== Absent) fail($sformatf("carrier %0d dwell %0d: the absent symbol reads %h", c, r.dwell, half));
      end else if (!fields_ok(half, r.modulation)) begin
        fail($sformatf("carrier %0d dwell %0d beat %0d: symbol %0d has LLR fields %h outside its modulation", c, r.dwell,
                       beat_index[c], h, half));
      end else if (half == 20'd0) begin
        dwell_erasures[c]++;
      end
    end
    if (have_bits && r.modulation < 3) count_bit_errors(c, r.modulation, data, sent_bits[c][r.first + beat_index[c]]);
    if (data !== expected[39:0] && tally_beats && !r.lenient) begin
      tally_mismatches[c]++;
      if (tally_mismatches[c] <= 2)
        $display("carrier %0d dwell %0d beat %0d of %0d (case beat %0d): got %h, expected %h", c, r.dwell,
                 beat_index[c], r.beats, r.first + beat_index[c], data, expected[39:0]);
    end else if (data !== expected[39:0]) begin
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
        if (llr_valid === 1'b1 && llr_ready === 1'b1) begin
          if (probe_mode) take_probe_beat(llr_tag, llr_data);
          else if (capture_mode) take_capture_beat(llr_tag, llr_data);
          else take_beat(llr_tag, llr_data);
        end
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
    shadow_strobe_ns = strobe_ns;
    if (hop_kind == HopNone) return;
    shadow_live = shadow_pending;
    shadow_live_position = shadow_position;
    if (hop_kind == HopDwell && capture_mode) push_counts(hop_case_dwell, shadow_pending);
    else if (hop_kind == HopDwell && !probe_mode) push_records(hop_case_dwell, shadow_pending);
    // a write that waited for this hop replaces its advance and keeps the entry read at the write
    if (shadow_waiting) begin
      shadow_position = shadow_wait_position;
      shadow_pending = shadow_wait_entry;
      shadow_waiting = 0;
    end else begin
      if (!shadow_hold) shadow_position = (shadow_position + 1 >= shadow_plan_length) ? 0 : shadow_position + 1;
      shadow_pending = shadow_plan[shadow_position];
    end
    shadow_hop_seen = 1;
    hops_done++;
  endfunction

  // source: every core cycle takes the beat sampled at this edge into account, then drives the next one
  function automatic bit in_guard(real sample_ns);
    return strobe_active && sample_ns > strobe_ns - 64.0 * period - Eps && sample_ns < strobe_ns + 8.0 * period + Eps;
  endfunction

  // before a pending strobe only the held last beat of the old dwell may go; the new dwell starts after the gap
  function automatic bit may_send(int c, real sample_ns);
    if (remaining[c] == 0) return 0;
    if (pause_at > 0 && dwell_sent[c] >= pause_at) return 0;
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
    if (!port_quiet && !symbols_held && !in_guard(sample_ns))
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

  // After the first hop a PLAN_CTRL write waits for the next hop, which keeps the dwell prepared before the write. At
  // a pass start or a restart by the bench a strobe with no symbols takes that hop, so that the next dwell starts on
  // the written entry. A case's own write in a later gap waits for the case's hop, as the case expects.
  task automatic take_waiting_write();
    real earliest;
    if (!shadow_waiting) return;
    earliest = last_carrier_ns + (64.0 + extra_gap) * period + 2.0 * Eps;
    if (earliest < $realtime + 12.0 * period) earliest = $realtime + 12.0 * period;
    schedule_strobe(pick_edge(earliest), HopEmpty, -1);
    if (verbose) $display("%0.1f ns: empty dwell at %0.1f ns takes the waiting PLAN_CTRL write", $realtime, strobe_ns);
    wait_strobe_done();
    empty_hops++;
  endtask

  // The written dwell fetches its reference words after the empty dwell's hop. The gap that follows waits 64 cycles,
  // because the case's reference words in it are meant for later dwells.
  task automatic restart_plan(bit [31:0] value);
    queue_write(0, value);
    send_queue();
    take_waiting_write();
    idle(PlanSettle);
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
    return wait_before_hop || wait_every_hop || gap_beats[dwell] > 0 || (stall_symbols > 0 && dwell % 2 == 0) ||
           dwell == gap_last_dwell + 1;
  endfunction

  function automatic int symbols_left();
    return remaining[0] + remaining[1] + remaining[2] + remaining[3];
  endfunction

  // some dwells end without the last flag, so that the next hop closes them; carrier 0 is always one of them
  function automatic void pick_unflagged(int k);
    int pattern;
    for (int c = 0; c < 4; c++) unflagged[c] = unflag_mask[c];
    if (unflag_mask != 0) return;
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
    streaming_dwell = k;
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
      if (k == replan_gap) restart_plan({16'd0, 8'(shadow_position), 8'(shadow_plan_length - 1)});
      push_gap(k);
      send_queue();
    end
    if (k == 0) take_waiting_write();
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

  // The dwell in progress keeps the registers it took. Two PLAN_CTRL writes wait for the next hop, which keeps the
  // dwell prepared before them, and the last one announces the dwell after it again. Its plan entry is read at the
  // write and may still hold the poisoned word, so the real word is written first.
  task automatic reannounce();
    int following;
    int restart;
    following = next_position(1);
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
      restart = (following == 0) ? 1 : 0;
      queue_write('h100 + following, shadow_plan[following]);
      queue_write(0, {16'd0, 8'(restart), 8'(shadow_plan_length - 1)});
      queue_write(0, {16'd0, 8'(following), 8'(shadow_plan_length - 1)});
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
    int first_hop;
    load_case(case_name == "" ? "odd_payload" : case_name);
    tight_gaps = 1;
    unflag_every = 3;
    phase_target = 0;
    for (int b = 0; b < 8; b++) phase_hits[b] = 0;
    first_hop = hops_done;
    while (hops_done - first_hop < 32) play_case();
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
    restart_plan(shadow_plan_ctrl);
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
    restart_plan({16'd0, 8'(leading), 8'(shadow_plan_length - 1)});
    while (next_dwell < dwell_count) play_dwell();
    end_pass(1);
  endtask

  task automatic test_contexts();
    load_case(case_name == "" ? "contexts_next" : case_name);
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
    load_case(case_name == "" ? "contexts_next" : case_name);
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
    exact_dwell = lossy_dwell;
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
    exact_dwell = -1;
    wait_before_hop = 0;
  endtask

  // long stalls at random points, short enough that no buffer overflows
  task automatic random_stalls();
    random_stalls_on = 1;
    while (random_stalls_on) begin
      idle(rnd_range(1500, 4000));
      if (!random_stalls_on) break;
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
    load_case(case_name == "" ? "contexts_next" : case_name);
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
    load_case(case_name == "" ? "contexts_next" : case_name);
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
    if (k == 0) take_waiting_write();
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
      // whether or not the strobe gave a hop, the empty dwell that takes the write leaves the restart entry announced
      if (outcome == HopEmpty || ((d == 5 || d == 7) && !skip_restart))
        restart_plan({16'd0, 8'(shadow_position), 8'(shadow_plan_length - 1)});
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
    load_case(case_name == "" ? "contexts_next" : case_name);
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

  // plan probes
  function automatic bit [31:0] probe_entry(int entry);
    bit [31:0] word;
    for (int c = 0; c < 4; c++) word[8 * c +: 8] = (((entry + 1) >> c) & 1) ? 8'(entry) : 8'hc0;
    return word;
  endfunction

  function automatic int probe_pattern(bit [31:0] word);
    int pattern;
    pattern = 0;
    for (int c = 0; c < 4; c++)
      if (word[8 * c + 6 +: 2] != 2'd3) pattern |= 1 << c;
    return pattern;
  endfunction

  function automatic bit [31:0] plan_ctrl(int length, int restart, bit hold);
    return {15'd0, hold, 8'(restart), 8'(length - 1)};
  endfunction

  // taps and loop state at zero, no header and frozen taps, so that a probe dwell gives zero LLRs on every carrier that
  // is not idle
  task automatic probe_setup(int length);
    probe_mode = 1;
    clear_expectations();
    for (int entry = 0; entry < length; entry++) begin
      queue_beat(4'd14, {8'd0, 8'd4, 16'('h200 + 4 * entry)});
      for (int w = 0; w < 4; w++) queue_beat(4'd15, 32'd0);
      for (int c = 0; c < 4; c++) begin
        queue_beat(4'd14, {8'd0, 8'd16, 16'('h1400 + 'h800 * c + 16 * entry)});
        for (int h = 0; h < 16; h++) queue_beat(4'd15, 32'd0);
      end
    end
    for (int c = 0; c < 4; c++) begin
      queue_beat(4'd14, {8'd0, 8'd4, 16'('h1000 + 'h800 * c)});
      queue_beat(4'd15, 32'd0);
      queue_beat(4'd15, 32'hff);
      queue_beat(4'd15, 32'hff);
      queue_beat(4'd15, 32'd0);
    end
    queue_beat(4'd14, {8'd0, 8'(length), 16'h0100});
    for (int entry = 0; entry < length; entry++) queue_beat(4'd15, probe_entry(entry));
    restart_plan(plan_ctrl(length, 0, 0));
    dwell_count = MaxDwells;
    for (int c = 0; c < 4; c++)
      for (int i = 0; i < 512; i++) symbols[c][i] = rnd();
  endtask

  task automatic plan_write(bit [31:0] value);
    queue_write(0, value);
    send_queue();
    idle(PlanSettle);
  endtask

  function automatic int probe_prepare(int count);
    probe_dwell_index = (probe_dwell_index + 1) % MaxDwells;
    dwell_mem[probe_dwell_index] = {4{16'(count)}};
    for (int c = 0; c < 4; c++) symbol_start[c][probe_dwell_index] = 0;
    return probe_dwell_index;
  endfunction

  // the next probe dwell, sent after its own strobe unless one is already scheduled
  task automatic probe_send(int count);
    int k;
    k = probe_prepare(count);
    probe_clear();
    probe_expected_beats = (count + 1) / 2;
    hop(k);
    stream_dwell(k);
  endtask

  function automatic int probe_seen();
    int pattern;
    pattern = 0;
    for (int c = 0; c < 4; c++) begin
      if (probe_beats[c] > 0) pattern |= 1 << c;
      if (probe_beats[c] != 0 && probe_beats[c] != probe_expected_beats)
        fail($sformatf("carrier %0d: %0d probe beats of %0d", c, probe_beats[c], probe_expected_beats));
      if (probe_groups[c].size() > 1 || probe_open[c] != 0)
        fail($sformatf("carrier %0d: %0d probe dwells and %0d beats of another", c, probe_groups[c].size(),
                       probe_open[c]));
    end
    return pattern;
  endfunction

  // returns the entry that the dwell used, -1 for a pattern of no entry
  task automatic probe_dwell(output int entry, input int count = 2);
    int pattern;
    probe_send(count);
    idle(300);
    pattern = probe_seen();
    entry = pattern - 1;
  endtask

  task automatic probe_expect(string what, int count = 2);
    int entry;
    int expected;
    probe_dwell(entry, count);
    expected = probe_pattern(shadow_live) - 1;
    $display("PLAN %s: dwell on entry %0d, expected %0d (position %0d, HOLD %0d)", what, entry, expected,
             shadow_live_position, shadow_hold);
    if (entry != expected) fail($sformatf("%s: the dwell used plan entry %0d, expected %0d", what, entry, expected));
  endtask

  // After the first hop a write takes effect one hop later: the next dwell keeps the entry prepared before it.
  task automatic test_plan_hold();
    int ref_index;
    probe_setup(6);
    probe_expect("plan in order");
    probe_expect("plan in order");
    plan_write(plan_ctrl(6, 3, 1));
    probe_expect("prepared before the write");
    for (int i = 0; i < 3; i++) probe_expect("held");

    // three hops wait behind a dwell whose beats the sink holds back; HOLD is released and set between them
    stall_active = 1;
    stall_release_ns = 0.0;
    probe_send(300);
    ref_index = first_edge_after(last_carrier_ns + 66.0 * period);
    schedule_strobe(ref_index, HopEmpty, -1);
    wait_strobe_done();
    idle(20);
    queue_write(0, plan_ctrl(6, 5, 0));
    send_queue();
    schedule_strobe(last_strobe + 8, HopEmpty, -1);
    wait_strobe_done();
    idle(20);
    queue_write(0, plan_ctrl(6, 1, 1));
    send_queue();
    schedule_strobe(last_strobe + 8, HopEmpty, -1);
    wait_strobe_done();
    $display("three hops wait behind the held dwell, HOLD released and set again between them");
    idle(100);
    stall_release_ns = $realtime;
    idle(3000);
    if (probe_seen() != probe_pattern(probe_entry(3)))
      fail("the held dwell before the waiting hops gave the wrong beats");
    for (int i = 0; i < 2; i++) probe_expect("held again after the waiting hops");

    // a release keeps the announced dwell and ignores its restart entry
    plan_write(plan_ctrl(6, 4, 0));
    for (int i = 0; i < 4; i++) probe_expect("released");

    // HOLD set again while it is set moves the hold to the new restart entry
    plan_write(plan_ctrl(6, 5, 1));
    probe_expect("prepared before the write");
    probe_expect("held");
    plan_write(plan_ctrl(6, 2, 1));
    probe_expect("prepared before the write");
    probe_expect("held on a new entry");
    probe_expect("held on a new entry");

    // while a write waits for its hop, a second write replaces its entry and a release keeps that entry
    plan_write(plan_ctrl(6, 0, 1));
    plan_write(plan_ctrl(6, 4, 1));
    plan_write(plan_ctrl(6, 1, 0));
    probe_expect("prepared before the writes");
    probe_expect("last write, released while it waited");
    probe_expect("in order after the release");
    probe_expect("in order after the release");

    // a plan write after PLAN_CTRL misses the waiting load, which read its entry at the write
    queue_write(0, plan_ctrl(6, 2, 0));
    queue_write('h102, probe_entry(5));
    send_queue();
    idle(PlanSettle);
    probe_expect("prepared before the write");
    probe_expect("entry as read at the write");
    queue_write('h102, probe_entry(2));
    send_queue();
    probe_expect("in order after the write");

    // a plan of length one, held, with its entry written again between hops
    plan_write(plan_ctrl(1, 0, 1));
    probe_expect("prepared before the write");
    probe_expect("length one, held");
    probe_expect("length one, held");
    queue_write('h100, probe_entry(4));
    send_queue();
    probe_expect("length one, entry read again");
    probe_expect("length one, entry read again");
    plan_write(plan_ctrl(1, 3, 0));
    probe_expect("length one, released");
    probe_expect("length one, released");
    queue_write('h100, probe_entry(0));
    send_queue();
    plan_write(plan_ctrl(4, 2, 0));
    probe_expect("prepared before the write");
    for (int i = 0; i < 4; i++) probe_expect("length four from entry 2");
  endtask

  // Late announcement sweep. Entry P is announced for the dwell of the first of two strobes that are spacing clk_ref
  // cycles apart, and a PLAN_CTRL write is sampled offset cycles after the first core edge behind the first strobe's
  // sampling edge. The dwell between the two strobes is empty, and the dwells of the next three hops carry 2, 4 and 6
  // symbols, so that each carrier's beats tell its dwells apart.
  localparam int LateRelease = 0;
  localparam int LateWrite = 1;
  localparam int LateHold = 2;
  localparam int LateHoldHeld = 3;
  localparam int LateLength = 15;
  localparam int LatePrepared = 5;
  localparam int LateRestart = 14;

  int late_got [3];
  real late_write_ns;
  real late_sample_ns;
  real late_first_ns;
  real late_second_ns;
  int late_beats [4];
  int release_first [8][2];
  bit release_done [8];

  function automatic int late_after(int entry, int steps);
    int e;
    e = entry;
    repeat (steps) e = (e + 1 >= LateLength) ? 0 : e + 1;
    return e;
  endfunction

  // The entries of the three dwells after the second strobe, by the number of the two hops that the write comes
  // after (zone). A release comes after a hop from the hop's own cycle, since that hop takes HOLD from before the
  // write. Any other write taken in the hop's cycle joins that hop's own announcement, so it comes after the hop
  // only from the next cycle (h + 1 in the scheduler).
  function automatic int late_expected(int kind, int zone, int dwell);
    int p;
    int r;
    p = LatePrepared;
    r = LateRestart;
    case (kind)
      LateRelease: return late_after(p, (dwell + 1 > zone) ? dwell + 1 - zone : 0);
      LateWrite: begin
        if (dwell + 1 > zone) return late_after(r, dwell - zone);
        return late_after(p, dwell + 1);
      end
      LateHold: return (dwell + 1 > zone) ? r : late_after(p, dwell + 1);
      default: return (dwell + 1 > zone) ? r : p;
    endcase
  endfunction

  function automatic string late_name(int kind);
    case (kind)
      LateRelease: return "release";
      LateWrite: return "write";
      LateHold: return "hold";
      default: return "hold while held";
    endcase
  endfunction

  // The setup writes for a trial are taken in the middle of a dwell and wait for its closing hop, which announces P.
  // Writing HOLD and then releasing it leaves P announced without the hold.
  function automatic void late_setup(int kind);
    queue_write(0, plan_ctrl(LateLength, LatePrepared, 1));
    if (kind == LateWrite || kind == LateHold) queue_write(0, plan_ctrl(LateLength, 0, 0));
  endfunction

  function automatic bit [31:0] late_value(int kind);
    return plan_ctrl(LateLength, LateRestart, kind == LateHold || kind == LateHoldHeld);
  endfunction

  task automatic late_trial(int kind, int spacing, int offset, int next_kind);
    int first_edge;
    real earliest;
    real target;
    bit queued;
    bit second;
    int k;
    int size;
    int pattern [3];
    earliest = last_carrier_ns + 66.0 * period;
    if (earliest < $realtime + 40.0 * period) earliest = $realtime + 40.0 * period;
    first_edge = first_edge_after(earliest);
    while (phase_bin(first_edge) != 3) first_edge++;
    schedule_strobe(first_edge, HopEmpty, -1);
    late_first_ns = strobe_ns;
    target = ($floor(strobe_ns / period - 0.5) + 1.5 + offset) * period;
    queued = 0;
    second = 0;
    while (!queued || !second || strobe_active) begin
      if (!queued && $realtime > target - 2.5 * period - Eps) begin
        plan_timing_free = 1;
        queue_write(0, late_value(kind));
        queued = 1;
      end
      if (!second && !strobe_active) begin
        schedule_strobe(first_edge + spacing, HopEmpty, -1);
        late_second_ns = strobe_ns;
        second = 1;
      end
      tick();
    end
    send_queue();
    plan_timing_free = 0;
    if (late_write_ns < target - Eps || late_write_ns > target + Eps)
      fail($sformatf("bench error: PLAN_CTRL sampled at %0.3f ns, planned at %0.3f ns", late_write_ns, target));
    late_sample_ns = late_write_ns;

    probe_clear();
    probe_expected_beats = 0;
    k = probe_prepare(2);
    stream_dwell(k);
    k = probe_prepare(4);
    hop(k);
    wait_strobe_done();
    late_setup(next_kind);
    stream_dwell(k);
    k = probe_prepare(6);
    hop(k);
    stream_dwell(k);
    idle(100);

    for (int d = 0; d < 3; d++) pattern[d] = 0;
    for (int c = 0; c < 4; c++) begin
      size = 0;
      for (int g = 0; g < probe_groups[c].size(); g++) begin
        if (probe_groups[c][g] <= size || probe_groups[c][g] > 3)
          fail($sformatf("%s at offset %0d: carrier %0d gave a probe dwell of %0d beats after one of %0d",
                         late_name(kind), offset, c, probe_groups[c][g], size));
        else pattern[probe_groups[c][g] - 1] |= 1 << c;
        size = probe_groups[c][g];
        late_beats[c] += probe_groups[c][g];
      end
      if (probe_open[c] != 0) fail($sformatf("carrier %0d: a probe dwell without its last beat", c));
    end
    for (int d = 0; d < 3; d++) late_got[d] = pattern[d] - 1;
  endtask

  // Each sweep checks every offset against the outcome that the interface manual allows there (either hop's order
  // is free within 8 cycles of its strobe's sampling edge), that the outcome moves only forward, and that a write
  // passes each hop exactly one offset after a release does.
  task automatic late_sweep(int kind, int spacing, int next_kind);
    int last_offset;
    int zone;
    int low;
    int high;
    int previous;
    int first_zone [2];
    real distance [2];
    last_offset = int'($ceil(spacing * 100.0 / period)) + 30;
    previous = 0;
    first_zone = '{99, 99};
    for (int c = 0; c < 4; c++) late_beats[c] = 0;
    for (int offset = -16; offset <= last_offset; offset++) begin
      late_trial(kind, spacing, offset, (offset == last_offset) ? next_kind : kind);
      distance[0] = (late_sample_ns - late_first_ns) / period;
      distance[1] = (late_sample_ns - late_second_ns) / period;
      low = 0;
      high = 0;
      for (int h = 0; h < 2; h++) begin
        if (distance[h] >= 8.0) low++;
        if (distance[h] > -8.0) high++;
      end
      zone = -1;
      for (int z = 0; z < 3; z++)
        if (late_got[0] == late_expected(kind, z, 0) && late_got[1] == late_expected(kind, z, 1) &&
            late_got[2] == late_expected(kind, z, 2))
          zone = z;
      if (zone < low || zone > high) begin
        fail($sformatf("%s at offset %0d, %0.2f cycles after the first strobe: dwells on entries %0d %0d %0d, %s",
                       late_name(kind), offset, distance[0], late_got[0], late_got[1], late_got[2],
                       $sformatf("expected %0d %0d %0d", late_expected(kind, low, 0), late_expected(kind, low, 1),
                                 late_expected(kind, low, 2))));
        if (high > low)
          $display("  or %0d %0d %0d", late_expected(kind, high, 0), late_expected(kind, high, 1),
                   late_expected(kind, high, 2));
        zone = previous;
      end
      if (zone < previous) fail($sformatf("%s at offset %0d: the outcome went back", late_name(kind), offset));
      for (int z = previous; z < zone; z++) first_zone[z] = offset;
      previous = zone;
      if (verbose) $display("LATE %s offset %0d: entries %0d %0d %0d, zone %0d", late_name(kind), offset, late_got[0],
                            late_got[1], late_got[2], zone);
    end
    if (first_zone[1] == 99) fail($sformatf("%s: the sweep does not span both hops", late_name(kind)));
    if (kind == LateRelease) begin
      release_first[spacing] = first_zone;
      release_done[spacing] = 1;
    end else if (release_done[spacing]) begin
      for (int h = 0; h < 2; h++)
        if (first_zone[h] != release_first[spacing][h] + 1)
          fail($sformatf("%s: hop %0d is passed from offset %0d, a release from %0d, one cycle earlier expected",
                         late_name(kind), h + 1, first_zone[h], release_first[spacing][h]));
    end else begin
      fail($sformatf("%s: no release sweep with strobes %0d clk_ref cycles apart", late_name(kind), spacing));
    end
    $display("LATE %s, strobes %0d clk_ref cycles apart, offsets -16 to %0d: %s, %s, %s", late_name(kind), spacing,
             last_offset, $sformatf("hop 1 passed from offset %0d, hop 2 from %0d", first_zone[0], first_zone[1]),
             $sformatf("entries %0d %0d %0d / %0d %0d %0d / %0d %0d %0d", late_expected(kind, 0, 0),
                       late_expected(kind, 0, 1), late_expected(kind, 0, 2), late_expected(kind, 1, 0),
                       late_expected(kind, 1, 1), late_expected(kind, 1, 2), late_expected(kind, 2, 0),
                       late_expected(kind, 2, 1), late_expected(kind, 2, 2)),
             $sformatf("beats on carriers 0 to 3 %0d %0d %0d %0d", late_beats[0], late_beats[1], late_beats[2],
                       late_beats[3]));
    for (int c = 0; c < 4; c++)
      if (late_beats[c] == 0) fail($sformatf("%s: carrier %0d took part in no probe dwell", late_name(kind), c));
  endtask

  task automatic test_late_announce();
    int kinds [6];
    int spacings [6];
    if (watchdog_us < 5000.0) watchdog_us = 5000.0;
    probe_setup(LateLength);
    probe_expect("plan in order");
    probe_expect("plan in order");
    late_setup(LateRelease);
    send_queue();
    probe_expect("prepared before the setup writes");
    kinds = '{LateRelease, LateWrite, LateHold, LateHoldHeld, LateRelease, LateWrite};
    spacings = '{4, 4, 4, 4, 5, 5};
    for (int i = 0; i < 6; i++) late_sweep(kinds[i], spacings[i], (i < 5) ? kinds[i + 1] : LateRelease);
  endtask

  task automatic test_plan_hold_reset();
    int ref_index;
    probe_setup(6);
    plan_write(plan_ctrl(6, 3, 1));
    probe_expect("held");

    // a core reset in the middle of a held dwell, and the write in the first cycle after it
    abort_cycle = cycle + 400;
    probe_send(200);
    abort_cycle = -1;
    core_reset(8);
    queue_write(0, plan_ctrl(6, 4, 0));
    send_queue();
    for (int c = 0; c < 4; c++) begin
      queue_beat(4'd14, {8'd0, 8'd4, 16'('h1000 + 'h800 * c)});
      queue_beat(4'd15, 32'd0);
      queue_beat(4'd15, 32'hff);
      queue_beat(4'd15, 32'hff);
      queue_beat(4'd15, 32'd0);
    end
    send_queue();
    idle(PlanSettle);
    probe_clear();
    probe_expect("after a core reset, restarted");
    probe_expect("after a core reset, in order");

    // clk_ref reset alone in the middle of a held dwell, then strobes on the edges that it swallows
    plan_write(plan_ctrl(6, 2, 1));
    probe_expect("prepared before the write");
    probe_expect("held");
    ref_reset_cycles = 300;
    probe_send(200);
    idle(300);
    while (ref_edge < ref_fall_edge + ref_low_edges + 6) tick();
    for (int d = 4; d <= 8; d += 4) begin
      ref_index = ref_edge + 3 + d;
      if (ref_index < last_strobe + 4) ref_index = last_strobe + 4;
      ref_fall_edge = ref_index - d;
      ref_low_edges = 4;
      schedule_strobe(ref_index, HopNone, -1);
      wait_strobe_done();
      while (ref_edge < ref_fall_edge + ref_low_edges + 6) tick();
      $display("clk_ref reset falls %0d edges before a strobe", d);
    end
    probe_expect("held after clk_ref resets");
    probe_expect("held after clk_ref resets");
    plan_write(plan_ctrl(6, 0, 0));
    probe_expect("released");
    probe_expect("released");
  endtask

  // gap erasure: one pass of the case with the sink held from an offset after a dwell's strobe until a number of
  // carrier 0 symbols of a later dwell have been sent. The dwell after that waits for the backlog, because lost
  // symbols take their slots too and could overflow the buffer again.
  task automatic gap_pass(int stall_dwell, int stall_offset, int release_dwell, int release_sent, int dwells);
    for (int c = 0; c < 4; c++)
      for (int k = 0; k < MaxDwells; k++) gap_start[c][k] = -1;
    gap_first_dwell = stall_dwell;
    gap_last_dwell = release_dwell;
    for (int c = 0; c < 4; c++)
      for (int x = 0; x < 64; x++) contaminated[c][x] = 0;
    start_pass(Gap0Normal);
    hold_from_dwell = stall_dwell;
    hold_offset = stall_offset;
    release_at_dwell = release_dwell;
    release_at_sent = release_sent;
    sink_hold_armed = 1;
    while (next_dwell < dwells) play_dwell();
    end_pass(0);
    gap_first_dwell = -1;
    gap_last_dwell = -1;
  endtask

  int hold_from_dwell;
  int hold_offset;
  int release_at_dwell;
  int release_at_sent;
  bit sink_hold_armed;

  initial begin
    real start_ns;
    sink_hold_armed = 0;
    forever begin
      wait (sink_hold_armed);
      while (streaming_dwell != hold_from_dwell) @(negedge clk_core);
      start_ns = dwell_hop_ns + hold_offset * period;
      while ($realtime < start_ns) @(negedge clk_core);
      stall_active = 1;
      stall_release_ns = 0.0;
      if (verbose) $display("%0.1f ns: sink held in dwell %0d", $realtime, streaming_dwell);
      while (streaming_dwell < release_at_dwell ||
             (streaming_dwell == release_at_dwell && dwell_sent[0] < release_at_sent))
        @(negedge clk_core);
      if (verbose)
        $display("%0.1f ns: sink released in dwell %0d after %0d symbols", $realtime, streaming_dwell, dwell_sent[0]);
      stall_release_ns = $realtime;
      sink_hold_armed = 0;
    end
  end

  task automatic test_gap();
    int low;
    int high;
    int middle;
    int payload;
    int header;
    bit found;
    // the searches below replay the case some 30 times
    if (watchdog_us < 5000.0) watchdog_us = 5000.0;
    load_case(case_name == "" ? "gap" : case_name);
    play_case();
    header = int'(shadow_reg[0][0][6:0]);
    for (int c = 0; c < 4; c++)
      for (int x = 0; x < 64; x++) contaminated[c][x] = 0;

    // a gap in mid-payload, with symbols stored after it; the dwell after it starts clean
    exact_dwell = 1;
    gap_pass(1, 0, 1, 330, 3);
    exact_dwell = -1;
    payload = dwell_symbols(1, 0) - header;
    $display("GAP mid-payload: carrier 0 dwell 1 erased from payload symbol %0d of %0d", gap_start[0][1], payload);
    if (gap_start[0][1] >= payload) fail("the held sink lost no symbol in mid-payload");
    if (gap_start[0][1] > 330 - header - 20) fail("the gap begins too late to have stored symbols after it");

    // a loss in the last payload symbol alone: the latest start of the hold that still loses a symbol
    low = 0;
    high = int'(dwell_symbols(1, 0) * 1000.0 / rate_msps / period);
    found = 0;
    exact_dwell = 1;
    while (high - low > 1 && !found) begin
      middle = (low + high) / 2;
      gap_pass(1, middle, 1, dwell_symbols(1, 0), 3);
      $display("GAP sink held %0d cycles after the strobe: carrier 0 dwell 1 erased from %0d of %0d", middle,
               gap_start[0][1], payload);
      if (gap_start[0][1] == payload - 1) found = 1;
      else if (gap_start[0][1] >= payload) high = middle;
      else low = middle;
    end
    exact_dwell = -1;
    if (!found) fail("no start of the hold loses the last payload symbol alone");

    // a loss in the first payload symbol after the replay, from the backlog of the dwell before: the latest start
    // of the hold that still loses that symbol
    low = 0;
    high = int'(dwell_symbols(0, 0) * 1000.0 / rate_msps / period);
    while (high - low > 1) begin
      middle = (low + high) / 2;
      gap_pass(0, middle, 1, header + 1, 3);
      $display("GAP sink held %0d cycles after strobe 0: carrier 0 dwell 0 erased from %0d, dwell 1 from %0d", middle,
               gap_start[0][0], gap_start[0][1]);
      if (gap_first_erased[0][1]) low = middle;
      else high = middle;
    end
    gap_pass(0, low, 1, header + 1, 3);
    $display("GAP first payload symbol: carrier 0 dwell 0 erased from %0d of %0d, dwell 1 from %0d", gap_start[0][0],
             dwell_symbols(0, 0) - header, gap_start[0][1]);
    if (!gap_first_erased[0][1]) fail("no start of the hold loses the first payload symbol");
    else if (gap_start[0][1] != 0) fail("a loss in the first payload symbol left later payload symbols with LLRs");
    if (gap_start[0][0] != dwell_symbols(0, 0) - header)
      fail("the dwell before the first payload loss lost symbols too");

    // losses in the header alone set no gap: the hold starts earlier, step by step, and ends within the header,
    // until the payload's LLRs show that header symbols were lost
    found = 0;
    for (int back = 20; back <= 200 && !found; back += 20) begin
      header_loss_dwell = 1;
      gap_pass(0, low - back, 1, header - 8, 3);
      header_loss_dwell = -1;
      $display("GAP sink held %0d cycles after strobe 0 until header symbol %0d: carrier 0 dwell 0 erased from %0d, %s",
               low - back, header - 8, gap_start[0][0],
               $sformatf("dwell 1 from %0d, %0d beats differ", gap_start[0][1], gap_mismatches[0][1]));
      if (gap_start[0][0] < dwell_symbols(0, 0) - header) break;
      found = gap_mismatches[0][1] > 0;
    end
    if (!found) fail("no start of the hold loses header symbols alone");
    else if (gap_first_erased[0][1] || gap_start[0][1] < payload) fail("header losses erased payload symbols");

    // a lossless pass again, every dwell exact
    for (int c = 0; c < 4; c++)
      for (int x = 0; x < 64; x++) contaminated[c][x] = 0;
    play_case();
  endtask

  // dwells built by the bench: random QPSK points on the on-time sample, contexts with the on-time tap at 1.0
  function automatic bit [31:0] built_entry(int entry);
    bit [31:0] word;
    for (int c = 0; c < 4; c++) word[8 * c +: 8] = {2'((entry + c) % 3), 6'(1 + (entry + 3 * c) % 8)};
    return word;
  endfunction

  function automatic logic [31:0] built_symbol();
    logic [7:0] first_i;
    logic [7:0] first_q;
    first_i = 8'((rnd() % 2 == 0) ? 45 : -45) + 8'(rnd_range(-4, 4));
    first_q = 8'((rnd() % 2 == 0) ? 45 : -45) + 8'(rnd_range(-4, 4));
    return {8'(rnd_range(-30, 30)), 8'(rnd_range(-30, 30)), first_q, first_i};
  endfunction

  function automatic void built_reset();
    for (int c = 0; c < 4; c++) built_symbols[c] = 0;
    dwell_count = 0;
  endfunction

  function automatic void build_dwell(int k, int counts [4]);
    for (int c = 0; c < 4; c++) begin
      dwell_mem[k][16 * c +: 16] = 16'(counts[c]);
      symbol_start[c][k] = built_symbols[c];
      for (int i = 0; i < counts[c]; i++) symbols[c][built_symbols[c] + i] = built_symbol();
      built_symbols[c] += counts[c];
    end
    if (k >= dwell_count) dwell_count = k + 1;
  endfunction

  // the whole plan and reference SRAMs, so that any packet can write a word again with the value it holds
  task automatic built_memories();
    queue_beat(4'd14, {8'd0, 8'd0, 16'h0100});
    for (int entry = 0; entry < 256; entry++) queue_beat(4'd15, built_entry(entry));
    queue_beat(4'd14, {8'd0, 8'd0, 16'h0200});
    for (int word = 0; word < 256; word++) queue_beat(4'd15, rnd());
    send_queue();
  endtask

  // after a core reset: contexts 1 to 8 of every carrier, the registers and PLAN_CTRL
  task automatic built_config(int length, int headers [4], bit [7:0] mu, bit [7:0] loop, bit [3:0] llr_shift);
    for (int c = 0; c < 4; c++)
      for (int ctx = 1; ctx <= 8; ctx++) begin
        queue_beat(4'd14, {8'd0, 8'd16, 16'('h1400 + 'h800 * c + 16 * ctx)});
        for (int half = 0; half < 16; half++) queue_beat(4'd15, (half == 3) ? 32'h4 : 32'h0);
      end
    for (int c = 0; c < 4; c++) begin
      queue_beat(4'd14, {8'd0, 8'd4, 16'('h1000 + 'h800 * c)});
      queue_beat(4'd15, 32'(headers[c]));
      queue_beat(4'd15, {24'd0, mu});
      queue_beat(4'd15, {24'd0, loop});
      queue_beat(4'd15, {28'd0, llr_shift});
    end
    queue_write(0, plan_ctrl(length, 0, 0));
    send_queue();
    idle(PlanSettle);
  endtask

  // the strobe of a built dwell, at least spacing clk_ref cycles after the last one and clear of the guard gap
  task automatic built_hop(int k, int spacing);
    int ref_index;
    ref_index = first_edge_after(last_carrier_ns + 66.0 * period);
    if (ref_index < last_strobe + spacing) ref_index = last_strobe + spacing;
    schedule_strobe(ref_index, HopDwell, k);
    stream_dwell(k);
  endtask

  // Plan or reference SRAM packet after a hop. Three dwells, then strobe S1 of an empty dwell, a packet whose header
  // is sampled offset cycles after the first core edge behind S1's sampling edge, and strobe S2 exactly 4 clk_ref
  // cycles after S1, followed by three more dwells. Every beat is compared with a run without the packet.
  localparam int PacketNone = 0;
  localparam int PacketPlan = 1;
  localparam int PacketReference = 2;

  task automatic packet_trial(int target, int length, int headers [4], int offset, int count, int first);
    int ref_index;
    real header_ns;
    string name;
    name = (target == PacketNone) ? "none" : (target == PacketPlan) ? "plan" : "reference";
    $display("PACKET %s at 0x%0h, %0d words, header %0d cycles after S1, plan length %0d", name,
             (target == PacketPlan ? 'h100 : 'h200) + first, count, offset, length);
    core_reset(8);
    capture_clear();
    capture_mode = 1;
    built_config(length, headers, 8'h54, 8'h30, 4'd6);
    for (int k = 0; k < 3; k++) built_hop(k, rnd_range(12, 16));

    ref_index = first_edge_after(last_carrier_ns + 66.0 * period);
    if (ref_index < last_strobe + 12) ref_index = last_strobe + 12;
    schedule_strobe(ref_index, HopEmpty, -1);
    header_ns = ($floor(strobe_ns / period - 0.5) + 1.5 + offset) * period;
    if (target != PacketNone) begin
      while ($realtime < header_ns - 1.5 * period - Eps) tick();
      queue_beat(4'd14, {8'd0, 8'(count), 16'((target == PacketPlan ? 'h100 : 'h200) + first)});
      for (int i = 0; i < count; i++)
        queue_beat(4'd15, (target == PacketPlan) ? shadow_plan[first + i] : shadow_ref[first + i]);
    end
    wait_strobe_done();
    schedule_strobe(ref_index + 4, HopDwell, 3);
    stream_dwell(3);
    if (target != PacketNone && (header_sampled_ns < header_ns - Eps || header_sampled_ns > header_ns + Eps))
      fail($sformatf("bench error: packet header sampled at %0.3f ns, planned at %0.3f ns", header_sampled_ns,
                     header_ns));
    for (int k = 4; k < 7; k++) built_hop(k, rnd_range(12, 16));
    wait_captured();
    $display("PACKET %s: %0d %0d %0d %0d beats", name, captured[0].size(), captured[1].size(), captured[2].size(),
             captured[3].size());
  endtask

  // Every offset from 0 to 20 at each of three plan lengths and header lengths, each with its own run without a
  // packet. The sizes rotate, so that the first offsets meet long and short packets.
  task automatic packet_sweep(int target);
    int lengths [3];
    int sizes [7];
    int headers [4];
    int counts [4];
    int count;
    int first;
    int trials;
    lengths = '{3, 17, 30};
    sizes = '{256, 13, 200, 40, 130, 77, 21};
    rate_msps = 1000.0 / (6.7 * period);
    built_reset();
    built_memories();
    trials = 0;
    for (int g = 0; g < 3; g++) begin
      for (int c = 0; c < 4; c++) headers[c] = (g + c) % 3;
      for (int k = 0; k < 7; k++) begin
        for (int c = 0; c < 4; c++) counts[c] = rnd_range(10, 18);
        build_dwell(k, counts);
      end
      capture_clear(0);
      packet_trial(PacketNone, lengths[g], headers, 0, 0, 0);
      keep_reference();
      for (int offset = 0; offset <= 20; offset++) begin
        count = sizes[(offset + 3 * g) % 7];
        first = (count == 256) ? 0 : rnd_range(0, 256 - count);
        // S1 announces entry 4 of the plan (its dwell uses entry 3), so that a packet starting there may write the
        // entry in the cycle of its read
        if (target == PacketPlan && offset <= 3 && count < 256) first = 4 % lengths[g];
        packet_trial(target, lengths[g], headers, offset, count, first);
        trials++;
      end
    end
    capture_mode = 0;
    $display("PACKET %0d runs with a packet, every beat as without it", trials);
  endtask

  task automatic test_plan_packet();
    packet_sweep(PacketPlan);
  endtask

  task automatic test_ref_packet();
    packet_sweep(PacketReference);
  endtask

  // The first erased payload symbol of a dwell in the captured beats, or -1, and a failure for any payload symbol
  // with LLRs after it.
  function automatic int first_erasure(int c, int first_beat, int payload, string what);
    int first;
    int later;
    logic [19:0] symbol;
    first = -1;
    later = 0;
    if (captured[c].size() < first_beat + (payload + 1) / 2) return -1;
    for (int i = 0; i < payload; i++) begin
      symbol = captured[c][first_beat + i / 2][20 * (i % 2) +: 20];
      if (first < 0 && symbol == 20'd0) first = i;
      else if (first >= 0 && symbol != 20'd0) later++;
    end
    if (later > 0) fail($sformatf("carrier %0d %s: %0d payload symbols after the first erasure have LLRs", c, what, later));
    return first;
  endfunction

  function automatic int fewest_sent();
    int fewest;
    fewest = dwell_sent[0];
    for (int c = 1; c < 4; c++)
      if (dwell_sent[c] < fewest) fewest = dwell_sent[c];
    return fewest;
  endfunction

  // More than 255 symbols lost in a row in one dwell. The sink is held from the dwell's 50th symbol for 4,997
  // cycles, so that the buffer fills and some 440 symbols find it full.
  task automatic test_long_loss();
    int headers [4];
    int counts [4];
    int payload;
    int first_erased;
    rate_msps = 20.0;
    built_reset();
    built_memories();
    core_reset(8);
    capture_clear(0);
    capture_mode = 1;
    headers = '{4, 4, 4, 4};
    built_config(1, headers, 8'h77, 8'h86, 4'd4);
    counts = '{756, 0, 0, 0};
    build_dwell(0, counts);
    payload = counts[0] - headers[0];
    streaming_dwell = -1;
    fork
      begin
        wait (streaming_dwell == 0 && dwell_sent[0] >= 50);
        stall_active = 1;
        stall_release_ns = $realtime + 4997.0 * period;
        $display("llr_ready held low for 4997 cycles from symbol %0d", dwell_sent[0]);
      end
    join_none
    built_hop(0, 4);
    wait_captured();

    first_erased = first_erasure(0, 0, payload, "dwell 0");
    $display("LOSS %0d beats for %0d payload symbols, erased from payload symbol %0d", captured[0].size(), payload,
             first_erased);
    if (captured[0].size() != (payload + 1) / 2)
      fail($sformatf("%0d beats for %0d payload symbols", captured[0].size(), payload));
    if (first_erased < 0) fail("the held sink lost no symbol");
    else if (first_erased < 40) fail($sformatf("payload symbol %0d is erased before the sink was held", first_erased));
    capture_mode = 0;
    for (int extra = 0; extra < 4; extra++) long_loss_every_carrier(extra);
  endtask

  // The same on every carrier at once, in three dwells. In dwell 0 (1,100 symbols a carrier) the sink is held from
  // symbol 50, the source pauses after symbol 800 or more until the sink has been released, and the first symbol
  // written after the pause holds the count of the loss run as a loss record. Dwell 1 (756 symbols or more, no last
  // flag) is held until its last symbol has been lost, so that hop 2 closes it with an end marker that holds the
  // trailing losses. Dwell 2 loses nothing. Each further pass sends one more symbol into both loss runs. A count is
  // walked down bit by bit and a fault in one bit may show on odd counts alone, so each kind must be odd in some pass.
  task automatic long_loss_every_carrier(int extra);
    int headers [4];
    int counts [4];
    int payload [3];
    int first_beat [3];
    int first_erased;
    built_reset();
    core_reset(8);
    capture_clear(0);
    capture_mode = 1;
    headers = '{4, 4, 4, 4};
    built_config(1, headers, 8'h77, 8'h86, 4'd4);
    payload = '{1096, 752 + extra, 56};
    first_beat[0] = 0;
    for (int k = 0; k < 3; k++) begin
      for (int c = 0; c < 4; c++) counts[c] = payload[k] + headers[c];
      build_dwell(k, counts);
      if (k > 0) first_beat[k] = first_beat[k - 1] + (payload[k - 1] + 1) / 2;
    end

    streaming_dwell = -1;
    pause_at = 800 + extra;
    fork
      begin
        while (!(streaming_dwell == 0 && fewest_sent() >= 50)) tick();
        stall_active = 1;
        stall_release_ns = 0.0;
        $display("llr_ready held low from symbol %0d of dwell 0 on every carrier", fewest_sent());
        while (fewest_sent() < pause_at) tick();
        idle(20);
        stall_release_ns = $realtime;
        idle(400);
        $display("source paused after symbol %0d of dwell 0 until 400 cycles after llr_ready rose", pause_at);
        pause_at = 0;
      end
    join_none
    built_hop(0, 4);
    wait_captured();

    fork
      begin
        while (!(streaming_dwell == 1 && fewest_sent() >= 50)) tick();
        stall_active = 1;
        stall_release_ns = 0.0;
        $display("llr_ready held low from symbol %0d of dwell 1 on every carrier", fewest_sent());
        while (symbols_left() > 0) tick();
        stall_release_ns = $realtime + 2.0 * period;
        $display("llr_ready rises after the last symbol of dwell 1");
      end
    join_none
    unflag_mask = 4'hf;
    built_hop(1, 4);
    unflag_mask = 4'h0;
    built_hop(2, 4);
    wait_captured();

    for (int c = 0; c < 4; c++) begin
      if (captured[c].size() != first_beat[2] + (payload[2] + 1) / 2) begin
        fail($sformatf("carrier %0d: %0d beats for three dwells of %0d, %0d and %0d payload symbols", c,
                       captured[c].size(), payload[0], payload[1], payload[2]));
        continue;
      end
      for (int k = 0; k < 3; k++) begin
        first_erased = first_erasure(c, first_beat[k], payload[k], $sformatf("dwell %0d", k));
        $display("LOSS carrier %0d dwell %0d: %0d payload symbols, erased from %0d", c, k, payload[k], first_erased);
        if (k == 2) begin
          if (first_erased >= 0) fail($sformatf("carrier %0d dwell 2 lost no symbol but %0d is erased", c, first_erased));
        end else if (first_erased < 0) begin
          fail($sformatf("carrier %0d dwell %0d: the held sink lost no symbol", c, k));
        end else if (first_erased < 40) begin
          fail($sformatf("carrier %0d dwell %0d: payload symbol %0d is erased before the sink was held", c, k,
                         first_erased));
        end
      end
    end
    capture_mode = 0;
  endtask

  // Hop C in the cycle in which the late switch of hop B ends. Dwell A (header length 26, seven symbols a carrier,
  // no last flag) is closed by hop B, whose switch waits for A's header pass and replay. Hop C follows B by spacing
  // clk_ref cycles, and B's sampling edge lies in the given eighth of a core cycle. Dwells C and D carry payloads,
  // which are compared with a run in which C comes well after B's switch.
  //
  // hop_done cannot be seen at the pins. On the RTL, B's switch ends 80 cycles after B's synchronized event in every
  // partition, so the hops whose event comes that many cycles after B's are the ones that meet it. Both events are
  // counted from the first core edge after their sampling edges, which the bench knows exactly.
  localparam int LateSwitchCycles = 80;

  int done_hits;

  function automatic int core_edge_after(real t);
    return int'($floor(t / period - 0.5)) + 1;
  endfunction

  task automatic done_trial(int spacing, int phase);
    int ref_index;
    int distance;
    int headers [4];
    core_reset(8);
    capture_clear();
    capture_mode = 1;
    headers = '{26, 26, 26, 26};
    built_config(4, headers, 8'h54, 8'h30, 4'd6);
    unflag_mask = 4'hf;
    built_hop(0, 4);
    unflag_mask = 4'h0;

    ref_index = first_edge_after(last_carrier_ns + 66.0 * period);
    while (phase_bin(ref_index) != phase) ref_index++;
    schedule_strobe(ref_index, HopDwell, 1);
    wait_strobe_done();
    schedule_strobe(ref_index + spacing, HopDwell, 2);
    stream_dwell(2);
    built_hop(3, 12);
    wait_captured();
    distance = core_edge_after(ref_time(ref_index + spacing)) - core_edge_after(ref_time(ref_index));
    if (distance == LateSwitchCycles) done_hits++;
    $display("DONE strobes %0d clk_ref cycles apart, phase %0d: C %0d cycles after B%s, %0d %0d %0d %0d beats", spacing,
             phase, distance, (distance == LateSwitchCycles) ? " in the cycle of B's hop_done" : "", captured[0].size(),
             captured[1].size(), captured[2].size(), captured[3].size());
  endtask

  task automatic test_done_hop();
    int counts [4];
    int trials;
    rate_msps = 1000.0 / (6.7 * period);
    built_reset();
    built_memories();
    counts = '{7, 7, 7, 7};
    build_dwell(0, counts);
    counts = '{0, 0, 0, 0};
    build_dwell(1, counts);
    for (int k = 2; k < 4; k++) begin
      for (int c = 0; c < 4; c++) counts[c] = rnd_range(40, 60);
      build_dwell(k, counts);
    end
    capture_clear(0);
    done_trial(10, 0);
    keep_reference();
    done_hits = 0;
    trials = 0;
    for (int spacing = 5; spacing <= 7; spacing++)
      for (int phase = 0; phase < 8; phase++) begin
        done_trial(spacing, phase);
        trials++;
      end
    capture_mode = 0;
    $display("DONE %0d of %0d hops C in the cycle of B's hop_done", done_hits, trials);
    if (done_hits == 0) fail("no hop C came in the cycle of B's hop_done");
  endtask

  // Context packets around hops. After each strobe's sampling edge carrier 0's announced context is written again with
  // the words it holds (header, then sixteen halves, low half first), in packets that follow each other without a gap
  // until offset cycles after the first core edge behind the next strobe's sampling edge, where the packets for the
  // next announced context begin. Each trial has eight hops and sweeps the end offset over the seven after the first,
  // and three trials for each strobe spacing cover offsets 0 to 20.
  //
  // hop_done cannot be seen at the pins, so the bench times each switch by the first LLR of a one-symbol dwell of
  // carrier 0, sent as soon as the guard gap ends, and compares it with a run without packets. The bank exchange
  // starts the dwell and the write-back follows it, and a switch without writes takes 8 of the partition's 17 cycles,
  // so a first LLR more than 9 cycles late means a switch past the bound. The LLR also waits for its symbol, which
  // hides the first cycles of a late switch, so the partition's own check remains the exact one.
  localparam int SwitchHops = 7;
  localparam int SwitchSlack = 9;

  bit [31:0] context_halves [64][16];
  bit context_known [64];
  bit context_used [64];
  bit [31:0] switch_plan [SwitchHops + 1];
  int switch_reference [SwitchHops + 1];
  int end_offsets [SwitchHops];
  int case_offsets [3];
  int case_contexts [3];
  int first_beat_cycle [$];
  bit switch_timing;
  bit symbols_held;
  bit feeder_on;
  int feed_ctx;
  int feed_half;
  real feed_end_ns;
  real feed_strobe_ns;
  int feed_pushed;
  int config_sampled;
  real config_sampled_ns;
  int ending_beat;
  int ending_edge;
  int ending_series;
  int case_series;

  always @(posedge clk_core)
    if (switch_timing && llr_valid === 1'b1 && llr_ready === 1'b1 && llr_tag[2] === 1'b1 && llr_tag[1:0] === 2'd0)
      first_beat_cycle.push_back(cycle);

  // taps 0 to 5 and the feedback taps with the on-time tap near 1.0, a random phase, and every field that a
  // write-back clears at zero, so that a context reads back as written after a dwell with frozen adaptation
  function automatic void make_context(int ctx);
    bit [23:0] taps [16];
    bit [63:0] word;
    for (int t = 0; t < 16; t++)
      taps[t] = (t < 6 || t >= 12) ? {12'(rnd_range(-60, 60)), 12'(rnd_range(-60, 60))} : 24'd0;
    taps[3][11:0] = 12'(1024 + rnd_range(-100, 100));
    for (int g = 0; g < 8; g++) begin
      word = {16'd0, taps[2 * g + 1], taps[2 * g]};
      if (g == 0) word[63:48] = 16'(rnd());
      context_halves[ctx][2 * g] = word[31:0];
      context_halves[ctx][2 * g + 1] = word[63:32];
    end
    context_known[ctx] = 1;
  endfunction

  function automatic bit feeding();
    return feed_ctx >= 0 && (core_edge_after($realtime) + 1.5) * period <= feed_end_ns + Eps;
  endfunction

  // one beat a cycle, queued only when its earliest sampling edge is not past the end
  function automatic void feed_context();
    if (!feeding() || config_queue.size() > 0) return;
    if (feed_half == 0) queue_beat(4'd14, {8'd0, 8'd16, 16'('h1400 + 16 * feed_ctx)});
    else queue_beat(4'd15, context_halves[feed_ctx][feed_half - 1]);
    feed_half = (feed_half + 1) % 17;
    feed_pushed++;
  endfunction

  function automatic void start_series(int ctx);
    feed_strobe_ns = strobe_ns;
    feed_ctx = ctx;
    feed_half = 0;
    feed_end_ns = 1.0e18;
  endfunction

  function automatic void stop_series(int series);
    ending_beat = feed_pushed;
    ending_edge = core_edge_after(strobe_ns);
    ending_series = series;
    feed_ctx = -1;
    feed_end_ns = 1.0e18;
  endfunction

  // the sampling edge of a series' last beat, counted from the first core edge behind the strobe's sampling edge
  function automatic void measure_end();
    if (ending_beat == 0 || config_sampled < ending_beat) return;
    if (ending_series < SwitchHops) end_offsets[ending_series] = $rtoi(config_sampled_ns / period) - ending_edge;
    ending_beat = 0;
    symbols_held = 0;
  endfunction

  task automatic feed_tick();
    feed_context();
    tick();
    measure_end();
  endtask

  // Strobes spacing clk_ref cycles apart, the first in the given eighth of a core cycle, and with packets the series
  // after strobe j ending offsets[j] cycles after strobe j + 1.
  task automatic switch_trial(int spacing, int phase, int offsets [SwitchHops], bit packets);
    int first;
    int latency;
    bit sent;
    bit started;
    string ends;
    string delays;
    core_reset(8);
    idle(4);
    capture_clear();
    capture_mode = 1;
    first_beat_cycle.delete();
    switch_timing = 1;
    for (int c = 0; c < 4; c++) begin
      queue_beat(4'd14, {8'd0, 8'd4, 16'('h1000 + 'h800 * c)});
      queue_beat(4'd15, 32'd0);
      queue_beat(4'd15, 32'hff);
      queue_beat(4'd15, 32'hff);
      queue_beat(4'd15, 32'd6);
    end
    queue_beat(4'd14, {8'd0, 8'(SwitchHops + 1), 16'h0100});
    for (int e = 0; e <= SwitchHops; e++) queue_beat(4'd15, switch_plan[e]);
    queue_write(0, plan_ctrl(SwitchHops + 1, 0, 0));
    send_queue();
    idle(PlanSettle);
    feed_ctx = -1;
    feed_end_ns = 1.0e18;
    feed_pushed = 0;
    config_sampled = 0;
    ending_beat = 0;
    for (int j = 0; j < SwitchHops; j++) end_offsets[j] = -1;

    first = first_edge_after($realtime + 2.0 * period);
    while (phase_bin(first) != phase) first++;
    for (int j = 0; j <= SwitchHops; j++) begin
      schedule_strobe(first + j * spacing, HopDwell, j);
      if (feed_ctx >= 0) feed_end_ns = (core_edge_after(strobe_ns) + offsets[j - 1] + 0.5) * period;
      sent = 0;
      started = 0;
      while (!sent || remaining[0] > 0 || feed_end_ns < 1.0e17) begin
        if (!strobe_active && !sent) begin
          remaining[0] = dwell_symbols(j, 0);
          symbol_next[0] = symbol_start[0][j];
          credit[0] = 1.0;
          dwell_sent[0] = 0;
          dwell_hop_ns = strobe_ns;
          sent = 1;
        end
        if (feed_ctx >= 0 && feed_end_ns < 1.0e17 && !feeding()) stop_series(j - 1);
        if (packets && !started && feed_ctx < 0 && j < SwitchHops && (j > 0 || hop_applied)) begin
          start_series(int'(switch_plan[j + 1][5:0]));
          started = 1;
        end
        feed_tick();
      end
    end
    wait_captured();
    repeat (60) feed_tick();
    switch_timing = 0;

    ends = "";
    delays = "";
    if (packets)
      for (int j = 0; j < SwitchHops; j++) begin
        ends = {ends, $sformatf(" %0d", end_offsets[j])};
        if (end_offsets[j] != offsets[j] && end_offsets[j] != offsets[j] + 1)
          fail($sformatf("bench error: packets end %0d cycles after hop %0d, planned %0d", end_offsets[j], j + 2,
                         offsets[j]));
      end
    if (dwell_symbols(0, 0) > 0) begin
      if (first_beat_cycle.size() != SwitchHops + 1)
        fail($sformatf("carrier 0: %0d dwells began, %0d expected", first_beat_cycle.size(), SwitchHops + 1));
      for (int j = 0; j <= SwitchHops && j < first_beat_cycle.size(); j++) begin
        latency = first_beat_cycle[j] - core_edge_after(ref_time(first + j * spacing));
        if (!packets) begin
          switch_reference[j] = latency;
          delays = {delays, $sformatf(" %0d", latency)};
        end else begin
          if (j > 0) delays = {delays, $sformatf(" %0d", latency - switch_reference[j])};
          if (latency - switch_reference[j] > SwitchSlack)
            fail($sformatf("hop %0d: carrier 0's first LLR leaves %0d cycles after the strobe, %0d without packets", j + 1,
                           latency, switch_reference[j]));
        end
      end
    end
    if (!packets)
      $display("SWITCH strobes %0d clk_ref cycles apart, phase %0d, no packets: %s", spacing, phase,
               (delays == "") ? "no symbols" : {"first LLRs", delays, " cycles after the strobes"});
    else
      $display("SWITCH strobes %0d clk_ref cycles apart, phase %0d: hops 2 to %0d with packets ending%s cycles after %s",
               spacing, phase, SwitchHops + 1, ends, (delays == "") ? "their strobes, no symbols" :
               {"their strobes, first LLRs", delays, " cycles later than without packets"});
  endtask

  // The gap case, in which every carrier 0 dwell uses a context for the first time, with the same packets writing the
  // case's own words of each announced context that has not been used yet. The new dwell's symbols wait for the end of
  // the packets, so that every write reaches the context before its first symbol, and every LLR is the case's.
  function automatic void start_case_series(bit [31:0] entry);
    int ctx;
    ctx = int'(entry[5:0]);
    if (entry[7:6] != 2'd3 && context_known[ctx] && !context_used[ctx]) start_series(ctx);
  endfunction

  task automatic case_feeder();
    int first_hop;
    int handled;
    first_hop = hops_done;
    handled = hops_done;
    while (feeder_on) begin
      if (hop_applied && hops_done > first_hop) context_used[shadow_live[5:0]] = 1;
      if (feed_ctx >= 0 && feed_end_ns > 1.0e17 && strobe_active && hop_kind == HopDwell &&
          strobe_ns > feed_strobe_ns + Eps) begin
        feed_end_ns = (core_edge_after(strobe_ns) + case_offsets[case_series] + 0.5) * period;
        symbols_held = 1;
      end
      if (feed_ctx >= 0 && feed_end_ns < 1.0e17 && !feeding()) begin
        case_contexts[case_series] = feed_ctx;
        context_used[feed_ctx] = 1;
        stop_series(case_series);
        case_series++;
        handled = hops_done + (hop_applied ? 0 : 1);
        if (case_series < 3) start_case_series(hop_applied ? shadow_pending : shadow_plan[next_position(1)]);
      end else if (feed_ctx < 0 && hop_applied && hops_done > handled) begin
        handled = hops_done;
        // the case's own packets have all been sampled by the first hop
        if (case_series == 0) begin
          feed_pushed = 0;
          config_sampled = 0;
        end
        if (case_series < 3) start_case_series(shadow_pending);
      end
      feed_context();
      tick();
      #(period / 4.0);
      measure_end();
    end
  endtask

  task automatic context_case();
    int ctx;
    core_reset(8);
    load_case("gap");
    collect_writes(0);
    for (ctx = 0; ctx < 64; ctx++) begin
      context_known[ctx] = 1;
      context_used[ctx] = 0;
      for (int h = 0; h < 16; h++)
        if (final_value.exists('h1400 + 16 * ctx + h)) context_halves[ctx][h] = final_value['h1400 + 16 * ctx + h];
        else context_known[ctx] = 0;
    end
    case_offsets = '{20, 9, 0};
    case_series = 0;
    for (int s = 0; s < 3; s++) begin
      case_contexts[s] = -1;
      end_offsets[s] = -1;
    end
    feed_ctx = -1;
    feed_end_ns = 1.0e18;
    feed_pushed = 0;
    config_sampled = 0;
    ending_beat = 0;
    feeder_on = 1;
    fork
      case_feeder();
    join_none
    play_case();
    feeder_on = 0;
    tick();
    for (int s = 0; s < 3; s++) begin
      $display("CONTEXT case %s: packets for context %0d end %0d cycles after the strobe of its dwell, planned %0d",
               loaded_case, case_contexts[s], end_offsets[s], case_offsets[s]);
      if (case_contexts[s] < 0 || end_offsets[s] != case_offsets[s])
        fail($sformatf("bench error: packets for the dwell after hop %0d of case %s did not run as planned", s + 1,
                       loaded_case));
    end
  endtask

  // Context packets that end before a hop. In each trial of the defaults case, every carrier's context for the second
  // dwell is written again with its own words in a tail of packets, long after the idle bank has fetched it, and the
  // last tail ends offset cycles ahead of the first core edge behind the strobe's sampling edge. No write follows, so a
  // word put wrongly into the idle bank reaches the dwell's LLRs. Every carrier and every trial's last tail take each
  // kind once. Tap 0 is the only even tap of these contexts that is not 0, so a wrong write to another even tap shows
  // only where word 0 is committed last, or followed by that tap's own word alone (kinds 0 and 2).
  localparam int TailTrials = 4;

  logic [31:0] tail_words [int];
  int tail_kinds [TailTrials][4] = '{'{0, 2, 3, 1}, '{1, 3, 2, 0}, '{2, 0, 1, 3}, '{3, 1, 0, 2}};
  int tail_offsets [TailTrials] = '{5, 9, 14, 20};
  bit tail_on;
  bit tail_sent;

  function automatic int tail_length(int kind);
    case (kind)
      1: return 17;
      3: return 5;
      default: return 6;
    endcase
  endfunction

  function automatic void queue_words(int base, int first, int count);
    queue_beat(4'd14, {8'd0, 8'(2 * count), 16'(base + 2 * first)});
    for (int h = 2 * first; h < 2 * (first + count); h++) queue_beat(4'd15, tail_words[base + h]);
  endfunction

  // kinds: word 7 then word 0, words 0 to 7, word 0 then word 2, words 0 and 1
  function automatic void queue_tail(int base, int kind);
    case (kind)
      0: begin
        queue_words(base, 7, 1);
        queue_words(base, 0, 1);
      end
      1: queue_words(base, 0, 8);
      2: begin
        queue_words(base, 0, 1);
        queue_words(base, 2, 1);
      end
      default: queue_words(base, 0, 2);
    endcase
  endfunction

  // carrier t's tail goes last in trial t
  task automatic tail_feeder(int trial);
    bit [31:0] entry;
    int bases [4];
    int beats;
    int ending;
    int last_edge;
    int c;
    string ends;
    while (tail_on && !(strobe_active && !hop_applied && hop_kind == HopDwell && hop_case_dwell == 1)) tick();
    if (!tail_on) return;
    entry = shadow_pending;
    beats = 0;
    for (c = 0; c < 4; c++) begin
      bases[c] = 'h1400 + 'h800 * c + 16 * int'(entry[8 * c +: 6]);
      for (int h = 0; h < 16; h++)
        if (!tail_words.exists(bases[c] + h)) bases[c] = -1;
      if (entry[8 * c + 6 +: 2] == 2'd3) bases[c] = -1;
      if (bases[c] >= 0) beats += tail_length(tail_kinds[trial][c]);
    end
    ending = core_edge_after(strobe_ns);
    last_edge = ending - tail_offsets[trial];
    if (beats == 0 || config_queue.size() > 0 || core_edge_after($realtime) > last_edge - beats ||
        last_edge - beats < core_edge_after(shadow_strobe_ns) + 64) begin
      fail($sformatf("bench error: no room for %0d tail beats between the hops of case %s", beats, loaded_case));
      return;
    end

    while (core_edge_after($realtime) < last_edge - beats) tick();
    ends = "";
    for (int i = 1; i <= 4; i++) begin
      c = (trial + i) % 4;
      if (bases[c] < 0) continue;
      queue_tail(bases[c], tail_kinds[trial][c]);
      ends = {ends, $sformatf(" %0d:%0d", c, tail_kinds[trial][c])};
    end
    while (config_queue.size() > 0) tick();
    tick();
    $display("CONTEXT tails of case %s, carrier:kind%s, end %0d cycles before the strobe of dwell 1, planned %0d",
             loaded_case, ends, ending - $rtoi(config_sampled_ns / period), tail_offsets[trial]);
    if ($rtoi(config_sampled_ns / period) != last_edge) fail("bench error: the tails did not end as planned");
    tail_sent = 1;
  endtask

  task automatic context_tails();
    for (int t = 0; t < TailTrials; t++) begin
      core_reset(8);
      load_case("defaults");
      collect_writes(0);
      tail_words = final_value;
      tail_on = 1;
      tail_sent = 0;
      fork
        tail_feeder(t);
      join_none
      play_case();
      tail_on = 0;
      tick();
      if (!tail_sent) fail($sformatf("bench error: no tails in trial %0d of case %s", t, loaded_case));
    end
  endtask

  task automatic test_context_packet();
    int offsets [SwitchHops];
    int counts [4];
    int phase;
    int ctx;

    // plan and reference SRAMs, then all 64 contexts of carrier 0, clear of the core resets on both sides
    idle(4);
    queue_beat(4'd14, {8'd0, 8'd0, 16'h0100});
    for (int entry = 0; entry < 256; entry++) queue_beat(4'd15, 32'hc0c0c000);
    queue_beat(4'd14, {8'd0, 8'd0, 16'h0200});
    for (int word = 0; word < 256; word++) queue_beat(4'd15, rnd());
    for (ctx = 0; ctx < 64; ctx++) begin
      make_context(ctx);
      queue_beat(4'd14, {8'd0, 8'd16, 16'('h1400 + 16 * ctx)});
      for (int h = 0; h < 16; h++) queue_beat(4'd15, context_halves[ctx][h]);
    end
    send_queue();
    idle(PlanSettle);

    // with 5 clk_ref cycles between strobes the guard gaps leave no room for a symbol
    for (int spacing = 5; spacing <= 8; spacing++) begin
      ctx = rnd_range(0, 63);
      for (int e = 0; e <= SwitchHops; e++) begin
        ctx = (ctx + rnd_range(1, 63)) % 64;
        switch_plan[e] = {24'hc0c0c0, 2'(rnd_range(0, 2)), 6'(ctx)};
      end
      built_reset();
      counts = '{(spacing > 5) ? 1 : 0, 0, 0, 0};
      for (int k = 0; k <= SwitchHops; k++) build_dwell(k, counts);
      phase = rnd_range(0, 7);
      capture_clear(0);
      for (int j = 0; j < SwitchHops; j++) offsets[j] = 0;
      switch_trial(spacing, phase, offsets, 0);
      keep_reference();
      for (int t = 0; t < 3; t++) begin
        for (int j = 0; j < SwitchHops; j++) offsets[j] = (7 * t + 3 * j) % 21;
        switch_trial(spacing, phase, offsets, 1);
      end
    end
    capture_mode = 0;
    context_case();
    context_tails();
  endtask

  // A clean signal on one context a carrier, carried over eight dwells: every payload bit must be decided right.
  task automatic test_lms_track();
    string names [3];
    int errors_total;
    int mismatches_total;
    names = '{"QPSK", "8PSK", "16APSK"};
    load_case(case_name == "" ? "lms_track" : case_name);
    if (!have_bits) fail({"case ", loaded_case, " has no transmitted bits"});
    for (int c = 0; c < 4; c++) begin
      tally_mismatches[c] = 0;
      for (int m = 0; m < 3; m++) begin
        bit_errors[c][m] = 0;
        bit_count[c][m] = 0;
      end
    end
    tally_beats = 1;
    play_case();
    tally_beats = 0;
    errors_total = 0;
    mismatches_total = 0;
    for (int c = 0; c < 4; c++) begin
      for (int m = 0; m < 3; m++) begin
        $display("TRACK carrier %0d %s: %0d bit errors in %0d bits", c, names[m], bit_errors[c][m], bit_count[c][m]);
        errors_total += bit_errors[c][m];
      end
      $display("TRACK carrier %0d: %0d of %0d beats differ from the case", c, tally_mismatches[c], llr_total[c]);
      mismatches_total += tally_mismatches[c];
      if (bit_count[c][0] + bit_count[c][1] + bit_count[c][2] == 0) fail($sformatf("carrier %0d: no payload bit", c));
    end
    if (errors_total > 0) fail($sformatf("%0d bit errors", errors_total));
    if (mismatches_total > 0) fail($sformatf("%0d beats differ from the case", mismatches_total));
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
    unflag_mask = 0;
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
    pause_at = 0;
    stall_symbols = 0;
    stall_before_hop = 0;
    ref_reset_cycles = 0;
    collision_hooks = 0;
    registers_poisoned = 0;
    late_entries = 0;
    spanning_packets = 0;
    reannouncements = 0;
    poisoned_references = 0;
    empty_hops = 0;
    shadow_strobe_ns = -1.0e6;
    plan_timing_free = 0;
    idle_entry = 32'hc0c0c0c0;
    lossy_dwell = -1;
    loss_arm_dwell = -1;
    total_erasures = 0;
    gap_first_dwell = -1;
    gap_last_dwell = -1;
    header_loss_dwell = -1;
    exact_dwell = -1;
    probe_mode = 0;
    capture_mode = 0;
    tally_beats = 0;
    have_bits = 0;
    header_sampled_ns = -1.0e6;
    probe_expected_beats = 0;
    probe_dwell_index = 0;
    for (int i = 0; i < 8; i++) release_done[i] = 0;
    streaming_dwell = -1;
    switch_timing = 0;
    symbols_held = 0;
    feeder_on = 0;
    feed_ctx = -1;
    shadow_live_position = 0;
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
    case_root = "tests/cases/";
    void'($value$plusargs("cases=%s", case_root));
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
    default_case = case_name;
    default_rate_msps = rate_msps;
    default_watchdog_us = watchdog_us;
    watchdog_from_ns = 0.0;
    random_stalls_on = 0;
  endtask

  initial begin
    read_settings();
    init_state();
    fork
      forever #(period / 2.0) clk_core = ~clk_core;
      begin
        #(ref_offset_ns);
        forever #50.0 clk_ref = ~clk_ref;
      end
      begin
        while ($realtime - watchdog_from_ns < watchdog_us * 1000.0) #1000.0;
        fail($sformatf("watchdog after %0.0f us of test %s", watchdog_us, test_name));
        $finish;
      end
    join_none

    split_tests(test_name);
    if (test_list[0] == "reset_core") power_on_reset(8, 4);
    else power_on_reset(16, 4);

    for (int i = 0; i < test_list.size(); i++) begin
      if (i > 0) next_test();
      run_test(test_list[i]);
    end

    wait_all_out();
    idle(500);
    $display("beats checked %0d, received %0d %0d %0d %0d, hops %0d, %0d of them empty for PLAN_CTRL, %0.1f us simulated",
             beats_checked, beats_seen[0], beats_seen[1], beats_seen[2], beats_seen[3], hops_done, empty_hops,
             $realtime / 1000.0);
    if (errors == 0) $display("BENCH PASS");
    $finish;
  end

  // +test= takes a list of tests, separated by commas, each with an optional case after a colon
  function automatic void split_tests(string list);
    int start;
    start = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list.getc(i) == ",") begin
        test_list.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
  endfunction

  // between the tests of one run the core is reset, and every setting that a test changes goes back to its default
  task automatic next_test();
    random_stalls_on = 0;
    wait_all_out();
    wait_strobe_done();
    idle(500);
    ready_mode = ReadyAlways;
    ready_percent = 100;
    ready_period = 1;
    stall_active = 0;
    stall_release_ns = 0.0;
    closest_before = 1.0e9;
    closest_after = 1.0e9;
    unflag_every = 0;
    unflag_mask = 0;
    unflag_dwells = 0;
    unflagged_ends = 0;
    inject_reserved = 0;
    inject_orphans = 0;
    inject_percent = 0;
    random_idle = 0;
    phase_target = -1;
    for (int b = 0; b < 8; b++) phase_hits[b] = 0;
    measure_rate = 0;
    lowest_rate = 1.0e9;
    wait_before_hop = 0;
    tight_gaps = 0;
    abort_cycle = -1;
    stall_symbols = 0;
    stall_before_hop = 0;
    stall_gaps.delete();
    ref_reset_cycles = 0;
    collision_hooks = 0;
    registers_poisoned = 0;
    poisoned_contexts.delete();
    late_entries = 0;
    spanning_packets = 0;
    reannouncements = 0;
    poisoned_references = 0;
    lossy_dwell = -1;
    loss_arm_dwell = -1;
    total_erasures = 0;
    gap_first_dwell = -1;
    gap_last_dwell = -1;
    header_loss_dwell = -1;
    exact_dwell = -1;
    probe_mode = 0;
    capture_mode = 0;
    capture_clear(0);
    rate_msps = default_rate_msps;
    probe_expected_beats = 0;
    for (int i = 0; i < 8; i++) release_done[i] = 0;
    for (int c = 0; c < 4; c++)
      for (int x = 0; x < 64; x++) contaminated[c][x] = 0;
    core_reset(8);
  endtask

  task automatic run_test(string item);
    test_name = item;
    case_name = default_case;
    for (int i = 0; i < item.len(); i++)
      if (item.getc(i) == ":") begin
        test_name = item.substr(0, i - 1);
        case_name = item.substr(i + 1, item.len() - 1);
      end
    watchdog_us = default_watchdog_us;
    watchdog_from_ns = $realtime;
    $display("test %s, case %s, core period %0.3f ns, %0.2f Msym/s per carrier, seed %0d", test_name, case_name, period,
             rate_msps, seed);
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
      "plan_hold": test_plan_hold();
      "late_announce": test_late_announce();
      "plan_hold_reset": test_plan_hold_reset();
      "gap": test_gap();
      "plan_packet": test_plan_packet();
      "ref_packet": test_ref_packet();
      "long_loss": test_long_loss();
      "done_hop": test_done_hop();
      "context_packet": test_context_packet();
      "lms_track": test_lms_track();
      default: fail({"unknown test ", test_name});
    endcase
  endtask

endmodule
