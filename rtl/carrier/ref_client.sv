module ref_client (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         load,
  input  logic [5:0]   load_ctx,
  input  logic         swap,
  output logic         next_ready,
  output logic [127:0] live_refs,
  output logic         ref_req,
  output logic [7:0]   ref_addr,
  input  logic         ref_valid,
  input  logic [31:0]  ref_data
);

  // port registers
  logic        ref_valid_q;
  logic [31:0] ref_data_q;
  logic        data_clk;

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (ref_valid),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    ref_data_q <= ref_data;
  end

  // fetch control
  logic       fetch_active;
  logic [5:0] fetch_ctx;
  logic [1:0] fetch_word;
  logic       discard;
  logic [3:0] word_valid;
  logic       live_sel;
  logic       request_done;
  logic       restart;
  logic       word_write;
  logic       fetch_enable;
  logic       fetch_clk;

  assign fetch_enable = load || swap || fetch_active || ref_req || ref_valid || ref_valid_q;

  // The gates below are open in reset, so that their registers are also cleared on the
  // clock when a simulation starts with the reset already low.
  clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (fetch_enable || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_valid_q <= 1'b0;
    end else begin
      ref_valid_q <= ref_valid;
    end
  end

  assign request_done = ref_req && ref_valid_q;

  // a swap in mid-fetch would split the words over both banks, so the
  // fetch starts again into the new idle bank
  assign restart = load || (swap && fetch_active);

  // the reply to a request opened before a restart is dropped
  assign word_write = request_done && !discard && !restart;

  always_ff @(posedge fetch_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_active <= 1'b0;
      fetch_ctx <= 6'd0;
      fetch_word <= 2'd0;
      discard <= 1'b0;
      word_valid <= 4'd0;
      live_sel <= 1'b0;
      ref_req <= 1'b0;
      ref_addr <= 8'd0;
    end else begin
      if (swap) begin
        live_sel <= !live_sel;
      end

      if (restart) begin
        fetch_active <= 1'b1;
        fetch_word <= 2'd0;
      end else if (word_write) begin
        fetch_word <= fetch_word + 2'd1;
        if (fetch_word == 2'd3) begin
          fetch_active <= 1'b0;
        end
      end

      if (load) begin
        fetch_ctx <= load_ctx;
      end

      if (restart) begin
        discard <= ref_req && !ref_valid_q;
      end else if (request_done) begin
        discard <= 1'b0;
      end

      if (restart || swap) begin
        word_valid <= 4'd0;
      end else if (word_write) begin
        word_valid[fetch_word] <= 1'b1;
      end

      // one request open at a time, held until its reply
      if (request_done) begin
        ref_req <= 1'b0;
      end else if (!ref_req && fetch_active && !restart) begin
        ref_req <= 1'b1;
        ref_addr <= {fetch_ctx, fetch_word};
      end
    end
  end

  assign next_ready = &word_valid;

  // reference banks
  logic [31:0] bank_words [2][4];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar word = 0; word < 4; word++) begin : g_word
      logic        word_load;
      logic        word_clk;
      logic [31:0] word_data;

      assign word_load = word_write && (live_sel != 1'(bank)) && (fetch_word == 2'(word));

      clock_gate u_word_gate (
        .clk         (clk),
        .enable      (word_load),
        .test_enable (test_enable),
        .gated_clk   (word_clk)
      );

      always_ff @(posedge word_clk) begin
        word_data <= ref_data_q;
      end

      assign bank_words[bank][word] = word_data;
    end
  end

  always_comb begin
    for (int word = 0; word < 4; word++) begin
      live_refs[32*word +: 32] = bank_words[live_sel][word];
    end
  end

endmodule
