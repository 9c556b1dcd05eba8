`timescale 1ns / 1ps

module numfor_demod_reset_tb;

  localparam int Context = 5;
  localparam logic [31:0] EntryActive = 32'h0505_0505;
  localparam logic [31:0] EntryIdle = 32'hC5C5_C5C5;
  localparam int MaxSymbols = 64;
  localparam int MaxBeats = 64;

  real period;
  int unsigned seed;

  logic        clk_core;
  logic        clk_ref;
  logic        rst_core_n;
  logic        rst_ref_n;
  logic        hop_strobe;
  logic [31:0] smp_data;
  logic        smp_valid;
  logic [3:0]  smp_tag;
  logic [39:0] llr_data;
  logic [3:0]  llr_tag;
  logic        llr_valid;
  logic        llr_ready;
  logic [9:0]  scan_out;

  numfor_demod dut (
    .clk_core   (clk_core),
    .clk_ref    (clk_ref),
    .rst_core_n (rst_core_n),
    .rst_ref_n  (rst_ref_n),
    .hop_strobe (hop_strobe),
    .smp_data   (smp_data),
    .smp_valid  (smp_valid),
    .smp_tag    (smp_tag),
    .llr_data   (llr_data),
    .llr_tag    (llr_tag),
    .llr_valid  (llr_valid),
    .llr_ready  (llr_ready),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    (10'd0),
    .scan_out   (scan_out)
  );

  bit failed;

  // the first failure ends the run, later ones in the same time step are not printed
  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s", reason);
      $finish;
    end
  endtask

  // clocks
  initial begin
    period = 7.518;
    void'($value$plusargs("period_ns=%f", period));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    clk_core = 1'b0;
    clk_ref = 1'b0;
    fork
      forever #(period / 2.0) clk_core = ~clk_core;
      begin
        #(13.7 + 3.1 * real'(seed % 7));
        forever #50.0 clk_ref = ~clk_ref;
      end
    join_none
  end

  // watchdog
  initial begin
    #400us;
    fail("watchdog: the test did not finish within 400 us");
  end

  // core reset window as the interface manual gives it: from the third
  // rising edge after the pin falls to the third after it rises. At power-up
  // the pin counts as falling at time zero.
  logic [2:0] pin_history = 3'b111;
  logic       core_in_reset;

  assign core_in_reset = (pin_history[2] === 1'b0);

  always @(posedge clk_core) begin
    if (core_in_reset && (llr_valid !== 1'b0)) begin
      fail($sformatf("llr_valid is %b while the core is in reset", llr_valid));
    end
    pin_history <= {pin_history[1:0], rst_core_n};
  end

  // llr sink
  logic [41:0] received [4][MaxBeats];
  int          received_count [4];
  bit          backpressure;
  bit          sink_open;
  int unsigned ready_step;

  always @(posedge clk_core) begin
    if (sink_open && !core_in_reset && llr_valid && llr_ready) begin
      if (received_count[llr_tag[1:0]] >= MaxBeats) begin
        fail($sformatf("carrier %0d: more than %0d beats", llr_tag[1:0], MaxBeats));
      end
      received[llr_tag[1:0]][received_count[llr_tag[1:0]]] = {llr_tag[3:2], llr_data};
      received_count[llr_tag[1:0]]++;
    end
  end

  // Long stalls of varied length. A partition then sends its beats in pairs,
  // and the odd dwells before the stalled ones move the pairs across the
  // merge FIFO entries.
  int unsigned ready_left;

  always @(negedge clk_core) begin
    if (!backpressure) begin
      llr_ready <= 1'b1;
      ready_left <= 0;
    end else if (ready_left != 0) begin
      ready_left <= ready_left - 1;
    end else begin
      ready_step = ready_step * 1103515245 + 12345 + seed;
      llr_ready <= !llr_ready;
      ready_left <= llr_ready ? 20 + (ready_step >> 16) % 50 : (ready_step >> 16) % 4;
    end
  end

  task automatic clear_received();
    for (int c = 0; c < 4; c++) begin
      received_count[c] = 0;
    end
  endtask

  // symbols, the same sequence for every carrier
  logic [31:0] symbols [MaxSymbols];
  logic [15:0] lfsr;

  function automatic logic [7:0] component(input bit negative, input logic [3:0] noise);
    int value;
    value = (negative ? -44 : 44) + int'(noise) - 8;
    return 8'(value);
  endfunction

  task automatic make_symbols();
    lfsr = 16'hACE1 ^ 16'(seed * 16'h1F35);
    for (int s = 0; s < MaxSymbols; s++) begin
      logic [7:0] first_i;
      logic [7:0] first_q;
      logic [7:0] second_i;
      logic [7:0] second_q;
      lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
      first_i = component(lfsr[0], lfsr[7:4]);
      first_q = component(lfsr[1], lfsr[11:8]);
      second_i = component(lfsr[0], lfsr[15:12]);
      second_q = component(lfsr[1], {lfsr[3:2], lfsr[5:4]});
      symbols[s] = {second_q, second_i, first_q, first_i};
    end
  endtask

  // sample port, driven on the falling edge
  task automatic idle_cycles(input int count);
    repeat (count) begin
      @(negedge clk_core);
      smp_valid = 1'b0;
      smp_tag = 4'd0;
      smp_data = 32'd0;
    end
  endtask

  task automatic send_beat(input logic [3:0] tag, input logic [31:0] data);
    @(negedge clk_core);
    smp_valid = 1'b1;
    smp_tag = tag;
    smp_data = data;
  endtask

  task automatic send_header(input logic [15:0] address, input int count);
    send_beat(4'd14, {8'd0, 8'(count), address});
  endtask

  task automatic write_word(input logic [15:0] address, input logic [31:0] data);
    send_header(address, 1);
    send_beat(4'd15, data);
  endtask

  // one symbol for each carrier in four cycles, then three idle cycles, so each
  // carrier gets one symbol every seven cycles (19 Msym/s)
  task automatic send_symbols(input int first, input int count, input bit close);
    for (int s = first; s < first + count; s++) begin
      for (int c = 0; c < 4; c++) begin
        send_beat((close && (s == first + count - 1)) ? 4'(4 + c) : 4'(c), symbols[s]);
      end
      idle_cycles(3);
    end
  endtask

  // hop strobe, one clk_ref cycle high; returns after the sampling edge
  task automatic strobe();
    @(negedge clk_ref);
    hop_strobe = 1'b1;
    @(posedge clk_ref);
    @(negedge clk_ref);
    hop_strobe = 1'b0;
  endtask

  // dwell checks
  task automatic expect_beats(input string name, input int beats);
    for (int c = 0; c < 4; c++) begin
      if (received_count[c] != beats) begin
        fail($sformatf("%s: carrier %0d gave %0d beats, expected %0d", name, c, received_count[c], beats));
      end
    end
    for (int b = 0; b < beats; b++) begin
      logic [1:0] flags;
      flags = {b == beats - 1, b == 0};
      for (int c = 0; c < 4; c++) begin
        if (received[c][b][41:40] != flags) begin
          fail($sformatf("%s: carrier %0d beat %0d has flags %b, expected %b", name, c, b,
                         received[c][b][41:40], flags));
        end
        if (received[c][b] != received[0][b]) begin
          fail($sformatf("%s: carrier %0d beat %0d is %h, carrier 0 gave %h from the same symbols",
                         name, c, b, received[c][b], received[0][b]));
        end
      end
    end
    clear_received();
  endtask

  task automatic drain();
    backpressure = 1'b0;
    idle_cycles(500);
  endtask

  task automatic dwell(input string name, input int count, input bit active, input bit stalled);
    strobe();
    idle_cycles(16);
    backpressure = stalled;
    send_symbols(0, count, 1'b1);
    drain();
    expect_beats(name, active ? count / 2 : 0);
  endtask

  // configuration
  task automatic configure();
    for (int c = 0; c < 4; c++) begin
      send_header(16'(32'h1000 + 32'h800 * c), 4);
      send_beat(4'd15, 32'd0);
      send_beat(4'd15, 32'hFF);
      send_beat(4'd15, 32'h84);
      send_beat(4'd15, 32'd2);
      send_header(16'(32'h1400 + 32'h800 * c + Context * 16), 16);
      for (int half = 0; half < 16; half++) begin
        send_beat(4'd15, (half == 0) ? 32'h400 : 32'd0);
      end
    end
    send_header(16'(16'h0200 + Context * 4), 4);
    repeat (4) begin
      send_beat(4'd15, 32'd0);
    end
    send_header(16'h0100, 2);
    send_beat(4'd15, EntryActive);
    send_beat(4'd15, EntryIdle);
    write_word(16'h0000, 32'h0000_0001);
    idle_cycles(80);
  endtask

  task automatic ref_edges(input int count);
    repeat (count) begin
      @(negedge clk_ref);
    end
  endtask

  task automatic symbols_in_reset();
    for (int c = 0; c < 4; c++) begin
      send_beat(4'(c), symbols[c]);
    end
    idle_cycles(1);
  endtask

  task automatic wait_core_edges(input int count);
    repeat (count) begin
      @(posedge clk_core);
    end
  endtask

  initial begin
    rst_core_n = 1'b0;
    rst_ref_n = 1'b0;
    hop_strobe = 1'b0;
    smp_valid = 1'b0;
    smp_tag = 4'd0;
    smp_data = 32'd0;
    backpressure = 1'b0;
    ready_step = 0;
    clear_received();
    make_symbols();

    // power-up
    repeat (6) begin
      @(posedge clk_ref);
    end
    @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_ref_n = 1'b1;
    idle_cycles(20);
    sink_open = 1'b1;
    configure();

    // plan of two entries, active then idle
    dwell("first dwell", 48, 1'b1, 1'b1);
    dwell("idle dwell", 8, 1'b0, 1'b0);

    // core reset in mid-traffic, with beats waiting in the merge FIFOs and a
    // packet left open
    strobe();
    idle_cycles(16);
    backpressure = 1'b1;
    send_symbols(0, 16 + int'(seed % 5), 1'b0);
    send_header(16'h00FF, 2);
    send_beat(4'd15, 32'd0);
    @(negedge clk_core);
    smp_valid = 1'b0;
    rst_core_n = 1'b0;
    wait_core_edges(4);

    // beats and a strobe while the core is in reset are dropped
    @(negedge clk_core);
    write_word(16'h0100, EntryIdle);
    symbols_in_reset();
    strobe();
    idle_cycles(8);
    rst_core_n = 1'b1;
    clear_received();

    // the fourth edge after release takes a beat, and a data beat finds no
    // packet open
    idle_cycles(2);
    send_beat(4'd15, EntryIdle);
    idle_cycles(8);

    // symbols before the first hop after reset are dropped
    send_symbols(0, 8, 1'b1);
    drain();
    expect_beats("symbols after the core reset, before any hop", 0);

    // the plan restarts at entry 0 with one entry
    dwell("first dwell after the core reset", 10, 1'b1, 1'b0);
    dwell("second dwell after the core reset", 12, 1'b1, 1'b1);

    // shortest core reset, released in mid-traffic, and PLAN_CTRL written on
    // the fourth edge after release
    strobe();
    idle_cycles(16);
    backpressure = 1'b1;
    send_symbols(0, 10 + int'(seed % 7), 1'b0);
    rst_core_n = 1'b0;
    idle_cycles(7);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    idle_cycles(2);
    send_header(16'h0000, 1);
    send_beat(4'd15, 32'h0000_0101);
    backpressure = 1'b0;
    idle_cycles(1);
    clear_received();
    drain();
    expect_beats("the dwell cut by the shortest core reset", 0);
    dwell("restart entry 1 after the core reset", 12, 1'b0, 1'b0);
    dwell("entry 0 after the restart entry", 14, 1'b1, 1'b0);

    // back to a plan of one active entry; after the first hop the write waits
    // for the next hop, which an empty dwell takes
    write_word(16'h0000, 32'h0000_0000);
    idle_cycles(80);
    dwell("empty dwell that takes the PLAN_CTRL write", 0, 1'b0, 1'b0);

    // reference reset in mid-dwell: the dwell goes on, and strobes sampled in
    // that reset and on the first edge after it give no hop
    strobe();
    idle_cycles(16);
    backpressure = 1'b1;
    send_symbols(0, 10, 1'b0);
    idle_cycles(70);
    @(negedge clk_ref);
    rst_ref_n = 1'b0;
    ref_edges(4);
    hop_strobe = 1'b1;
    ref_edges(1);
    hop_strobe = 1'b0;
    rst_ref_n = 1'b1;
    ref_edges(3);
    hop_strobe = 1'b1;
    ref_edges(1);
    hop_strobe = 1'b0;
    idle_cycles(10);
    send_symbols(10, 10, 1'b1);
    drain();
    expect_beats("dwell across the reference reset", 10);

    // shortest reference reset, then a strobe on the second edge after it
    @(negedge clk_ref);
    rst_ref_n = 1'b0;
    ref_edges(4);
    rst_ref_n = 1'b1;
    ref_edges(4);
    hop_strobe = 1'b1;
    ref_edges(1);
    hop_strobe = 1'b0;
    idle_cycles(16);
    send_symbols(20, 8, 1'b1);
    drain();
    expect_beats("first strobe after the reference reset", 4);

    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
