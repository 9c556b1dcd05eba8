module symbol_sequencer #(
  parameter int FFE_TAPS = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  // dwell start from the context controller
  input  logic         dwell_start,
  input  logic [1:0]   dwell_mod,
  input  logic         dwell_cut,
  input  logic         dwell_switch,
  input  logic [26:0]  dwell_settings,
  output logic         dwell_busy,

  // settings of the live dwell
  output logic [1:0]   live_mod,
  output logic [6:0]   hdr_len,
  output logic [3:0]   mu_ffe,
  output logic [3:0]   mu_dfe,
  output logic [3:0]   kp,
  output logic [3:0]   ki,
  output logic [3:0]   llr_shift,
  output logic         fetch_start,

  // items from the buffer
  input  logic         fetch_active,
  input  logic         item_valid,
  input  logic         item_beyond,
  input  logic         item_erased,
  output logic         item_pop,

  // window control
  output logic         window_clear,
  output logic         window_shift,
  output logic         window_take,
  output logic         preload_take,

  // reference symbols of the live dwell
  input  logic [127:0] live_refs,

  // output space
  input  logic         sym_space,

  // slot timing
  output logic         slot_active,
  output logic [4:0]   phase_onehot,

  // replay phase correction
  output logic [6:0]   replay_length,
  output logic         adjust_multiply,
  output logic         adjust_phase,
  output logic         adjust_lookup,

  // symbol of the engine pass (two ahead of the recurrence)
  output logic [2:0]   ahead_index,
  output logic [3:0]   replay_first,

  // symbol in the recurrence
  output logic         recur_valid,
  output logic         recur_erased,
  output logic         recur_header,
  output logic [1:0]   recur_ref,

  // symbol one behind the recurrence
  output logic         behind_ffe_update,
  output logic         behind_dfe_update,
  output logic [2:0]   behind_index,
  output logic         behind_payload,
  output logic         behind_erased,
  output logic         behind_first,
  output logic         behind_last
);

  localparam int Lookahead = FFE_TAPS / 4;

  // symbol record fields
  localparam int InfoValid = 0;
  localparam int InfoErased = 1;
  localparam int InfoIndex = 2;
  localparam int InfoPayload = 5;
  localparam int InfoFirst = 6;
  localparam int InfoLast = 7;
  localparam int InfoRef = 8;
  localparam int InfoReplay = 10;
  localparam int InfoWidth = 11;

  // the registers taken at the dwell's hop load at its switch, while the datapath
  // is idle, and the modulation loads at the dwell start
  logic switch_clk;
  logic start_clk;

  clock_gate u_switch_gate (
    .clk         (clk),
    .enable      (dwell_switch),
    .test_enable (test_enable),
    .gated_clk   (switch_clk)
  );

  always_ff @(posedge switch_clk or negedge rst_n) begin
    if (!rst_n) begin
      hdr_len <= 7'd0;
      mu_dfe <= 4'd15;
      mu_ffe <= 4'd15;
      ki <= 4'd15;
      kp <= 4'd15;
      llr_shift <= 4'd0;
    end else begin
      {hdr_len, mu_dfe, mu_ffe, ki, kp, llr_shift} <= dwell_settings;
    end
  end

  clock_gate u_start_gate (
    .clk         (clk),
    .enable      (dwell_start),
    .test_enable (test_enable),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge start_clk or negedge rst_n) begin
    if (!rst_n) begin
      live_mod <= 2'd3;
    end else begin
      live_mod <= dwell_mod;
    end
  end

  assign fetch_start = dwell_start && (dwell_mod != 2'd3);

  // window preload
  logic       preload;
  logic [1:0] preload_count;
  logic       preload_pop;

  assign preload_pop = preload && item_valid;
  assign window_clear = fetch_start;

  // window flags, newest symbol at position 0
  logic [Lookahead:0] beyond_a;
  logic [Lookahead:0] erased_a;
  logic [Lookahead:0] beyond_b;
  logic [Lookahead:0] erased_b;

  // slot state, the cycle of the slot held one-hot
  logic       slot_go;
  logic       slot_end;
  logic       adjust_busy;
  logic [1:0] adjust_step;
  logic       adjust_done;

  assign slot_end = phase_onehot[4];

  // stream position
  logic       pass2;
  logic [7:0] index;
  logic       stream_end;
  logic [6:0] header_count;

  // records in flight
  logic [InfoWidth-1:0] info_ahead;
  logic [InfoWidth-1:0] info_next;
  logic [InfoWidth-1:0] info_recur;
  logic [InfoWidth-1:0] info_behind;
  logic [InfoWidth-1:0] info_new;

  // next symbol of the stream
  logic       first_of_pass;
  logic       in_header;
  logic       item_beyond_a;
  logic       item_erased_a;
  logic       first_beyond_b;
  logic       first_erased_b;
  logic       first_last_b;
  logic       item_beyond_b;
  logic       item_erased_b;
  logic       item_last_b;
  logic [1:0] ref_code;
  logic [5:0] ref_index;
  logic       new_need_item;
  logic       new_shift_a;
  logic       new_take_a;
  logic       new_shift_b;
  logic       new_take_b;
  logic       new_pass2;
  logic [7:0] new_index;
  logic       new_stream_end;
  logic [6:0] new_header_count;
  logic       new_valid;
  logic       new_erased;
  logic       new_payload;
  logic       new_first;
  logic       new_last;
  logic       new_replay;
  logic [7:0] symbol_index;

  assign first_of_pass = (index == 8'd0);
  assign item_beyond_a = first_of_pass ? beyond_a[Lookahead] : beyond_a[Lookahead-1];
  assign item_erased_a = first_of_pass ? erased_a[Lookahead] : erased_a[Lookahead-1];
  assign first_beyond_b = beyond_b[Lookahead];
  assign first_erased_b = erased_b[Lookahead];
  assign first_last_b = beyond_b[Lookahead-1];
  assign item_beyond_b = beyond_b[Lookahead-1];
  assign item_erased_b = erased_b[Lookahead-1];
  if (Lookahead >= 2) begin : g_last_held
    assign item_last_b = beyond_b[Lookahead-2];
  end else begin : g_last_incoming
    assign item_last_b = item_beyond;
  end
  assign in_header = (index < {1'b0, hdr_len}) && !item_beyond_a;

  always_comb begin
    new_need_item = 1'b0;
    new_shift_a = 1'b1;
    new_take_a = 1'b0;
    new_shift_b = 1'b0;
    new_take_b = 1'b0;
    new_pass2 = pass2;
    new_index = index;
    new_stream_end = stream_end;
    new_header_count = header_count;
    new_valid = 1'b0;
    new_erased = 1'b0;
    new_payload = 1'b0;
    new_first = 1'b0;
    new_last = 1'b0;
    new_replay = 1'b0;
    symbol_index = index;
    if (stream_end) begin
      new_shift_b = 1'b1;
    end else if (!pass2 && in_header) begin
      new_valid = 1'b1;
      new_erased = item_erased_a;
      new_need_item = !first_of_pass;
      new_shift_a = !first_of_pass;
      new_take_a = !first_of_pass;
      new_index = index + 8'd1;
    end else if (!pass2) begin
      // replay starts, or the payload when there is no header; without a header the window
      // already holds the preload and stays
      new_shift_a = (index != 8'd0);
      new_pass2 = 1'b1;
      new_header_count = index[6:0];
      new_index = 8'd1;
      symbol_index = 8'd0;
      new_valid = !first_beyond_b;
      new_stream_end = first_beyond_b;
      new_erased = first_erased_b;
      new_payload = (index == 8'd0);
      new_first = (index == 8'd0);
      new_last = (index == 8'd0) && first_last_b;
      new_replay = (index != 8'd0);
    end else begin
      new_valid = !item_beyond_b;
      new_stream_end = item_beyond_b;
      new_erased = item_erased_b;
      new_need_item = !item_beyond_b;
      new_shift_b = 1'b1;
      new_take_b = !item_beyond_b;
      new_index = (index == 8'hFF) ? index : index + 8'd1;
      new_payload = (index >= {1'b0, header_count});
      new_first = (index == {1'b0, header_count});
      new_last = (index >= {1'b0, header_count}) && item_last_b;
    end
  end

  assign ref_index = symbol_index[5:0];
  assign ref_code = live_refs[{ref_index, 1'b0} +: 2];

  // Gap erasure: from a lost payload symbol to the dwell's end every payload record is erased.
  logic payload_gap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      payload_gap <= 1'b0;
    end else if (fetch_start) begin
      payload_gap <= 1'b0;
    end else if (info_ahead[InfoErased] && info_ahead[InfoPayload]) begin
      payload_gap <= 1'b1;
    end
  end

  always_comb begin
    info_new = '0;
    info_new[InfoValid] = new_valid;
    info_new[InfoErased] = new_erased || (payload_gap && new_valid && new_payload);
    info_new[InfoIndex +: 3] = (symbol_index > 8'd7) ? 3'd7 : symbol_index[2:0];
    info_new[InfoPayload] = new_valid && new_payload;
    info_new[InfoFirst] = new_first;
    info_new[InfoLast] = new_last;
    info_new[InfoRef +: 2] = ref_code;
    info_new[InfoReplay] = new_replay;
  end

  // slot start
  logic drained;
  logic can_start;
  logic adjust_needed;
  logic slot_ready;

  assign drained = stream_end && !info_ahead[InfoValid] && !info_next[InfoValid]
                   && !info_recur[InfoValid] && !info_behind[InfoValid];
  assign adjust_needed = info_next[InfoReplay] && !adjust_done;
  assign slot_ready = dwell_busy && !preload && !drained && !adjust_busy
                      && (slot_end || !slot_active);
  assign can_start = (!new_need_item || item_valid)
                     && (!info_recur[InfoPayload] || sym_space)
                     && !adjust_needed;
  assign slot_go = slot_ready && can_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_active <= 1'b0;
      phase_onehot <= 5'd0;
    end else if (slot_go) begin
      slot_active <= 1'b1;
      phase_onehot <= 5'd1;
    end else begin
      slot_active <= slot_active && !slot_end;
      phase_onehot <= {phase_onehot[3:0], 1'b0};
    end
  end

  // replay phase correction, three cycles with the slots held
  logic adjust_go;

  assign adjust_go = slot_ready && adjust_needed;

  // dwell, preload and replay control
  logic dwell_end;
  logic control_clk;
  logic control_enable;

  assign dwell_end = drained && !slot_active && !adjust_busy && !fetch_active;
  assign control_enable = fetch_start || dwell_cut || preload_pop || (dwell_busy && dwell_end)
                          || adjust_go || adjust_busy || (slot_go && adjust_done);

  // The gates below are open in reset, so that their registers are also cleared on the
  // clock when a simulation starts with the reset already low.
  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_enable || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      dwell_busy <= 1'b0;
    end else if (fetch_start) begin
      dwell_busy <= 1'b1;
    end else if (dwell_cut) begin
      dwell_busy <= 1'b0;
    end else if (dwell_end) begin
      dwell_busy <= 1'b0;
    end
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      preload <= 1'b0;
      preload_count <= 2'd0;
    end else if (fetch_start) begin
      preload <= 1'b1;
      preload_count <= 2'd0;
    end else if (dwell_cut) begin
      preload <= 1'b0;
    end else if (preload_pop) begin
      preload_count <= preload_count + 2'd1;
      if (preload_count == 2'(Lookahead)) begin
        preload <= 1'b0;
      end
    end
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      adjust_busy <= 1'b0;
      adjust_step <= 2'd0;
      adjust_done <= 1'b0;
    end else begin
      if (adjust_go) begin
        adjust_busy <= 1'b1;
        adjust_step <= 2'd0;
      end else if (adjust_busy) begin
        adjust_step <= adjust_step + 2'd1;
        if (adjust_step == 2'd2) begin
          adjust_busy <= 1'b0;
          adjust_done <= 1'b1;
        end
      end
      if (slot_go) begin
        adjust_done <= 1'b0;
      end
    end
  end

  assign adjust_multiply = adjust_busy && (adjust_step == 2'd0);
  assign adjust_phase = adjust_busy && (adjust_step == 2'd1);
  assign adjust_lookup = adjust_busy && (adjust_step == 2'd2);
  assign replay_length = header_count;

  // stream state and records, advanced at each slot start
  logic advance_clk;
  logic advance_enable;

  assign advance_enable = slot_go || fetch_start;

  clock_gate u_advance_gate (
    .clk         (clk),
    .enable      (advance_enable),
    .test_enable (test_enable),
    .gated_clk   (advance_clk)
  );

  logic need_item_q;
  logic shift_a_q;
  logic take_a_q;
  logic shift_b_q;
  logic take_b_q;

  always_ff @(posedge advance_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass2 <= 1'b0;
      index <= 8'd0;
      stream_end <= 1'b0;
      header_count <= 7'd0;
      info_ahead <= '0;
      info_next <= '0;
      info_recur <= '0;
      info_behind <= '0;
      need_item_q <= 1'b0;
      shift_a_q <= 1'b0;
      take_a_q <= 1'b0;
      shift_b_q <= 1'b0;
      take_b_q <= 1'b0;
    end else if (fetch_start) begin
      pass2 <= 1'b0;
      index <= 8'd0;
      stream_end <= 1'b0;
      header_count <= 7'd0;
      info_ahead <= '0;
      info_next <= '0;
      info_recur <= '0;
      info_behind <= '0;
      need_item_q <= 1'b0;
      shift_a_q <= 1'b0;
      take_a_q <= 1'b0;
      shift_b_q <= 1'b0;
      take_b_q <= 1'b0;
    end else begin
      pass2 <= new_pass2;
      index <= new_index;
      stream_end <= new_stream_end;
      header_count <= new_header_count;
      info_ahead <= info_new;
      info_next <= info_ahead;
      info_recur <= info_next;
      info_behind <= info_recur;
      need_item_q <= new_need_item;
      shift_a_q <= new_shift_a;
      take_a_q <= new_take_a;
      shift_b_q <= new_shift_b;
      take_b_q <= new_take_b;
    end
  end

  // window shifts: the preload fills the window, slots shift at the end of phase 1; the
  // flags keep a header window (a) and a replay window (b)
  logic slot_shift;
  logic shift_a;
  logic take_a;
  logic shift_b;
  logic take_b;

  assign slot_shift = phase_onehot[1];
  assign item_pop = preload_pop || (slot_shift && need_item_q);
  assign shift_a = preload_pop || (slot_shift && shift_a_q);
  assign take_a = preload_pop || take_a_q;
  assign shift_b = preload_pop || (slot_shift && shift_b_q);
  assign take_b = preload_pop || take_b_q;
  assign window_shift = shift_a;
  assign window_take = take_a || take_b;
  assign preload_take = preload_pop;

  logic flags_a_clk;
  logic flags_b_clk;

  clock_gate u_flags_a_gate (
    .clk         (clk),
    .enable      (shift_a || window_clear),
    .test_enable (test_enable),
    .gated_clk   (flags_a_clk)
  );

  clock_gate u_flags_b_gate (
    .clk         (clk),
    .enable      (shift_b || window_clear),
    .test_enable (test_enable),
    .gated_clk   (flags_b_clk)
  );

  always_ff @(posedge flags_a_clk or negedge rst_n) begin
    if (!rst_n) begin
      beyond_a <= '0;
      erased_a <= '0;
    end else if (window_clear) begin
      beyond_a <= '0;
      erased_a <= '0;
    end else begin
      beyond_a <= {beyond_a[Lookahead-1:0], take_a ? item_beyond : 1'b1};
      erased_a <= {erased_a[Lookahead-1:0], take_a && item_erased};
    end
  end

  always_ff @(posedge flags_b_clk or negedge rst_n) begin
    if (!rst_n) begin
      beyond_b <= '0;
      erased_b <= '0;
    end else if (window_clear) begin
      beyond_b <= '0;
      erased_b <= '0;
    end else begin
      beyond_b <= {beyond_b[Lookahead-1:0], take_b ? item_beyond : 1'b1};
      erased_b <= {erased_b[Lookahead-1:0], take_b && item_erased};
    end
  end

  // record fields for the datapath
  assign ahead_index = info_ahead[InfoIndex +: 3];
  assign replay_first = {info_behind[InfoReplay], info_recur[InfoReplay], info_next[InfoReplay],
                         info_ahead[InfoReplay]};

  assign recur_valid = info_recur[InfoValid];
  assign recur_erased = info_recur[InfoErased];
  assign recur_header = !info_recur[InfoPayload];
  assign recur_ref = info_recur[InfoRef +: 2];

  assign behind_ffe_update = info_behind[InfoValid] && !info_behind[InfoErased] && (mu_ffe != 4'd15);
  assign behind_dfe_update = info_behind[InfoValid] && !info_behind[InfoErased] && (mu_dfe != 4'd15);
  assign behind_index = info_behind[InfoIndex +: 3];
  assign behind_payload = info_behind[InfoPayload];
  assign behind_erased = info_behind[InfoErased];
  assign behind_first = info_behind[InfoFirst];
  assign behind_last = info_behind[InfoLast];

endmodule
