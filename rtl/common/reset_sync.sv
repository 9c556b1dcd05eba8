module reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic [2:0] stages;

  // assertion and release both follow the clock, so that no register that
  // feeds an SRAM input changes inside the macro's setup and hold window
  always_ff @(posedge clk) begin
    stages <= {stages[1:0], rst_pin_n};
  end

  // the tester drives the reset pin directly in test mode
  assign rst_n = scan_mode ? rst_pin_n : stages[2];

endmodule
