`timescale 1ns / 1ps

// the outputs change 100 ps after the clock edge, because with zero-delay
// models a register behind a deeper branch of the clock tree could take its
// neighbour's new value

module register_model (
  output Q,
  input  CLK,
  input  D,
  input  RESET_B,
  input  SET_B
);

  reg state;
  reg clock_was;

  always @(CLK or RESET_B or SET_B) begin
    if (SET_B === 1'b0)
      state = 1'b1;
    else if (RESET_B === 1'b0)
      state = 1'b0;
    else if ((RESET_B !== 1'b1 && state !== 1'b0) || (SET_B !== 1'b1 && state !== 1'b1))
      state = 1'bx;
    else if (clock_was === 1'b0 && CLK === 1'b1)
      state = D;
    else if (clock_was !== CLK && clock_was !== 1'b1 && CLK !== 1'b0 && state !== D)
      state = 1'bx;
    clock_was = CLK;
  end

  assign #0.1 Q = state;

endmodule

module sg13g2_dfrbp_1 (output Q, output Q_N, input CLK, input D, input RESET_B);
  register_model u_state (.Q(Q), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SET_B(1'b1));
  assign Q_N = ~Q;
endmodule

module sg13g2_dfrbp_2 (output Q, output Q_N, input CLK, input D, input RESET_B);
  register_model u_state (.Q(Q), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SET_B(1'b1));
  assign Q_N = ~Q;
endmodule

module sg13g2_dfrbpq_1 (output Q, input CLK, input D, input RESET_B);
  register_model u_state (.Q(Q), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SET_B(1'b1));
endmodule

module sg13g2_dfrbpq_2 (output Q, input CLK, input D, input RESET_B);
  register_model u_state (.Q(Q), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SET_B(1'b1));
endmodule

module sg13g2_sdfrbp_1 (output Q, output Q_N, input CLK, input D, input RESET_B, input SCD, input SCE);
  register_model u_state (.Q(Q), .CLK(CLK), .D(SCE ? SCD : D), .RESET_B(RESET_B), .SET_B(1'b1));
  assign Q_N = ~Q;
endmodule

module sg13g2_sdfrbp_2 (output Q, output Q_N, input CLK, input D, input RESET_B, input SCD, input SCE);
  register_model u_state (.Q(Q), .CLK(CLK), .D(SCE ? SCD : D), .RESET_B(RESET_B), .SET_B(1'b1));
  assign Q_N = ~Q;
endmodule

module sg13g2_sdfrbpq_1 (output Q, input CLK, input D, input RESET_B, input SCD, input SCE);
  register_model u_state (.Q(Q), .CLK(CLK), .D(SCE ? SCD : D), .RESET_B(RESET_B), .SET_B(1'b1));
endmodule

module sg13g2_sdfrbpq_2 (output Q, input CLK, input D, input RESET_B, input SCD, input SCE);
  register_model u_state (.Q(Q), .CLK(CLK), .D(SCE ? SCD : D), .RESET_B(RESET_B), .SET_B(1'b1));
endmodule

module sg13g2_sdfbbp_1 (output Q, output Q_N, input CLK, input D, input RESET_B, input SCD, input SCE, input SET_B);
  register_model u_state (.Q(Q), .CLK(CLK), .D(SCE ? SCD : D), .RESET_B(RESET_B), .SET_B(SET_B));
  assign Q_N = ~Q;
endmodule
