module smp_distribute (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic [3:0]  sym_valid,
  input  logic        sym_last,
  input  logic [1:0]  sym_dwell,
  input  logic [31:0] beat_data,
  input  logic [3:0]  cfg_valid,
  input  logic [10:0] cfg_addr,
  input  logic        hop_event,
  input  logic        hop_load,
  input  logic [31:0] hop_plan,
  input  logic [3:0]  ref_valid,
  input  logic [31:0] ref_data,
  output logic [3:0]  part_smp_valid,
  output logic        part_smp_last [4],
  output logic [1:0]  part_smp_dwell [4],
  output logic [31:0] part_beat_data [4],
  output logic [3:0]  part_cfg_valid,
  output logic [10:0] part_cfg_addr [4],
  output logic [3:0]  part_hop_event,
  output logic [3:0]  part_hop_load,
  output logic [7:0]  part_hop_plan [4],
  output logic [3:0]  part_ref_valid,
  output logic [31:0] part_ref_data [4]
);

  // hop messages join the bus at the middle, one cycle behind the beats
  // whose dwell number they close
  logic        head_hop_event;
  logic        head_hop_load;
  logic [31:0] head_hop_plan;
  logic        head_plan_clk;

  clock_gate u_head_plan_gate (
    .clk         (clk),
    .enable      (hop_load),
    .test_enable (test_enable),
    .gated_clk   (head_plan_clk)
  );

  always_ff @(posedge head_plan_clk) begin
    head_hop_plan <= hop_plan;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_hop_event <= 1'b0;
      head_hop_load <= 1'b0;
    end else begin
      head_hop_event <= hop_event;
      head_hop_load <= hop_load;
    end
  end

  // west branch, carrier 1 then carrier 0
  logic [1:0]  west_sym_valid;
  logic        west_sym_last;
  logic [1:0]  west_sym_dwell;
  logic [31:0] west_beat_data;
  logic [1:0]  west_cfg_valid;
  logic [10:0] west_cfg_addr;
  logic        west_hop_event;
  logic        west_hop_load;
  logic [15:0] west_hop_plan;
  logic [1:0]  west_ref_valid;
  logic [31:0] west_ref_data;

  bus_stage #(.Lanes(2)) u_stage1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .sym_valid_in  ({sym_valid[0], sym_valid[1]}),
    .sym_last_in   (sym_last),
    .sym_dwell_in  (sym_dwell),
    .beat_data_in  (beat_data),
    .cfg_valid_in  ({cfg_valid[0], cfg_valid[1]}),
    .cfg_addr_in   (cfg_addr),
    .hop_event_in  (head_hop_event),
    .hop_load_in   (head_hop_load),
    .hop_plan_in   ({head_hop_plan[7:0], head_hop_plan[15:8]}),
    .ref_valid_in  ({ref_valid[0], ref_valid[1]}),
    .ref_data_in   (ref_data),
    .sym_valid_out (west_sym_valid),
    .sym_last_out  (west_sym_last),
    .sym_dwell_out (west_sym_dwell),
    .beat_data_out (west_beat_data),
    .cfg_valid_out (west_cfg_valid),
    .cfg_addr_out  (west_cfg_addr),
    .hop_event_out (west_hop_event),
    .hop_load_out  (west_hop_load),
    .hop_plan_out  (west_hop_plan),
    .ref_valid_out (west_ref_valid),
    .ref_data_out  (west_ref_data)
  );

  bus_stage #(.Lanes(1)) u_stage0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .sym_valid_in  (west_sym_valid[1]),
    .sym_last_in   (west_sym_last),
    .sym_dwell_in  (west_sym_dwell),
    .beat_data_in  (west_beat_data),
    .cfg_valid_in  (west_cfg_valid[1]),
    .cfg_addr_in   (west_cfg_addr),
    .hop_event_in  (west_hop_event),
    .hop_load_in   (west_hop_load),
    .hop_plan_in   (west_hop_plan[15:8]),
    .ref_valid_in  (west_ref_valid[1]),
    .ref_data_in   (west_ref_data),
    .sym_valid_out (part_smp_valid[0]),
    .sym_last_out  (part_smp_last[0]),
    .sym_dwell_out (part_smp_dwell[0]),
    .beat_data_out (part_beat_data[0]),
    .cfg_valid_out (part_cfg_valid[0]),
    .cfg_addr_out  (part_cfg_addr[0]),
    .hop_event_out (part_hop_event[0]),
    .hop_load_out  (part_hop_load[0]),
    .hop_plan_out  (part_hop_plan[0]),
    .ref_valid_out (part_ref_valid[0]),
    .ref_data_out  (part_ref_data[0])
  );

  assign part_smp_valid[1] = west_sym_valid[0];
  assign part_smp_last[1] = west_sym_last;
  assign part_smp_dwell[1] = west_sym_dwell;
  assign part_beat_data[1] = west_beat_data;
  assign part_cfg_valid[1] = west_cfg_valid[0];
  assign part_cfg_addr[1] = west_cfg_addr;
  assign part_hop_event[1] = west_hop_event;
  assign part_hop_load[1] = west_hop_load;
  assign part_hop_plan[1] = west_hop_plan[7:0];
  assign part_ref_valid[1] = west_ref_valid[0];
  assign part_ref_data[1] = west_ref_data;

  // east branch, carrier 2 then carrier 3
  logic [1:0]  east_sym_valid;
  logic        east_sym_last;
  logic [1:0]  east_sym_dwell;
  logic [31:0] east_beat_data;
  logic [1:0]  east_cfg_valid;
  logic [10:0] east_cfg_addr;
  logic        east_hop_event;
  logic        east_hop_load;
  logic [15:0] east_hop_plan;
  logic [1:0]  east_ref_valid;
  logic [31:0] east_ref_data;

  bus_stage #(.Lanes(2)) u_stage2 (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .sym_valid_in  ({sym_valid[3], sym_valid[2]}),
    .sym_last_in   (sym_last),
    .sym_dwell_in  (sym_dwell),
    .beat_data_in  (beat_data),
    .cfg_valid_in  ({cfg_valid[3], cfg_valid[2]}),
    .cfg_addr_in   (cfg_addr),
    .hop_event_in  (head_hop_event),
    .hop_load_in   (head_hop_load),
    .hop_plan_in   (head_hop_plan[31:16]),
    .ref_valid_in  ({ref_valid[3], ref_valid[2]}),
    .ref_data_in   (ref_data),
    .sym_valid_out (east_sym_valid),
    .sym_last_out  (east_sym_last),
    .sym_dwell_out (east_sym_dwell),
    .beat_data_out (east_beat_data),
    .cfg_valid_out (east_cfg_valid),
    .cfg_addr_out  (east_cfg_addr),
    .hop_event_out (east_hop_event),
    .hop_load_out  (east_hop_load),
    .hop_plan_out  (east_hop_plan),
    .ref_valid_out (east_ref_valid),
    .ref_data_out  (east_ref_data)
  );

  bus_stage #(.Lanes(1)) u_stage3 (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .sym_valid_in  (east_sym_valid[1]),
    .sym_last_in   (east_sym_last),
    .sym_dwell_in  (east_sym_dwell),
    .beat_data_in  (east_beat_data),
    .cfg_valid_in  (east_cfg_valid[1]),
    .cfg_addr_in   (east_cfg_addr),
    .hop_event_in  (east_hop_event),
    .hop_load_in   (east_hop_load),
    .hop_plan_in   (east_hop_plan[15:8]),
    .ref_valid_in  (east_ref_valid[1]),
    .ref_data_in   (east_ref_data),
    .sym_valid_out (part_smp_valid[3]),
    .sym_last_out  (part_smp_last[3]),
    .sym_dwell_out (part_smp_dwell[3]),
    .beat_data_out (part_beat_data[3]),
    .cfg_valid_out (part_cfg_valid[3]),
    .cfg_addr_out  (part_cfg_addr[3]),
    .hop_event_out (part_hop_event[3]),
    .hop_load_out  (part_hop_load[3]),
    .hop_plan_out  (part_hop_plan[3]),
    .ref_valid_out (part_ref_valid[3]),
    .ref_data_out  (part_ref_data[3])
  );

  assign part_smp_valid[2] = east_sym_valid[0];
  assign part_smp_last[2] = east_sym_last;
  assign part_smp_dwell[2] = east_sym_dwell;
  assign part_beat_data[2] = east_beat_data;
  assign part_cfg_valid[2] = east_cfg_valid[0];
  assign part_cfg_addr[2] = east_cfg_addr;
  assign part_hop_event[2] = east_hop_event;
  assign part_hop_load[2] = east_hop_load;
  assign part_hop_plan[2] = east_hop_plan[7:0];
  assign part_ref_valid[2] = east_ref_valid[0];
  assign part_ref_data[2] = east_ref_data;

endmodule
