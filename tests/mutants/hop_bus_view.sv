module hop_bus_view (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  sched_flags,
  input  logic [31:0] sched_plan,
  input  logic [3:0]  sym_valid,
  input  logic        sym_last,
  input  logic [1:0]  sym_dwell,
  input  logic [31:0] beat_data,
  input  logic [3:0]  cfg_valid,
  input  logic [10:0] cfg_addr,
  input  logic [3:0]  ref_valid,
  input  logic [31:0] ref_data,
  output logic [19:0] strobes,
  output logic [311:0] fields,
  output logic [31:0] plans,
  output logic [35:0] mid,
  output logic [13:0] lanes,
  output logic [15:0] lane_plans
);

  logic [1:0]  mid_flags;
  logic [31:0] mid_plan;

  // scan enable is held low, since in scan shift every gate is open and every register is overwritten
  relay_stage #(.FlagWidth(2), .PayloadWidth(32)) u_hop_relay (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (1'b0),
    .flags_in       (sched_flags),
    .payload_enable (sched_flags[1]),
    .payload_in     (sched_plan),
    .flags_out      (mid_flags),
    .payload_out    (mid_plan)
  );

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
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (1'b0),
    .sym_valid      (sym_valid),
    .sym_last       (sym_last),
    .sym_dwell      (sym_dwell),
    .beat_data      (beat_data),
    .cfg_valid      (cfg_valid),
    .cfg_addr       (cfg_addr),
    .hop_event      (mid_flags[0]),
    .hop_load       (mid_flags[1]),
    .hop_plan       (mid_plan),
    .ref_valid      (ref_valid),
    .ref_data       (ref_data),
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

  // partition ports; a partition holds its own reset in the same cycles and loads the plan byte with hop_load
  always_comb begin
    strobes = rst_n ? {part_smp_valid, part_cfg_valid, part_hop_event, part_hop_load, part_ref_valid} : 20'd0;
    for (int carrier = 0; carrier < 4; carrier++) begin
      fields[carrier*78 +: 78] = {part_smp_last[carrier], part_smp_dwell[carrier], part_beat_data[carrier],
                                  part_cfg_addr[carrier], part_ref_data[carrier]};
      plans[carrier*8 +: 8] = part_hop_load[carrier] ? part_hop_plan[carrier] : 8'd0;
    end
  end

  // distribution state for the induction
  logic [15:0] west_plan;
  logic [15:0] east_plan;

  assign west_plan = u_smp_distribute.west_hop_plan;
  assign east_plan = u_smp_distribute.east_hop_plan;
  assign mid = {u_smp_distribute.head_hop_plan,
                rst_n ? {mid_flags, u_smp_distribute.head_hop_event, u_smp_distribute.head_hop_load} : 4'd0};
  assign lanes = rst_n ? {u_smp_distribute.west_sym_valid, u_smp_distribute.west_cfg_valid,
                          u_smp_distribute.west_ref_valid, u_smp_distribute.east_sym_valid,
                          u_smp_distribute.east_cfg_valid, u_smp_distribute.east_ref_valid,
                          u_smp_distribute.west_hop_load, u_smp_distribute.east_hop_load} : 14'd0;
  assign lane_plans = {u_smp_distribute.west_hop_load ? west_plan[15:8] : 8'd0,
                       u_smp_distribute.east_hop_load ? east_plan[15:8] : 8'd0};

endmodule
