`timescale 1ns / 1ps

module carrier_demod_scan_tb;

  localparam real ShiftPeriod = 40.0;

  logic       clk = 1'b0;
  logic [1:0] scan_in;
  logic [1:0] scan_out;

  always #(ShiftPeriod / 2.0) clk = ~clk;

  // shift mode: resets held high, every functional input at 0
  carrier_demod dut (
    .clk_core   (clk),
    .rst_core_n (1'b1),
    .smp_valid  (1'b0),
    .smp_data   (32'd0),
    .smp_last   (1'b0),
    .smp_dwell  (2'd0),
    .cfg_valid  (1'b0),
    .cfg_addr   (11'd0),
    .cfg_data   (32'd0),
    .hop_load   (1'b0),
    .hop_ctx    (6'd0),
    .hop_mod    (2'd0),
    .hop_event  (1'b0),
    .hop_done   (),
    .ref_req    (),
    .ref_addr   (),
    .ref_valid  (1'b0),
    .ref_data   (32'd0),
    .llr_valid  (),
    .llr_data   (),
    .llr_first  (),
    .llr_last   (),
    .llr_ready  (1'b0),
    .scan_en    (1'b1),
    .scan_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  scan_driver #(.Chains(2)) u_driver (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  initial begin
    u_driver.run();
    $finish;
  end

endmodule
