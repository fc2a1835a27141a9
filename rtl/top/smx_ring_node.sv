// ============================================================================
// smx_ring_node.sv
// Configuration ring node and its registers
// ============================================================================

module smx_ring_node (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  output logic        out_valid,
  output logic [31:0] out_data,
  output logic [63:0] rows,
  output logic        commit,
  output logic        commit_start,
  input  logic        pending
);

  // ---------------------------------------------------------------------------
  // Flit fields
  // ---------------------------------------------------------------------------
  localparam logic [1:0] OP_WRITE    = 2'd0;
  localparam logic [1:0] OP_READ     = 2'd1;
  localparam logic [1:0] OP_RESPONSE = 2'd2;

  localparam logic [5:0] REG_CTRL   = 6'd4;
  localparam logic [5:0] REG_STATUS = 6'd5;

  logic [1:0]  op;
  logic [7:0]  hop;
  logic [5:0]  register;
  logic [15:0] value;

  assign op       = in_data[31:30];
  assign hop      = in_data[29:22];
  assign register = in_data[21:16];
  assign value    = in_data[15:0];

  logic is_command;
  logic take;
  logic take_write;
  logic take_read;

  assign is_command = (op == OP_WRITE) || (op == OP_READ);
  assign take       = in_valid && is_command && (hop == 8'd0);
  assign take_write = take && (op == OP_WRITE);
  assign take_read  = take && (op == OP_READ);

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------
  logic [15:0] rows_reg [4];

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (!rst_n) begin
        rows_reg[k] <= 16'hFFFF;
      end else if (take_write && (register == 6'(k))) begin
        rows_reg[k] <= value;
      end
    end
  end

  assign rows = {rows_reg[3], rows_reg[2], rows_reg[1], rows_reg[0]};

  // Only the commit bit makes a CTRL write act, and both outputs are strobes.
  assign commit       = take_write && (register == REG_CTRL) && value[0];
  assign commit_start = value[1];

  logic [15:0] read_value;

  always_comb begin
    read_value = 16'h0000;
    if (register < 6'd4) begin
      read_value = rows_reg[register[1:0]];
    end else if (register == REG_STATUS) begin
      read_value = {15'd0, pending};
    end
  end

  // ---------------------------------------------------------------------------
  // Output stage
  // ---------------------------------------------------------------------------
  logic        send;
  logic [31:0] send_data;

  always_comb begin
    send      = in_valid && !take_write;
    send_data = in_data;
    if (take_read) begin
      send_data = {OP_RESPONSE, 8'd0, register, read_value};
    end else if (is_command) begin
      send_data[29:22] = hop - 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data  <= 32'd0;
    end else begin
      out_valid <= send;
      if (send) begin
        out_data <= send_data;
      end
    end
  end

endmodule
