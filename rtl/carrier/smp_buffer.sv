module smp_buffer #(
  parameter int FFE_TAPS = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // symbols and hops from the port registers
  input  logic        smp_valid,
  input  logic [31:0] smp_data,
  input  logic        smp_last,
  input  logic [1:0]  smp_dwell,
  input  logic        hop_event,
  input  logic        hop_load,
  input  logic [1:0]  hop_mod,
  input  logic        dwell_current,
  output logic        dwell_empty,
  output logic        dwell_cut,

  // reading of the live dwell
  input  logic        fetch_start,
  input  logic [6:0]  hdr_len,
  output logic        fetch_active,
  output logic        item_valid,
  output logic [31:0] item_data,
  output logic        item_beyond,
  output logic        item_erased,
  input  logic        item_pop
);

  localparam int Lookahead = FFE_TAPS / 4;

  // buffer word fields
  localparam int LossLsb = 32;
  localparam int TagLsb = 40;
  localparam int LastBit = 42;
  localparam int MarkerBit = 43;
  localparam int WideBit = 44;

  logic [8:0] write_ptr;
  logic [8:0] keep_ptr;
  logic [8:0] occupancy;
  logic       full;
  logic       symbol_full;

  // the last four entries are kept for end markers, so that a dwell can always be closed
  assign occupancy = write_ptr - keep_ptr;
  assign full = occupancy[8];
  assign symbol_full = (occupancy >= 9'd252);

  // dwell tracking on the write side
  logic [1:0] hop_count;
  logic       opened;
  logic       current_idle;
  logic       next_idle;
  logic       current_closed;
  logic       symbol_seen;
  logic [31:0] loss_count;
  logic        marker_pending;
  logic [31:0] marker_loss;
  logic [1:0] marker_tag;

  logic       symbol_ours;
  logic       symbol_write;
  logic       symbol_lost;
  logic       marker_write;
  logic       write_now;
  logic [31:0] loss_next;
  logic        loss_wide;
  logic       close_by_hop;
  logic       close_by_loss;
  logic       close_empty;

  assign symbol_ours = smp_valid && opened && (smp_dwell == hop_count) && !current_idle && !current_closed;
  assign symbol_write = symbol_ours && !symbol_full && !marker_pending;
  assign symbol_lost = symbol_ours && !symbol_write;
  assign marker_write = marker_pending && !full;
  assign write_now = symbol_write || marker_write;

  always_comb begin
    loss_next = loss_count;
    if (symbol_lost) begin
      loss_next = (loss_count == 32'hFFFF_FFFF) ? loss_count : loss_count + 32'd1;
    end else if (symbol_write) begin
      loss_next = 32'd0;
    end
  end

  // A symbol after more than 255 losses in a row is stored as a loss record, with the whole
  // count in place of its samples, and read back as an erasure. A run that long always reaches
  // into the payload, where the gap erasure drops the symbol's samples anyway.
  assign loss_wide = (loss_count[31:8] != 24'd0);

  // a dwell not closed by its last symbol gets an end marker holding its trailing losses
  assign close_by_hop = hop_event && opened && !current_idle && !current_closed;
  assign close_by_loss = symbol_lost && smp_last;

  // a live dwell that never saw a symbol ends at its hop without a marker
  assign dwell_empty = opened && !current_idle && !current_closed && !symbol_seen && !symbol_ours;
  assign close_empty = hop_event && dwell_empty && dwell_current;

  // symbol writes
  logic write_clk;

  // The gates below are open in reset, so that their registers are also cleared on the
  // clock when a simulation starts with the reset already low.
  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (symbol_ours || marker_write || hop_event || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      current_closed <= 1'b0;
      symbol_seen <= 1'b0;
      loss_count <= 32'd0;
      write_ptr <= 9'd0;
    end else begin
      if (hop_event) begin
        current_closed <= 1'b0;
        symbol_seen <= 1'b0;
        loss_count <= 32'd0;
      end else begin
        loss_count <= loss_next;
        if (symbol_ours) begin
          symbol_seen <= 1'b1;
        end
        if (smp_last && (symbol_write || symbol_lost)) begin
          current_closed <= 1'b1;
        end
      end

      if (write_now) begin
        write_ptr <= write_ptr + 9'd1;
      end
    end
  end

  // reading: header pass items, then the replay and payload from the dwell start
  logic       pass2;
  logic       replay_pending;
  logic [8:0] read_ptr;
  logic [8:0] consume_ptr;
  logic [8:0] start_ptr;
  logic       in_flight;
  logic [1:0] fifo_count;
  logic       fifo_head;
  logic       fifo_tail;
  logic       current_valid;
  logic [31:0] current_data;
  logic [7:0] current_loss;
  logic       current_long;
  logic       current_wide;
  logic       losses_left;
  logic       current_last;
  logic       current_marker;
  logic [7:0] item_index;
  logic [1:0] beyond_count;
  logic       end_seen;

  assign keep_ptr = replay_pending ? start_ptr : consume_ptr;

  logic       within_preload;
  logic       emit_ok;
  logic       pass_done;
  logic       flush;
  logic       skip;
  logic       out_free;
  logic       produce;
  logic       read_issue;
  logic       load_current;
  logic       current_done;
  logic [7:0] header_limit;

  assign within_preload = (item_index <= 8'(Lookahead));
  assign header_limit = {1'b0, hdr_len} + 8'(Lookahead);
  assign emit_ok = within_preload
                   || (!(end_seen && (beyond_count >= 2'(Lookahead)))
                       && (pass2 || (item_index < header_limit)));
  assign pass_done = fetch_active && !emit_ok;
  assign flush = pass_done && !in_flight;
  assign skip = pass2 && within_preload;
  assign out_free = !item_valid || item_pop;
  assign produce = fetch_active && emit_ok && (skip || out_free)
                   && (end_seen || (current_valid && (losses_left || !current_marker)));
  assign current_done = current_valid && !end_seen && !losses_left
                        && (current_marker || produce);
  assign load_current = fetch_active && !pass_done && !current_valid && !end_seen && (fifo_count != 2'd0);
  assign read_issue = fetch_active && !pass_done && !end_seen && (read_ptr != write_ptr)
                      && ((2'(in_flight) + fifo_count) < 2'd2) && !write_now;

  // buffer SRAM, writes first
  logic [47:0] write_word;
  logic [47:0] read_word;

  always_comb begin
    if (symbol_write && loss_wide) begin
      write_word = {3'd0, 1'b1, 1'b0, smp_last, smp_dwell, 8'd0, loss_count};
    end else if (symbol_write) begin
      write_word = {3'd0, 1'b0, 1'b0, smp_last, smp_dwell, loss_count[7:0], smp_data};
    end else begin
      write_word = {3'd0, 1'b1, 1'b1, 1'b1, marker_tag, 8'd0, marker_loss};
    end
  end

  sram_256x48 u_buffer (
    .clk    (clk),
    .enable (write_now || read_issue),
    .write  (write_now),
    .addr   (write_now ? write_ptr[7:0] : read_ptr[7:0]),
    .wdata  (write_word),
    .rdata  (read_word)
  );

  // read data straight into a two-entry fifo
  logic [44:0] fifo_words [2];

  for (genvar e = 0; e < 2; e++) begin : g_fifo
    logic        entry_clk;
    logic [44:0] entry_word;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (in_flight && (fifo_tail == 1'(e))),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_word <= 45'd0;
      end else begin
        entry_word <= read_word[44:0];
      end
    end

    assign fifo_words[e] = entry_word;
  end

  logic [44:0] head_word;

  assign head_word = fifo_words[fifo_head];

  // dwell events: hops, end markers, fetch start, cut and pass end
  logic dwell_clk;
  logic dwell_enable;

  assign dwell_enable = hop_event || hop_load || close_by_loss || marker_write
                        || dwell_cut || fetch_start || flush;

  clock_gate u_dwell_gate (
    .clk         (clk),
    .enable      (dwell_enable || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (dwell_clk)
  );

  always_ff @(posedge dwell_clk or negedge rst_n) begin
    if (!rst_n) begin
      hop_count <= 2'd0;
      opened <= 1'b0;
      current_idle <= 1'b1;
      next_idle <= 1'b1;
      marker_pending <= 1'b0;
      marker_loss <= 32'd0;
      marker_tag <= 2'd0;
      dwell_cut <= 1'b0;
    end else begin
      dwell_cut <= close_empty;

      if (hop_load) begin
        next_idle <= (hop_mod == 2'd3);
      end

      if ((close_by_hop && !close_empty) || close_by_loss) begin
        marker_pending <= 1'b1;
        marker_loss <= loss_next;
        marker_tag <= hop_count;
      end else if (marker_write) begin
        marker_pending <= 1'b0;
      end

      if (hop_event) begin
        hop_count <= hop_count + 2'd1;
        opened <= 1'b1;
        current_idle <= next_idle;
      end
    end
  end

  always_ff @(posedge dwell_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_active <= 1'b0;
      pass2 <= 1'b0;
      replay_pending <= 1'b0;
      start_ptr <= 9'd0;
    end else if (fetch_start) begin
      fetch_active <= 1'b1;
      pass2 <= 1'b0;
      replay_pending <= 1'b1;
      start_ptr <= read_ptr;
    end else if (dwell_cut) begin
      fetch_active <= 1'b0;
      replay_pending <= 1'b0;
    end else if (flush) begin
      if (!pass2) begin
        pass2 <= 1'b1;
        replay_pending <= 1'b0;
      end else begin
        fetch_active <= 1'b0;
      end
    end
  end

  // buffer reads and fifo occupancy
  logic read_clk;
  logic read_enable;

  assign read_enable = read_issue || in_flight || load_current || dwell_cut || flush;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ptr <= 9'd0;
      in_flight <= 1'b0;
      fifo_count <= 2'd0;
      fifo_tail <= 1'b0;
    end else begin
      in_flight <= read_issue;
      if (read_issue) begin
        read_ptr <= read_ptr + 9'd1;
      end

      if (!fetch_start) begin
        if (dwell_cut) begin
          // nothing of the dwell was written, so nothing was read
          read_ptr <= start_ptr;
        end else if (flush) begin
          // over-read words belong to later dwells and are read again
          fifo_count <= 2'd0;
          fifo_tail <= 1'b0;
          if (!pass2) begin
            read_ptr <= start_ptr;
          end else begin
            read_ptr <= consume_ptr;
          end
        end else begin
          if (in_flight) begin
            fifo_tail <= !fifo_tail;
          end
          fifo_count <= fifo_count + 2'(in_flight) - 2'(load_current);
        end
      end
    end
  end

  // words taken from the fifo
  logic consume_clk;
  logic consume_enable;

  assign consume_enable = load_current || current_done || fetch_start || dwell_cut || flush;

  clock_gate u_consume_gate (
    .clk         (clk),
    .enable      (consume_enable || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (consume_clk)
  );

  always_ff @(posedge consume_clk or negedge rst_n) begin
    if (!rst_n) begin
      consume_ptr <= 9'd0;
      fifo_head <= 1'b0;
      current_valid <= 1'b0;
      end_seen <= 1'b0;
    end else if (fetch_start) begin
      end_seen <= 1'b0;
      current_valid <= 1'b0;
    end else if (dwell_cut) begin
      consume_ptr <= start_ptr;
    end else if (flush) begin
      fifo_head <= 1'b0;
      current_valid <= 1'b0;
      if (!pass2) begin
        consume_ptr <= start_ptr;
        end_seen <= 1'b0;
      end
    end else begin
      if (load_current) begin
        fifo_head <= !fifo_head;
        consume_ptr <= consume_ptr + 9'd1;
        current_valid <= 1'b1;
      end else if (current_done) begin
        current_valid <= 1'b0;
        if (current_last) begin
          end_seen <= 1'b1;
        end
      end
    end
  end

  // item hand-over
  logic handover_clk;

  clock_gate u_handover_gate (
    .clk         (clk),
    .enable      (produce || item_pop || fetch_start || flush || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (handover_clk)
  );

  always_ff @(posedge handover_clk or negedge rst_n) begin
    if (!rst_n) begin
      item_index <= 8'd0;
      beyond_count <= 2'd0;
    end else if (fetch_start) begin
      item_index <= 8'd0;
      beyond_count <= 2'd0;
    end else if (!dwell_cut) begin
      if (flush) begin
        if (!pass2) begin
          item_index <= 8'd0;
          beyond_count <= 2'd0;
        end
      end else if (produce) begin
        if (item_index != 8'hFF) begin
          item_index <= item_index + 8'd1;
        end
        if (end_seen && (beyond_count != 2'd3)) begin
          beyond_count <= beyond_count + 2'd1;
        end
      end
    end
  end

  // word being expanded into erasures and its symbol. A loss record or an end marker counts its
  // losses down in its data field.
  logic current_clk;

  assign losses_left = current_long ? (current_data != 32'd0) : (current_loss != 8'd0);

  clock_gate u_current_gate (
    .clk         (clk),
    .enable      (load_current || (produce && !end_seen)),
    .test_enable (test_enable),
    .gated_clk   (current_clk)
  );

  always_ff @(posedge current_clk or negedge rst_n) begin
    if (!rst_n) begin
      current_data <= 32'd0;
      current_loss <= 8'd0;
      current_long <= 1'b0;
      current_wide <= 1'b0;
      current_last <= 1'b0;
      current_marker <= 1'b0;
    end else if (load_current) begin
      current_data <= head_word[31:0];
      current_loss <= head_word[LossLsb +: 8];
      current_long <= head_word[WideBit];
      current_wide <= head_word[WideBit] && !head_word[MarkerBit];
      current_last <= head_word[LastBit];
      current_marker <= head_word[MarkerBit];
    end else if (losses_left && current_long) begin
      current_data <= current_data - 32'd1;
    end else if (losses_left) begin
      current_loss <= current_loss - 8'd1;
    end
  end

  // item register
  logic item_clk;
  logic item_load;

  assign item_load = produce && !skip;

  clock_gate u_item_gate (
    .clk         (clk),
    .enable      (item_load || fetch_start),
    .test_enable (test_enable),
    .gated_clk   (item_clk)
  );

  always_ff @(posedge item_clk or negedge rst_n) begin
    if (!rst_n) begin
      item_data <= 32'd0;
      item_beyond <= 1'b0;
      item_erased <= 1'b0;
    end else if (fetch_start) begin
      item_data <= 32'd0;
      item_beyond <= 1'b0;
      item_erased <= 1'b0;
    end else begin
      item_data <= (end_seen || losses_left || current_wide) ? 32'd0 : current_data;
      item_beyond <= end_seen;
      item_erased <= !end_seen && (losses_left || current_wide);
    end
  end

  always_ff @(posedge handover_clk or negedge rst_n) begin
    if (!rst_n) begin
      item_valid <= 1'b0;
    end else if (fetch_start) begin
      item_valid <= 1'b0;
    end else if (item_load) begin
      item_valid <= 1'b1;
    end else if (item_pop) begin
      item_valid <= 1'b0;
    end
  end

  // dwell number and spare bits are kept in the word but not needed to read it back
  logic unused_bits;

  assign unused_bits = ^{head_word[TagLsb +: 2], read_word[47:45]};

endmodule
