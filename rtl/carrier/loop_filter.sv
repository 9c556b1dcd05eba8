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
  logic               integral_high;
  logic               integral_low;
  logic [23:0]        freq_next;

  assign scaled_error = {phase_error, 12'd0};
  assign integral_term = (ki == 4'd15) ? 24'sd0 : scaled_error >>> ki;
  assign proportional_term = (kp == 4'd15) ? 24'sd0 : scaled_error >>> kp;
  assign integral_sum = 25'(signed'(freq)) + 25'(integral_term);
  assign integral_high = integral_sum > 25'sd8388607;
  assign integral_low = integral_sum < -25'sd8388608;

  always_comb begin
    if (integral_high) begin
      freq_next = 24'h7FFFFF;
    end else if (integral_low) begin
      freq_next = 24'h800000;
    end else begin
      freq_next = integral_sum[23:0];
    end
  end

  // the phase step (freq_next + proportional_term) >>> 8 added to the phase equals bits 23:8
  // of freq_next + proportional_term + phase * 256 modulo 2^24, so the three sums below are
  // formed alongside the saturation test and the test only chooses among them
  logic [23:0] phase_base;
  logic [15:0] step_open;
  logic [15:0] step_high;
  logic [15:0] step_low;
  logic [15:0] phase_next;

  assign phase_base = {phase, 8'd0} + proportional_term;
  assign step_open = 16'((phase_base + freq + integral_term) >> 8);
  assign step_high = 16'((phase_base + 24'h7FFFFF) >> 8);
  assign step_low = 16'((phase_base + 24'h800000) >> 8);

  always_comb begin
    if (integral_high) begin
      phase_next = step_high;
    end else if (integral_low) begin
      phase_next = step_low;
    end else begin
      phase_next = step_open;
    end
  end

  // replay correction: phase - header length * (freq >>> 8), modulo one turn; the product is
  // kept as two partial products, and the phase step takes both
  logic        adjust_clk;
  logic [7:0]  adjust_high;
  logic [14:0] adjust_low;

  clock_gate u_adjust_gate (
    .clk         (clk),
    .enable      (adjust_multiply),
    .test_enable (test_enable),
    .gated_clk   (adjust_clk)
  );

  always_ff @(posedge adjust_clk or negedge rst_n) begin
    if (!rst_n) begin
      adjust_high <= 8'd0;
      adjust_low <= 15'd0;
    end else begin
      adjust_high <= 8'({1'b0, replay_length} * freq[23:16]);
      adjust_low <= 15'({1'b0, replay_length} * freq[15:8]);
    end
  end

  assign freq_write = update && symbol_valid;
  assign freq_data = freq_next;
  assign phase_write = freq_write || adjust_phase;
  assign phase_data = adjust_phase ? phase - {adjust_high, 8'd0} - 16'(adjust_low) : phase_next;

endmodule
