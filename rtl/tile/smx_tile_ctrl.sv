// ============================================================================
// smx_tile_ctrl.sv
// Tile reset stage, gate enables and read sequencing
// ============================================================================

module smx_tile_ctrl
  import smx_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  input  logic       wr_valid,
  input  logic [5:0] wr_beat,
  input  logic [7:0] wr_rows,
  input  logic       rd_valid,
  input  logic [5:0] rd_beat,
  input  logic [7:0] rd_rows,
  input  logic       mx_valid,
  input  logic [2:0] mx_row,

  output logic       reset_n,
  output logic       gate_enable,

  output logic       write_load,
  output logic       write_valid,
  output logic [5:0] write_beat,

  output logic       read_load,
  output logic       read_valid,
  output logic [2:0] read_row,
  output logic [2:0] read_column,
  output logic       lane_valid,
  output logic       lane_phase,

  output logic [7:0] store_write
);

  // ---------------------------------------------------------------------------
  // Reset stage
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // ---------------------------------------------------------------------------
  // Slice configuration
  // ---------------------------------------------------------------------------
  // A block whose tag holds no row of this tile leaves the tile asleep.
  assign write_load = wr_valid && (wr_rows != 8'h00);
  assign read_load  = rd_valid && (rd_rows != 8'h00);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_valid <= 1'b0;
      read_valid  <= 1'b0;
    end else begin
      write_valid <= write_load;
      read_valid  <= read_load;
    end
  end

  always_ff @(posedge clk) begin
    if (write_load) begin
      write_beat <= wr_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (read_load) begin
      read_row    <= rd_beat[5:3];
      read_column <= rd_beat[2:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Read phases
  // ---------------------------------------------------------------------------
  logic first_phase;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      first_phase <= 1'b0;
    end else begin
      first_phase <= rd_valid && rd_rows[rd_beat[5:3]];
    end
  end

  if (WORD_CYCLES == 1) begin : g_one_phase
    assign lane_valid = first_phase;
    assign lane_phase = 1'b0;
  end else begin : g_two_phases
    logic second_phase;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        second_phase <= 1'b0;
      end else begin
        second_phase <= first_phase;
      end
    end

    assign lane_valid = first_phase || second_phase;
    assign lane_phase = second_phase;
  end

  // ---------------------------------------------------------------------------
  // Row store writes
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      store_write <= 8'h00;
    end else begin
      for (int row = 0; row < TILE_ROWS; row++) begin
        store_write[row] <= mx_valid && (mx_row == 3'(row));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Tile clock gate
  // ---------------------------------------------------------------------------
  // After the last transfer at the pins the gate passes edges 2 to
  // TILE_SM_LATENCY + 1. The last of them clears sm_valid, so every valid bit
  // behind the gate is 0 when the clock stops. The reset term is taken from
  // the pin, which opens the gate at the edge at which the reset stage asserts.
  localparam int DRAIN_CYCLES = TILE_SM_LATENCY;

  logic       wake;
  logic [3:0] drain_count;

  assign wake = write_load || read_load || mx_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drain_count <= 4'd0;
    end else if (wake) begin
      drain_count <= 4'(DRAIN_CYCLES);
    end else if (drain_count != 4'd0) begin
      drain_count <= drain_count - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    gate_enable <= !rst_n || wake || (drain_count > 4'd1);
  end

endmodule
