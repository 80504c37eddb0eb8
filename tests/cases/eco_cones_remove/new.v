// New netlist of the flop-removal case of scripts/eco_cones.py: the change
// takes old_q out and drives out_x from in[1].
module top (clk, in, out_x, out_y);
  input clk;
  input [1:0] in;
  output out_x;
  output out_y;
  BUFx2_ASAP7_75t_L g3 (.A(in[1]), .Y(out_x));
  INVx1_ASAP7_75t_L g2 (.A(in[1]), .Y(out_y));
endmodule
