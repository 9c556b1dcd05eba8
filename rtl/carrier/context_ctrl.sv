module context_ctrl #(
  parameter int FFE_TAPS = 6
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_enable,

  // hop messages
  input  logic                    hop_load,
  input  logic [5:0]              hop_ctx,
  input  logic [1:0]              hop_mod,
  input  logic                    hop_event,
  input  logic [26:0]             hop_settings,
  output logic                    hop_done,

  // configuration writes
  input  logic                    cfg_valid,
  input  logic [10:0]             cfg_addr,
  input  logic [31:0]             cfg_data,

  // dwell switch
  input  logic                    dwell_busy,
  output logic                    dwell_start,
  output logic [1:0]              dwell_mod,
  output logic                    dwell_switch,
  output logic [26:0]             dwell_settings,
  output logic                    switch_ready,
  output logic                    dwell_current,

  // live bank
  output logic [FFE_TAPS*24-1:0]  live_ffe,
  output logic [95:0]             live_dfe,
  output logic [15:0]             live_phase,
  output logic [23:0]             live_freq,
  input  logic [FFE_TAPS-1:0]     ffe_write,
  input  logic [FFE_TAPS*24-1:0]  ffe_data,
  input  logic [3:0]              dfe_write,
  input  logic [23:0]             dfe_data,
  input  logic                    phase_write,
  input  logic [15:0]             phase_data,
  input  logic                    freq_write,
  input  logic [23:0]             freq_data,

  // reference banks
  output logic                    ref_load,
  output logic [5:0]              ref_load_ctx,
  output logic                    ref_swap,
  input  logic                    ref_next_ready
);

  localparam logic [1:0] IdleMod = 2'd3;

  // configuration of context words, low half staged
  logic        context_write;
  logic        stage_write;
  logic        commit;
  logic [5:0]  commit_ctx;
  logic [2:0]  commit_index;
  logic [31:0] staged_low;
  logic [63:0] commit_data;
  logic        stage_clk;

  assign context_write = cfg_valid && cfg_addr[10];
  assign stage_write = context_write && !cfg_addr[0];
  assign commit = context_write && cfg_addr[0];
  assign commit_ctx = cfg_addr[9:4];
  assign commit_index = cfg_addr[3:1];
  assign commit_data = {cfg_data, staged_low};

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_write),
    .test_enable (test_enable),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_low <= 32'd0;
    end else begin
      staged_low <= cfg_data;
    end
  end

  // bank and announcement state
  logic [1:0] hop_pending;
  logic       next_valid;
  logic [5:0] next_ctx;
  logic [1:0] next_mod;
  logic       queue_valid [3];
  logic [5:0] queue_ctx [3];
  logic [1:0] queue_mod [3];
  logic       live_valid;
  logic [5:0] live_ctx;
  logic       idle_valid;
  logic [5:0] idle_ctx;
  logic       idle_loading;
  logic       writeback_active;
  logic [1:0] writeback_word;
  logic [2:0] prefetch_word;
  logic       fetch_valid_1;
  logic [1:0] fetch_word_1;
  logic       fetch_last;
  logic       ref_load_pending;

  logic tap_ready;
  logic hit_live;
  logic hit_idle;
  logic announce;
  logic enqueue;
  logic switch_now;
  logic same_ctx;
  logic exchange;
  logic prefetch_start;
  logic prefetch_issue;
  logic prefetch_cancel;
  logic prefetch_last;
  logic fill;
  logic writeback_go;
  logic writeback_last;

  assign tap_ready = (next_mod == IdleMod)
                     || (live_valid && (live_ctx == next_ctx))
                     || (idle_valid && !writeback_active && (idle_ctx == next_ctx));
  // A commit goes to each bank that holds its context, also to the idle bank while that bank is
  // being loaded, so a prefetch never starts again. In an exchange it goes to the bank that takes
  // the context, so the switch never waits for configuration writes.
  assign hit_live = commit && (exchange ? idle_valid && (idle_ctx == commit_ctx)
                                        : live_valid && (live_ctx == commit_ctx));
  assign hit_idle = commit && (exchange ? live_valid && (live_ctx == commit_ctx)
                                        : (idle_valid || idle_loading) && (idle_ctx == commit_ctx));

  // an announcement after a hop that is still waiting belongs to the dwell after it,
  // and a repeated one replaces it
  logic [1:0] queue_slot;

  assign announce = hop_load && (hop_pending == 2'd0) && !hop_event;
  assign enqueue = hop_load && !announce;
  assign queue_slot = hop_event ? hop_pending : hop_pending - 2'd1;

  assign switch_now = (hop_pending != 2'd0) && !dwell_busy && !dwell_start
                      && next_valid && tap_ready && ref_next_ready && !ref_load_pending
                      && !idle_loading && !writeback_active && !hop_load;
  assign same_ctx = (next_mod != IdleMod) && live_valid && (live_ctx == next_ctx);
  assign exchange = switch_now && !same_ctx;
  assign dwell_current = (hop_pending == 2'd0);
  assign switch_ready = next_valid && tap_ready && ref_next_ready && !ref_load_pending
                        && !idle_loading && !writeback_active && (hop_pending == 2'd0);

  assign prefetch_start = next_valid && !tap_ready && !idle_loading && !writeback_active
                          && !announce && !switch_now;
  assign prefetch_cancel = announce;
  assign prefetch_issue = idle_loading && (prefetch_word != 3'd4) && !commit && !prefetch_cancel;
  assign prefetch_last = fetch_last && !prefetch_cancel;

  // the idle bank takes each word straight from the SRAM outputs, a cycle before the prefetch
  // counts it, so a prefetch cancelled in that cycle leaves one word in a bank that is not valid,
  // and such a bank is never written back or used by a dwell with symbols
  assign fill = fetch_valid_1 && !prefetch_cancel;

  assign writeback_go = writeback_active && !commit;
  assign writeback_last = writeback_go && (writeback_word == 2'd3);

  // announcement and switch state
  logic switch_state_enable;
  logic switch_state_clk;

  assign switch_state_enable = hop_event || hop_load || switch_now || ref_load_pending
                               || dwell_start || hop_done || writeback_active;

  // The gates below are open in reset, so that their registers are also cleared on the
  // clock when a simulation starts with the reset already low.
  clock_gate u_switch_state_gate (
    .clk         (clk),
    .enable      (switch_state_enable || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (switch_state_clk)
  );

  always_ff @(posedge switch_state_clk or negedge rst_n) begin
    if (!rst_n) begin
      hop_pending <= 2'd0;
      next_valid <= 1'b0;
      next_ctx <= 6'd0;
      next_mod <= IdleMod;
      for (int e = 0; e < 3; e++) begin
        queue_valid[e] <= 1'b0;
        queue_ctx[e] <= 6'd0;
        queue_mod[e] <= IdleMod;
      end
      ref_load_pending <= 1'b0;
      dwell_start <= 1'b0;
      dwell_mod <= IdleMod;
      hop_done <= 1'b0;
    end else begin
      // hops waiting for their switch
      if (hop_event && !switch_now && (hop_pending != 2'd3)) begin
        hop_pending <= hop_pending + 2'd1;
      end else if (switch_now && !hop_event) begin
        hop_pending <= hop_pending - 2'd1;
      end

      // announcements
      ref_load_pending <= 1'b0;
      if (announce) begin
        next_valid <= 1'b1;
        next_ctx <= hop_ctx;
        next_mod <= hop_mod;
        ref_load_pending <= 1'b1;
      end else if (switch_now) begin
        next_valid <= queue_valid[0];
        next_ctx <= queue_ctx[0];
        next_mod <= queue_mod[0];
        ref_load_pending <= queue_valid[0];
      end
      if (enqueue && (queue_slot != 2'd3)) begin
        queue_valid[queue_slot] <= 1'b1;
        queue_ctx[queue_slot] <= hop_ctx;
        queue_mod[queue_slot] <= hop_mod;
      end else if (switch_now) begin
        for (int e = 0; e < 2; e++) begin
          queue_valid[e] <= queue_valid[e+1];
          queue_ctx[e] <= queue_ctx[e+1];
          queue_mod[e] <= queue_mod[e+1];
        end
        queue_valid[2] <= 1'b0;
      end

      // dwell switch
      dwell_start <= switch_now;
      if (switch_now) begin
        dwell_mod <= next_mod;
      end
      hop_done <= (switch_now && !(exchange && live_valid)) || writeback_last;
    end
  end

  // bank roles and prefetch
  logic bank_enable;
  logic bank_clk;

  // fetch_word_1 takes prefetch_word a cycle late, which needs no term of its own because
  // every branch that moves prefetch_word leaves idle_loading set for that cycle
  assign bank_enable = switch_now || writeback_active || prefetch_start || announce
                       || idle_loading || fetch_valid_1 || fetch_last;

  clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (bank_enable || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (bank_clk)
  );

  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      live_valid <= 1'b0;
      live_ctx <= 6'd0;
      idle_valid <= 1'b0;
      idle_ctx <= 6'd0;
      idle_loading <= 1'b0;
      writeback_active <= 1'b0;
      writeback_word <= 2'd0;
      prefetch_word <= 3'd0;
      fetch_valid_1 <= 1'b0;
      fetch_word_1 <= 2'd0;
      fetch_last <= 1'b0;
    end else begin
      // bank roles
      if (exchange) begin
        live_valid <= idle_valid;
        live_ctx <= idle_ctx;
        idle_valid <= live_valid;
        idle_ctx <= live_ctx;
        writeback_active <= live_valid;
        writeback_word <= 2'd0;
      end else if (writeback_go) begin
        writeback_word <= writeback_word + 2'd1;
        if (writeback_last) begin
          writeback_active <= 1'b0;
          idle_valid <= 1'b0;
        end
      end else if (prefetch_start) begin
        idle_ctx <= next_ctx;
        idle_valid <= 1'b0;
        idle_loading <= 1'b1;
        prefetch_word <= 3'd0;
      end else if (announce && !writeback_active) begin
        idle_valid <= 1'b0;
        idle_loading <= 1'b0;
      end else if (prefetch_last) begin
        idle_loading <= 1'b0;
        idle_valid <= 1'b1;
      end else if (prefetch_issue) begin
        prefetch_word <= prefetch_word + 3'd1;
      end

      // prefetch read pipeline
      fetch_valid_1 <= prefetch_issue;
      fetch_word_1 <= prefetch_word[1:0];
      fetch_last <= fill && (fetch_word_1 == 2'd3);
    end
  end

  // the carrier registers are taken at each hop_event and wait with the hop, so a
  // write after the hop never reaches a dwell whose switch is still deferred
  logic [26:0] settings_queue [3];
  logic        settings_push;
  logic [1:0]  settings_slot;

  assign settings_push = hop_event && (switch_now || (hop_pending != 2'd3));
  assign settings_slot = switch_now ? hop_pending - 2'd1 : hop_pending;

  for (genvar e = 0; e < 3; e++) begin : g_settings
    logic        entry_push;
    logic        entry_shift;
    logic        entry_clk;
    logic [26:0] entry;

    assign entry_push = settings_push && (settings_slot == 2'(e));
    assign entry_shift = switch_now && (e < 2);

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_push || entry_shift),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry <= 27'd0;
      end else if (entry_push) begin
        entry <= hop_settings;
      end else begin
        entry <= settings_queue[(e < 2) ? e + 1 : e];
      end
    end

    assign settings_queue[e] = entry;
  end

  assign dwell_switch = switch_now;
  assign dwell_settings = settings_queue[0];

  // context SRAMs: words 0 to 3 in the low one, 4 to 7 in the high one
  logic [63:0] low_rdata;
  logic [63:0] high_rdata;
  logic        low_enable;
  logic        low_write;
  logic [7:0]  low_addr;
  logic [63:0] low_wdata;
  logic        high_enable;
  logic        high_write;
  logic [7:0]  high_addr;
  logic [63:0] high_wdata;
  logic [63:0] writeback_low;
  logic [63:0] writeback_high;

  // A configuration commit goes first and a prefetch read or write-back waits a cycle, because
  // the configuration port has no back-pressure. The banks take the word at once, so a later
  // read or write-back carries it.
  always_comb begin
    low_enable = 1'b0;
    low_write = 1'b0;
    low_addr = {idle_ctx, prefetch_word[1:0]};
    low_wdata = writeback_low;
    high_enable = 1'b0;
    high_write = 1'b0;
    high_addr = {idle_ctx, prefetch_word[1:0]};
    high_wdata = writeback_high;
    if (commit) begin
      if (commit_index[2]) begin
        high_enable = 1'b1;
        high_write = 1'b1;
        high_addr = {commit_ctx, commit_index[1:0]};
        high_wdata = commit_data;
      end else begin
        low_enable = 1'b1;
        low_write = 1'b1;
        low_addr = {commit_ctx, commit_index[1:0]};
        low_wdata = commit_data;
      end
    end else if (writeback_go) begin
      low_enable = 1'b1;
      low_write = 1'b1;
      low_addr = {idle_ctx, writeback_word};
      high_enable = 1'b1;
      high_write = 1'b1;
      high_addr = {idle_ctx, writeback_word};
    end else if (prefetch_issue) begin
      low_enable = 1'b1;
      high_enable = 1'b1;
    end
  end

  sram_256x64 u_context_low (
    .clk    (clk),
    .enable (low_enable),
    .write  (low_write),
    .addr   (low_addr),
    .wdata  (low_wdata),
    .rdata  (low_rdata)
  );

  sram_256x64 u_context_high (
    .clk    (clk),
    .enable (high_enable),
    .write  (high_write),
    .addr   (high_addr),
    .wdata  (high_wdata),
    .rdata  (high_rdata)
  );

  // banks
  logic [FFE_TAPS*24-1:0] idle_ffe;
  logic [95:0]            idle_dfe;
  logic [15:0]            idle_phase;
  logic [23:0]            idle_freq;

  context_bank #(
    .FFE_TAPS (FFE_TAPS)
  ) u_live_bank (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .exchange     (exchange),
    .other_ffe    (idle_ffe),
    .other_dfe    (idle_dfe),
    .other_phase  (idle_phase),
    .other_freq   (idle_freq),
    .word_a_write (1'b0),
    .word_a_index (3'd0),
    .word_a_data  (64'd0),
    .word_b_write (1'b0),
    .word_b_index (3'd0),
    .word_b_data  (64'd0),
    .word_c_write (hit_live),
    .word_c_index (commit_index),
    .word_c_data  (commit_data),
    .ffe_write    (ffe_write),
    .ffe_data     (ffe_data),
    .dfe_write    (dfe_write),
    .dfe_data     (dfe_data),
    .phase_write  (phase_write),
    .phase_data   (phase_data),
    .freq_write   (freq_write),
    .freq_data    (freq_data),
    .ffe          (live_ffe),
    .dfe          (live_dfe),
    .phase        (live_phase),
    .freq         (live_freq)
  );

  context_bank #(
    .FFE_TAPS (FFE_TAPS)
  ) u_idle_bank (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .exchange     (exchange),
    .other_ffe    (live_ffe),
    .other_dfe    (live_dfe),
    .other_phase  (live_phase),
    .other_freq   (live_freq),
    .word_a_write (fill),
    .word_a_index ({1'b0, fetch_word_1}),
    .word_a_data  (low_rdata),
    .word_b_write (fill),
    .word_b_index ({1'b1, fetch_word_1}),
    .word_b_data  (high_rdata),
    .word_c_write (hit_idle),
    .word_c_index (commit_index),
    .word_c_data  (commit_data),
    .ffe_write    ('0),
    .ffe_data     ('0),
    .dfe_write    (4'd0),
    .dfe_data     (24'd0),
    .phase_write  (1'b0),
    .phase_data   (16'd0),
    .freq_write   (1'b0),
    .freq_data    (24'd0),
    .ffe          (idle_ffe),
    .dfe          (idle_dfe),
    .phase        (idle_phase),
    .freq         (idle_freq)
  );

  // write-back words, unused taps and reserved loop bits as zero
  logic [23:0] idle_taps [16];

  for (genvar t = 0; t < 16; t++) begin : g_idle_taps
    if (t < FFE_TAPS) begin : g_ffe
      assign idle_taps[t] = idle_ffe[24*t +: 24];
    end else if (t < 12) begin : g_unused
      assign idle_taps[t] = 24'd0;
    end else begin : g_dfe
      assign idle_taps[t] = idle_dfe[24*(t-12) +: 24];
    end
  end

  always_comb begin
    writeback_low = {16'd0, idle_taps[1], idle_taps[0]};
    writeback_high = {16'd0, idle_taps[9], idle_taps[8]};
    case (writeback_word)
      2'd0: begin
        writeback_low = {idle_phase, idle_taps[1], idle_taps[0]};
        writeback_high = {16'd0, idle_taps[9], idle_taps[8]};
      end
      2'd1: begin
        writeback_low = {idle_freq[15:0], idle_taps[3], idle_taps[2]};
        writeback_high = {16'd0, idle_taps[11], idle_taps[10]};
      end
      2'd2: begin
        writeback_low = {8'd0, idle_freq[23:16], idle_taps[5], idle_taps[4]};
        writeback_high = {16'd0, idle_taps[13], idle_taps[12]};
      end
      default: begin
        writeback_low = {16'd0, idle_taps[7], idle_taps[6]};
        writeback_high = {16'd0, idle_taps[15], idle_taps[14]};
      end
    endcase
  end

  // reference banks follow every switch
  assign ref_load = ref_load_pending;
  assign ref_load_ctx = next_ctx;
  assign ref_swap = switch_now;

endmodule
