module merge_fifo #(
  parameter int Depth = 8,
  parameter int Threshold = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        write_valid,
  input  logic [41:0] write_beat,
  input  logic        read,
  output logic [41:0] read_beat,
  output logic        not_empty,
  output logic        ready
);

  localparam int IndexWidth = $clog2(Depth);
  localparam int CountWidth = $clog2(Depth + 1);

  logic [IndexWidth-1:0] write_index;
  logic [IndexWidth-1:0] read_index;
  logic [CountWidth-1:0] count;
  logic [41:0]           beats [Depth];

  // storage
  for (genvar entry = 0; entry < Depth; entry++) begin : g_entry
    logic        entry_clk;
    logic [41:0] beat;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (write_valid && (write_index == IndexWidth'(entry))),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      beat <= write_beat;
    end

    assign beats[entry] = beat;
  end

  assign read_beat = beats[read_index];

  // pointer clock
  logic room;
  logic pointer_change;
  logic pointer_clk;

  assign room = (CountWidth'(Depth) - count) >= CountWidth'(Threshold);

  // ready and not_empty follow count one cycle late, so a mismatch keeps the
  // clock on for that cycle
  assign pointer_change = write_valid || read || (ready != room) || (not_empty != (count != '0));

  // The gates below are open in reset, so that their registers are also cleared on the
  // clock when a simulation starts with the reset already low.
  clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      (pointer_change || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (pointer_clk)
  );

  // pointers, with the empty flag kept in a register of its own because it
  // leads the merge choice
  always_ff @(posedge pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
      not_empty <= 1'b0;
    end else begin
      not_empty <= write_valid || (count > CountWidth'(1)) || ((count == CountWidth'(1)) && !read);
      if (write_valid) begin
        write_index <= (write_index == IndexWidth'(Depth - 1)) ? '0 : write_index + 1'b1;
      end
      if (read) begin
        read_index <= (read_index == IndexWidth'(Depth - 1)) ? '0 : read_index + 1'b1;
      end
      if (write_valid && !read) begin
        count <= count + 1'b1;
      end else if (read && !write_valid) begin
        count <= count - 1'b1;
      end
    end
  end

  // permission to send, raised while the beats that can still arrive over
  // the registered round trip fit
  always_ff @(posedge pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= room;
    end
  end

endmodule
