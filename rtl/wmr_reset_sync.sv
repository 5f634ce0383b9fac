// ============================================================================
// wmr_reset_sync.sv : reset synchronizer
// ============================================================================

module wmr_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  output logic rst_n
);

  logic sync_first;
  logic sync_second;

  // Assertion is also taken through both registers, because the platform's
  // scan registers have no asynchronous clear and the clocks run during reset.
  always_ff @(posedge clk) begin
    sync_first  <= rst_async_n;
    sync_second <= sync_first;
  end

  assign rst_n = sync_second;

endmodule
