`timescale 1ns / 1ps

module numfor_demod_scan_tb;

  localparam real ShiftPeriod = 40.0;

  logic       clk = 1'b0;
  logic [9:0] scan_in;
  logic [9:0] scan_out;

  always #(ShiftPeriod / 2.0) clk = ~clk;

  // shift mode: both clocks from the tester's one shift clock, resets held high
  numfor_demod dut (
    .clk_core   (clk),
    .clk_ref    (clk),
    .rst_core_n (1'b1),
    .rst_ref_n  (1'b1),
    .hop_strobe (1'b0),
    .smp_data   (32'd0),
    .smp_valid  (1'b0),
    .smp_tag    (4'd0),
    .llr_data   (),
    .llr_tag    (),
    .llr_valid  (),
    .llr_ready  (1'b0),
    .scan_en    (1'b1),
    .scan_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  scan_driver #(.Chains(10)) u_driver (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  initial begin
    u_driver.run();
    $finish;
  end

endmodule
