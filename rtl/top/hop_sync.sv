module hop_sync (
  input  logic clk_ref,
  input  logic rst_ref_n,
  input  logic clk_core,
  input  logic rst_n,
  input  logic scan_mode,
  input  logic hop_strobe,
  output logic hop_sync_event
);

  // strobe capture on clk_ref
  logic rst_ref_sync_n;
  logic armed;
  logic strobe_level;

  reset_sync u_ref_reset (
    .clk       (clk_ref),
    .rst_pin_n (rst_ref_n),
    .scan_mode (scan_mode),
    .rst_n     (rst_ref_sync_n)
  );

  // the capture waits for the strobe to be seen low after reset, so a
  // strobe cut by the reset never reaches the core as a rising level. the
  // reset is taken as data here because an asynchronous clear in the cycle
  // the reset asserts would send a runt pulse into the synchronizer
  always_ff @(posedge clk_ref) begin
    armed <= rst_ref_sync_n && (armed || !hop_strobe);
    strobe_level <= rst_ref_sync_n && armed && hop_strobe;
  end

  // crossing into clk_core
  logic level_core;
  logic level_history;

  // the synchronizer and the history start high, so a level that is high
  // when the core reset ends gives no event
  sync_bit u_level_sync (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .reset_value (1'b1),
    .async_in    (strobe_level),
    .sync_out    (level_core)
  );

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      level_history <= 1'b1;
      hop_sync_event <= 1'b0;
    end else begin
      level_history <= level_core;
      hop_sync_event <= level_core && !level_history;
    end
  end

endmodule
