module carrier_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        cfg_valid,
  input  logic [10:0] cfg_addr,
  input  logic [31:0] cfg_data,
  output logic [6:0]  hdr_len,
  output logic [3:0]  mu_ffe,
  output logic [3:0]  mu_dfe,
  output logic [3:0]  kp,
  output logic [3:0]  ki,
  output logic [3:0]  llr_shift
);

  logic unused_data;

  assign unused_data = ^cfg_data[31:8];

  // register decode
  logic register_write;
  logic write_hdr_len;
  logic write_mu;
  logic write_loop;
  logic write_llr_shift;

  assign register_write = cfg_valid && (cfg_addr[10:2] == 9'd0);
  assign write_hdr_len = register_write && (cfg_addr[1:0] == 2'd0);
  assign write_mu = register_write && (cfg_addr[1:0] == 2'd1);
  assign write_loop = register_write && (cfg_addr[1:0] == 2'd2);
  assign write_llr_shift = register_write && (cfg_addr[1:0] == 2'd3);

  // registers
  logic register_clk;

  // The gates below are open in reset, so that their registers are also cleared on the
  // clock when a simulation starts with the reset already low.
  clock_gate u_register_gate (
    .clk         (clk),
    .enable      (register_write || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (register_clk)
  );

  always_ff @(posedge register_clk or negedge rst_n) begin
    if (!rst_n) begin
      hdr_len <= 7'd0;
      mu_ffe <= 4'd0;
      mu_dfe <= 4'd0;
      kp <= 4'd0;
      ki <= 4'd0;
      llr_shift <= 4'd0;
    end else begin
      if (write_hdr_len) begin
        hdr_len <= cfg_data[6:0];
      end
      if (write_mu) begin
        mu_ffe <= cfg_data[3:0];
        mu_dfe <= cfg_data[7:4];
      end
      if (write_loop) begin
        kp <= cfg_data[3:0];
        ki <= cfg_data[7:4];
      end
      if (write_llr_shift) begin
        llr_shift <= cfg_data[3:0];
      end
    end
  end

endmodule
