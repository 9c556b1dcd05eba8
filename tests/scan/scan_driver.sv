`timescale 1ns / 1ps

module scan_driver #(
  parameter int Chains = 2
) (
  input  logic              clk,
  output logic [Chains-1:0] scan_in,
  input  logic [Chains-1:0] scan_out
);

  localparam int PatternBits = 256;

  int max_length;
  int length [Chains];
  bit failed [Chains];
  bit pattern [Chains][PatternBits];
  int unsigned state;

  initial begin
    scan_in = '0;
    if (!$value$plusargs("max_length=%d", max_length)) max_length = 4096;
    state = 32'h1234_5678;
    for (int i = 0; i < Chains; i++) begin
      length[i] = -1;
      pattern[i][0] = 1'b1;
      for (int k = 1; k < PatternBits; k++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[i][k] = state[7];
      end
    end
  end

  // scan_in changes after the falling edge and scan_out is read before the rising one
  task automatic shift(input logic [Chains-1:0] value, output logic [Chains-1:0] seen);
    @(negedge clk);
    scan_in = value;
    #1;
    seen = scan_out;
    @(posedge clk);
  endtask

  task automatic run();
    logic [Chains-1:0] seen;
    logic [Chains-1:0] value;

    // fill every chain with zeros
    for (int t = 0; t < max_length + 16; t++) shift('0, seen);
    $display("SCAN filled for %0d cycles", max_length + 16);

    // a marker then the pattern; a chain of length L shows input bit t before the edge t + L
    for (int t = 0; t < max_length + 16 + PatternBits; t++) begin
      for (int i = 0; i < Chains; i++) value[i] = (t < PatternBits) ? pattern[i][t] : 1'b0;
      shift(value, seen);
      for (int i = 0; i < Chains; i++) begin
        if (failed[i]) continue;
        if ($isunknown(seen[i])) begin
          $display("SCAN chain %0d unknown output %b in cycle %0d", i, seen[i], t);
          failed[i] = 1;
        end else if (length[i] < 0) begin
          if (seen[i] === 1'b1) length[i] = t;
        end else if (t - length[i] < PatternBits && seen[i] !== pattern[i][t - length[i]]) begin
          $display("SCAN chain %0d pattern bit %0d came out as %b after %0d cycles", i, t - length[i], seen[i],
                   length[i]);
          failed[i] = 1;
        end
      end
    end
    for (int i = 0; i < Chains; i++) begin
      if (failed[i]) continue;
      if (length[i] < 0) $display("SCAN chain %0d no marker within %0d cycles", i, max_length + 16);
      else $display("SCAN chain %0d length %0d intact", i, length[i]);
    end
    $display("SCAN end");
  endtask

endmodule
