module demapper (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        slot_active,
  input  logic [4:0]  phase_onehot,
  input  logic [1:0]  modulation,
  input  logic [3:0]  llr_shift,
  input  logic [23:0] q,

  // symbol behind the recurrence, sent at phase 3
  input  logic        symbol_payload,
  input  logic        symbol_erased,
  input  logic        symbol_first,
  input  logic        symbol_last,
  output logic        sym_valid,
  output logic [19:0] sym_llr,
  output logic        sym_first,
  output logic        sym_last
);

  // scaled soft symbol at phase 2, (q + 4) >>> 3 per component
  logic signed [9:0] round_i;
  logic signed [9:0] round_q;
  logic signed [9:0] soft_i;
  logic signed [9:0] soft_q;
  logic              soft_clk;

  assign round_i = 10'(signed'(q[11:3])) + 10'(q[2]);
  assign round_q = 10'(signed'(q[23:15])) + 10'(q[14]);

  // bits below the rounding bit do not reach the soft symbol
  logic unused_bits;

  assign unused_bits = ^{q[13:12], q[1:0]};

  clock_gate u_soft_gate (
    .clk         (clk),
    .enable      (phase_onehot[2]),
    .test_enable (test_enable),
    .gated_clk   (soft_clk)
  );

  always_ff @(posedge soft_clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_i <= 10'sd0;
      soft_q <= 10'sd0;
    end else begin
      soft_i <= round_i;
      soft_q <= round_q;
    end
  end

  // one bit a cycle: bit 0 at phase 3, 1 at phase 4, 2 at phase 0, 3 at phase 1
  logic [1:0] bit_index;

  always_comb begin
    bit_index = 2'd0;
    if (phase_onehot[4]) begin
      bit_index = 2'd1;
    end else if (phase_onehot[0]) begin
      bit_index = 2'd2;
    end else if (phase_onehot[1]) begin
      bit_index = 2'd3;
    end
  end

  // candidate metrics K + cI x + cQ y, for bit value 1 and then for 0, each set with two
  // diagonal points (cI = cQ, 18 or 46) and two others (cI and cQ of 0, 16, 62 or 64);
  // diagonal entry: K, 46, minus on I, minus on Q, present
  // other entry: K, multiple of I, minus on I, multiple of Q, minus on Q, present
  logic        absolute_i;
  logic        absolute_q;
  logic        bit_present;
  logic [59:0] diagonals;
  logic [71:0] others;

  always_comb begin
    absolute_i = 1'b0;
    absolute_q = 1'b0;
    bit_present = 1'b1;
    diagonals = '0;
    others = '0;
    case ({modulation, bit_index})
      4'd0: begin
        absolute_i = 1'b0;
        absolute_q = 1'b0;
        diagonals = {
          {11'd1058, 1'b1, 1'b0, 1'b0, 1'b1},
          {11'd1058, 1'b1, 1'b0, 1'b1, 1'b1},
          {11'd1058, 1'b1, 1'b1, 1'b0, 1'b1},
          {11'd1058, 1'b1, 1'b1, 1'b1, 1'b1}
        };
        others = {
          {11'd0, 2'd0, 1'b0, 2'd0, 1'b0, 1'b0},
          {11'd0, 2'd0, 1'b0, 2'd0, 1'b0, 1'b0},
          {11'd0, 2'd0, 1'b0, 2'd0, 1'b0, 1'b0},
          {11'd0, 2'd0, 1'b0, 2'd0, 1'b0, 1'b0}
        };
      end
      4'd1: begin
        absolute_i = 1'b0;
        absolute_q = 1'b0;
        diagonals = {
          {11'd1058, 1'b1, 1'b0, 1'b0, 1'b1},
          {11'd1058, 1'b1, 1'b1, 1'b0, 1'b1},
          {11'd1058, 1'b1, 1'b0, 1'b1, 1'b1},
          {11'd1058, 1'b1, 1'b1, 1'b1, 1'b1}
        };
        others = {
          {11'd0, 2'd0, 1'b0, 2'd0, 1'b0, 1'b0},
          {11'd0, 2'd0, 1'b0, 2'd0, 1'b0, 1'b0},
          {11'd0, 2'd0, 1'b0, 2'd0, 1'b0, 1'b0},
          {11'd0, 2'd0, 1'b0, 2'd0, 1'b0, 1'b0}
        };
      end
      4'd4: begin
        absolute_i = 1'b0;
        absolute_q = 1'b0;
        diagonals = {
          {11'd1058, 1'b1, 1'b0, 1'b0, 1'b1},
          {11'd1058, 1'b1, 1'b1, 1'b1, 1'b1},
          {11'd1058, 1'b1, 1'b1, 1'b0, 1'b1},
          {11'd1058, 1'b1, 1'b0, 1'b1, 1'b1}
        };
        others = {
          {11'd1024, 2'd0, 1'b0, 2'd3, 1'b0, 1'b1},
          {11'd1024, 2'd0, 1'b0, 2'd3, 1'b1, 1'b1},
          {11'd1024, 2'd3, 1'b0, 2'd0, 1'b0, 1'b1},
          {11'd1024, 2'd3, 1'b1, 2'd0, 1'b0, 1'b1}
        };
      end
      4'd5: begin
        absolute_i = 1'b0;
        absolute_q = 1'b0;
        diagonals = {
          {11'd1058, 1'b1, 1'b0, 1'b0, 1'b1},
          {11'd1058, 1'b1, 1'b0, 1'b1, 1'b1},
          {11'd1058, 1'b1, 1'b1, 1'b0, 1'b1},
          {11'd1058, 1'b1, 1'b1, 1'b1, 1'b1}
        };
        others = {
          {11'd1024, 2'd0, 1'b0, 2'd3, 1'b1, 1'b1},
          {11'd1024, 2'd3, 1'b0, 2'd0, 1'b0, 1'b1},
          {11'd1024, 2'd0, 1'b0, 2'd3, 1'b0, 1'b1},
          {11'd1024, 2'd3, 1'b1, 2'd0, 1'b0, 1'b1}
        };
      end
      4'd6: begin
        absolute_i = 1'b0;
        absolute_q = 1'b0;
        diagonals = {
          {11'd1058, 1'b1, 1'b1, 1'b0, 1'b1},
          {11'd1058, 1'b1, 1'b0, 1'b0, 1'b1},
          {11'd1058, 1'b1, 1'b0, 1'b1, 1'b1},
          {11'd1058, 1'b1, 1'b1, 1'b1, 1'b1}
        };
        others = {
          {11'd1024, 2'd0, 1'b0, 2'd3, 1'b0, 1'b1},
          {11'd1024, 2'd3, 1'b0, 2'd0, 1'b0, 1'b1},
          {11'd1024, 2'd0, 1'b0, 2'd3, 1'b1, 1'b1},
          {11'd1024, 2'd3, 1'b1, 2'd0, 1'b0, 1'b1}
        };
      end
      4'd8: begin
        absolute_i = 1'b0;
        absolute_q = 1'b1;
        diagonals = {
          {11'd162, 1'b0, 1'b0, 1'b1, 1'b1},
          {11'd1058, 1'b1, 1'b0, 1'b1, 1'b1},
          {11'd162, 1'b0, 1'b1, 1'b1, 1'b1},
          {11'd1058, 1'b1, 1'b1, 1'b1, 1'b1}
        };
        others = {
          {11'd1025, 2'd1, 1'b0, 2'd2, 1'b1, 1'b1},
          {11'd1025, 2'd2, 1'b0, 2'd1, 1'b1, 1'b1},
          {11'd1025, 2'd1, 1'b1, 2'd2, 1'b1, 1'b1},
          {11'd1025, 2'd2, 1'b1, 2'd1, 1'b1, 1'b1}
        };
      end
      4'd9: begin
        absolute_i = 1'b1;
        absolute_q = 1'b0;
        diagonals = {
          {11'd162, 1'b0, 1'b1, 1'b0, 1'b1},
          {11'd1058, 1'b1, 1'b1, 1'b0, 1'b1},
          {11'd162, 1'b0, 1'b1, 1'b1, 1'b1},
          {11'd1058, 1'b1, 1'b1, 1'b1, 1'b1}
        };
        others = {
          {11'd1025, 2'd1, 1'b1, 2'd2, 1'b0, 1'b1},
          {11'd1025, 2'd2, 1'b1, 2'd1, 1'b0, 1'b1},
          {11'd1025, 2'd1, 1'b1, 2'd2, 1'b1, 1'b1},
          {11'd1025, 2'd2, 1'b1, 2'd1, 1'b1, 1'b1}
        };
      end
      4'd10: begin
        absolute_i = 1'b1;
        absolute_q = 1'b1;
        diagonals = {
          {11'd1058, 1'b1, 1'b1, 1'b1, 1'b1},
          {11'd1058, 1'b1, 1'b1, 1'b1, 1'b1},
          {11'd162, 1'b0, 1'b1, 1'b1, 1'b1},
          {11'd0, 1'b0, 1'b0, 1'b0, 1'b0}
        };
        others = {
          {11'd1025, 2'd1, 1'b1, 2'd2, 1'b1, 1'b1},
          {11'd0, 2'd0, 1'b0, 2'd0, 1'b0, 1'b0},
          {11'd0, 2'd0, 1'b0, 2'd0, 1'b0, 1'b0},
          {11'd1025, 2'd2, 1'b1, 2'd1, 1'b1, 1'b1}
        };
      end
      4'd11: begin
        absolute_i = 1'b1;
        absolute_q = 1'b1;
        diagonals = {
          {11'd162, 1'b0, 1'b1, 1'b1, 1'b1},
          {11'd0, 1'b0, 1'b0, 1'b0, 1'b0},
          {11'd1058, 1'b1, 1'b1, 1'b1, 1'b1},
          {11'd1058, 1'b1, 1'b1, 1'b1, 1'b1}
        };
        others = {
          {11'd1025, 2'd1, 1'b1, 2'd2, 1'b1, 1'b1},
          {11'd0, 2'd0, 1'b0, 2'd0, 1'b0, 1'b0},
          {11'd0, 2'd0, 1'b0, 2'd0, 1'b0, 1'b0},
          {11'd1025, 2'd2, 1'b1, 2'd1, 1'b1, 1'b1}
        };
      end
      default: begin
        bit_present = 1'b0;
      end
    endcase
  end

  // The absolute value where a candidate asks for it is taken as a sign flip of the term.
  // A diagonal point takes its term from the sum or the difference of the two components.
  // The soft symbol lies within +-256, so the metrics fit 16 bits and their differences 17.
  logic               flip_i;
  logic               flip_q;
  logic signed [15:0] wide_i;
  logic signed [15:0] wide_q;
  logic signed [10:0] soft_sum;
  logic signed [10:0] soft_difference;
  logic signed [15:0] wide_sum;
  logic signed [15:0] wide_difference;
  logic signed [15:0] sum_18;
  logic signed [15:0] sum_46;
  logic signed [15:0] difference_18;
  logic signed [15:0] difference_46;
  logic signed [15:0] multiples_i [4];
  logic signed [15:0] multiples_q [4];

  assign flip_i = absolute_i && soft_i[9];
  assign flip_q = absolute_q && soft_q[9];
  assign wide_i = 16'(soft_i);
  assign wide_q = 16'(soft_q);
  assign soft_sum = 11'(soft_i) + 11'(soft_q);
  assign soft_difference = 11'(soft_i) - 11'(soft_q);
  assign wide_sum = 16'(soft_sum);
  assign wide_difference = 16'(soft_difference);
  assign sum_18 = (wide_sum <<< 4) + (wide_sum <<< 1);
  assign sum_46 = (wide_sum <<< 5) + (wide_sum <<< 4) - (wide_sum <<< 1);
  assign difference_18 = (wide_difference <<< 4) + (wide_difference <<< 1);
  assign difference_46 = (wide_difference <<< 5) + (wide_difference <<< 4)
                         - (wide_difference <<< 1);

  always_comb begin
    multiples_i[0] = 16'sd0;
    multiples_i[1] = wide_i <<< 4;
    multiples_i[2] = (wide_i <<< 6) - (wide_i <<< 1);
    multiples_i[3] = wide_i <<< 6;
    multiples_q[0] = 16'sd0;
    multiples_q[1] = wide_q <<< 4;
    multiples_q[2] = (wide_q <<< 6) - (wide_q <<< 1);
    multiples_q[3] = wide_q <<< 6;
  end

  // An absent candidate takes the largest metric, which no present one reaches, so it is
  // left out of its minimum. Metrics 7 to 4 are for bit value 1.
  logic signed [15:0] metric [8];

  for (genvar s = 0; s < 2; s++) begin : g_set
    for (genvar k = 0; k < 2; k++) begin : g_diagonal
      logic [14:0]        entry;
      logic               minus_i;
      logic               minus_q;
      logic signed [15:0] magnitude;
      logic signed [15:0] term;

      assign entry = diagonals[15*(2*s+k) +: 15];
      assign minus_i = entry[2] ^ flip_i;
      assign minus_q = entry[1] ^ flip_q;

      always_comb begin
        if (minus_i ^ minus_q) begin
          magnitude = entry[3] ? difference_46 : difference_18;
        end else begin
          magnitude = entry[3] ? sum_46 : sum_18;
        end
      end

      assign term = minus_i ? -magnitude : magnitude;
      assign metric[4*s+2+k] = entry[0] ? signed'({5'd0, entry[14:4]}) + term : 16'sd32767;
    end

    for (genvar k = 0; k < 2; k++) begin : g_other
      logic [17:0]        entry;
      logic signed [15:0] term_i;
      logic signed [15:0] term_q;

      assign entry = others[18*(2*s+k) +: 18];
      assign term_i = (entry[4] ^ flip_i) ? -multiples_i[entry[6:5]] : multiples_i[entry[6:5]];
      assign term_q = (entry[1] ^ flip_q) ? -multiples_q[entry[3:2]] : multiples_q[entry[3:2]];
      assign metric[4*s+k] = entry[0] ? signed'({5'd0, entry[17:7]}) + term_i + term_q : 16'sd32767;
    end
  end

  // pairwise minimum, then the least of each set and the difference
  logic               pipe_clk;
  logic signed [15:0] pair [4];
  logic               pair_present;
  logic signed [16:0] difference;
  logic               difference_present;
  logic signed [15:0] least_zero;
  logic signed [15:0] least_one;

  assign least_zero = (pair[1] < pair[0]) ? pair[1] : pair[0];
  assign least_one = (pair[3] < pair[2]) ? pair[3] : pair[2];

  // Each stage loads only for a bit that the modulation has, and holds otherwise, since a
  // missing bit's LLR is forced to zero from its present flag. Phase 2 repeats bit 0, whose
  // result nothing takes, so it counts as missing.
  logic bit_slot;
  logic metric_clk;
  logic difference_clk;

  assign bit_slot = bit_present && !phase_onehot[2];

  clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (slot_active),
    .test_enable (test_enable),
    .gated_clk   (pipe_clk)
  );

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_present <= 1'b0;
      difference_present <= 1'b0;
    end else begin
      pair_present <= bit_slot;
      difference_present <= pair_present;
    end
  end

  clock_gate u_metric_gate (
    .clk         (clk),
    .enable      (slot_active && bit_slot),
    .test_enable (test_enable),
    .gated_clk   (metric_clk)
  );

  always_ff @(posedge metric_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 4; p++) begin
        pair[p] <= 16'sd0;
      end
    end else begin
      for (int p = 0; p < 4; p++) begin
        pair[p] <= (metric[2*p+1] < metric[2*p]) ? metric[2*p+1] : metric[2*p];
      end
    end
  end

  clock_gate u_difference_gate (
    .clk         (clk),
    .enable      (slot_active && pair_present),
    .test_enable (test_enable),
    .gated_clk   (difference_clk)
  );

  always_ff @(posedge difference_clk or negedge rst_n) begin
    if (!rst_n) begin
      difference <= 17'sd0;
    end else begin
      difference <= 17'(least_one) - 17'(least_zero);
    end
  end

  // shift and clamp, bits 0 to 2 kept until bit 3 is ready at phase 3
  logic signed [16:0] shifted;
  logic [4:0]         llr_now;
  logic [4:0]         llr_bits [3];

  assign shifted = difference >>> llr_shift;

  always_comb begin
    if (!difference_present) begin
      llr_now = 5'd0;
    end else if (shifted > 17'sd15) begin
      llr_now = 5'd15;
    end else if (shifted < -17'sd15) begin
      llr_now = 5'h11;
    end else begin
      llr_now = shifted[4:0];
    end
  end

  for (genvar b = 0; b < 3; b++) begin : g_bit
    logic       bit_clk;
    logic [4:0] llr;

    clock_gate u_bit_gate (
      .clk         (clk),
      .enable      (phase_onehot[b]),
      .test_enable (test_enable),
      .gated_clk   (bit_clk)
    );

    always_ff @(posedge bit_clk or negedge rst_n) begin
      if (!rst_n) begin
        llr <= 5'd0;
      end else begin
        llr <= llr_now;
      end
    end

    assign llr_bits[b] = llr;
  end

  // hand-over to the output packer
  assign sym_valid = phase_onehot[3] && symbol_payload;
  assign sym_llr = symbol_erased ? 20'd0 : {llr_now, llr_bits[2], llr_bits[1], llr_bits[0]};
  assign sym_first = symbol_first;
  assign sym_last = symbol_last;

endmodule
