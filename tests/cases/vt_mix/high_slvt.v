// ============================================================================
// high_slvt.v
// Netlist with half its standard cells SLVT, above limit
// ============================================================================

module slice (a, b, y);
  input a;
  input b;
  output y;
  wire n1;

  NAND2xp5_ASAP7_75t_SL nand_gate (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL inverter (.A(n1), .Y(y));
endmodule

module high_slvt (clk, a, b, y);
  input clk;
  input a;
  input b;
  output [1:0] y;
  wire q;

  slice u_slice_0 (.a(a), .b(b), .y(y[0]));
  slice u_slice_1 (.a(q), .b(b), .y(y[1]));
  DFFHQNx1_ASAP7_75t_R q_reg (.CLK(clk), .D(a), .QN(q));
  BUFx2_ASAP7_75t_L clock_buffer (.A(b), .Y());
  AND2x2_ASAP7_75t_R and_gate (.A(a), .B(q), .Y());
  OR2x2_ASAP7_75t_L or_gate (.A(a), .B(q), .Y());

  // Neither the macro nor the physical cells are counted.
  fakeram7_64x256 u_ram (.clk(clk));
  TAPCELL_ASAP7_75t_R tap_0 ();
  DECAPx2_ASAP7_75t_SL decap_0 ();
  FILLERxp5_ASAP7_75t_SL filler_0 ();
endmodule
