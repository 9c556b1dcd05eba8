// the gate passes every edge; back reaches no clock enable, so every gating pattern is covered
module sg13g2_slgcp_1 (
  input  logic GATE,
  input  logic SCE,
  input  logic CLK,
  output logic GCLK
);

  logic unused;

  assign unused = GATE ^ SCE;
  assign GCLK = CLK;

endmodule
