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
  logic       write_enable;
  logic [3:0] read_issued;
  logic [3:0] read_active;
  logic [3:0] eligible;
  logic [1:0] last_grant;
  logic [1:0] grant_index;
  logic       grant_found;
  logic       issue_read;
  logic       same_word;
  logic       read_bypass;
  logic       bypass_active;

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

  // Reads have a port of their own, so configuration writes never delay them. The macro has no
  // conflict handling, so a read of the word being written in the same cycle leaves the macro
  // alone and returns the written word.
  assign issue_read = grant_found;
  assign same_word = ref_write && (table_addr == ref_addr[grant_index]);

  logic [3:0] grant_select;

  always_comb begin
    grant_select = 4'd0;
    grant_select[grant_index] = issue_read;
  end

  // server state, clocked while a request, a write or a read is in flight.
  // every register here keeps its value while all of these are low
  logic state_busy;
  logic state_clk;

  assign state_busy = ref_write || (|ref_req) || (|served) || write_enable || (|read_issued)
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

  // reference memory, written on one port and read on the other
  logic [7:0]  write_addr;
  logic [31:0] sram_wdata;
  logic [7:0]  read_addr;
  logic [31:0] sram_rdata;
  logic        write_clk;
  logic        read_clk;

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (ref_write),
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
    read_addr <= ref_addr[grant_index];
  end

  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      read_issued <= 4'd0;
      read_active <= 4'd0;
      read_bypass <= 1'b0;
      bypass_active <= 1'b0;
    end else begin
      write_enable <= ref_write;
      read_issued <= grant_select;
      read_active <= read_issued;
      read_bypass <= issue_read && same_word;
      bypass_active <= read_bypass;
    end
  end

  sram_256x32_2p u_ref_sram (
    .clk          (clk),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .wdata        (sram_wdata),
    .read_enable  ((|read_issued) && !read_bypass),
    .read_addr    (read_addr),
    .rdata        (sram_rdata)
  );

  // the written word, for a read that met its write
  logic [31:0] bypass_word;
  logic        bypass_clk;

  clock_gate u_bypass_gate (
    .clk         (clk),
    .enable      (read_bypass),
    .test_enable (test_enable),
    .gated_clk   (bypass_clk)
  );

  always_ff @(posedge bypass_clk) begin
    bypass_word <= sram_wdata;
  end

  // replies onto the bus head
  logic data_clk;

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (|read_active),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    ref_data <= bypass_active ? bypass_word : sram_rdata;
  end

  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_valid <= 4'd0;
    end else begin
      ref_valid <= read_active;
    end
  end

endmodule
