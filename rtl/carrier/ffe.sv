module ffe #(
  parameter int FFE_TAPS = 6
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_enable,
  input  logic                      slot_active,
  input  logic [4:0]                phase_onehot,

  // sample window
  input  logic                      window_clear,
  input  logic                      window_shift,
  input  logic                      window_take,
  input  logic                      preload_take,
  input  logic [31:0]               item_data,

  // pass control; where the first replay symbol is: ahead, next, in the recurrence, behind
  input  logic [3:0]                replay_first,
  input  logic                      behind_update,
  input  logic [1:0]                error_sign,

  // live taps and their update lanes
  input  logic [FFE_TAPS*24-1:0]    taps,
  output logic [(FFE_TAPS+4)/5*24-1:0] lane_tap,
  output logic [(FFE_TAPS+4)/5*16-1:0] lane_sample,
  output logic [1:0]                lane_sign,
  output logic                      lane_update,
  input  logic [(FFE_TAPS+4)/5*24-1:0] lane_tap_new,
  output logic [FFE_TAPS-1:0]       tap_write,
  output logic [FFE_TAPS*24-1:0]    tap_data,

  // equalizer output for the symbol after the recurrence
  output logic [23:0]               y
);

  localparam int Lanes = (FFE_TAPS + 4) / 5;
  localparam int Lookahead = FFE_TAPS / 4;
  localparam int Behind = 3;
  localparam int WindowSamples = FFE_TAPS + 2 * Behind;
  localparam int WindowSymbols = (WindowSamples + 1) / 2;
  localparam int Slots = 5 * Lanes;

  // sample window, newest symbol first, and a copy of the preload
  logic [31:0] window [WindowSymbols];
  logic [31:0] preload [Lookahead+1];
  logic        window_clk;
  logic        preload_clk;
  logic        recall;
  logic        restore;

  assign recall = replay_first[0];
  assign restore = replay_first[Behind];

  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_shift || window_clear),
    .test_enable (test_enable),
    .gated_clk   (window_clk)
  );

  // preload symbols for the positions behind the first replay symbol
  logic [31:0] refill [WindowSymbols];

  for (genvar s = 0; s < WindowSymbols; s++) begin : g_refill
    if ((s > Behind) && (s - Behind <= Lookahead)) begin : g_preload
      assign refill[s] = preload[s-Behind];
    end else begin : g_zero
      assign refill[s] = 32'd0;
    end
  end

  // the buffer does not serve the preload again in the replay, so the first replay shift takes
  // the newest preload symbol from the copy, and the shift that moves the first replay symbol
  // behind the recurrence puts the older ones back; until then the oldest positions keep the
  // header's last symbols for the updates behind
  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < WindowSymbols; s++) begin
        window[s] <= 32'd0;
      end
    end else if (window_clear) begin
      for (int s = 0; s < WindowSymbols; s++) begin
        window[s] <= 32'd0;
      end
    end else begin
      if (window_take) begin
        window[0] <= item_data;
      end else if (recall) begin
        window[0] <= preload[0];
      end else begin
        window[0] <= 32'd0;
      end
      for (int s = 1; s < WindowSymbols; s++) begin
        window[s] <= (restore && (s > Behind)) ? refill[s] : window[s-1];
      end
    end
  end

  // preload copy
  clock_gate u_preload_gate (
    .clk         (clk),
    .enable      (preload_take),
    .test_enable (test_enable),
    .gated_clk   (preload_clk)
  );

  always_ff @(posedge preload_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s <= Lookahead; s++) begin
        preload[s] <= 32'd0;
      end
    end else begin
      preload[0] <= item_data;
      for (int s = 1; s <= Lookahead; s++) begin
        preload[s] <= preload[s-1];
      end
    end
  end

  // sample i, newest first; the second sample of a symbol is newer
  logic [15:0] samples [WindowSymbols*2];
  logic [15:0] preload_samples [(Lookahead+1)*2];

  for (genvar s = 0; s < WindowSymbols; s++) begin : g_samples
    assign samples[2*s] = window[s][31:16];
    assign samples[2*s+1] = window[s][15:0];
  end

  for (genvar s = 0; s <= Lookahead; s++) begin : g_preload_samples
    assign preload_samples[2*s] = preload[s][31:16];
    assign preload_samples[2*s+1] = preload[s][15:0];
  end

  // pass control, taken when the pass starts at phase 2
  logic              control_clk;
  logic [Behind-1:0] ahead_replay;

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (phase_onehot[1]),
    .test_enable (test_enable),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      ahead_replay <= '0;
      lane_update <= 1'b0;
      lane_sign <= 2'd0;
    end else begin
      ahead_replay <= replay_first[Behind-1:0];
      lane_update <= behind_update;
      lane_sign <= error_sign;
    end
  end

  // issue slot of the pass: phases 2, 3, 4, 0, 1, one-hot
  logic [4:0] issue_select;

  assign issue_select = {phase_onehot[1:0], phase_onehot[4:2]};

  // operand selection, tap k = issue * Lanes + lane; while one of the first replay symbols is
  // ahead, its samples that the window has not reached yet come from the preload copy or are
  // zero
  logic [23:0] tap_slots [Slots];
  logic [15:0] ahead_slots [Slots];
  logic [15:0] behind_slots [Slots];

  for (genvar k = 0; k < Slots; k++) begin : g_slots
    if (k < FFE_TAPS) begin : g_used
      assign tap_slots[k] = taps[24*k +: 24];
      assign behind_slots[k] = samples[k+2*Behind];

      // sample k while replay symbol n is ahead
      logic [15:0] replay_sample [Behind];

      for (genvar n = 0; n < Behind; n++) begin : g_replay
        if (k / 2 <= n) begin : g_window
          assign replay_sample[n] = samples[k];
        end else if (k / 2 - n <= Lookahead) begin : g_preload
          assign replay_sample[n] = preload_samples[k-2*n];
        end else begin : g_zero
          assign replay_sample[n] = 16'd0;
        end
      end

      always_comb begin
        ahead_slots[k] = samples[k];
        for (int n = 0; n < Behind; n++) begin
          if (ahead_replay[n]) begin
            ahead_slots[k] = replay_sample[n];
          end
        end
      end
    end else begin : g_unused
      assign tap_slots[k] = 24'd0;
      assign ahead_slots[k] = 16'd0;
      assign behind_slots[k] = 16'd0;
    end
  end

  // the selects are one-hot within a slot and all zero between slots, when nothing reads
  // the lanes
  logic [15:0] lane_ahead [Lanes];
  logic        lane_used [Lanes];

  for (genvar j = 0; j < Lanes; j++) begin : g_select
    logic [4:0] used_slots;

    always_comb begin
      lane_tap[24*j +: 24] = 24'd0;
      lane_sample[16*j +: 16] = 16'd0;
      lane_ahead[j] = 16'd0;
      for (int i = 0; i < 5; i++) begin
        used_slots[i] = (i * Lanes + j) < FFE_TAPS;
        lane_tap[24*j +: 24] = lane_tap[24*j +: 24] | ({24{issue_select[i]}} & tap_slots[i*Lanes+j]);
        lane_sample[16*j +: 16] = lane_sample[16*j +: 16] | ({16{issue_select[i]}} & behind_slots[i*Lanes+j]);
        lane_ahead[j] = lane_ahead[j] | ({16{issue_select[i]}} & ahead_slots[i*Lanes+j]);
      end
    end
    assign lane_used[j] = |(issue_select & used_slots);
  end

  // tap write-back of the update
  for (genvar k = 0; k < FFE_TAPS; k++) begin : g_write
    assign tap_write[k] = lane_update && issue_select[k / Lanes];
    assign tap_data[24*k +: 24] = lane_tap_new[24*(k % Lanes) +: 24];
  end

  // multiply-accumulate lanes; each lane registers its complex product, and one accumulator
  // takes the products of all lanes, starting from the rounding constant, so that the output
  // needs only the saturation. A lane's operand and product registers load only in the slots
  // that hold a tap, and the accumulator reads a product only while its slot is valid.
  logic [Lanes-1:0] mac_valid;
  logic [Lanes-1:0] product_valid;
  logic [Lanes-1:0] issue_clk;
  logic [Lanes-1:0] product_clk;
  logic [23:0]      mac_tap [Lanes];
  logic [15:0]      mac_sample [Lanes];
  logic [19:0]      product_real [Lanes];
  logic [20:0]      product_imag [Lanes];
  logic [25:0]      lane_real [Lanes];
  logic [25:0]      lane_imag [Lanes];
  logic             lane_clk;
  logic             acc_clk;
  logic [25:0]      acc_i;
  logic [25:0]      acc_q;

  clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (slot_active),
    .test_enable (test_enable),
    .gated_clk   (lane_clk)
  );

  // slot valid flags of both lane stages
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      mac_valid <= '0;
      product_valid <= '0;
    end else begin
      for (int j = 0; j < Lanes; j++) begin
        mac_valid[j] <= lane_used[j];
      end
      product_valid <= mac_valid;
    end
  end

  for (genvar j = 0; j < Lanes; j++) begin : g_lane
    logic signed [11:0] tap_i;
    logic signed [11:0] tap_q;
    logic signed [7:0]  sample_i;
    logic signed [7:0]  sample_q;
    logic signed [19:0] product_ii;
    logic signed [19:0] product_qq;
    logic signed [19:0] product_iq;
    logic signed [19:0] product_qi;

    assign tap_i = mac_tap[j][11:0];
    assign tap_q = mac_tap[j][23:12];
    assign sample_i = mac_sample[j][7:0];
    assign sample_q = mac_sample[j][15:8];
    assign product_ii = tap_i * sample_i;
    assign product_qq = tap_q * sample_q;
    assign product_iq = tap_i * sample_q;
    assign product_qi = tap_q * sample_i;
    assign lane_real[j] = product_valid[j] ? 26'(signed'(product_real[j])) : 26'd0;
    assign lane_imag[j] = product_valid[j] ? 26'(signed'(product_imag[j])) : 26'd0;

    clock_gate u_issue_gate (
      .clk         (clk),
      .enable      (slot_active && lane_used[j]),
      .test_enable (test_enable),
      .gated_clk   (issue_clk[j])
    );

    always_ff @(posedge issue_clk[j] or negedge rst_n) begin
      if (!rst_n) begin
        mac_tap[j] <= 24'd0;
        mac_sample[j] <= 16'd0;
      end else begin
        mac_tap[j] <= lane_tap_new[24*j +: 24];
        mac_sample[j] <= lane_ahead[j];
      end
    end

    clock_gate u_product_gate (
      .clk         (clk),
      .enable      (slot_active && mac_valid[j]),
      .test_enable (test_enable),
      .gated_clk   (product_clk[j])
    );

    always_ff @(posedge product_clk[j] or negedge rst_n) begin
      if (!rst_n) begin
        product_real[j] <= 20'd0;
        product_imag[j] <= 21'd0;
      end else begin
        // ii - qq stays within +-522,240 and fits 20 bits; iq + qi reaches 2^19 with taps and
        // samples at their negative limits
        product_real[j] <= product_ii - product_qq;
        product_imag[j] <= 21'(product_iq) + 21'(product_qi);
      end
    end
  end

  logic [25:0] acc_i_next;
  logic [25:0] acc_q_next;

  always_comb begin
    acc_i_next = phase_onehot[4] ? 26'd128 : acc_i;
    acc_q_next = phase_onehot[4] ? 26'd128 : acc_q;
    for (int j = 0; j < Lanes; j++) begin
      acc_i_next = acc_i_next + lane_real[j];
      acc_q_next = acc_q_next + lane_imag[j];
    end
  end

  // the first slot of a pass always holds tap 0, so the restart at phase 4 is never skipped
  clock_gate u_acc_gate (
    .clk         (clk),
    .enable      (slot_active && (|product_valid)),
    .test_enable (test_enable),
    .gated_clk   (acc_clk)
  );

  always_ff @(posedge acc_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_i <= 26'd0;
      acc_q <= 26'd0;
    end else begin
      acc_i <= acc_i_next;
      acc_q <= acc_q_next;
    end
  end

  // saturation at phase 4
  logic [11:0] y_i;
  logic [11:0] y_q;
  logic        output_clk;

  assign y_i = saturate(signed'(acc_i) >>> 8);
  assign y_q = saturate(signed'(acc_q) >>> 8);

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (phase_onehot[4]),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      y <= 24'd0;
    end else begin
      y <= {y_q, y_i};
    end
  end

  function automatic logic [11:0] saturate(input logic signed [25:0] value);
    if (value > 26'sd2047) begin
      return 12'h7FF;
    end else if (value < -26'sd2048) begin
      return 12'h800;
    end else begin
      return value[11:0];
    end
  endfunction

endmodule
