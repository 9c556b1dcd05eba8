module bus_stage #(
  parameter int Lanes = 2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,
  input  logic [Lanes-1:0]   sym_valid_in,
  input  logic               sym_last_in,
  input  logic [1:0]         sym_dwell_in,
  input  logic [31:0]        beat_data_in,
  input  logic [Lanes-1:0]   cfg_valid_in,
  input  logic [10:0]        cfg_addr_in,
  input  logic               hop_event_in,
  input  logic               hop_load_in,
  input  logic [8*Lanes-1:0] hop_plan_in,
  input  logic [Lanes-1:0]   ref_valid_in,
  input  logic [31:0]        ref_data_in,
  output logic [Lanes-1:0]   sym_valid_out,
  output logic               sym_last_out,
  output logic [1:0]         sym_dwell_out,
  output logic [31:0]        beat_data_out,
  output logic [Lanes-1:0]   cfg_valid_out,
  output logic [10:0]        cfg_addr_out,
  output logic               hop_event_out,
  output logic               hop_load_out,
  output logic [8*Lanes-1:0] hop_plan_out,
  output logic [Lanes-1:0]   ref_valid_out,
  output logic [31:0]        ref_data_out
);

  // strobes
  logic strobe_change;
  logic strobe_clk;

  assign strobe_change = {sym_valid_in, cfg_valid_in, hop_event_in, hop_load_in, ref_valid_in}
                         != {sym_valid_out, cfg_valid_out, hop_event_out, hop_load_out, ref_valid_out};

  // The gates below are open in reset, so that their registers are also cleared on the
  // clock when a simulation starts with the reset already low.
  clock_gate u_strobe_gate (
    .clk         (clk),
    .enable      (strobe_change || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (strobe_clk)
  );

  always_ff @(posedge strobe_clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_valid_out <= '0;
      cfg_valid_out <= '0;
      hop_event_out <= 1'b0;
      hop_load_out <= 1'b0;
      ref_valid_out <= '0;
    end else begin
      sym_valid_out <= sym_valid_in;
      cfg_valid_out <= cfg_valid_in;
      hop_event_out <= hop_event_in;
      hop_load_out <= hop_load_in;
      ref_valid_out <= ref_valid_in;
    end
  end

  // beat fields
  logic beat_clk;

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      ((|sym_valid_in) || (|cfg_valid_in)),
    .test_enable (test_enable),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    sym_last_out <= sym_last_in;
    sym_dwell_out <= sym_dwell_in;
    beat_data_out <= beat_data_in;
  end

  // configuration address
  logic cfg_clk;

  clock_gate u_cfg_gate (
    .clk         (clk),
    .enable      (|cfg_valid_in),
    .test_enable (test_enable),
    .gated_clk   (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    cfg_addr_out <= cfg_addr_in;
  end

  // next dwell
  logic plan_clk;

  clock_gate u_plan_gate (
    .clk         (clk),
    .enable      (hop_load_in),
    .test_enable (test_enable),
    .gated_clk   (plan_clk)
  );

  always_ff @(posedge plan_clk) begin
    hop_plan_out <= hop_plan_in;
  end

  // reference words
  logic ref_clk;

  clock_gate u_ref_gate (
    .clk         (clk),
    .enable      (|ref_valid_in),
    .test_enable (test_enable),
    .gated_clk   (ref_clk)
  );

  always_ff @(posedge ref_clk) begin
    ref_data_out <= ref_data_in;
  end

endmodule
