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
  logic       write_enable;

  // the announced entry counts as sent once its load has left, so a hop
  // that overtakes the read keeps the entry for the dwell after it
  assign announce_sent = !(read_pending || read_issued || read_active || load_waiting);
  assign advance = hop_sync_event && announce_sent;
  assign next_entry = (announce_entry >= plan_last) ? 8'd0 : announce_entry + 8'd1;

  // The read has a port of its own and waits only while its entry is being written, for one
  // cycle, so that it returns the new word. No packet can delay an announcement further.
  assign issue_read = read_pending && !(plan_write && (table_addr == announce_entry));

  // plan hold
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
  // announcement replaces a prepared dwell shortly before a hop.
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

  assign state_busy = plan_ctrl_write || plan_write || hop_sync_event || read_pending || write_enable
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

  // plan memory, written on one port and read on the other
  logic [7:0]  write_addr;
  logic [31:0] sram_wdata;
  logic [7:0]  read_addr;
  logic [31:0] sram_rdata;
  logic        write_clk;
  logic        read_clk;

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (plan_write),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (issue_read),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge write_clk) begin
    write_addr <= table_addr;
    sram_wdata <= write_data;
  end

  always_ff @(posedge read_clk) begin
    read_addr <= announce_entry;
  end

  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      read_issued <= 1'b0;
      read_active <= 1'b0;
    end else begin
      write_enable <= plan_write;
      read_issued <= issue_read;
      read_active <= read_issued;
    end
  end

  sram_256x32_2p u_plan_sram (
    .clk          (clk),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .wdata        (sram_wdata),
    .read_enable  (read_issued),
    .read_addr    (read_addr),
    .rdata        (sram_rdata)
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
