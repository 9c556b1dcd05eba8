module derotator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        rotate,
  input  logic [23:0] y,
  input  logic [17:0] phasor,
  output logic [23:0] z
);

  logic signed [11:0] y_i;
  logic signed [11:0] y_q;
  logic signed [8:0]  cosine;
  logic signed [8:0]  sine;
  logic signed [20:0] product_ic;
  logic signed [20:0] product_qs;
  logic signed [20:0] product_qc;
  logic signed [20:0] product_is;
  logic signed [21:0] rotated_i;
  logic signed [21:0] rotated_q;

  assign y_i = y[11:0];
  assign y_q = y[23:12];
  assign cosine = phasor[8:0];
  assign sine = phasor[17:9];
  assign product_ic = y_i * cosine;
  assign product_qs = y_q * sine;
  assign product_qc = y_q * cosine;
  assign product_is = y_i * sine;
  assign rotated_i = (product_ic + product_qs + 22'sd128) >>> 8;
  assign rotated_q = (product_qc - product_is + 22'sd128) >>> 8;

  logic z_clk;

  clock_gate u_z_gate (
    .clk         (clk),
    .enable      (rotate),
    .test_enable (test_enable),
    .gated_clk   (z_clk)
  );

  always_ff @(posedge z_clk or negedge rst_n) begin
    if (!rst_n) begin
      z <= 24'd0;
    end else begin
      z <= {saturate(rotated_q), saturate(rotated_i)};
    end
  end

  function automatic logic [11:0] saturate(input logic signed [21:0] value);
    if (value > 22'sd2047) begin
      return 12'h7FF;
    end else if (value < -22'sd2048) begin
      return 12'h800;
    end else begin
      return value[11:0];
    end
  endfunction

endmodule
