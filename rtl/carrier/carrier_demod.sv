module carrier_demod #(
  parameter int FFE_TAPS = 6
) (
  input  logic        clk_core,
  input  logic        rst_core_n,

  input  logic        smp_valid,
  input  logic [31:0] smp_data,
  input  logic        smp_last,
  input  logic [1:0]  smp_dwell,

  input  logic        cfg_valid,
  input  logic [10:0] cfg_addr,
  input  logic [31:0] cfg_data,

  input  logic        hop_load,
  input  logic [5:0]  hop_ctx,
  input  logic [1:0]  hop_mod,
  input  logic        hop_event,
  output logic        hop_done,

  output logic        ref_req,
  output logic [7:0]  ref_addr,
  input  logic        ref_valid,
  input  logic [31:0] ref_data,

  output logic        llr_valid,
  output logic [39:0] llr_data,
  output logic        llr_first,
  output logic        llr_last,
  input  logic        llr_ready,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

  localparam int Lanes = (FFE_TAPS + 4) / 5;

  logic clk;
  logic rst_n;
  logic test_enable;

  assign clk = clk_core;
  assign test_enable = scan_en;

  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_pin_n (rst_core_n),
    .scan_mode (scan_mode),
    .rst_n     (rst_n)
  );

  // chains are stitched after placement
  logic unused_scan;

  assign unused_scan = ^scan_in;
  assign scan_out = 2'b00;

  // port registers
  logic        smp_valid_q;
  logic [31:0] smp_data_q;
  logic        smp_last_q;
  logic [1:0]  smp_dwell_q;
  logic        cfg_valid_q;
  logic [10:0] cfg_addr_q;
  logic [31:0] cfg_data_q;
  logic        hop_load_q;
  logic [5:0]  hop_ctx_q;
  logic [1:0]  hop_mod_q;
  logic        hop_event_q;
  logic        smp_clk;
  logic        cfg_clk;
  logic        hop_clk;

  clock_gate u_smp_gate (
    .clk         (clk),
    .enable      (smp_valid),
    .test_enable (test_enable),
    .gated_clk   (smp_clk)
  );

  clock_gate u_cfg_gate (
    .clk         (clk),
    .enable      (cfg_valid),
    .test_enable (test_enable),
    .gated_clk   (cfg_clk)
  );

  clock_gate u_hop_gate (
    .clk         (clk),
    .enable      (hop_load),
    .test_enable (test_enable),
    .gated_clk   (hop_clk)
  );

  always_ff @(posedge smp_clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_data_q <= 32'd0;
      smp_last_q <= 1'b0;
      smp_dwell_q <= 2'd0;
    end else begin
      smp_data_q <= smp_data;
      smp_last_q <= smp_last;
      smp_dwell_q <= smp_dwell;
    end
  end

  always_ff @(posedge cfg_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_addr_q <= 11'd0;
      cfg_data_q <= 32'd0;
    end else begin
      cfg_addr_q <= cfg_addr;
      cfg_data_q <= cfg_data;
    end
  end

  always_ff @(posedge hop_clk or negedge rst_n) begin
    if (!rst_n) begin
      hop_ctx_q <= 6'd0;
      hop_mod_q <= 2'd0;
    end else begin
      hop_ctx_q <= hop_ctx;
      hop_mod_q <= hop_mod;
    end
  end

  logic hop_done_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_valid_q <= 1'b0;
      cfg_valid_q <= 1'b0;
      hop_load_q <= 1'b0;
      hop_event_q <= 1'b0;
      hop_done <= 1'b0;
    end else begin
      smp_valid_q <= smp_valid;
      cfg_valid_q <= cfg_valid;
      hop_load_q <= hop_load;
      hop_event_q <= hop_event;
      hop_done <= hop_done_next;
    end
  end

  // carrier registers
  logic [6:0] reg_hdr_len;
  logic [3:0] reg_mu_ffe;
  logic [3:0] reg_mu_dfe;
  logic [3:0] reg_kp;
  logic [3:0] reg_ki;
  logic [3:0] reg_llr_shift;

  carrier_regs u_regs (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .cfg_valid   (cfg_valid_q),
    .cfg_addr    (cfg_addr_q),
    .cfg_data    (cfg_data_q),
    .hdr_len     (reg_hdr_len),
    .mu_ffe      (reg_mu_ffe),
    .mu_dfe      (reg_mu_dfe),
    .kp          (reg_kp),
    .ki          (reg_ki),
    .llr_shift   (reg_llr_shift)
  );

  logic [26:0] reg_settings;

  assign reg_settings = {reg_hdr_len, reg_mu_dfe, reg_mu_ffe, reg_ki, reg_kp, reg_llr_shift};

  // context memory and banks
  logic                   dwell_busy;
  logic                   dwell_start;
  logic [1:0]             dwell_mod;
  logic                   dwell_switch;
  logic [26:0]            dwell_settings;
  logic                   switch_ready;
  logic                   dwell_current;
  logic [FFE_TAPS*24-1:0] live_ffe;
  logic [95:0]            live_dfe;
  logic [15:0]            live_phase;
  logic [23:0]            live_freq;
  logic [FFE_TAPS-1:0]    ffe_write;
  logic [FFE_TAPS*24-1:0] ffe_data;
  logic [3:0]             dfe_write;
  logic [23:0]            dfe_data;
  logic                   phase_write;
  logic [15:0]            phase_data;
  logic                   freq_write;
  logic [23:0]            freq_data;
  logic                   ref_load;
  logic [5:0]             ref_load_ctx;
  logic                   ref_swap;
  logic                   ref_next_ready;
  logic [127:0]           live_refs;

  context_ctrl #(
    .FFE_TAPS (FFE_TAPS)
  ) u_context (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (test_enable),
    .hop_load       (hop_load_q),
    .hop_ctx        (hop_ctx_q),
    .hop_mod        (hop_mod_q),
    .hop_event      (hop_event_q),
    .hop_settings   (reg_settings),
    .hop_done       (hop_done_next),
    .cfg_valid      (cfg_valid_q),
    .cfg_addr       (cfg_addr_q),
    .cfg_data       (cfg_data_q),
    .dwell_busy     (dwell_busy),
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
    .ffe_write      (ffe_write),
    .ffe_data       (ffe_data),
    .dfe_write      (dfe_write),
    .dfe_data       (dfe_data),
    .phase_write    (phase_write),
    .phase_data     (phase_data),
    .freq_write     (freq_write),
    .freq_data      (freq_data),
    .ref_load       (ref_load),
    .ref_load_ctx   (ref_load_ctx),
    .ref_swap       (ref_swap),
    .ref_next_ready (ref_next_ready)
  );

  ref_client u_refs (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .load        (ref_load),
    .load_ctx    (ref_load_ctx),
    .swap        (ref_swap),
    .next_ready  (ref_next_ready),
    .live_refs   (live_refs),
    .ref_req     (ref_req),
    .ref_addr    (ref_addr),
    .ref_valid   (ref_valid),
    .ref_data    (ref_data)
  );

  // sample buffer
  logic        fetch_start;
  logic        fetch_active;
  logic [6:0]  hdr_len;
  logic        item_valid;
  logic [31:0] item_data;
  logic        item_beyond;
  logic        item_erased;
  logic        item_pop;
  logic        dwell_empty;
  logic        dwell_cut;

  smp_buffer #(
    .FFE_TAPS      (FFE_TAPS)
  ) u_buffer (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .smp_valid     (smp_valid_q),
    .smp_data      (smp_data_q),
    .smp_last      (smp_last_q),
    .smp_dwell     (smp_dwell_q),
    .hop_event     (hop_event_q),
    .hop_load      (hop_load_q),
    .hop_mod       (hop_mod_q),
    .dwell_current (dwell_current),
    .dwell_empty   (dwell_empty),
    .dwell_cut     (dwell_cut),
    .fetch_start   (fetch_start),
    .hdr_len       (hdr_len),
    .fetch_active  (fetch_active),
    .item_valid    (item_valid),
    .item_data     (item_data),
    .item_beyond   (item_beyond),
    .item_erased   (item_erased),
    .item_pop      (item_pop)
  );

  // symbol slots
  logic [1:0] live_mod;
  logic [3:0] mu_ffe;
  logic [3:0] mu_dfe;
  logic [3:0] kp;
  logic [3:0] ki;
  logic [3:0] llr_shift;
  logic       window_clear;
  logic       window_shift;
  logic       window_take;
  logic       preload_take;
  logic       sym_space;
  logic       slot_active;
  logic [4:0] phase_onehot;
  logic [6:0] replay_length;
  logic       adjust_multiply;
  logic       adjust_phase;
  logic       adjust_lookup;
  logic [2:0] ahead_index;
  logic [3:0] replay_first;
  logic       recur_valid;
  logic       recur_erased;
  logic       recur_header;
  logic [1:0] recur_ref;
  logic       behind_ffe_update;
  logic       behind_dfe_update;
  logic [2:0] behind_index;
  logic       behind_payload;
  logic       behind_erased;
  logic       behind_first;
  logic       behind_last;

  symbol_sequencer #(
    .FFE_TAPS (FFE_TAPS)
  ) u_sequencer (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_enable       (test_enable),
    .dwell_start       (dwell_start),
    .dwell_mod         (dwell_mod),
    .dwell_cut         (dwell_cut),
    .dwell_switch      (dwell_switch),
    .dwell_settings    (dwell_settings),
    .dwell_busy        (dwell_busy),
    .live_mod          (live_mod),
    .hdr_len           (hdr_len),
    .mu_ffe            (mu_ffe),
    .mu_dfe            (mu_dfe),
    .kp                (kp),
    .ki                (ki),
    .llr_shift         (llr_shift),
    .fetch_start       (fetch_start),
    .fetch_active      (fetch_active),
    .item_valid        (item_valid),
    .item_beyond       (item_beyond),
    .item_erased       (item_erased),
    .item_pop          (item_pop),
    .window_clear      (window_clear),
    .window_shift      (window_shift),
    .window_take       (window_take),
    .preload_take      (preload_take),
    .live_refs         (live_refs),
    .sym_space         (sym_space),
    .slot_active       (slot_active),
    .phase_onehot      (phase_onehot),
    .replay_length     (replay_length),
    .adjust_multiply   (adjust_multiply),
    .adjust_phase      (adjust_phase),
    .adjust_lookup     (adjust_lookup),
    .ahead_index       (ahead_index),
    .replay_first      (replay_first),
    .recur_valid       (recur_valid),
    .recur_erased      (recur_erased),
    .recur_header      (recur_header),
    .recur_ref         (recur_ref),
    .behind_ffe_update (behind_ffe_update),
    .behind_dfe_update (behind_dfe_update),
    .behind_index      (behind_index),
    .behind_payload    (behind_payload),
    .behind_erased     (behind_erased),
    .behind_first      (behind_first),
    .behind_last       (behind_last)
  );

  // feedforward equalizer and its update lanes
  logic [Lanes*24-1:0] ffe_lane_tap;
  logic [Lanes*16-1:0] ffe_lane_sample;
  logic [1:0]          ffe_lane_sign;
  logic                ffe_lane_update;
  logic [Lanes*24-1:0] ffe_lane_tap_new;
  logic [1:0]          ffe_sign;
  logic [23:0]         y;

  ffe #(
    .FFE_TAPS (FFE_TAPS)
  ) u_ffe (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .slot_active   (slot_active),
    .phase_onehot  (phase_onehot),
    .window_clear  (window_clear),
    .window_shift  (window_shift),
    .window_take   (window_take),
    .preload_take  (preload_take),
    .item_data     (item_data),
    .replay_first  (replay_first),
    .behind_update (behind_ffe_update),
    .error_sign    (ffe_sign),
    .taps          (live_ffe),
    .lane_tap      (ffe_lane_tap),
    .lane_sample   (ffe_lane_sample),
    .lane_sign     (ffe_lane_sign),
    .lane_update   (ffe_lane_update),
    .lane_tap_new  (ffe_lane_tap_new),
    .tap_write     (ffe_write),
    .tap_data      (ffe_data),
    .y             (y)
  );

  // decision feedback
  logic [19:0] decision;
  logic [23:0] dfe_lane_tap;
  logic [19:0] dfe_lane_decision;
  logic        dfe_lane_update;
  logic [23:0] dfe_lane_tap_new;
  logic [23:0] feedback;

  dfe u_dfe (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .slot_active   (slot_active),
    .phase_onehot  (phase_onehot),
    .decision      (decision),
    .ahead_index   (ahead_index),
    .behind_update (behind_dfe_update),
    .behind_index  (behind_index),
    .taps          (live_dfe),
    .lane_tap      (dfe_lane_tap),
    .lane_decision (dfe_lane_decision),
    .lane_update   (dfe_lane_update),
    .lane_tap_new  (dfe_lane_tap_new),
    .tap_write     (dfe_write),
    .tap_data      (dfe_data),
    .feedback      (feedback)
  );

  // carrier loop
  logic [17:0] phasor;
  logic [23:0] z;
  logic [23:0] q;
  logic [25:0] error;
  logic [11:0] phase_error;

  derotator u_derotator (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .rotate       (phase_onehot[0]),
    .y            (y),
    .phasor       (phasor),
    .z            (z)
  );

  slicer u_slicer (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .slice        (phase_onehot[1]),
    .error_load   (phase_onehot[2]),
    .modulation   (live_mod),
    .header       (recur_header),
    .reference    (recur_ref),
    .z            (z),
    .feedback     (feedback),
    .q            (q),
    .decision     (decision),
    .error        (error)
  );

  phase_detector u_phase_detector (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .detect        (phase_onehot[2]),
    .symbol_valid  (recur_valid),
    .symbol_erased (recur_erased),
    .q             (q),
    .decision      (decision),
    .phase_error   (phase_error)
  );

  loop_filter u_loop_filter (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (test_enable),
    .update          (phase_onehot[3]),
    .symbol_valid    (recur_valid),
    .phase_error     (phase_error),
    .kp              (kp),
    .ki              (ki),
    .phase           (live_phase),
    .freq            (live_freq),
    .phase_write     (phase_write),
    .phase_data      (phase_data),
    .freq_write      (freq_write),
    .freq_data       (freq_data),
    .replay_length   (replay_length),
    .adjust_multiply (adjust_multiply),
    .adjust_phase    (adjust_phase)
  );

  nco u_nco (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .step          (phase_onehot[4]),
    .adjust_lookup (adjust_lookup),
    .angle         (live_phase[15:8]),
    .phasor        (phasor)
  );

  // tap adaptation
  lms #(
    .FFE_TAPS (FFE_TAPS)
  ) u_lms (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .dfe_sign_load (phase_onehot[2]),
    .ffe_sign_load (phase_onehot[3]),
    .mu_ffe        (mu_ffe),
    .mu_dfe        (mu_dfe),
    .error         (error),
    .phasor        (phasor),
    .ffe_sign      (ffe_sign),
    .ffe_tap       (ffe_lane_tap),
    .ffe_sample    (ffe_lane_sample),
    .ffe_lane_sign (ffe_lane_sign),
    .ffe_update    (ffe_lane_update),
    .ffe_tap_new   (ffe_lane_tap_new),
    .dfe_tap       (dfe_lane_tap),
    .dfe_decision  (dfe_lane_decision),
    .dfe_update    (dfe_lane_update),
    .dfe_tap_new   (dfe_lane_tap_new)
  );

  // demapper and output
  logic        sym_valid;
  logic [19:0] sym_llr;
  logic        sym_first;
  logic        sym_last;

  demapper u_demapper (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (test_enable),
    .slot_active    (slot_active),
    .phase_onehot   (phase_onehot),
    .modulation     (live_mod),
    .llr_shift      (llr_shift),
    .q              (q),
    .symbol_payload (behind_payload),
    .symbol_erased  (behind_erased),
    .symbol_first   (behind_first),
    .symbol_last    (behind_last),
    .sym_valid      (sym_valid),
    .sym_llr        (sym_llr),
    .sym_first      (sym_first),
    .sym_last       (sym_last)
  );

  llr_pack u_pack (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .sym_valid   (sym_valid),
    .sym_llr     (sym_llr),
    .sym_first   (sym_first),
    .sym_last    (sym_last),
    .sym_space   (sym_space),
    .llr_valid   (llr_valid),
    .llr_data    (llr_data),
    .llr_first   (llr_first),
    .llr_last    (llr_last),
    .llr_ready   (llr_ready)
  );

  // Every hop after the first since reset that finds no earlier hop waiting and the old dwell
  // finished or without symbols is done within the partition's share of the switch budget,
  // whenever its dwell was announced. After a hop that the check left out, whose switch may have
  // ended late and held the idle bank when the fetch for the next dwell had to start, the next
  // hop is checked only if that switch ended at least 38 cycles before it. The registers feed the
  // check only.
  logic       hop_covered;
  logic       hop_quick;
  logic [4:0] hop_wait;
  logic       hop_seen;
  logic       last_left_out;
  logic [5:0] done_age;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hop_seen <= 1'b0;
      last_left_out <= 1'b0;
      done_age <= 6'd0;
    end else begin
      if (hop_event) begin
        hop_seen <= 1'b1;
        last_left_out <= !hop_covered;
      end
      if (hop_done) begin
        done_age <= 6'd0;
      end else if (done_age != 6'd63) begin
        done_age <= done_age + 6'd1;
      end
    end
  end

  assign hop_covered = hop_seen && dwell_current && !hop_done && !fetch_start && (!dwell_busy || dwell_empty)
                       && (!last_left_out || (done_age >= 6'd38));
  assign hop_quick = hop_event && hop_covered;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hop_wait <= 5'd0;
    end else if (hop_quick) begin
      hop_wait <= 5'd1;
    end else if (hop_done) begin
      hop_wait <= 5'd0;
    end else if ((hop_wait != 5'd0) && (hop_wait != 5'd31)) begin
      hop_wait <= hop_wait + 5'd1;
    end
  end

  property hop_switch_bound;
    @(posedge clk) disable iff ((rst_core_n !== 1'b1) || (rst_n !== 1'b1)) hop_wait <= 5'd17;
  endproperty

  assert property (hop_switch_bound)
    else $error("hop_done later than 17 cycles after hop_event");

endmodule
