// ============================================================================
// smx_scan_tb.sv
// Scan shift of a routed netlist at 100 MHz
// ============================================================================

`timescale 1ns/1ps

module smx_scan_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 17;
`else
  localparam int CHAINS = 4;
`endif
  localparam int MAX_CYCLES = 16384;
  localparam real PERIOD = 10.0;

  logic              clk;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [MAX_CYCLES];

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------
`ifdef SCAN_TOP
  smx_top dut (
    .core_clk       (clk),
    .core_rst_n     (1'b0),
    .s_valid        (1'b0),
    .s_data         ('0),
    .s_ready        (),
    .a_valid        (),
    .a_data         (),
    .st_valid       (),
    .st_data        (),
    .ring_clk       (clk),
    .ring_rst_n     (1'b0),
    .ring_in_valid  (1'b0),
    .ring_in_data   ('0),
    .ring_out_valid (),
    .ring_out_data  (),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`else
  smx_tile dut (
    .clk       (clk),
    .rst_n     (1'b0),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .wr_valid  (1'b0),
    .wr_beat   ('0),
    .wr_data   ('0),
    .wr_rows   ('0),
    .bm_valid  (),
    .bm_row    (),
    .bm_max    (),
    .mx_valid  (1'b0),
    .mx_row    ('0),
    .mx_max    ('0),
    .mx_scale  ('0),
    .mx_masked (1'b0),
    .mx_start  (1'b0),
    .rd_valid  (1'b0),
    .rd_beat   ('0),
    .rd_data   ('0),
    .rd_rows   ('0),
    .p_valid   (),
    .p_data    (),
    .sm_valid  (),
    .sm_row    (),
    .sm_sum    (),
    .sm_scale  (),
    .sm_masked (),
    .sm_start  ()
  );
`endif

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------
  // scan_in changes on the falling edge and scan_out is sampled 1 ns before
  // the rising edge, so sample n holds the bit that entered n edges earlier.
  initial begin
    string file;
    int    cycles;
    if (!$value$plusargs("pattern=%s", file) || !$value$plusargs("cycles=%d", cycles))
      $fatal(1, "smx_scan_tb needs +pattern=FILE and +cycles=N");
    if (cycles > MAX_CYCLES)
      $fatal(1, "%0d cycles, at most %0d", cycles, MAX_CYCLES);
    $readmemh(file, pattern, 0, cycles - 1);

    clk     = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;
    for (int n = 0; n < cycles; n++) begin
      scan_in = pattern[n];
      #(PERIOD / 2.0 - 1.0);
      $display("SCAN %0d %b", n, scan_out);
      #1.0;
      clk = 1'b1;
      #(PERIOD / 2.0);
      clk = 1'b0;
    end
    $display("SCAN DONE");
    $finish;
  end

endmodule
