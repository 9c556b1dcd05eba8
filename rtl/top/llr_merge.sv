module llr_merge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic [3:0]  part_valid,
  input  logic [41:0] part_beat [4],
  output logic [3:0]  part_ready,
  output logic        llr_valid,
  output logic [39:0] llr_data,
  output logic [3:0]  llr_tag,
  input  logic        llr_ready
);

  // carriers 0 and 3 are one relay farther from the merge on each way
  localparam int FifoDepth = 8;
  localparam int NearThreshold = 6;
  localparam int FarThreshold = 8;

  // carrier fifos
  logic [3:0]  not_empty;
  logic [3:0]  fifo_read;
  logic [41:0] head_beat [4];

  for (genvar carrier = 0; carrier < 4; carrier++) begin : g_fifo
    merge_fifo #(
      .Depth     (FifoDepth),
      .Threshold ((carrier == 0 || carrier == 3) ? FarThreshold : NearThreshold)
    ) u_fifo (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (test_enable),
      .write_valid (part_valid[carrier]),
      .write_beat  (part_beat[carrier]),
      .read        (fifo_read[carrier]),
      .read_beat   (head_beat[carrier]),
      .not_empty   (not_empty[carrier]),
      .ready       (part_ready[carrier])
    );
  end

  // round-robin choice
  logic [1:0] last_grant;
  logic [1:0] grant_index;
  logic       grant_found;
  logic       skid_valid;
  logic       take;
  logic [43:0] take_beat;

  always_comb begin
    grant_found = 1'b0;
    grant_index = last_grant;
    for (int step = 1; step <= 4; step++) begin
      if (!grant_found && not_empty[2'(last_grant + step)]) begin
        grant_found = 1'b1;
        grant_index = 2'(last_grant + step);
      end
    end
  end

  assign take = grant_found && !skid_valid;
  assign take_beat = {head_beat[grant_index][41:40], grant_index, head_beat[grant_index][39:0]};

  always_comb begin
    fifo_read = 4'd0;
    fifo_read[grant_index] = take;
  end

  // skid buffer at the pins, so the merge sees only the registered skid
  // state and never llr_ready itself
  logic        output_free;
  logic [43:0] skid_beat;
  logic        skid_clk;

  assign output_free = !llr_valid || llr_ready;

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (test_enable),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_beat <= take_beat;
  end

  // the round-robin pointer moves only with a take, so it shares the skid clock
  always_ff @(posedge skid_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_grant <= 2'd0;
    end else begin
      last_grant <= grant_index;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      llr_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (output_free) begin
      llr_valid <= skid_valid || take;
      skid_valid <= 1'b0;
    end else if (take) begin
      skid_valid <= 1'b1;
    end
  end

  // output beat
  logic output_load;
  logic output_clk;

  assign output_load = output_free && (skid_valid || take);

  // The gates below are open in reset, so that their registers are also cleared on the
  // clock when a simulation starts with the reset already low.
  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      llr_tag <= 4'd0;
      llr_data <= 40'd0;
    end else if (skid_valid) begin
      {llr_tag, llr_data} <= skid_beat;
    end else begin
      {llr_tag, llr_data} <= take_beat;
    end
  end

endmodule
