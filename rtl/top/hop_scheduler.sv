module hop_scheduler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        hop_sync_event,
  input  logic        plan_ctrl_write,
  input  logic        plan_write,
  input  logic [7:0]  table_addr,
  input  logic [31:0] write_data,
  output logic        hop_event,
  output logic        hop_load,
  output logic [31:0] hop_plan
);

  logic unused_data;

  assign unused_data = ^write_data[31:17];

  // plan position
  logic [7:0] plan_last;
  logic [7:0] announce_entry;
  logic [7:0] next_entry;
  logic       read_pending;
  logic       read_issued;
  logic       read_active;
  logic       load_waiting;
  logic       announce_sent;
  logic       advance;
  logic       issue_read;
  logic       window_open;
  logic       sram_enable;
  logic       sram_write;

  // the announced entry counts as sent once its load has left, so a hop
  // that overtakes the read keeps the entry for the dwell after it
  assign announce_sent = !(read_pending || read_issued || read_active || load_waiting);
  assign advance = hop_sync_event && announce_sent;
  assign next_entry = (announce_entry >= plan_last) ? 8'd0 : announce_entry + 8'd1;

  // configuration writes take the port first
  assign issue_read = read_pending && !plan_write;

  // plan hold, on the free-running clock because it is taken on a spare flip-flop
  logic plan_hold;
  logic hold_release;

  assign hold_release = plan_ctrl_write && plan_hold && !write_data[16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plan_hold <= 1'b0;
    end else if (plan_ctrl_write) begin
      plan_hold <= write_data[16];
    end
  end

  // After the first hop since reset, one announcement leaves for each dwell, the first after its
  // hop. A later one waits for the next hop, which then does not advance the plan, so no
  // announcement replaces a prepared dwell shortly before a hop. On the free-running clock because
  // these registers are taken on spare flip-flops.
  logic window_sent;
  logic hop_seen;

  assign window_open = !hop_seen || !(window_sent || hop_load);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_sent <= 1'b0;
      hop_seen <= 1'b0;
    end else begin
      if (hop_sync_event) begin
        window_sent <= 1'b0;
      end else if (hop_load) begin
        window_sent <= 1'b1;
      end
      if (hop_sync_event) begin
        hop_seen <= 1'b1;
      end
    end
  end

  // scheduler state, clocked while a write, a hop or a plan read is in
  // flight. every register here keeps its value while all of these are low
  logic state_busy;
  logic state_clk;

  assign state_busy = plan_ctrl_write || plan_write || hop_sync_event || read_pending || sram_enable || sram_write
                      || read_issued || read_active || load_waiting || hop_event || hop_load;

  // The gates below are open in reset, so that their registers are also cleared on the
  // clock when a simulation starts with the reset already low.
  clock_gate u_state_gate (
    .clk         (clk),
    .enable      (state_busy || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (state_clk)
  );

  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      plan_last <= 8'd0;
      announce_entry <= 8'd0;
      read_pending <= 1'b1;
    end else begin
      // a release keeps the held entry, which the next hop then steps past
      if (plan_ctrl_write) begin
        plan_last <= write_data[7:0];
        if (!hold_release) begin
          announce_entry <= write_data[15:8];
        end
      end else if (advance && !plan_hold) begin
        announce_entry <= next_entry;
      end

      if ((plan_ctrl_write && !hold_release) || advance) begin
        read_pending <= 1'b1;
      end else if (issue_read) begin
        read_pending <= 1'b0;
      end
    end
  end

  // plan memory port
  logic [7:0]  sram_addr;
  logic [31:0] sram_wdata;
  logic [31:0] sram_rdata;
  logic        address_clk;
  logic        wdata_clk;

  clock_gate u_address_gate (
    .clk         (clk),
    .enable      (plan_write || issue_read),
    .test_enable (test_enable),
    .gated_clk   (address_clk)
  );

  clock_gate u_wdata_gate (
    .clk         (clk),
    .enable      (plan_write),
    .test_enable (test_enable),
    .gated_clk   (wdata_clk)
  );

  always_ff @(posedge address_clk) begin
    sram_addr <= plan_write ? table_addr : announce_entry;
  end

  always_ff @(posedge wdata_clk) begin
    sram_wdata <= write_data;
  end

  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
      read_issued <= 1'b0;
      read_active <= 1'b0;
    end else begin
      sram_enable <= plan_write || issue_read;
      sram_write <= plan_write;
      read_issued <= issue_read;
      read_active <= read_issued;
    end
  end

  sram_256x32 u_plan_sram (
    .clk    (clk),
    .enable (sram_enable),
    .write  (sram_write),
    .addr   (sram_addr),
    .wdata  (sram_wdata),
    .rdata  (sram_rdata)
  );

  // announcement and dwell switch
  logic entry_clk;

  clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (read_active),
    .test_enable (test_enable),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    hop_plan <= sram_rdata;
  end

  // a load that would leave together with a hop event waits one cycle, so
  // no partition sees both at once, and a second one for a dwell waits for the next hop
  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      hop_event <= 1'b0;
      hop_load <= 1'b0;
      load_waiting <= 1'b0;
    end else begin
      hop_event <= hop_sync_event;
      hop_load <= (read_active || load_waiting) && !hop_sync_event && window_open;
      load_waiting <= (read_active || load_waiting) && (hop_sync_event || !window_open);
    end
  end

endmodule
