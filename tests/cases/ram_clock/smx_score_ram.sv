// ============================================================================
// smx_score_ram.sv
// Score buffer with a test bug: gate always enabled
// ============================================================================

module smx_score_ram (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  logic ram_clk;

  smx_clock_gate u_gate (
    .clk     (clk),
    .en      (1'b1),
    .test_en (scan_en),
    .gclk    (ram_clk)
  );

  fakeram7_64x256 u_ram (
    .clk     (ram_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
