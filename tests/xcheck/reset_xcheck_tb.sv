`timescale 1ns / 1ps

module reset_xcheck_tb;

  localparam real CorePeriod = 7.518;
  localparam real RefPeriod = 100.0;
  localparam int CoreResetCycles = 8;
  localparam int RefResetCycles = 4;
  localparam int Hops = 3;
  localparam int Contexts = 8;
  localparam int Symbols = 12;

  // every other input is known from the start, and registers and SRAMs are not
  logic        clk_core = 1'b0;
  logic        clk_ref = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_ref_n = 1'b0;
  logic        hop_strobe = 1'b0;
  logic [31:0] smp_data = '0;
  logic        smp_valid = 1'b0;
  logic [3:0]  smp_tag = '0;
  logic [39:0] llr_data;
  logic [3:0]  llr_tag;
  logic        llr_valid;
  logic        llr_ready = 1'b1;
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

  // clocks
  real ref_phase = 31.0;
  int cycle = 0;

  initial begin
    void'($value$plusargs("ref_phase_ns=%f", ref_phase));
    fork
      forever #(CorePeriod / 2.0) clk_core = ~clk_core;
      begin
        #(ref_phase);
        forever begin
          clk_ref = ~clk_ref;
          #(RefPeriod / 2.0);
        end
      end
    join_none
  end

  always @(posedge clk_core) cycle <= cycle + 1;

  // control outputs, at the top and at the partitions' ports. scan_out is left out: it carries
  // chain data, which is defined only in test mode, and in a netlist the chains end on registers
  // that have no reset
  localparam int Signals = 14;
  string names [Signals];
  logic [9:0] values [Signals];
  int unknown_samples [Signals];
  int first_unknown [Signals];
  logic [9:0] first_value [Signals];

  initial begin
    names[0] = "llr_valid";
    names[1] = "llr_tag";
    for (int c = 0; c < 4; c++) begin
      names[2 + 3 * c] = $sformatf("u_carrier%0d.llr_valid", c);
      names[3 + 3 * c] = $sformatf("u_carrier%0d.hop_done", c);
      names[4 + 3 * c] = $sformatf("u_carrier%0d.ref_req", c);
    end
  end

  always_comb begin
    values[0] = 10'(llr_valid);
    values[1] = 10'(llr_tag);
    values[2] = 10'(dut.u_carrier0.llr_valid);
    values[3] = 10'(dut.u_carrier0.hop_done);
    values[4] = 10'(dut.u_carrier0.ref_req);
    values[5] = 10'(dut.u_carrier1.llr_valid);
    values[6] = 10'(dut.u_carrier1.hop_done);
    values[7] = 10'(dut.u_carrier1.ref_req);
    values[8] = 10'(dut.u_carrier2.llr_valid);
    values[9] = 10'(dut.u_carrier2.hop_done);
    values[10] = 10'(dut.u_carrier2.ref_req);
    values[11] = 10'(dut.u_carrier3.llr_valid);
    values[12] = 10'(dut.u_carrier3.hop_done);
    values[13] = 10'(dut.u_carrier3.ref_req);
  end

  // the core is in reset from the third clk_core edge after the pin falls
  localparam int CheckFrom = 3;
  int samples = 0;

  always @(negedge clk_core) begin
    if (cycle >= CheckFrom) begin
      samples++;
      for (int i = 0; i < Signals; i++)
        if ($isunknown(values[i])) begin
          if (unknown_samples[i] == 0) begin
            first_unknown[i] = cycle;
            first_value[i] = values[i];
          end
          unknown_samples[i]++;
        end
    end
  end

  // activity, so that a quiet run is seen
  int hop_done_count [4];
  int ref_request_count [4];
  int llr_beats = 0;
  logic [3:0] ref_req_was = '0;

  always @(posedge clk_core) begin
    for (int c = 0; c < 4; c++) begin
      if (values[3 + 3 * c][0] === 1'b1) hop_done_count[c]++;
      if (values[4 + 3 * c][0] === 1'b1 && ref_req_was[c] !== 1'b1) ref_request_count[c]++;
      ref_req_was[c] <= values[4 + 3 * c][0];
    end
    if (llr_valid === 1'b1 && llr_ready === 1'b1) llr_beats++;
  end

  // sample port
  task automatic beat(logic [3:0] tag, logic [31:0] data);
    smp_valid <= 1'b1;
    smp_tag <= tag;
    smp_data <= data;
    @(posedge clk_core);
    smp_valid <= 1'b0;
    smp_tag <= 4'd0;
    smp_data <= '0;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic packet(int address, int count);
    beat(4'd14, {8'd0, 8'(count), 16'(address)});
  endtask

  // configuration after power-up: contexts, reference words, plan, then PLAN_CTRL
  task automatic configure();
    for (int c = 0; c < 4; c++) begin
      packet('h1400 + 'h800 * c, Contexts * 16);
      for (int ctx = 0; ctx < Contexts; ctx++)
        for (int offset = 0; offset < 16; offset++)
          beat(4'd15, (offset == 0) ? 32'd1024 : 32'd0);
    end
    packet('h200, Contexts * 4);
    for (int word = 0; word < Contexts * 4; word++) beat(4'd15, 32'h1b1b_4e4e ^ word);
    packet('h100, 2);
    beat(4'd15, 32'h0302_0100);
    beat(4'd15, 32'h4706_0504);
    packet('h000, 1);
    beat(4'd15, 32'h0000_0001);
  endtask

  // a symbol of each carrier every eight cycles, the last of the dwell with tag 4 + c
  task automatic symbols(int count);
    for (int n = 0; n < count; n++)
      for (int c = 0; c < 4; c++) begin
        beat((n == count - 1) ? 4'(4 + c) : 4'(c), {8'(n + 3 * c), 8'(40 - n), 8'(n * 5), 8'(-n)});
        idle(1);
      end
  endtask

  // strobe for one clk_ref cycle, with the guard gap kept on both sides
  task automatic hop();
    idle(70);
    @(negedge clk_ref);
    hop_strobe <= 1'b1;
    @(negedge clk_ref);
    hop_strobe <= 1'b0;
    idle(10);
  endtask

  initial begin
    int failures;
    bit quiet;

    $display("resets from time 0: rst_core_n for %0d clk_core cycles, rst_ref_n for %0d clk_ref cycles",
             CoreResetCycles, RefResetCycles);
    fork
      begin
        repeat (CoreResetCycles) @(posedge clk_core);
        @(negedge clk_core);
        rst_core_n = 1'b1;
      end
      begin
        repeat (RefResetCycles) @(posedge clk_ref);
        @(negedge clk_ref);
        rst_ref_n = 1'b1;
      end
    join

    // the fourth edge after the pin rises takes the first beat
    @(posedge clk_core);
    configure();
    for (int k = 0; k < Hops; k++) begin
      hop();
      symbols(Symbols);
    end
    idle(400);

    failures = 0;
    $display("checked at every falling clk_core edge from cycle %0d to %0d (%0d samples):", CheckFrom, cycle, samples);
    for (int i = 0; i < Signals; i++) begin
      if (unknown_samples[i] == 0) begin
        $display("  %s: known", names[i]);
      end else begin
        $display("  %s: UNKNOWN in %0d samples, first in cycle %0d as %b", names[i], unknown_samples[i],
                 first_unknown[i], first_value[i]);
        failures++;
      end
    end
    $display("activity: hop_done %0d %0d %0d %0d, reference requests %0d %0d %0d %0d, LLR beats %0d",
             hop_done_count[0], hop_done_count[1], hop_done_count[2], hop_done_count[3], ref_request_count[0],
             ref_request_count[1], ref_request_count[2], ref_request_count[3], llr_beats);

    // an unknown condition can read as false and leave the design quietly stuck, so the run must also work
    quiet = (llr_beats != Hops * 4 * (Symbols / 2));
    for (int c = 0; c < 4; c++)
      if (hop_done_count[c] != Hops) quiet = 1;
    if (quiet)
      $display("activity: expected %0d hop_done pulses from each partition and %0d LLR beats", Hops,
               Hops * 4 * (Symbols / 2));
    if (failures == 0 && !quiet) $display("XCHECK PASS");
    else if (failures == 0) $display("XCHECK FAIL: the run did not work as expected, so an unknown may be hidden");
    else $display("XCHECK FAIL: %0d control outputs unknown after reset", failures);
    $finish;
  end

endmodule
