// ============================================================================
// low_share.v
// Netlist with four of ten flops gated, below target
// ============================================================================

module lane_regs (clk, en, d, q);
  input clk;
  input en;
  input [3:0] d;
  output [3:0] q;
  wire gclk;
  wire gclk_buffered;

  ICGx1_ASAP7_75t_R gate (.CLK(clk), .ENA(en), .SE(1'b0), .GCLK(gclk));
  BUFx2_ASAP7_75t_R clock_buffer (.A(gclk), .Y(gclk_buffered));
  DFFHQNx1_ASAP7_75t_R \q_reg[0] (.CLK(gclk_buffered), .D(d[0]), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_R \q_reg[1] (.CLK(gclk_buffered), .D(d[1]), .QN(q[1]));
  DFFHQNx1_ASAP7_75t_L \q_reg[2] (.CLK(gclk), .D(d[2]), .QN(q[2]));
  DFFHQNx1_ASAP7_75t_SL \q_reg[3] (.CLK(gclk), .D(d[3]), .QN(q[3]));
endmodule

module low_share (clk, en, d, q, state);
  input clk;
  input en;
  input [3:0] d;
  output [3:0] q;
  output [5:0] state;
  wire open_clk;
  wire lane_clk;
  wire clk_inverted;

  assign lane_clk = clk;

  lane_regs u_lane (.clk(lane_clk), .en(en), .d(d), .q(q));
  INVx1_ASAP7_75t_R clock_inverter (.A(clk), .Y(clk_inverted));
  DFFHQNx1_ASAP7_75t_R \state_reg[0] (.CLK(clk_inverted), .D(en), .QN(state[0]));

  // A gate whose enable is tied high does not count.
  ICGx1_ASAP7_75t_R open_gate (.CLK(clk), .ENA(1'b1), .SE(1'b0), .GCLK(open_clk));
  DFFHQNx1_ASAP7_75t_R \state_reg[1] (.CLK(open_clk), .D(d[0]), .QN(state[1]));
  DFFHQNx1_ASAP7_75t_R \state_reg[2] (.CLK(open_clk), .D(d[1]), .QN(state[2]));
  DFFHQNx1_ASAP7_75t_R \state_reg[3] (.CLK(clk), .D(d[2]), .QN(state[3]));
  DFFHQNx1_ASAP7_75t_R \state_reg[4] (.CLK(clk), .D(d[3]), .QN(state[4]));
  DFFHQNx1_ASAP7_75t_R \state_reg[5] (.CLK(clk), .D(en), .QN(state[5]));
endmodule
