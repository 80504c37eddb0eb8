// Layout netlist of the flop-removal case of scripts/eco_cones.py: the flop
// old_q holds in[0] and drives out_x through an inverter.
module top (clk, in, out_x, out_y);
  input clk;
  input [1:0] in;
  output out_x;
  output out_y;
  wire q_n;
  DFFHQNx1_ASAP7_75t_L old_q (.CLK(clk), .D(in[0]), .QN(q_n));
  INVx1_ASAP7_75t_L g1 (.A(q_n), .Y(out_x));
  INVx1_ASAP7_75t_L g2 (.A(in[1]), .Y(out_y));
endmodule
