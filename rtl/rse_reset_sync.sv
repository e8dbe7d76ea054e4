// Reset synchronizer with scan bypass
module rse_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic scan_mode,
  output logic rst_n_sync
);

  logic stage;
  logic held;

  // No asynchronous clear here, because the scan flops have none. The reset
  // is taken in by the clock, so it starts at the second edge after the pin
  // falls.
  always_ff @(posedge clk) begin
    stage <= rst_n_async;
    held  <= stage;
  end

  assign rst_n_sync = scan_mode ? rst_n_async : held;

endmodule
