// ============================================================================
// smx_reset_sync.sv
// Two-flop synchronizer for an active-low reset
// ============================================================================

module smx_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst_n_sync
);

  logic meta_q;

  // Both edges of the reset pass the two flops, so the flops themselves need
  // no reset and the whole domain stays synchronous.
  always_ff @(posedge clk) begin
    meta_q     <= rst_n_async;
    rst_n_sync <= meta_q;
  end

endmodule
