module hop_relay_view (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hop_sync_event,
  input  logic        plan_ctrl_write,
  input  logic        plan_write,
  input  logic [7:0]  table_addr,
  input  logic [31:0] write_data,
  output logic [1:0]  mid_flags,
  output logic [31:0] mid_plan,
  output logic [20:0] held,
  output logic        read_active,
  output logic [31:0] read_plan
);

  logic        hop_event;
  logic        hop_load;
  logic [31:0] hop_plan;

  // scan enable is held low, since in scan shift every gate is open and every register is overwritten
  hop_scheduler u_hop_scheduler (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (1'b0),
    .hop_sync_event  (hop_sync_event),
    .plan_ctrl_write (plan_ctrl_write),
    .plan_write      (plan_write),
    .table_addr      (table_addr),
    .write_data      (write_data),
    .hop_event       (hop_event),
    .hop_load        (hop_load),
    .hop_plan        (hop_plan)
  );

  relay_stage #(.FlagWidth(2), .PayloadWidth(32)) u_hop_relay (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (1'b0),
    .flags_in       ({hop_load, hop_event}),
    .payload_enable (hop_load),
    .payload_in     (hop_plan),
    .flags_out      (mid_flags),
    .payload_out    (mid_plan)
  );

  // scheduler state for the induction; the relay takes the plan only with hop_load
  assign held = {u_hop_scheduler.plan_last, u_hop_scheduler.announce_entry, u_hop_scheduler.read_pending,
                 u_hop_scheduler.read_issued, u_hop_scheduler.load_waiting, hop_event, hop_load};
  assign read_active = rst_n && u_hop_scheduler.read_active;
  assign read_plan = (hop_load || u_hop_scheduler.load_waiting) ? hop_plan : 32'd0;

endmodule
