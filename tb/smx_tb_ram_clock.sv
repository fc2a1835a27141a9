// ============================================================================
// smx_tb_ram_clock.sv
// Score buffer clock edges only with an access
// ============================================================================

`timescale 1ns / 1ps

module smx_tb_ram_clock (
  input logic clk,
  input logic ce_in
);

  localparam int REPORT_LIMIT = 4;

  int bad_edges = 0;
  bit enabled   = 1'b1;

  // The scan shift simulation opens every RAM gate through its test enable,
  // so it turns the check off.
  initial begin
    if ($test$plusargs("no_ram_clock_check")) begin
      enabled = 1'b0;
    end
  end

  // A rise to X comes from the gate's unknown latch before reset has acted in
  // a four-state run and is not counted as an edge.
  always @(posedge clk) begin
    if (enabled && clk === 1'b1 && ce_in !== 1'b1) begin
      bad_edges++;
      if (bad_edges <= REPORT_LIMIT) begin
        $error("%m: RAM clock edge without an access at %0.3f ns (ce_in %b, edge %0d of this RAM)",
               $realtime, ce_in, bad_edges);
      end
    end
  end

endmodule
