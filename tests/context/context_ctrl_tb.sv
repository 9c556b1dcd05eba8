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

  always @(posedge clk) begin
    if (rst_n) begin
      if (hop_done === 1'b1) done_pulses++;
      if (dwell_switch === 1'b1) switch_pulses++;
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

  // one dwell: the target's eight words, hop_load, the commits of the offset and mode, hop_event,
  // then the new live bank and the SRAM words of both contexts
  task automatic run_trial(input int previous, input int next, input bit sweep, input int offset,
                           input int word, input int mode, input string name);
    write_t writes [$];
    int done_wait;

    target = next;
    trial_errors = 0;
    for (int g = 0; g < 8; g++) begin
      writes.push_back('{WriteStart + 2 * g, context_address(next, g, 0), $urandom});
      writes.push_back('{WriteStart + 2 * g + 1, context_address(next, g, 1), $urandom});
    end
    if (sweep) begin
      writes.push_back('{offset - 1, context_address(next, word, 0), $urandom});
      writes.push_back('{offset, context_address(next, word, 1), $urandom});
      if (mode == 1) writes.push_back('{offset + 1, context_address(next, word, 1), $urandom});
      if (mode == 2) writes.push_back('{offset + 1, context_address(next, (word + 5) % 8, 1), $urandom});
    end

    done_pulses = 0;
    switch_pulses = 0;
    for (int cycle = WriteStart; cycle <= SwitchOffset; cycle++) begin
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
    end
    if ((done_pulses != 0) || (switch_pulses != 0)) fail($sformatf("%s: switch or hop_done before hop_event", name));

    @(negedge clk);
    hop_event = 1'b0;
    hop_load = 1'b0;
    cfg_valid = 1'b0;
    done_wait = 0;
    while ((done_pulses == 0) && (done_wait < DoneLimit)) begin
      @(negedge clk);
      done_wait++;
    end
    if (done_pulses == 0) begin
      fail($sformatf("%s: no hop_done within %0d cycles of hop_event", name, DoneLimit));
    end
    repeat (2) @(negedge clk);
    if (done_pulses != 1) fail($sformatf("%s: %0d hop_done pulses for one hop_event", name, done_pulses));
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

  int covered [string];
  int offset_trials;
  int offset_errors;
  int trials = 0;
  int live_context;
  int next_context;
  string label;
  bit in_order;
  string name;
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
    $display("CONTEXT prefetch reads at hop_load +%0d +%0d +%0d +%0d, bank valid at +%0d", reads[0], reads[1],
             reads[2], reads[3], valid_at);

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
