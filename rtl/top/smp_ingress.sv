module smp_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        smp_valid,
  input  logic [3:0]  smp_tag,
  input  logic [31:0] smp_data,
  input  logic        hop_arrive,
  output logic        cfg_header,
  output logic        cfg_word,
  output logic [31:0] port_data,
  output logic [3:0]  sym_valid,
  output logic        sym_last,
  output logic [1:0]  sym_dwell,
  output logic [31:0] beat_data
);

  // pin registers
  logic        port_valid;
  logic [3:0]  port_tag;
  logic        port_clk;

  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (smp_valid),
    .test_enable (test_enable),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_tag <= smp_tag;
    port_data <= smp_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= smp_valid;
    end
  end

  // tag decode
  logic is_symbol;
  logic [3:0] carrier_select;

  assign is_symbol = port_valid && !port_tag[3];
  assign cfg_header = port_valid && (port_tag == 4'd14);
  assign cfg_word = port_valid && (port_tag == 4'd15);

  always_comb begin
    carrier_select = 4'd0;
    carrier_select[port_tag[1:0]] = is_symbol;
  end

  // dwell number, advanced for the beats that enter the bus together with
  // the hop event's arrival
  logic [1:0] dwell_count;
  logic [1:0] dwell_now;

  assign dwell_now = dwell_count + {1'b0, hop_arrive};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dwell_count <= 2'd0;
    end else begin
      dwell_count <= dwell_now;
    end
  end

  // bus head
  logic beat_clk;

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (is_symbol || cfg_word),
    .test_enable (test_enable),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= port_data;
    sym_last <= port_tag[2];
    sym_dwell <= dwell_now;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_valid <= 4'd0;
    end else begin
      sym_valid <= carrier_select;
    end
  end

endmodule
