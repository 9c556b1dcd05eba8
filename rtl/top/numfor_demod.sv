module numfor_demod (
  input  logic        clk_core,
  input  logic        clk_ref,
  input  logic        rst_core_n,
  input  logic        rst_ref_n,
  input  logic        hop_strobe,
  input  logic [31:0] smp_data,
  input  logic        smp_valid,
  input  logic [3:0]  smp_tag,
  output logic [39:0] llr_data,
  output logic [3:0]  llr_tag,
  output logic        llr_valid,
  input  logic        llr_ready,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out
);

  // top reset
  logic rst_n;

  reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_pin_n (rst_core_n),
    .scan_mode (scan_mode),
    .rst_n     (rst_n)
  );

  // hop path at the west end
  logic        hop_sync_event;
  logic        sched_hop_event;
  logic        sched_hop_load;
  logic [31:0] sched_hop_plan;
  logic        sched_plan_ctrl_write;
  logic        sched_plan_write;
  logic [7:0]  sched_table_addr;
  logic [31:0] sched_write_data;

  hop_sync u_hop_sync (
    .clk_ref        (clk_ref),
    .rst_ref_n      (rst_ref_n),
    .clk_core       (clk_core),
    .rst_n          (rst_n),
    .scan_mode      (scan_mode),
    .hop_strobe     (hop_strobe),
    .hop_sync_event (hop_sync_event)
  );

  hop_scheduler u_hop_scheduler (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .test_enable     (scan_en),
    .hop_sync_event  (hop_sync_event),
    .plan_ctrl_write (sched_plan_ctrl_write),
    .plan_write      (sched_plan_write),
    .table_addr      (sched_table_addr),
    .write_data      (sched_write_data),
    .hop_event       (sched_hop_event),
    .hop_load        (sched_hop_load),
    .hop_plan        (sched_hop_plan)
  );

  // relays between the west end and the middle of the south strip
  logic        mid_hop_event;
  logic        mid_hop_load;
  logic [31:0] mid_hop_plan;
  logic        head_plan_ctrl_write;
  logic        head_plan_write;
  logic [7:0]  head_table_addr;
  logic [31:0] beat_data;

  relay_stage #(.FlagWidth(2), .PayloadWidth(32)) u_hop_relay (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .test_enable    (scan_en),
    .flags_in       ({sched_hop_load, sched_hop_event}),
    .payload_enable (sched_hop_load),
    .payload_in     (sched_hop_plan),
    .flags_out      ({mid_hop_load, mid_hop_event}),
    .payload_out    (mid_hop_plan)
  );

  relay_stage #(.FlagWidth(2), .PayloadWidth(40)) u_cfg_relay (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .test_enable    (scan_en),
    .flags_in       ({head_plan_write, head_plan_ctrl_write}),
    .payload_enable (head_plan_write || head_plan_ctrl_write),
    .payload_in     ({head_table_addr, beat_data}),
    .flags_out      ({sched_plan_write, sched_plan_ctrl_write}),
    .payload_out    ({sched_table_addr, sched_write_data})
  );

  // sample port and configuration at the middle of the south strip
  logic        cfg_header;
  logic        cfg_word;
  logic [31:0] port_data;
  logic [3:0]  head_sym_valid;
  logic        head_sym_last;
  logic [1:0]  head_sym_dwell;
  logic [3:0]  head_cfg_valid;
  logic [10:0] head_cfg_addr;
  logic        head_ref_write;
  logic [3:0]  head_ref_valid;
  logic [31:0] head_ref_data;

  smp_ingress u_smp_ingress (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .smp_valid   (smp_valid),
    .smp_tag     (smp_tag),
    .smp_data    (smp_data),
    .hop_arrive  (mid_hop_event),
    .cfg_header  (cfg_header),
    .cfg_word    (cfg_word),
    .port_data   (port_data),
    .sym_valid   (head_sym_valid),
    .sym_last    (head_sym_last),
    .sym_dwell   (head_sym_dwell),
    .beat_data   (beat_data)
  );

  cfg_decoder u_cfg_decoder (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .test_enable     (scan_en),
    .cfg_header      (cfg_header),
    .cfg_word        (cfg_word),
    .port_data       (port_data),
    .carrier_write   (head_cfg_valid),
    .carrier_addr    (head_cfg_addr),
    .plan_ctrl_write (head_plan_ctrl_write),
    .plan_write      (head_plan_write),
    .ref_write       (head_ref_write),
    .table_addr      (head_table_addr)
  );

  // reference requests, registered at each partition and once more at the
  // neighbour for the outer partitions
  logic [3:0] part_ref_req;
  logic [7:0] part_ref_addr [4];
  logic [3:0] pin_ref_req;
  logic [7:0] pin_ref_addr [4];
  logic [3:0] server_ref_req;
  logic [7:0] server_ref_addr [4];

  for (genvar carrier = 0; carrier < 4; carrier++) begin : g_ref_pin
    relay_stage #(.FlagWidth(1), .PayloadWidth(8)) u_ref_pin (
      .clk            (clk_core),
      .rst_n          (rst_n),
      .test_enable    (scan_en),
      .flags_in       (part_ref_req[carrier]),
      .payload_enable (part_ref_req[carrier]),
      .payload_in     (part_ref_addr[carrier]),
      .flags_out      (pin_ref_req[carrier]),
      .payload_out    (pin_ref_addr[carrier])
    );
  end

  relay_stage #(.FlagWidth(1), .PayloadWidth(8)) u_ref_relay0 (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .test_enable    (scan_en),
    .flags_in       (pin_ref_req[0]),
    .payload_enable (pin_ref_req[0]),
    .payload_in     (pin_ref_addr[0]),
    .flags_out      (server_ref_req[0]),
    .payload_out    (server_ref_addr[0])
  );

  relay_stage #(.FlagWidth(1), .PayloadWidth(8)) u_ref_relay3 (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .test_enable    (scan_en),
    .flags_in       (pin_ref_req[3]),
    .payload_enable (pin_ref_req[3]),
    .payload_in     (pin_ref_addr[3]),
    .flags_out      (server_ref_req[3]),
    .payload_out    (server_ref_addr[3])
  );

  assign server_ref_req[1] = pin_ref_req[1];
  assign server_ref_req[2] = pin_ref_req[2];
  assign server_ref_addr[1] = pin_ref_addr[1];
  assign server_ref_addr[2] = pin_ref_addr[2];

  ref_server u_ref_server (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .ref_req     (server_ref_req),
    .ref_addr    (server_ref_addr),
    .ref_write   (head_ref_write),
    .table_addr  (head_table_addr),
    .write_data  (beat_data),
    .ref_valid   (head_ref_valid),
    .ref_data    (head_ref_data)
  );

  // distribution bus along the south strip
  logic [3:0]  part_smp_valid;
  logic        part_smp_last [4];
  logic [1:0]  part_smp_dwell [4];
  logic [31:0] part_beat_data [4];
  logic [3:0]  part_cfg_valid;
  logic [10:0] part_cfg_addr [4];
  logic [3:0]  part_hop_event;
  logic [3:0]  part_hop_load;
  logic [7:0]  part_hop_plan [4];
  logic [3:0]  part_ref_valid;
  logic [31:0] part_ref_data [4];

  smp_distribute u_smp_distribute (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .test_enable    (scan_en),
    .sym_valid      (head_sym_valid),
    .sym_last       (head_sym_last),
    .sym_dwell      (head_sym_dwell),
    .beat_data      (beat_data),
    .cfg_valid      (head_cfg_valid),
    .cfg_addr       (head_cfg_addr),
    .hop_event      (mid_hop_event),
    .hop_load       (mid_hop_load),
    .hop_plan       (mid_hop_plan),
    .ref_valid      (head_ref_valid),
    .ref_data       (head_ref_data),
    .part_smp_valid (part_smp_valid),
    .part_smp_last  (part_smp_last),
    .part_smp_dwell (part_smp_dwell),
    .part_beat_data (part_beat_data),
    .part_cfg_valid (part_cfg_valid),
    .part_cfg_addr  (part_cfg_addr),
    .part_hop_event (part_hop_event),
    .part_hop_load  (part_hop_load),
    .part_hop_plan  (part_hop_plan),
    .part_ref_valid (part_ref_valid),
    .part_ref_data  (part_ref_data)
  );

  // carrier partitions, west to east
  logic [3:0]  unused_hop_done;
  logic [3:0]  part_llr_valid;
  logic [39:0] part_llr_data [4];
  logic [3:0]  part_llr_first;
  logic [3:0]  part_llr_last;
  logic [3:0]  ready_pin;

  carrier_demod u_carrier0 (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .smp_valid  (part_smp_valid[0]),
    .smp_data   (part_beat_data[0]),
    .smp_last   (part_smp_last[0]),
    .smp_dwell  (part_smp_dwell[0]),
    .cfg_valid  (part_cfg_valid[0]),
    .cfg_addr   (part_cfg_addr[0]),
    .cfg_data   (part_beat_data[0]),
    .hop_load   (part_hop_load[0]),
    .hop_ctx    (part_hop_plan[0][5:0]),
    .hop_mod    (part_hop_plan[0][7:6]),
    .hop_event  (part_hop_event[0]),
    .hop_done   (unused_hop_done[0]),
    .ref_req    (part_ref_req[0]),
    .ref_addr   (part_ref_addr[0]),
    .ref_valid  (part_ref_valid[0]),
    .ref_data   (part_ref_data[0]),
    .llr_valid  (part_llr_valid[0]),
    .llr_data   (part_llr_data[0]),
    .llr_first  (part_llr_first[0]),
    .llr_last   (part_llr_last[0]),
    .llr_ready  (ready_pin[0]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[3:2]),
    .scan_out   (scan_out[3:2])
  );

  carrier_demod u_carrier1 (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .smp_valid  (part_smp_valid[1]),
    .smp_data   (part_beat_data[1]),
    .smp_last   (part_smp_last[1]),
    .smp_dwell  (part_smp_dwell[1]),
    .cfg_valid  (part_cfg_valid[1]),
    .cfg_addr   (part_cfg_addr[1]),
    .cfg_data   (part_beat_data[1]),
    .hop_load   (part_hop_load[1]),
    .hop_ctx    (part_hop_plan[1][5:0]),
    .hop_mod    (part_hop_plan[1][7:6]),
    .hop_event  (part_hop_event[1]),
    .hop_done   (unused_hop_done[1]),
    .ref_req    (part_ref_req[1]),
    .ref_addr   (part_ref_addr[1]),
    .ref_valid  (part_ref_valid[1]),
    .ref_data   (part_ref_data[1]),
    .llr_valid  (part_llr_valid[1]),
    .llr_data   (part_llr_data[1]),
    .llr_first  (part_llr_first[1]),
    .llr_last   (part_llr_last[1]),
    .llr_ready  (ready_pin[1]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[5:4]),
    .scan_out   (scan_out[5:4])
  );

  carrier_demod u_carrier2 (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .smp_valid  (part_smp_valid[2]),
    .smp_data   (part_beat_data[2]),
    .smp_last   (part_smp_last[2]),
    .smp_dwell  (part_smp_dwell[2]),
    .cfg_valid  (part_cfg_valid[2]),
    .cfg_addr   (part_cfg_addr[2]),
    .cfg_data   (part_beat_data[2]),
    .hop_load   (part_hop_load[2]),
    .hop_ctx    (part_hop_plan[2][5:0]),
    .hop_mod    (part_hop_plan[2][7:6]),
    .hop_event  (part_hop_event[2]),
    .hop_done   (unused_hop_done[2]),
    .ref_req    (part_ref_req[2]),
    .ref_addr   (part_ref_addr[2]),
    .ref_valid  (part_ref_valid[2]),
    .ref_data   (part_ref_data[2]),
    .llr_valid  (part_llr_valid[2]),
    .llr_data   (part_llr_data[2]),
    .llr_first  (part_llr_first[2]),
    .llr_last   (part_llr_last[2]),
    .llr_ready  (ready_pin[2]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[7:6]),
    .scan_out   (scan_out[7:6])
  );

  carrier_demod u_carrier3 (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .smp_valid  (part_smp_valid[3]),
    .smp_data   (part_beat_data[3]),
    .smp_last   (part_smp_last[3]),
    .smp_dwell  (part_smp_dwell[3]),
    .cfg_valid  (part_cfg_valid[3]),
    .cfg_addr   (part_cfg_addr[3]),
    .cfg_data   (part_beat_data[3]),
    .hop_load   (part_hop_load[3]),
    .hop_ctx    (part_hop_plan[3][5:0]),
    .hop_mod    (part_hop_plan[3][7:6]),
    .hop_event  (part_hop_event[3]),
    .hop_done   (unused_hop_done[3]),
    .ref_req    (part_ref_req[3]),
    .ref_addr   (part_ref_addr[3]),
    .ref_valid  (part_ref_valid[3]),
    .ref_data   (part_ref_data[3]),
    .llr_valid  (part_llr_valid[3]),
    .llr_data   (part_llr_data[3]),
    .llr_first  (part_llr_first[3]),
    .llr_last   (part_llr_last[3]),
    .llr_ready  (ready_pin[3]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[9:8]),
    .scan_out   (scan_out[9:8])
  );
  // llr beats along the north strip
  logic [3:0]  pin_llr_valid;
  logic [41:0] pin_llr_beat [4];
  logic [3:0]  merge_valid;
  logic [41:0] merge_beat [4];

  for (genvar carrier = 0; carrier < 4; carrier++) begin : g_llr_pin
    relay_stage #(.FlagWidth(1), .PayloadWidth(42)) u_llr_pin (
      .clk            (clk_core),
      .rst_n          (rst_n),
      .test_enable    (scan_en),
      .flags_in       (part_llr_valid[carrier]),
      .payload_enable (part_llr_valid[carrier]),
      .payload_in     ({part_llr_last[carrier], part_llr_first[carrier], part_llr_data[carrier]}),
      .flags_out      (pin_llr_valid[carrier]),
      .payload_out    (pin_llr_beat[carrier])
    );
  end

  relay_stage #(.FlagWidth(1), .PayloadWidth(42)) u_llr_relay0 (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .test_enable    (scan_en),
    .flags_in       (pin_llr_valid[0]),
    .payload_enable (pin_llr_valid[0]),
    .payload_in     (pin_llr_beat[0]),
    .flags_out      (merge_valid[0]),
    .payload_out    (merge_beat[0])
  );

  relay_stage #(.FlagWidth(1), .PayloadWidth(42)) u_llr_relay3 (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .test_enable    (scan_en),
    .flags_in       (pin_llr_valid[3]),
    .payload_enable (pin_llr_valid[3]),
    .payload_in     (pin_llr_beat[3]),
    .flags_out      (merge_valid[3]),
    .payload_out    (merge_beat[3])
  );

  assign merge_valid[1] = pin_llr_valid[1];
  assign merge_valid[2] = pin_llr_valid[2];
  assign merge_beat[1] = pin_llr_beat[1];
  assign merge_beat[2] = pin_llr_beat[2];

  // permission back to the partitions over the same registers
  logic [3:0] merge_ready;
  logic       ready_relay0;
  logic       ready_relay3;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      ready_relay0 <= 1'b0;
      ready_relay3 <= 1'b0;
      ready_pin <= 4'd0;
    end else begin
      ready_relay0 <= merge_ready[0];
      ready_relay3 <= merge_ready[3];
      ready_pin <= {ready_relay3, merge_ready[2], merge_ready[1], ready_relay0};
    end
  end

  llr_merge u_llr_merge (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .part_valid  (merge_valid),
    .part_beat   (merge_beat),
    .part_ready  (merge_ready),
    .llr_valid   (llr_valid),
    .llr_data    (llr_data),
    .llr_tag     (llr_tag),
    .llr_ready   (llr_ready)
  );

  // top chains are stitched later
  logic unused_scan;

  assign unused_scan = ^scan_in[1:0];
  assign scan_out[1:0] = 2'b00;

  // hop event toward every partition within five cycles
  for (genvar carrier = 0; carrier < 4; carrier++) begin : g_hop_check
    hop_event_sent: assert property (@(posedge clk_core) disable iff ((rst_core_n !== 1'b1) || (rst_n !== 1'b1))
      $past(hop_sync_event, 5) |-> part_hop_event[carrier] || $past(part_hop_event[carrier], 1) ||
        $past(part_hop_event[carrier], 2) || $past(part_hop_event[carrier], 3) ||
        $past(part_hop_event[carrier], 4));
  end

  // the checks below name the merge's own signals, so that they too wait for the reset pin
  for (genvar carrier = 0; carrier < 4; carrier++) begin : g_fifo_check
    merge_no_overflow: assert property (@(posedge clk_core) disable iff ((rst_core_n !== 1'b1) || (rst_n !== 1'b1))
      u_llr_merge.g_fifo[carrier].u_fifo.write_valid |->
        (u_llr_merge.g_fifo[carrier].u_fifo.count != 4'd8) || u_llr_merge.g_fifo[carrier].u_fifo.read);
  end

  llr_held_until_taken: assert property (@(posedge clk_core) disable iff ((rst_core_n !== 1'b1) || (rst_n !== 1'b1))
    llr_valid && !llr_ready |=> llr_valid && $stable(llr_data) && $stable(llr_tag));

endmodule
