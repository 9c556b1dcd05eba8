module sequencer_check (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         dwell_start,
  input  logic [1:0]   dwell_mod,
  input  logic         dwell_cut,
  input  logic         dwell_switch,
  input  logic [26:0]  dwell_settings,
  input  logic         fetch_active,
  input  logic         item_valid,
  input  logic         item_beyond,
  input  logic         item_erased,
  input  logic [127:0] live_refs,
  input  logic         sym_space
);

  logic [4:0] phase_onehot;

  symbol_sequencer u_sequencer (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_enable       (test_enable),
    .dwell_start       (dwell_start),
    .dwell_mod         (dwell_mod),
    .dwell_cut         (dwell_cut),
    .dwell_switch      (dwell_switch),
    .dwell_settings    (dwell_settings),
    .dwell_busy        (),
    .live_mod          (),
    .hdr_len           (),
    .mu_ffe            (),
    .mu_dfe            (),
    .kp                (),
    .ki                (),
    .llr_shift         (),
    .fetch_start       (),
    .fetch_active      (fetch_active),
    .item_valid        (item_valid),
    .item_beyond       (item_beyond),
    .item_erased       (item_erased),
    .item_pop          (),
    .window_clear      (),
    .window_shift      (),
    .window_take       (),
    .preload_take      (),
    .live_refs         (live_refs),
    .sym_space         (sym_space),
    .slot_active       (),
    .phase_onehot      (phase_onehot),
    .replay_length     (),
    .adjust_multiply   (),
    .adjust_phase      (),
    .adjust_lookup     (),
    .ahead_index       (),
    .replay_first      (),
    .recur_valid       (),
    .recur_erased      (),
    .recur_header      (),
    .recur_ref         (),
    .behind_ffe_update (),
    .behind_dfe_update (),
    .behind_index      (),
    .behind_payload    (),
    .behind_erased     (),
    .behind_first      (),
    .behind_last       ()
  );

  // detect is phase 2 and the loop update phase 3 of the slot
  logic detect_before;

  always_ff @(posedge clk) begin
    detect_before <= phase_onehot[2];
  end

  always_comb begin
    assert (rst_n || phase_onehot[3:2] == 2'b00);
    assert (!phase_onehot[3] || detect_before);
  end

endmodule
