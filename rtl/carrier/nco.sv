module nco (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        step,
  input  logic        adjust_lookup,
  input  logic [7:0]  angle,
  output logic [17:0] phasor
);

  // quarter-wave sine table, round(255 * sin(2 pi i / 256)) for i = 0 to 64
  function automatic logic [7:0] quarter_sine(input logic [6:0] index);
    case (index)
      7'd0: return 8'd0;
      7'd1: return 8'd6;
      7'd2: return 8'd13;
      7'd3: return 8'd19;
      7'd4: return 8'd25;
      7'd5: return 8'd31;
      7'd6: return 8'd37;
      7'd7: return 8'd44;
      7'd8: return 8'd50;
      7'd9: return 8'd56;
      7'd10: return 8'd62;
      7'd11: return 8'd68;
      7'd12: return 8'd74;
      7'd13: return 8'd80;
      7'd14: return 8'd86;
      7'd15: return 8'd92;
      7'd16: return 8'd98;
      7'd17: return 8'd103;
      7'd18: return 8'd109;
      7'd19: return 8'd115;
      7'd20: return 8'd120;
      7'd21: return 8'd126;
      7'd22: return 8'd131;
      7'd23: return 8'd136;
      7'd24: return 8'd142;
      7'd25: return 8'd147;
      7'd26: return 8'd152;
      7'd27: return 8'd157;
      7'd28: return 8'd162;
      7'd29: return 8'd167;
      7'd30: return 8'd171;
      7'd31: return 8'd176;
      7'd32: return 8'd180;
      7'd33: return 8'd185;
      7'd34: return 8'd189;
      7'd35: return 8'd193;
      7'd36: return 8'd197;
      7'd37: return 8'd201;
      7'd38: return 8'd205;
      7'd39: return 8'd208;
      7'd40: return 8'd212;
      7'd41: return 8'd215;
      7'd42: return 8'd219;
      7'd43: return 8'd222;
      7'd44: return 8'd225;
      7'd45: return 8'd228;
      7'd46: return 8'd231;
      7'd47: return 8'd233;
      7'd48: return 8'd236;
      7'd49: return 8'd238;
      7'd50: return 8'd240;
      7'd51: return 8'd242;
      7'd52: return 8'd244;
      7'd53: return 8'd246;
      7'd54: return 8'd247;
      7'd55: return 8'd249;
      7'd56: return 8'd250;
      7'd57: return 8'd251;
      7'd58: return 8'd252;
      7'd59: return 8'd253;
      7'd60: return 8'd254;
      7'd61: return 8'd254;
      default: return 8'd255;
    endcase
  endfunction

  // sine by quadrant, cosine is the sine a quarter turn later
  function automatic logic [8:0] sine(input logic [7:0] turn);
    logic [7:0] magnitude;
    if (turn[6]) begin
      magnitude = quarter_sine(7'd64 - {1'b0, turn[5:0]});
    end else begin
      magnitude = quarter_sine({1'b0, turn[5:0]});
    end
    return turn[7] ? 9'(-signed'({1'b0, magnitude})) : {1'b0, magnitude};
  endfunction

  logic phasor_clk;

  clock_gate u_phasor_gate (
    .clk         (clk),
    .enable      (step || adjust_lookup),
    .test_enable (test_enable),
    .gated_clk   (phasor_clk)
  );

  always_ff @(posedge phasor_clk or negedge rst_n) begin
    if (!rst_n) begin
      phasor <= {9'd0, 9'd255};
    end else begin
      phasor <= {sine(angle), sine(angle + 8'd64)};
    end
  end

endmodule
