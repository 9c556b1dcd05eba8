module dfe (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        slot_active,
  input  logic [4:0]  phase_onehot,

  // newest decision, written by the slicer at the end of phase 1
  input  logic [19:0] decision,

  // pass control
  input  logic [2:0]  ahead_index,
  input  logic        behind_update,
  input  logic [2:0]  behind_index,

  // live taps and the update lane
  input  logic [95:0] taps,
  output logic [23:0] lane_tap,
  output logic [19:0] lane_decision,
  output logic        lane_update,
  input  logic [23:0] lane_tap_new,
  output logic [3:0]  tap_write,
  output logic [23:0] tap_data,

  // feedback sum for the symbol in the recurrence
  output logic [23:0] feedback
);

  // decision codes: the two quadrant signs in bits 1:0 and the point's shape in bits 4:2; the
  // shapes are the union over the modulations, so a code never needs the modulation it was
  // decided in, and code 0 is the zero decision held from reset
  localparam logic [2:0] Zero = 3'd0;
  localparam logic [2:0] Diagonal = 3'd1;
  localparam logic [2:0] AxisI = 3'd2;
  localparam logic [2:0] AxisQ = 3'd3;
  localparam logic [2:0] Inner = 3'd4;
  localparam logic [2:0] NearI = 3'd5;
  localparam logic [2:0] NearQ = 3'd6;

  logic [4:0] decision_code;

  assign decision_code = encode(decision);

  // decision history, one to five symbols older than the newest
  logic [4:0] history [1:5];
  logic       history_clk;

  clock_gate u_history_gate (
    .clk         (clk),
    .enable      (phase_onehot[1]),
    .test_enable (test_enable),
    .gated_clk   (history_clk)
  );

  always_ff @(posedge history_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int h = 1; h <= 5; h++) begin
        history[h] <= 5'd0;
      end
    end else begin
      history[1] <= decision_code;
      for (int h = 2; h <= 5; h++) begin
        history[h] <= history[h-1];
      end
    end
  end

  // pass control, taken before the pass starts at phase 4: which taps have a decision
  // of the current pass, for the product and for the update
  logic       control_clk;
  logic [3:0] product_reach;
  logic [3:0] update_reach;

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (phase_onehot[3]),
    .test_enable (test_enable),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_reach <= 4'd0;
      update_reach <= 4'd0;
      lane_update <= 1'b0;
    end else begin
      for (int t = 0; t < 4; t++) begin
        product_reach[t] <= ahead_index >= 3'(t + 1);
        update_reach[t] <= behind_index >= 3'(t + 1);
      end
      lane_update <= behind_update;
    end
  end

  // issue order: tap 2 at phase 4, taps 3 and 4 at phases 0 and 1, tap 1 at phase 2
  logic [3:0]  tap_select;
  logic [4:0]  product_operand;
  logic [4:0]  update_operand;
  logic        issue_valid;

  assign tap_select = {phase_onehot[1], phase_onehot[0], phase_onehot[4], phase_onehot[2]};
  assign issue_valid = |tap_select;

  always_comb begin
    product_operand = decision_code;
    update_operand = history[3];
    if (phase_onehot[0]) begin
      product_operand = history[1];
      update_operand = history[4];
    end else if (phase_onehot[1]) begin
      product_operand = history[2];
      update_operand = history[5];
    end
  end

  always_comb begin
    lane_tap = 24'd0;
    for (int t = 0; t < 4; t++) begin
      lane_tap = lane_tap | ({24{tap_select[t]}} & taps[24*t +: 24]);
    end
  end

  // decisions before the start of the pass count as zero
  assign lane_decision = decode(|(tap_select & update_reach) ? update_operand : 5'd0);

  for (genvar t = 0; t < 4; t++) begin : g_write
    assign tap_write[t] = lane_update && tap_select[t];
  end
  assign tap_data = lane_tap_new;

  // multiply-accumulate
  logic [23:0] mac_tap;
  logic [19:0] mac_point;
  logic [22:0] product_i;
  logic [22:0] product_q;
  logic [24:0] acc_i;
  logic [24:0] acc_q;

  logic signed [11:0] tap_i;
  logic signed [11:0] tap_q;
  logic signed [9:0]  decision_i;
  logic signed [9:0]  decision_q;
  logic signed [22:0] real_part;
  logic signed [22:0] imag_part;
  logic signed [24:0] real_base;
  logic signed [24:0] imag_base;

  // the complex product is registered as its two sums, and the accumulator starts from the
  // rounding constant
  assign tap_i = mac_tap[11:0];
  assign tap_q = mac_tap[23:12];
  assign decision_i = mac_point[9:0];
  assign decision_q = mac_point[19:10];
  assign real_part = tap_i * decision_i - tap_q * decision_q;
  assign imag_part = tap_i * decision_q + tap_q * decision_i;
  assign real_base = phase_onehot[1] ? 25'sd512 : signed'(acc_i);
  assign imag_base = phase_onehot[1] ? 25'sd512 : signed'(acc_q);

  // The operands load in the four issue slots, the products one slot later and the
  // accumulator one slot after that. Each stage holds through its idle slot, and the
  // accumulator, which then would add a stale product, is not clocked at phase 0.
  logic issue_clk;
  logic product_clk;
  logic acc_clk;

  clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (slot_active && issue_valid),
    .test_enable (test_enable),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk or negedge rst_n) begin
    if (!rst_n) begin
      mac_tap <= 24'd0;
      mac_point <= 20'd0;
    end else begin
      mac_tap <= lane_tap_new;
      mac_point <= decode(|(tap_select & product_reach) ? product_operand : 5'd0);
    end
  end

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (slot_active && !phase_onehot[4]),
    .test_enable (test_enable),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_i <= 23'd0;
      product_q <= 23'd0;
    end else begin
      product_i <= real_part;
      product_q <= imag_part;
    end
  end

  clock_gate u_acc_gate (
    .clk         (clk),
    .enable      (slot_active && !phase_onehot[0]),
    .test_enable (test_enable),
    .gated_clk   (acc_clk)
  );

  always_ff @(posedge acc_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_i <= 25'd0;
      acc_q <= 25'd0;
    end else begin
      acc_i <= real_base + 25'(signed'(product_i));
      acc_q <= imag_base + 25'(signed'(product_q));
    end
  end

  // saturation at phase 0
  logic signed [24:0] scaled_i;
  logic signed [24:0] scaled_q;
  logic               output_clk;

  assign scaled_i = signed'(acc_i) >>> 10;
  assign scaled_q = signed'(acc_q) >>> 10;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (phase_onehot[0]),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      feedback <= 24'd0;
    end else begin
      feedback <= {saturate(scaled_q), saturate(scaled_i)};
    end
  end

  function automatic logic [11:0] saturate(input logic signed [24:0] value);
    if (value > 25'sd2047) begin
      return 12'h7FF;
    end else if (value < -25'sd2048) begin
      return 12'h800;
    end else begin
      return value[11:0];
    end
  endfunction

  // the decision register holds only constellation points or zero, and the I component
  // alone tells the shapes apart except on the Q axis, where Q is 0 or +-256
  function automatic logic [4:0] encode(input logic [19:0] point);
    logic [2:0] shape;
    case (point[9:0])
      10'(181), 10'(-181): shape = Diagonal;
      10'(256), 10'(-256): shape = AxisI;
      10'(68), 10'(-68): shape = Inner;
      10'(247), 10'(-247): shape = NearI;
      10'(66), 10'(-66): shape = NearQ;
      default: shape = point[18] ? AxisQ : Zero;
    endcase
    return {shape, point[19], point[9]};
  endfunction

  function automatic logic [19:0] decode(input logic [4:0] code);
    logic [8:0] magnitude_i;
    logic [8:0] magnitude_q;
    logic [9:0] value_i;
    logic [9:0] value_q;
    case (code[4:2])
      Diagonal: {magnitude_q, magnitude_i} = {9'd181, 9'd181};
      AxisI: {magnitude_q, magnitude_i} = {9'd0, 9'd256};
      AxisQ: {magnitude_q, magnitude_i} = {9'd256, 9'd0};
      Inner: {magnitude_q, magnitude_i} = {9'd68, 9'd68};
      NearI: {magnitude_q, magnitude_i} = {9'd66, 9'd247};
      NearQ: {magnitude_q, magnitude_i} = {9'd247, 9'd66};
      default: {magnitude_q, magnitude_i} = 18'd0;
    endcase
    value_i = code[0] ? 10'(-signed'({1'b0, magnitude_i})) : {1'b0, magnitude_i};
    value_q = code[1] ? 10'(-signed'({1'b0, magnitude_q})) : {1'b0, magnitude_q};
    return {value_q, value_i};
  endfunction

endmodule
