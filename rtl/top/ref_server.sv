module ref_server (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic [3:0]  ref_req,
  input  logic [7:0]  ref_addr [4],
  input  logic        ref_write,
  input  logic [7:0]  table_addr,
  input  logic [31:0] write_data,
  output logic [3:0]  ref_valid,
  output logic [31:0] ref_data
);

  // request selection
  logic [3:0] served;
  logic       sram_enable;
  logic       sram_write;
  logic [3:0] read_issued;
  logic [3:0] read_active;
  logic [3:0] eligible;
  logic [1:0] last_grant;
  logic [1:0] grant_index;
  logic       grant_found;
  logic       issue_read;

  // a request line still shows the served request for the register round
  // trip to its partition, so it is served again only after it was seen low
  assign eligible = ref_req & ~served;

  always_comb begin
    grant_found = 1'b0;
    grant_index = last_grant;
    for (int step = 1; step <= 4; step++) begin
      if (!grant_found && eligible[2'(last_grant + step)]) begin
        grant_found = 1'b1;
        grant_index = 2'(last_grant + step);
      end
    end
  end

  // configuration writes take the port first
  assign issue_read = grant_found && !ref_write;

  logic [3:0] grant_select;

  always_comb begin
    grant_select = 4'd0;
    grant_select[grant_index] = issue_read;
  end

  // server state, clocked while a request, a write or a read is in flight.
  // every register here keeps its value while all of these are low
  logic state_busy;
  logic state_clk;

  assign state_busy = ref_write || (|ref_req) || (|served) || sram_enable || sram_write || (|read_issued)
                      || (|read_active) || (|ref_valid);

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
      served <= 4'd0;
      last_grant <= 2'd0;
    end else begin
      served <= (served | grant_select) & ref_req;
      if (issue_read) begin
        last_grant <= grant_index;
      end
    end
  end

  // reference memory port
  logic [7:0]  sram_addr;
  logic [31:0] sram_wdata;
  logic [31:0] sram_rdata;
  logic        address_clk;
  logic        wdata_clk;

  clock_gate u_address_gate (
    .clk         (clk),
    .enable      (ref_write || issue_read),
    .test_enable (test_enable),
    .gated_clk   (address_clk)
  );

  clock_gate u_wdata_gate (
    .clk         (clk),
    .enable      (ref_write),
    .test_enable (test_enable),
    .gated_clk   (wdata_clk)
  );

  always_ff @(posedge address_clk) begin
    sram_addr <= ref_write ? table_addr : ref_addr[grant_index];
  end

  always_ff @(posedge wdata_clk) begin
    sram_wdata <= write_data;
  end

  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
      read_issued <= 4'd0;
      read_active <= 4'd0;
    end else begin
      sram_enable <= ref_write || issue_read;
      sram_write <= ref_write;
      read_issued <= grant_select;
      read_active <= read_issued;
    end
  end

  sram_256x32 u_ref_sram (
    .clk    (clk),
    .enable (sram_enable),
    .write  (sram_write),
    .addr   (sram_addr),
    .wdata  (sram_wdata),
    .rdata  (sram_rdata)
  );

  // replies onto the bus head
  logic data_clk;

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (|read_active),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    ref_data <= sram_rdata;
  end

  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_valid <= 4'd0;
    end else begin
      ref_valid <= read_active;
    end
  end

endmodule
