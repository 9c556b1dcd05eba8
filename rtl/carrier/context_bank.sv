module context_bank #(
  parameter int FFE_TAPS = 6
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_enable,

  // exchange with the other bank
  input  logic                    exchange,
  input  logic [FFE_TAPS*24-1:0]  other_ffe,
  input  logic [95:0]             other_dfe,
  input  logic [15:0]             other_phase,
  input  logic [23:0]             other_freq,

  // context words: prefetch, configuration
  input  logic                    word_a_write,
  input  logic [2:0]              word_a_index,
  input  logic [63:0]             word_a_data,
  input  logic                    word_b_write,
  input  logic [2:0]              word_b_index,
  input  logic [63:0]             word_b_data,
  input  logic                    word_c_write,
  input  logic [2:0]              word_c_index,
  input  logic [63:0]             word_c_data,

  // datapath updates
  input  logic [FFE_TAPS-1:0]     ffe_write,
  input  logic [FFE_TAPS*24-1:0]  ffe_data,
  input  logic [3:0]              dfe_write,
  input  logic [23:0]             dfe_data,
  input  logic                    phase_write,
  input  logic [15:0]             phase_data,
  input  logic                    freq_write,
  input  logic [23:0]             freq_data,

  // contents
  output logic [FFE_TAPS*24-1:0]  ffe,
  output logic [95:0]             dfe,
  output logic [15:0]             phase,
  output logic [23:0]             freq
);

  // Tap t of the context lies in word t / 2, half t % 2. Port c carries configuration commits and
  // wins over the other ports, also in an exchange, where its word replaces the one coming in.
  function automatic logic word_hit(input logic write, input logic [2:0] index, input int tap);
    return write && (int'(index) == tap / 2);
  endfunction

  // feedforward taps
  for (genvar k = 0; k < FFE_TAPS; k++) begin : g_ffe
    logic        hit_a;
    logic        hit_b;
    logic        hit_c;
    logic        tap_clk;
    logic [23:0] tap;

    assign hit_a = word_hit(word_a_write, word_a_index, k);
    assign hit_b = word_hit(word_b_write, word_b_index, k);
    assign hit_c = word_hit(word_c_write, word_c_index, k);

    clock_gate u_tap_gate (
      .clk         (clk),
      .enable      (exchange || hit_a || hit_b || hit_c || ffe_write[k]),
      .test_enable (test_enable),
      .gated_clk   (tap_clk)
    );

    always_ff @(posedge tap_clk or negedge rst_n) begin
      if (!rst_n) begin
        tap <= 24'd0;
      end else if (hit_c) begin
        tap <= word_c_data[24*(k%2) +: 24];
      end else if (exchange) begin
        tap <= other_ffe[24*k +: 24];
      end else if (hit_a) begin
        tap <= word_a_data[24*(k%2) +: 24];
      end else if (hit_b) begin
        tap <= word_b_data[24*(k%2) +: 24];
      end else begin
        tap <= ffe_data[24*k +: 24];
      end
    end

    assign ffe[24*k +: 24] = tap;
  end

  // feedback taps, context taps 12 to 15
  for (genvar d = 0; d < 4; d++) begin : g_dfe
    logic        hit_a;
    logic        hit_b;
    logic        hit_c;
    logic        tap_clk;
    logic [23:0] tap;

    assign hit_a = word_hit(word_a_write, word_a_index, 12 + d);
    assign hit_b = word_hit(word_b_write, word_b_index, 12 + d);
    assign hit_c = word_hit(word_c_write, word_c_index, 12 + d);

    clock_gate u_tap_gate (
      .clk         (clk),
      .enable      (exchange || hit_a || hit_b || hit_c || dfe_write[d]),
      .test_enable (test_enable),
      .gated_clk   (tap_clk)
    );

    always_ff @(posedge tap_clk or negedge rst_n) begin
      if (!rst_n) begin
        tap <= 24'd0;
      end else if (hit_c) begin
        tap <= word_c_data[24*(d%2) +: 24];
      end else if (exchange) begin
        tap <= other_dfe[24*d +: 24];
      end else if (hit_a) begin
        tap <= word_a_data[24*(d%2) +: 24];
      end else if (hit_b) begin
        tap <= word_b_data[24*(d%2) +: 24];
      end else begin
        tap <= dfe_data;
      end
    end

    assign dfe[24*d +: 24] = tap;
  end

  // loop state: phase in word 0, frequency in words 1 and 2
  logic phase_hit_a;
  logic phase_hit_b;
  logic phase_hit_c;
  logic low_hit_a;
  logic low_hit_b;
  logic low_hit_c;
  logic high_hit_a;
  logic high_hit_b;
  logic high_hit_c;
  logic phase_clk;
  logic freq_clk;

  assign phase_hit_a = word_a_write && (word_a_index == 3'd0);
  assign phase_hit_b = word_b_write && (word_b_index == 3'd0);
  assign phase_hit_c = word_c_write && (word_c_index == 3'd0);
  assign low_hit_a = word_a_write && (word_a_index == 3'd1);
  assign low_hit_b = word_b_write && (word_b_index == 3'd1);
  assign low_hit_c = word_c_write && (word_c_index == 3'd1);
  assign high_hit_a = word_a_write && (word_a_index == 3'd2);
  assign high_hit_b = word_b_write && (word_b_index == 3'd2);
  assign high_hit_c = word_c_write && (word_c_index == 3'd2);

  clock_gate u_phase_gate (
    .clk         (clk),
    .enable      (exchange || phase_hit_a || phase_hit_b || phase_hit_c || phase_write),
    .test_enable (test_enable),
    .gated_clk   (phase_clk)
  );

  always_ff @(posedge phase_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 16'd0;
    end else if (phase_hit_c) begin
      phase <= word_c_data[63:48];
    end else if (exchange) begin
      phase <= other_phase;
    end else if (phase_hit_a) begin
      phase <= word_a_data[63:48];
    end else if (phase_hit_b) begin
      phase <= word_b_data[63:48];
    end else begin
      phase <= phase_data;
    end
  end

  clock_gate u_freq_gate (
    .clk         (clk),
    .enable      (exchange || low_hit_a || low_hit_b || low_hit_c || high_hit_a || high_hit_b || high_hit_c
                  || freq_write),
    .test_enable (test_enable),
    .gated_clk   (freq_clk)
  );

  always_ff @(posedge freq_clk or negedge rst_n) begin
    if (!rst_n) begin
      freq <= 24'd0;
    end else if (exchange) begin
      freq <= other_freq;
      if (low_hit_c) begin
        freq[15:0] <= word_c_data[63:48];
      end
      if (high_hit_c) begin
        freq[23:16] <= word_c_data[55:48];
      end
    end else if (low_hit_a || low_hit_b || low_hit_c || high_hit_a || high_hit_b || high_hit_c) begin
      if (low_hit_c) begin
        freq[15:0] <= word_c_data[63:48];
      end else if (low_hit_a) begin
        freq[15:0] <= word_a_data[63:48];
      end else if (low_hit_b) begin
        freq[15:0] <= word_b_data[63:48];
      end
      if (high_hit_c) begin
        freq[23:16] <= word_c_data[55:48];
      end else if (high_hit_a) begin
        freq[23:16] <= word_a_data[55:48];
      end else if (high_hit_b) begin
        freq[23:16] <= word_b_data[55:48];
      end
    end else begin
      freq <= freq_data;
    end
  end

endmodule
