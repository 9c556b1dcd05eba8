`timescale 1ns / 1ps

module hop_latency_tb;

  numfor_demod_tb bench ();

  int cycle = 0;
  logic event_seen;
  logic [3:0] done_seen;

  assign event_seen = bench.dut.hop_sync_event;
  assign done_seen = {bench.dut.u_carrier3.hop_done, bench.dut.u_carrier2.hop_done, bench.dut.u_carrier1.hop_done,
                      bench.dut.u_carrier0.hop_done};

  // each partition answers its hops in order
  int event_cycle [$];
  int done_cycle [$][4];
  int answered [4];
  int unmatched [4];
  int total_events = 0;

  always @(posedge bench.clk_core) begin
    cycle <= cycle + 1;
    if (event_seen === 1'b1) begin
      event_cycle.push_back(cycle);
      done_cycle.push_back('{-1, -1, -1, -1});
      total_events++;
    end
    if ($isunknown(event_seen) && bench.rst_core_n === 1'b1) $display("LATENCY unknown hop event in cycle %0d", cycle);
    for (int c = 0; c < 4; c++) begin
      if (done_seen[c] === 1'b1) begin
        if (answered[c] < event_cycle.size()) begin
          done_cycle[answered[c]][c] = cycle;
          report(answered[c]);
          answered[c]++;
        end else begin
          unmatched[c]++;
          $display("LATENCY carrier %0d hop_done in cycle %0d without a hop event", c, cycle);
        end
      end
    end
  end

  function automatic void report(int hop);
    int worst;
    worst = 0;
    for (int c = 0; c < 4; c++) begin
      if (done_cycle[hop][c] < 0) return;
      if (done_cycle[hop][c] - event_cycle[hop] > worst) worst = done_cycle[hop][c] - event_cycle[hop];
    end
    $display("LATENCY hop %0d event %0d done %0d %0d %0d %0d worst %0d", hop + 1, event_cycle[hop],
             done_cycle[hop][0] - event_cycle[hop], done_cycle[hop][1] - event_cycle[hop],
             done_cycle[hop][2] - event_cycle[hop], done_cycle[hop][3] - event_cycle[hop], worst);
  endfunction

  // a core reset drops the hops in flight
  always @(negedge bench.rst_core_n) begin
    for (int hop = 0; hop < event_cycle.size(); hop++)
      for (int c = 0; c < 4; c++)
        if (done_cycle[hop][c] < 0) begin
          $display("LATENCY hop %0d cut by a core reset", hop + 1);
          break;
        end
    event_cycle.delete();
    done_cycle.delete();
    for (int c = 0; c < 4; c++) answered[c] = 0;
  end

  final begin
    for (int hop = 0; hop < event_cycle.size(); hop++)
      for (int c = 0; c < 4; c++)
        if (done_cycle[hop][c] < 0) begin
          $display("LATENCY hop %0d event %0d unanswered by carrier %0d", hop + 1, event_cycle[hop], c);
        end
    $display("LATENCY end: %0d hop events", total_events);
  end

endmodule
