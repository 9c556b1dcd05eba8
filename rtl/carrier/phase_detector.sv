module phase_detector (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        detect,
  input  logic        symbol_valid,
  input  logic        symbol_erased,
  input  logic [23:0] q,
  input  logic [19:0] decision,
  output logic [11:0] phase_error
);

  logic signed [11:0] q_i;
  logic signed [11:0] q_q;
  logic signed [9:0]  decision_i;
  logic signed [9:0]  decision_q;
  logic signed [21:0] product_qi;
  logic signed [21:0] product_iq;
  logic signed [22:0] cross_product;
  logic signed [12:0] scaled;
  logic [11:0]        clamped;

  assign q_i = q[11:0];
  assign q_q = q[23:12];
  assign decision_i = decision[9:0];
  assign decision_q = decision[19:10];
  assign product_qi = q_q * decision_i;
  assign product_iq = q_i * decision_q;
  assign cross_product = product_qi - product_iq;
  assign scaled = 13'(cross_product >>> 10);

  always_comb begin
    if (scaled > 13'sd2047) begin
      clamped = 12'h7FF;
    end else if (scaled < -13'sd2048) begin
      clamped = 12'h800;
    end else begin
      clamped = scaled[11:0];
    end
  end

  logic error_clk;

  clock_gate u_error_gate (
    .clk         (clk),
    .enable      (detect),
    .test_enable (test_enable),
    .gated_clk   (error_clk)
  );

  always_ff @(posedge error_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_error <= 12'd0;
    end else begin
      phase_error <= (symbol_valid && !symbol_erased) ? clamped : 12'd0;
    end
  end

endmodule
