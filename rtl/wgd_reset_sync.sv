// Reset synchronizer
module wgd_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic stage1;
  logic stage2;

  // Assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Bypass in scan mode, so that the pin controls the reset
  // The pin clears stage2 itself, so ORing it in under scan_mode gives the pin's value.
  // Written as a plain OR, the pin has no path to the output while scan_mode is 0, which
  // a multiplexer mapped with its consensus term would leave for timing and crossing checks.
  assign rst_sync_n = stage2 || (scan_mode && rst_n);

endmodule
