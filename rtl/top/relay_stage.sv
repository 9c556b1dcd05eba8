module relay_stage #(
  parameter int FlagWidth = 1,
  parameter int PayloadWidth = 32
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_enable,
  input  logic [FlagWidth-1:0]    flags_in,
  input  logic                    payload_enable,
  input  logic [PayloadWidth-1:0] payload_in,
  output logic [FlagWidth-1:0]    flags_out,
  output logic [PayloadWidth-1:0] payload_out
);

  logic payload_clk;

  clock_gate u_payload_gate (
    .clk         (clk),
    .enable      (payload_enable),
    .test_enable (test_enable),
    .gated_clk   (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    payload_out <= payload_in;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flags_out <= '0;
    end else begin
      flags_out <= flags_in;
    end
  end

endmodule
