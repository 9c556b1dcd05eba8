module lms #(
  parameter int FFE_TAPS = 6
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_enable,
  input  logic                          dfe_sign_load,
  input  logic                          ffe_sign_load,
  input  logic [3:0]                    mu_ffe,
  input  logic [3:0]                    mu_dfe,

  // error of the symbol in the recurrence and its phasor
  input  logic [25:0]                   error,
  input  logic [17:0]                   phasor,
  output logic [1:0]                    ffe_sign,

  // feedforward lanes
  input  logic [(FFE_TAPS+4)/5*24-1:0]  ffe_tap,
  input  logic [(FFE_TAPS+4)/5*16-1:0]  ffe_sample,
  input  logic [1:0]                    ffe_lane_sign,
  input  logic                          ffe_update,
  output logic [(FFE_TAPS+4)/5*24-1:0]  ffe_tap_new,

  // feedback lane
  input  logic [23:0]                   dfe_tap,
  input  logic [19:0]                   dfe_decision,
  input  logic                          dfe_update,
  output logic [23:0]                   dfe_tap_new
);

  localparam int Lanes = (FFE_TAPS + 4) / 5;

  // back-rotated error signs, the real part at phase 3 and the imaginary part at phase 4
  logic signed [12:0] error_i;
  logic signed [12:0] error_q;
  logic signed [8:0]  cosine;
  logic signed [8:0]  sine;
  logic signed [12:0] cosine_operand;
  logic signed [12:0] sine_operand;
  logic signed [21:0] cosine_product;
  logic signed [21:0] sine_product;
  logic signed [22:0] back;
  logic               imag_load;
  logic               ffe_sign_clk;
  logic               dfe_sign_clk;
  logic [1:0]         dfe_sign;

  assign error_i = error[12:0];
  assign error_q = error[25:13];
  assign cosine = phasor[8:0];
  assign sine = phasor[17:9];
  assign cosine_operand = ffe_sign_load ? error_i : error_q;
  assign sine_operand = ffe_sign_load ? error_q : error_i;
  assign cosine_product = cosine_operand * cosine;
  assign sine_product = sine_operand * sine;
  assign back = ffe_sign_load ? cosine_product - sine_product : cosine_product + sine_product;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      imag_load <= 1'b0;
    end else begin
      imag_load <= ffe_sign_load;
    end
  end

  clock_gate u_ffe_sign_gate (
    .clk         (clk),
    .enable      (ffe_sign_load || imag_load),
    .test_enable (test_enable),
    .gated_clk   (ffe_sign_clk)
  );

  // The real sign enters at bit 1 and moves to bit 0 as the imaginary sign enters. The pair
  // is complete from phase 0 and is read by the feedforward lanes at phase 1 of the next slot.
  always_ff @(posedge ffe_sign_clk or negedge rst_n) begin
    if (!rst_n) begin
      ffe_sign <= 2'd0;
    end else begin
      ffe_sign <= {back < 23'sd0, ffe_sign[1]};
    end
  end

  // the feedback sign is taken as the error register moves on to the next symbol
  clock_gate u_dfe_sign_gate (
    .clk         (clk),
    .enable      (dfe_sign_load),
    .test_enable (test_enable),
    .gated_clk   (dfe_sign_clk)
  );

  always_ff @(posedge dfe_sign_clk or negedge rst_n) begin
    if (!rst_n) begin
      dfe_sign <= 2'd0;
    end else begin
      dfe_sign <= {error_q[12], error_i[12]};
    end
  end

  // feedforward tap steps, each component the sum or the difference of the two inputs,
  // negated by its own sign
  logic ffe_signs_differ;

  assign ffe_signs_differ = ffe_lane_sign[0] ^ ffe_lane_sign[1];

  for (genvar j = 0; j < Lanes; j++) begin : g_ffe_lane
    logic signed [11:0] tap_i;
    logic signed [11:0] tap_q;
    logic signed [9:0]  sample_i;
    logic signed [9:0]  sample_q;
    logic signed [9:0]  sum;
    logic signed [9:0]  difference;
    logic signed [9:0]  base_i;
    logic signed [9:0]  base_q;
    logic signed [9:0]  term_i;
    logic signed [9:0]  term_q;
    logic signed [9:0]  step_i;
    logic signed [9:0]  step_q;
    logic               round_i;
    logic               round_q;

    assign tap_i = ffe_tap[24*j +: 12];
    assign tap_q = ffe_tap[24*j+12 +: 12];
    assign sample_i = 10'(signed'(ffe_sample[16*j +: 8]));
    assign sample_q = 10'(signed'(ffe_sample[16*j+8 +: 8]));
    assign sum = sample_i + sample_q;
    assign difference = sample_i - sample_q;
    assign base_i = ffe_signs_differ ? difference : sum;
    assign base_q = ffe_signs_differ ? sum : difference;
    assign term_i = ffe_lane_sign[0] ? -base_i : base_i;
    assign term_q = ffe_lane_sign[1] ? -base_q : base_q;
    assign step_i = term_i >>> mu_ffe;
    assign step_q = term_q >>> mu_ffe;
    assign round_i = round_toward_zero(11'(term_i), mu_ffe);
    assign round_q = round_toward_zero(11'(term_q), mu_ffe);
    assign ffe_tap_new[24*j +: 12] = ffe_update ? saturate(14'(tap_i) - 14'(step_i) - 14'(round_i)) : tap_i;
    assign ffe_tap_new[24*j+12 +: 12] = ffe_update ? saturate(14'(tap_q) - 14'(step_q) - 14'(round_q)) : tap_q;
  end

  // feedback tap step
  logic signed [11:0] feedback_i;
  logic signed [11:0] feedback_q;
  logic signed [10:0] decision_i;
  logic signed [10:0] decision_q;
  logic               dfe_signs_differ;
  logic signed [10:0] decision_sum;
  logic signed [10:0] decision_difference;
  logic signed [10:0] decision_base_i;
  logic signed [10:0] decision_base_q;
  logic signed [10:0] product_i;
  logic signed [10:0] product_q;
  logic signed [10:0] feedback_step_i;
  logic signed [10:0] feedback_step_q;
  logic               feedback_round_i;
  logic               feedback_round_q;

  assign feedback_i = dfe_tap[11:0];
  assign feedback_q = dfe_tap[23:12];
  assign decision_i = 11'(signed'(dfe_decision[9:0]));
  assign decision_q = 11'(signed'(dfe_decision[19:10]));
  assign decision_sum = decision_i + decision_q;
  assign decision_difference = decision_i - decision_q;
  assign dfe_signs_differ = dfe_sign[0] ^ dfe_sign[1];
  assign decision_base_i = dfe_signs_differ ? decision_difference : decision_sum;
  assign decision_base_q = dfe_signs_differ ? decision_sum : decision_difference;
  assign product_i = dfe_sign[0] ? -decision_base_i : decision_base_i;
  assign product_q = dfe_sign[1] ? -decision_base_q : decision_base_q;
  assign feedback_step_i = product_i >>> mu_dfe;
  assign feedback_step_q = product_q >>> mu_dfe;
  assign feedback_round_i = round_toward_zero(product_i, mu_dfe);
  assign feedback_round_q = round_toward_zero(product_q, mu_dfe);
  assign dfe_tap_new[11:0] = dfe_update ? saturate(14'(feedback_i) + 14'(feedback_step_i) + 14'(feedback_round_i))
                                        : feedback_i;
  assign dfe_tap_new[23:12] = dfe_update ? saturate(14'(feedback_q) + 14'(feedback_step_q) + 14'(feedback_round_q))
                                         : feedback_q;

  // The steps round toward zero, as the arithmetic shift plus one where a negative value loses
  // set bits. Rounding toward minus infinity would bias every step and drive the taps away. The
  // one is taken as a carry into the tap's adder.
  function automatic logic round_toward_zero(input logic signed [10:0] value, input logic [3:0] shift);
    logic [15:0] dropped;

    dropped = ~(16'hFFFF << shift);
    return value[10] && ((16'(value) & dropped) != 16'd0);
  endfunction

  function automatic logic [11:0] saturate(input logic signed [13:0] value);
    if (value > 14'sd2047) begin
      return 12'h7FF;
    end else if (value < -14'sd2048) begin
      return 12'h800;
    end else begin
      return value[11:0];
    end
  endfunction

endmodule
