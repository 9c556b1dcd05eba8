module phase_path_view (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        detect,
  input  logic        update,
  input  logic        symbol_valid,
  input  logic        symbol_erased,
  input  logic [23:0] q,
  input  logic [19:0] decision,
  input  logic [3:0]  kp,
  input  logic [3:0]  ki,
  input  logic [15:0] phase,
  input  logic [23:0] freq,
  input  logic [6:0]  replay_length,
  input  logic        adjust_multiply,
  input  logic        adjust_phase,
  output logic [1:0]  writes,
  output logic [15:0] phase_written,
  output logic [23:0] freq_written,
  output logic        detect_before,
  output logic [11:0] error_held,
  output logic [22:0] adjust
);

  logic [11:0] phase_error;
  logic        phase_write;
  logic [15:0] phase_data;
  logic        freq_write;
  logic [23:0] freq_data;

  // scan enable is held low, since in scan shift every gate is open and every register is overwritten
  phase_detector u_phase_detector (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (1'b0),
    .detect        (detect),
    .symbol_valid  (symbol_valid),
    .symbol_erased (symbol_erased),
    .q             (q),
    .decision      (decision),
    .phase_error   (phase_error)
  );

  loop_filter u_loop_filter (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (1'b0),
    .update          (update),
    .symbol_valid    (symbol_valid),
    .phase_error     (phase_error),
    .kp              (kp),
    .ki              (ki),
    .phase           (phase),
    .freq            (freq),
    .phase_write     (phase_write),
    .phase_data      (phase_data),
    .freq_write      (freq_write),
    .freq_data       (freq_data),
    .replay_length   (replay_length),
    .adjust_multiply (adjust_multiply),
    .adjust_phase    (adjust_phase)
  );

  // slot order of the symbol sequencer, proved by sequencer_check
  always_ff @(posedge clk) begin
    detect_before <= detect;
  end

  always_comb begin
    assume (rst_n || !(detect || update));
    assume (!update || detect_before);
  end

  // the live bank loads phase_data and freq_data only with their write strobes
  assign writes = {phase_write, freq_write};
  assign phase_written = phase_write ? phase_data : 16'd0;
  assign freq_written = freq_write ? freq_data : 24'd0;

  // filter state for the induction
  assign error_held = (rst_n && detect_before) ? phase_error : 12'd0;
  assign adjust = {u_loop_filter.adjust_high, u_loop_filter.adjust_low};

endmodule
