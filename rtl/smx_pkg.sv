// ============================================================================
// smx_pkg.sv
// Sizes, latencies and constants of Louny-SMX
// ============================================================================

package smx_pkg;

  // ---------------------------------------------------------------------------
  // Sizing
  // ---------------------------------------------------------------------------
  localparam int LANES       = 8;
  localparam int TILES       = 8;
  localparam int TILE_ROWS   = 8;
  localparam int ROWS        = TILES * TILE_ROWS;
  localparam int BEATS       = 64;
  localparam int WORD_CYCLES = 8 / LANES;
  localparam int READ_CYCLES = BEATS * WORD_CYCLES;

  // ---------------------------------------------------------------------------
  // Fixed latencies in core_clk cycles
  // ---------------------------------------------------------------------------
  localparam int LANE_DEPTH      = 7;
  localparam int TILE_BM_LATENCY = 5;
  localparam int TILE_P_LATENCY  = 8 + WORD_CYCLES;
  localparam int TILE_SM_LATENCY = TILE_P_LATENCY + 2;
  localparam int A_LATENCY       = 12 + WORD_CYCLES;

  // ---------------------------------------------------------------------------
  // FP32 constants
  // ---------------------------------------------------------------------------
  localparam logic [31:0] FP32_NEG_INF = 32'hFF800000;
  localparam logic [31:0] FP32_ONE     = 32'h3F800000;
  localparam logic [31:0] FP32_MAX     = 32'h7F7FFFFF;
  localparam logic [31:0] LOG2E        = 32'h3FB8AA3B;

endpackage
