module sync_bit (
  input  logic clk,
  input  logic rst_n,
  input  logic reset_value,
  input  logic async_in,
  output logic sync_out
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= reset_value;
      stage2 <= reset_value;
    end else begin
      stage1 <= async_in;
      stage2 <= stage1;
    end
  end

  assign sync_out = stage2;

endmodule
