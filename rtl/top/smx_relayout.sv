// ============================================================================
// smx_relayout.sv
// E4M3 bytes from the tiles into A-operand layout
// ============================================================================

module smx_relayout
  import smx_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   p_take,
  input  logic [TILES-1:0]       p_slices,
  input  logic [TILES-1:0][63:0] p_data,
  output logic                   a_valid,
  output logic [511:0]           a_data
);

  // Register slices along the channel to the west pins
  localparam int SLICES = 3;

  // ---------------------------------------------------------------------------
  // Register slices
  // ---------------------------------------------------------------------------
  logic slice_valid [SLICES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_valid[0] <= 1'b0;
    end else begin
      slice_valid[0] <= p_take;
    end
    for (int k = 1; k < SLICES; k++) begin
      if (!rst_n) begin
        slice_valid[k] <= 1'b0;
      end else begin
        slice_valid[k] <= slice_valid[k-1];
      end
    end
  end

  // A tile whose slice is not valid in the block is gated and its outputs
  // are stale, so its bytes are carried as a live flag and zeroed at the
  // output register.
  logic [TILES-1:0][63:0] last_bytes;

  for (genvar t = 0; t < TILES; t++) begin : g_tile
    logic        live_q  [SLICES];
    logic [63:0] bytes_q [SLICES];

    always_ff @(posedge clk) begin
      if (p_take) begin
        live_q[0] <= p_slices[t];
      end
      if (p_take && p_slices[t]) begin
        bytes_q[0] <= p_data[t];
      end
      for (int k = 1; k < SLICES; k++) begin
        if (slice_valid[k-1]) begin
          live_q[k] <= live_q[k-1];
        end
        if (slice_valid[k-1] && live_q[k-1]) begin
          bytes_q[k] <= bytes_q[k-1];
        end
      end
    end

    assign last_bytes[t] = live_q[SLICES-1] ? bytes_q[SLICES-1] : 64'd0;
  end

  // ---------------------------------------------------------------------------
  // Byte permutation and output register
  // ---------------------------------------------------------------------------
  logic [511:0] a_next;

  for (genvar t = 0; t < TILES; t++) begin : g_permute
    for (genvar u = 0; u < 8; u++) begin : g_byte
      assign a_next[32*(8*(u/4) + t) + 8*(u%4) +: 8] = last_bytes[t][8*u +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= slice_valid[SLICES-1];
    end
    if (slice_valid[SLICES-1]) begin
      a_data <= a_next;
    end
  end

endmodule
