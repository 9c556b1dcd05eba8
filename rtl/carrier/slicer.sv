module slicer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        slice,
  input  logic        error_load,
  input  logic [1:0]  modulation,
  input  logic        header,
  input  logic [1:0]  reference,
  input  logic [23:0] z,
  input  logic [23:0] feedback,
  output logic [23:0] q,
  output logic [19:0] decision,
  output logic [25:0] error
);

  localparam int Qpsk = 0;
  localparam int Psk8 = 1;

  // feedback subtraction, formed both ways so that the magnitudes need no negation
  logic signed [12:0] difference_i;
  logic signed [12:0] difference_q;
  logic signed [12:0] negated_i;
  logic signed [12:0] negated_q;
  logic [11:0]        q_i;
  logic [11:0]        q_q;

  assign difference_i = 13'(signed'(z[11:0])) - 13'(signed'(feedback[11:0]));
  assign difference_q = 13'(signed'(z[23:12])) - 13'(signed'(feedback[23:12]));
  assign negated_i = 13'(signed'(feedback[11:0])) - 13'(signed'(z[11:0]));
  assign negated_q = 13'(signed'(feedback[23:12])) - 13'(signed'(z[23:12]));
  assign q_i = saturate(difference_i);
  assign q_q = saturate(difference_q);

  // magnitudes of the saturated values, and the sector tests
  logic        negative_i;
  logic        negative_q;
  logic [11:0] magnitude_i;
  logic [11:0] magnitude_q;
  logic [19:0] scaled_i;
  logic [19:0] scaled_q;
  logic [12:0] radius_i;
  logic [12:0] radius_q;
  logic        psk8_axis_i;
  logic        psk8_axis_q;
  logic        apsk_inner;
  logic        apsk_axis_i;
  logic        apsk_axis_q;

  assign negative_i = difference_i[12];
  assign negative_q = difference_q[12];
  assign magnitude_i = negative_i ? clip_negated(negated_i) : clip_difference(difference_i);
  assign magnitude_q = negative_q ? clip_negated(negated_q) : clip_difference(difference_q);
  assign scaled_i = {magnitude_i, 8'd0};
  assign scaled_q = {magnitude_q, 8'd0};
  assign psk8_axis_i = scaled_q < 20'(magnitude_i) * 20'd106;
  assign psk8_axis_q = scaled_i < 20'(magnitude_q) * 20'd106;
  assign apsk_axis_i = scaled_q < 20'(magnitude_i) * 20'd148;
  assign apsk_axis_q = scaled_i < 20'(magnitude_q) * 20'd148;

  // inner ring: max(a, b) + min(a, b) / 2 below 186, both orders formed at once
  assign radius_i = 13'(magnitude_i) + 13'(magnitude_q >> 1);
  assign radius_q = 13'(magnitude_q) + 13'(magnitude_i >> 1);
  assign apsk_inner = (magnitude_i > magnitude_q) ? (radius_i < 13'd186) : (radius_q < 13'd186);

  // decision point
  logic [8:0] point_i;
  logic [8:0] point_q;
  logic       sign_i;
  logic       sign_q;

  always_comb begin
    sign_i = negative_i;
    sign_q = negative_q;
    point_i = 9'd181;
    point_q = 9'd181;
    if (header) begin
      sign_i = reference[0];
      sign_q = reference[1];
    end else if (modulation == 2'(Psk8)) begin
      if (psk8_axis_i) begin
        point_i = 9'd256;
        point_q = 9'd0;
      end else if (psk8_axis_q) begin
        point_i = 9'd0;
        point_q = 9'd256;
      end
    end else if (modulation != 2'(Qpsk)) begin
      if (apsk_inner) begin
        point_i = 9'd68;
        point_q = 9'd68;
      end else if (apsk_axis_i) begin
        point_i = 9'd247;
        point_q = 9'd66;
      end else if (apsk_axis_q) begin
        point_i = 9'd66;
        point_q = 9'd247;
      end
    end
  end

  logic [9:0] decision_i;
  logic [9:0] decision_q;

  assign decision_i = sign_i ? 10'(-signed'({1'b0, point_i})) : {1'b0, point_i};
  assign decision_q = sign_q ? 10'(-signed'({1'b0, point_q})) : {1'b0, point_q};

  logic slice_clk;

  clock_gate u_slice_gate (
    .clk         (clk),
    .enable      (slice),
    .test_enable (test_enable),
    .gated_clk   (slice_clk)
  );

  always_ff @(posedge slice_clk or negedge rst_n) begin
    if (!rst_n) begin
      q <= 24'd0;
      decision <= 20'd0;
    end else begin
      q <= {q_q, q_i};
      decision <= {decision_q, decision_i};
    end
  end

  // error at phase 2
  logic signed [12:0] error_i;
  logic signed [12:0] error_q;
  logic               error_clk;

  assign error_i = 13'(signed'(q[11:0])) - 13'(signed'(decision[9:0]));
  assign error_q = 13'(signed'(q[23:12])) - 13'(signed'(decision[19:10]));

  clock_gate u_error_gate (
    .clk         (clk),
    .enable      (error_load),
    .test_enable (test_enable),
    .gated_clk   (error_clk)
  );

  always_ff @(posedge error_clk or negedge rst_n) begin
    if (!rst_n) begin
      error <= 26'd0;
    end else begin
      error <= {error_q, error_i};
    end
  end

  function automatic logic [11:0] clip_difference(input logic signed [12:0] value);
    return (value > 13'sd2047) ? 12'd2047 : value[11:0];
  endfunction

  function automatic logic [11:0] clip_negated(input logic signed [12:0] value);
    return (value > 13'sd2048) ? 12'd2048 : value[11:0];
  endfunction

  function automatic logic [11:0] saturate(input logic signed [12:0] value);
    if (value > 13'sd2047) begin
      return 12'h7FF;
    end else if (value < -13'sd2048) begin
      return 12'h800;
    end else begin
      return value[11:0];
    end
  endfunction

endmodule
