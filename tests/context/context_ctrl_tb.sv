`timescale 1ns / 1ps

module context_ctrl_tb;
  import context_model_pkg::*;

  localparam int FfeTaps = 6;
  localparam int WriteStart = -22;
  localparam int FirstOffset = -4;
  localparam int LastOffset = 20;
  localparam int SwitchOffset = 24;
  localparam int DoneLimit = 64;
  localparam int Modes = 3;
  localparam int PrintLimit = 20;
  localparam int SwitchBound = 15;
  localparam int Streams = 7;
  localparam int StreamStarts = 5;
  localparam int StreamEnds = 13;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4 clk = ~clk;

  logic                   hop_load = 1'b0;
  logic [5:0]             hop_ctx = 6'd0;
  logic [1:0]             hop_mod = 2'd3;
  logic                   hop_event = 1'b0;
  logic                   hop_done;
  logic                   cfg_valid = 1'b0;
  logic [10:0]            cfg_addr = 11'd0;
  logic [31:0]            cfg_data = 32'd0;
  logic                   dwell_start;
  logic [1:0]             dwell_mod;
  logic                   dwell_switch;
  logic [26:0]            dwell_settings;
  logic                   switch_ready;
  logic                   dwell_current;
  logic [FfeTaps*24-1:0]  live_ffe;
  logic [95:0]            live_dfe;
  logic [15:0]            live_phase;
  logic [23:0]            live_freq;
  logic                   ref_load;
  logic [5:0]             ref_load_ctx;
  logic                   ref_swap;
  logic                   ref_next_ready;

  context_ctrl #(
    .FFE_TAPS (FfeTaps)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (1'b0),
    .hop_load       (hop_load),
    .hop_ctx        (hop_ctx),
    .hop_mod        (hop_mod),
    .hop_event      (hop_event),
    .hop_settings   (27'd0),
    .hop_done       (hop_done),
    .cfg_valid      (cfg_valid),
    .cfg_addr       (cfg_addr),
    .cfg_data       (cfg_data),
    .dwell_busy     (1'b0),
    .dwell_start    (dwell_start),
    .dwell_mod      (dwell_mod),
    .dwell_switch   (dwell_switch),
    .dwell_settings (dwell_settings),
    .switch_ready   (switch_ready),
    .dwell_current  (dwell_current),
    .live_ffe       (live_ffe),
    .live_dfe       (live_dfe),
    .live_phase     (live_phase),
    .live_freq      (live_freq),
    .ffe_write      ('0),
    .ffe_data       ('0),
    .dfe_write      (4'd0),
    .dfe_data       (24'd0),
    .phase_write    (1'b0),
    .phase_data     (16'd0),
    .freq_write     (1'b0),
    .freq_data      (24'd0),
    .ref_load       (ref_load),
    .ref_load_ctx   (ref_load_ctx),
    .ref_swap       (ref_swap),
    .ref_next_ready (ref_next_ready)
  );

  // reference banks: ready four cycles after each load, emptied by each swap
  int ref_wait;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_next_ready <= 1'b0;
      ref_wait <= 0;
    end else if (ref_load) begin
      ref_next_ready <= 1'b0;
      ref_wait <= 4;
    end else if (ref_swap) begin
      ref_next_ready <= 1'b0;
    end else if (ref_wait == 1) begin
      ref_next_ready <= 1'b1;
      ref_wait <= 0;
    end else if (ref_wait > 1) begin
      ref_wait <= ref_wait - 1;
    end
  end

  // context SRAM contents, word g of a context at 4 * ctx + g % 4 of SRAM g / 4
  function automatic logic [63:0] sram_word(int ctx, int word);
    if (word < 4) return dut.u_context_low.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[4 * ctx + word];
    return dut.u_context_high.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[4 * ctx + word - 4];
  endfunction

  function automatic logic [10:0] context_address(int ctx, int word, int half);
    return {1'b1, 6'(ctx), 3'(word), 1'(half)};
  endfunction

  context_memory model = new(FfeTaps);

  int errors = 0;
  int trial_errors = 0;

  function automatic void fail(string message);
    errors++;
    trial_errors++;
    if (errors <= PrintLimit) $error("CONTEXT ERROR %s", message);
  endfunction

  // cycle of the trial, counted from its hop_load
  int relative = 0;
  int target = 0;
  bit recording = 1'b0;
  int reads [$];
  int read_words [$];
  int valid_at = 0;
  int done_pulses = 0;
  int switch_pulses = 0;
  int done_at = 0;
  int switch_at = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (hop_done === 1'b1) begin
        if (done_pulses == 0) done_at = relative;
        done_pulses++;
      end
      if (dwell_switch === 1'b1) begin
        if (switch_pulses == 0) switch_at = relative;
        switch_pulses++;
      end
      if (recording) begin
        if ((dut.u_context_low.enable === 1'b1) && (dut.u_context_low.write === 1'b0)
            && (dut.u_context_low.addr[7:2] == 6'(target))) begin
          reads.push_back(relative);
          read_words.push_back(int'(dut.u_context_low.addr[1:0]));
        end
        if ((switch_ready === 1'b1) && (valid_at == 0)) valid_at = relative;
      end
    end
  end

  typedef struct {
    int          at;
    logic [10:0] address;
    logic [31:0] data;
  } write_t;

  function automatic string offset_label(int offset);
    if (offset < reads[0]) return "before the prefetch";
    for (int w = 0; w < 4; w++) begin
      if (offset == reads[w]) return $sformatf("at the read of word %0d", w);
    end
    if (offset < reads[3]) return "between reads";
    if (offset == reads[3] + 1) return "in the cycle after the last read";
    if (offset < valid_at) return "before the bank is valid";
    return "after the bank is valid";
  endfunction

  function automatic string signed_offset(int offset);
    return (offset < 0) ? $sformatf("%0d", offset) : $sformatf("+%0d", offset);
  endfunction

  // new contents of the announced context, and the writes of the dwell
  logic [63:0] fresh [8];
  write_t writes [$];
  int switch_cycles = 0;

  task automatic plan_context(input int next);
    writes.delete();
    for (int g = 0; g < 8; g++) begin
      fresh[g] = {$urandom, $urandom};
      writes.push_back('{WriteStart + 2 * g, context_address(next, g, 0), fresh[g][31:0]});
      writes.push_back('{WriteStart + 2 * g + 1, context_address(next, g, 1), fresh[g][63:32]});
    end
  endtask

  // one dwell: the planned writes around hop_load and hop_event, then the new live bank and the SRAM
  // words of both contexts. hop_done is held to SwitchBound cycles after hop_event in every dwell after
  // the first whose commits are at least two cycles apart.
  task automatic run_dwell(input int previous, input int next, input string name);
    int commits [$];
    int last_write;
    int cycle;
    bit bounded;

    target = next;
    trial_errors = 0;
    last_write = SwitchOffset;
    foreach (writes[i]) begin
      if (writes[i].at > last_write) last_write = writes[i].at;
      if (writes[i].address[10] && writes[i].address[0]) commits.push_back(writes[i].at);
    end
    commits.sort();
    bounded = (previous >= 0);
    for (int i = 1; i < commits.size(); i++) begin
      if (commits[i] - commits[i - 1] < 2) bounded = 1'b0;
    end

    done_pulses = 0;
    switch_pulses = 0;
    cycle = WriteStart;
    while ((cycle <= last_write) || ((done_pulses == 0) && (cycle <= last_write + DoneLimit))) begin
      @(negedge clk);
      relative = cycle;
      hop_load = (cycle == 0);
      hop_ctx = 6'(next);
      hop_mod = 2'($urandom_range(2));
      hop_event = (cycle == SwitchOffset);
      cfg_valid = 1'b0;
      foreach (writes[i]) begin
        if (writes[i].at == cycle) begin
          cfg_valid = 1'b1;
          cfg_addr = writes[i].address;
          cfg_data = writes[i].data;
          model.write(writes[i].address, writes[i].data);
        end
      end
      cycle++;
    end
    repeat (2) begin
      @(negedge clk);
      relative = cycle;
      hop_load = 1'b0;
      hop_event = 1'b0;
      cfg_valid = 1'b0;
      cycle++;
    end

    switch_cycles = (done_pulses != 0) ? done_at - SwitchOffset : -1;
    if (((done_pulses != 0) && (done_at <= SwitchOffset))
        || ((switch_pulses != 0) && (switch_at <= SwitchOffset))) begin
      fail($sformatf("%s: switch or hop_done before hop_event", name));
    end
    if (done_pulses == 0) begin
      fail($sformatf("%s: no hop_done within %0d cycles of hop_event", name, last_write + DoneLimit - SwitchOffset));
    end else if (bounded && (switch_cycles > SwitchBound)) begin
      fail($sformatf("%s: hop_done %0d cycles after hop_event, bound %0d", name, switch_cycles, SwitchBound));
    end
    if (done_pulses > 1) fail($sformatf("%s: %0d hop_done pulses for one hop_event", name, done_pulses));
    if (switch_pulses != 1) fail($sformatf("%s: %0d switches for one hop_event", name, switch_pulses));

    // live bank against the context
    for (int t = 0; t < FfeTaps; t++) begin
      if (live_ffe[24 * t +: 24] !== model.tap(next, t)) begin
        fail($sformatf("%s: live FFE tap %0d is %h, context %0d holds %h", name, t, live_ffe[24 * t +: 24], next,
                       model.tap(next, t)));
      end
    end
    for (int d = 0; d < 4; d++) begin
      if (live_dfe[24 * d +: 24] !== model.tap(next, 12 + d)) begin
        fail($sformatf("%s: live DFE tap %0d is %h, context %0d holds %h", name, d + 1, live_dfe[24 * d +: 24], next,
                       model.tap(next, 12 + d)));
      end
    end
    if (live_phase !== model.phase(next)) begin
      fail($sformatf("%s: live phase is %h, context %0d holds %h", name, live_phase, next, model.phase(next)));
    end
    if (live_freq !== model.frequency(next)) begin
      fail($sformatf("%s: live frequency is %h, context %0d holds %h", name, live_freq, next, model.frequency(next)));
    end

    // SRAM words of the new context as written, and of the old one as written back
    for (int g = 0; g < 8; g++) begin
      if (sram_word(next, g) !== model.words[next][g]) begin
        fail($sformatf("%s: SRAM word %0d of context %0d is %h, written %h", name, g, next, sram_word(next, g),
                       model.words[next][g]));
      end
      if ((previous >= 0) && (sram_word(previous, g) !== model.written_back(previous, g))) begin
        fail($sformatf("%s: SRAM word %0d of context %0d after write-back is %h, expected %h", name, g, previous,
                       sram_word(previous, g), model.written_back(previous, g)));
      end
    end
  endtask

  // the target's words, then commits of the offset and mode
  task automatic run_trial(input int previous, input int next, input bit sweep, input int offset,
                           input int word, input int mode, input string name);
    plan_context(next);
    if (sweep) begin
      writes.push_back('{offset - 1, context_address(next, word, 0), $urandom});
      writes.push_back('{offset, context_address(next, word, 1), $urandom});
      if (mode == 1) writes.push_back('{offset + 1, context_address(next, word, 1), $urandom});
      if (mode == 2) writes.push_back('{offset + 1, context_address(next, (word + 5) % 8, 1), $urandom});
    end
    run_dwell(previous, next, name);
  endtask

  // stream kinds, by target and pattern
  localparam int StreamOwn = 0;
  localparam int StreamNew = 1;
  localparam int StreamLive = 2;
  localparam int StreamOther = 3;
  localparam int StreamHigh = 4;
  localparam int StreamEveryNext = 5;
  localparam int StreamEveryLive = 6;

  string stream_names [Streams] = '{"announced context, own words", "announced context, new words",
                                    "live context", "third context", "announced context, high halves alone",
                                    "announced context, every cycle", "live context, every cycle"};
  int stream_starts [StreamStarts] = '{-4, -2, 0, 2, 12};
  int stream_ends [StreamEnds] = '{-4, -2, 0, 2, 4, 6, 8, 10, 12, 14, 16, 18, 80};

  // commits from first to last, the word counting up from the given one. The live context's words
  // carry zero where the write-back writes zero, so that its SRAM words do not depend on whether a
  // commit falls before or after the write-back of that word.
  task automatic run_stream(input int previous, input int next, input int third, input int kind, input int first,
                            input int last, input int word, input string name, output bit touched [8]);
    int ctx;
    int step;
    int g;
    logic [63:0] value;

    plan_context(next);
    ctx = (kind == StreamLive || kind == StreamEveryLive) ? previous : ((kind == StreamOther) ? third : next);
    step = (kind >= StreamEveryNext) ? 1 : 2;
    for (int k = 0; k < 8; k++) touched[k] = 1'b0;
    if (kind >= StreamHigh) begin
      value = (kind == StreamEveryLive) ? 64'd0 : {$urandom, $urandom};
      writes.push_back('{first - 1, context_address(ctx, word, 0), value[31:0]});
    end
    g = word;
    for (int at = first; at <= last; at += step) begin
      value = (kind == StreamOwn) ? fresh[g] : {$urandom, $urandom};
      if (kind == StreamLive || kind == StreamEveryLive) value = model.used_bits(g, value);
      if (kind < StreamHigh) writes.push_back('{at - 1, context_address(ctx, g, 0), value[31:0]});
      writes.push_back('{at, context_address(ctx, g, 1), value[63:32]});
      touched[g] = 1'b1;
      g = (g + 1) % 8;
    end
    run_dwell(previous, next, name);
  endtask

  int covered [string];
  int offset_trials;
  int offset_errors;
  int trials = 0;
  int live_context;
  int next_context;
  string label;
  bit in_order;
  string name;
  int quiet_cycles;
  int worst_cycles = 0;
  string worst_name = "";
  int stream_trials;
  int stream_errors;
  int fewest;
  int most;
  int missing;
  int third_context;
  bit touched [8];
  string required [7] = '{"before the prefetch", "at the read of word 0", "at the read of word 1",
                          "at the read of word 2", "at the read of word 3", "in the cycle after the last read",
                          "after the bank is valid"};

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // first dwell, no write-back behind it
    run_trial(-1, 0, 1'b0, 0, 0, 0, "first dwell");
    live_context = 0;

    // prefetch timing without commits
    recording = 1'b1;
    run_trial(live_context, 1, 1'b0, 0, 0, 0, "calibration");
    recording = 1'b0;
    live_context = 1;
    trials = 2;
    in_order = (reads.size() == 4);
    foreach (read_words[i]) begin
      if (read_words[i] != i) in_order = 1'b0;
    end
    if (!in_order) begin
      fail($sformatf("calibration: %0d prefetch reads of context 1, expected words 0 to 3 once each", reads.size()));
      $fatal(1, "CONTEXT FAIL, no prefetch to sweep against");
    end
    if (valid_at <= reads[3]) fail("calibration: switch_ready before the last prefetch read");
    quiet_cycles = switch_cycles;
    $display("CONTEXT prefetch reads at hop_load +%0d +%0d +%0d +%0d, bank valid at +%0d", reads[0], reads[1],
             reads[2], reads[3], valid_at);
    if (quiet_cycles >= 0) begin
      $display("CONTEXT hop_done %0d cycles after hop_event without commits, bound %0d", quiet_cycles, SwitchBound);
    end

    // commits swept across the prefetch
    for (int offset = FirstOffset; offset <= LastOffset; offset++) begin
      label = offset_label(offset);
      offset_trials = 0;
      offset_errors = errors;
      for (int word = 0; word < 8; word++) begin
        for (int mode = 0; mode < Modes; mode++) begin
          next_context = (live_context % 63) + 1;
          name = $sformatf("offset %0d (%s) word %0d mode %0d", offset, label, word, mode);
          run_trial(live_context, next_context, 1'b1, offset, word, mode, name);
          live_context = next_context;
          offset_trials++;
          trials++;
        end
      end
      if (covered.exists(label)) covered[label] += offset_trials;
      else covered[label] = offset_trials;
      $display("CONTEXT offset %0d %s: %0d trials, %0d errors", offset, label, offset_trials, errors - offset_errors);
    end

    // streams of commits from around hop_load to around or well after hop_event
    for (int kind = 0; kind < Streams; kind++) begin
      stream_trials = 0;
      stream_errors = errors;
      fewest = DoneLimit;
      most = 0;
      missing = 0;
      for (int start = 0; start < StreamStarts; start++) begin
        for (int stop = 0; stop < StreamEnds; stop++) begin
          for (int phase = 0; phase < 2; phase++) begin
            for (int word = 0; word < 8; word++) begin
              next_context = (live_context % 63) + 1;
              third_context = (next_context % 63) + 1;
              name = $sformatf("stream to the %s, commits from hop_load %s to hop_event %s, first word %0d",
                               stream_names[kind], signed_offset(stream_starts[start] + phase),
                               signed_offset(stream_ends[stop] + phase), word);
              run_stream(live_context, next_context, third_context, kind, stream_starts[start] + phase,
                         SwitchOffset + stream_ends[stop] + phase, word, name, touched);
              if (kind == StreamOther) begin
                for (int g = 0; g < 8; g++) begin
                  if (touched[g] && (sram_word(third_context, g) !== model.words[third_context][g])) begin
                    fail($sformatf("%s: SRAM word %0d of context %0d is %h, written %h", name, g, third_context,
                                   sram_word(third_context, g), model.words[third_context][g]));
                  end
                end
              end
              if (switch_cycles < 0) missing++;
              if ((switch_cycles >= 0) && (switch_cycles < fewest)) fewest = switch_cycles;
              if (switch_cycles > most) most = switch_cycles;
              if ((kind < StreamEveryNext) && (switch_cycles > worst_cycles)) begin
                worst_cycles = switch_cycles;
                worst_name = name;
              end
              live_context = next_context;
              stream_trials++;
              trials++;
            end
          end
        end
      end
      if (missing == stream_trials) begin
        $display("CONTEXT stream to the %s: %0d trials, %0d errors, no hop_done", stream_names[kind], stream_trials,
                 errors - stream_errors);
      end else begin
        $display("CONTEXT stream to the %s: %0d trials, %0d errors, hop_done %0d to %0d cycles after hop_event%s",
                 stream_names[kind], stream_trials, errors - stream_errors, fewest, most,
                 (missing != 0) ? $sformatf(", none in %0d trials", missing) : "");
      end
    end
    $display("CONTEXT worst hop_done with commits every other cycle %0d cycles after hop_event, bound %0d (%s)",
             worst_cycles, SwitchBound, worst_name);

    // the last context written back
    run_trial(live_context, 0, 1'b0, 0, 0, 0, "last write-back");
    trials++;

    foreach (required[i]) begin
      if (!covered.exists(required[i])) fail($sformatf("the sweep has no commit %s", required[i]));
    end

    if (errors != 0) begin
      $error("CONTEXT FAIL %0d errors in %0d trials", errors, trials);
    end else begin
      $display("CONTEXT PASS %0d trials, offsets %0d to %0d", trials, FirstOffset, LastOffset);
    end
    $finish;
  end

endmodule
