module llr_pack (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        sym_valid,
  input  logic [19:0] sym_llr,
  input  logic        sym_first,
  input  logic        sym_last,
  output logic        sym_space,
  output logic        llr_valid,
  output logic [39:0] llr_data,
  output logic        llr_first,
  output logic        llr_last,
  input  logic        llr_ready
);

  // two beats are enough because the sequencer checks sym_space at the start of every payload
  // slot, and that slot's own symbol is the only one that reaches the packer before the next check
  localparam int Depth = 2;
  // an absent symbol goes out as an erasure, because the decoder clamps every field to -15 to +15
  // before it reads the tag and would take 10000 as a confident value
  localparam logic [19:0] AbsentSymbol = {4{5'b00000}};

  // pairing
  logic        half_valid;
  logic [19:0] half_llr;
  logic        half_first;
  logic        half_clk;
  logic        take_half;
  logic        push;
  logic [41:0] push_beat;

  assign take_half = sym_valid && !half_valid && !sym_last;
  assign push = sym_valid && (half_valid || sym_last);

  always_comb begin
    if (half_valid) begin
      push_beat = {sym_last, half_first, sym_llr, half_llr};
    end else begin
      push_beat = {sym_last, sym_first, AbsentSymbol, sym_llr};
    end
  end

  clock_gate u_half_gate (
    .clk         (clk),
    .enable      (take_half),
    .test_enable (test_enable),
    .gated_clk   (half_clk)
  );

  always_ff @(posedge half_clk) begin
    half_llr <= sym_llr;
    half_first <= sym_first;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_valid <= 1'b0;
    end else if (sym_valid) begin
      half_valid <= !half_valid && !sym_last;
    end
  end

  // output fifo
  logic [41:0]            fifo_beats [Depth];
  logic [$clog2(Depth)-1:0] write_index;
  logic [$clog2(Depth)-1:0] read_index;
  logic [$clog2(Depth):0]   fifo_count;
  logic                   ready_q;
  logic                   pop;

  for (genvar entry = 0; entry < Depth; entry++) begin : g_entry
    logic        entry_clk;
    logic [41:0] beat;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && (write_index == entry[$clog2(Depth)-1:0])),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      beat <= push_beat;
    end

    assign fifo_beats[entry] = beat;
  end

  assign pop = ready_q && (fifo_count != 0);
  assign sym_space = (fifo_count != Depth[$clog2(Depth):0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      fifo_count <= '0;
    end else begin
      if (push) begin
        write_index <= write_index + 1'b1;
      end
      if (pop) begin
        read_index <= read_index + 1'b1;
      end
      if (push && !pop) begin
        fifo_count <= fifo_count + 1'b1;
      end else if (pop && !push) begin
        fifo_count <= fifo_count - 1'b1;
      end
    end
  end

  pack_no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    push |-> (fifo_count != Depth[$clog2(Depth):0]));

  // output port, sent only after llr_ready was sampled high
  logic output_clk;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      {llr_last, llr_first, llr_data} <= '0;
    end else begin
      {llr_last, llr_first, llr_data} <= fifo_beats[read_index];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      llr_valid <= 1'b0;
    end else begin
      ready_q <= llr_ready;
      llr_valid <= pop;
    end
  end

endmodule
