module loop_filter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        update,
  input  logic        symbol_valid,
  input  logic [11:0] phase_error,
  input  logic [3:0]  kp,
  input  logic [3:0]  ki,

  // loop state of the live bank
  input  logic [15:0] phase,
  input  logic [23:0] freq,
  output logic        phase_write,
  output logic [15:0] phase_data,
  output logic        freq_write,
  output logic [23:0] freq_data,

  // replay start correction
  input  logic [6:0]  replay_length,
  input  logic        adjust_multiply,
  input  logic        adjust_phase
);

  // proportional and integral terms
  logic signed [23:0] scaled_error;
  logic signed [23:0] integral_term;
  logic signed [23:0] proportional_term;
  logic signed [24:0] integral_sum;
  logic [23:0]        freq_next;
  logic [15:0]        advance;
  logic [15:0]        phase_next;

  assign scaled_error = {phase_error, 12'd0};
  assign integral_term = (ki == 4'd15) ? 24'sd0 : scaled_error >>> ki;
  assign proportional_term = (kp == 4'd15) ? 24'sd0 : scaled_error >>> kp;
  assign integral_sum = 25'(signed'(freq)) + 25'(integral_term);

  always_comb begin
    if (integral_sum > 25'sd8388607) begin
      freq_next = 24'h7FFFFF;
    end else if (integral_sum < -25'sd8388608) begin
      freq_next = 24'h800000;
    end else begin
      freq_next = integral_sum[23:0];
    end
  end

  assign advance = 16'((25'(signed'(freq_next)) + 25'(proportional_term)) >>> 8);
  assign phase_next = phase + advance;

  // replay correction: phase - header length * (freq >>> 8)
  logic        adjust_clk;
  logic [15:0] adjust_product;

  clock_gate u_adjust_gate (
    .clk         (clk),
    .enable      (adjust_multiply),
    .test_enable (test_enable),
    .gated_clk   (adjust_clk)
  );

  always_ff @(posedge adjust_clk or negedge rst_n) begin
    if (!rst_n) begin
      adjust_product <= 16'd0;
    end else begin
      adjust_product <= 16'({9'd0, replay_length} * freq[23:8]);
    end
  end

  assign freq_write = update && symbol_valid;
  assign freq_data = freq_next;
  assign phase_write = freq_write || adjust_phase;
  assign phase_data = adjust_phase ? phase - adjust_product : phase_next;

endmodule
