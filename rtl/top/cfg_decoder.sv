module cfg_decoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        cfg_header,
  input  logic        cfg_word,
  input  logic [31:0] port_data,
  output logic [3:0]  carrier_write,
  output logic [10:0] carrier_addr,
  output logic        plan_ctrl_write,
  output logic        plan_write,
  output logic        ref_write,
  output logic [7:0]  table_addr
);

  logic unused_data;

  assign unused_data = ^port_data[31:24];

  // packet framing
  logic        packet_open;
  logic [15:0] packet_addr;
  logic [7:0]  packet_left;
  logic        word_taken;
  logic        packet_clk;

  // packet_left counts the data beats still to come, less one, so a header
  // count of 0 gives 256 beats
  assign word_taken = cfg_word && packet_open;

  // framing and strobe clock, on while a packet word arrives or a strobe
  // is still high
  logic strobe_busy;
  logic strobe_clk;

  assign strobe_busy = cfg_header || word_taken || (|carrier_write) || plan_ctrl_write || plan_write || ref_write;

  // The gates below are open in reset, so that their registers are also cleared on the
  // clock when a simulation starts with the reset already low.
  clock_gate u_strobe_gate (
    .clk         (clk),
    .enable      (strobe_busy || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (strobe_clk)
  );

  clock_gate u_packet_gate (
    .clk         (clk),
    .enable      (cfg_header || word_taken),
    .test_enable (test_enable),
    .gated_clk   (packet_clk)
  );

  always_ff @(posedge packet_clk) begin
    if (cfg_header) begin
      packet_addr <= port_data[15:0];
      packet_left <= port_data[23:16] - 8'd1;
    end else begin
      packet_addr <= packet_addr + 16'd1;
      packet_left <= packet_left - 8'd1;
    end
  end

  always_ff @(posedge strobe_clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_open <= 1'b0;
    end else if (cfg_header) begin
      packet_open <= 1'b1;
    end else if (word_taken && (packet_left == 8'd0)) begin
      packet_open <= 1'b0;
    end
  end

  // address map
  logic       hit_plan_ctrl;
  logic       hit_plan;
  logic       hit_ref;
  logic       hit_carrier;
  logic [1:0] carrier_index;
  logic [3:0] carrier_select;

  assign hit_plan_ctrl = (packet_addr == 16'h0000);
  assign hit_plan = (packet_addr[15:8] == 8'h01);
  assign hit_ref = (packet_addr[15:8] == 8'h02);

  // carrier c owns 0x1000 + 0x800 * c to 0x17ff + 0x800 * c
  assign hit_carrier = (packet_addr[15:14] == 2'b00) && (packet_addr[13] != packet_addr[12]);
  assign carrier_index = {packet_addr[13], packet_addr[11]};

  always_comb begin
    carrier_select = 4'd0;
    carrier_select[carrier_index] = word_taken && hit_carrier;
  end

  // write strobes, aligned with the beat data at the bus head
  logic address_clk;

  clock_gate u_address_gate (
    .clk         (clk),
    .enable      (word_taken),
    .test_enable (test_enable),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    carrier_addr <= packet_addr[10:0];
    table_addr <= packet_addr[7:0];
  end

  always_ff @(posedge strobe_clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier_write <= 4'd0;
      plan_ctrl_write <= 1'b0;
      plan_write <= 1'b0;
      ref_write <= 1'b0;
    end else begin
      carrier_write <= carrier_select;
      plan_ctrl_write <= word_taken && hit_plan_ctrl;
      plan_write <= word_taken && hit_plan;
      ref_write <= word_taken && hit_ref;
    end
  end

endmodule
