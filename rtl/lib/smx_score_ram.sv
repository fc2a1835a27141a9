// ============================================================================
// smx_score_ram.sv
// Score buffer, one 64x256 single-port RAM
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

  logic clock_en;
  logic ram_clk;

  // The RAM charges its clock pin on every edge, so the clock runs only in
  // a cycle with an access. Reset closes the gate, so the RAM sees no edge
  // while its control logic is being cleared.
  assign clock_en = ce && rst_n;

  smx_clock_gate u_gate (
    .clk     (clk),
    .en      (clock_en),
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
