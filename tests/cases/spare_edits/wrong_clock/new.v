// ==========================================================================
// new.v -- the new flop on the lane clock
// ==========================================================================

module tiny (core_clk, lane_clk, in_a, in_b, scan_en, out_y);
  input core_clk;
  input lane_clk;
  input in_a;
  input in_b;
  input scan_en;
  output out_y;
  wire a_q;
  wire b_q;
  wire n05;
  wire n06;
  wire f_q;

  DFFHQNx1_ASAP7_75t_L r_a (.CLK(core_clk), .D(in_a), .QN(a_q));
  DFFHQNx1_ASAP7_75t_L r_b (.CLK(core_clk), .D(in_b), .QN(b_q));
  DFFHQNx1_ASAP7_75t_L r_end (.CLK(core_clk), .D(n06), .QN(out_y));
  DFFHQNx1_ASAP7_75t_L n_f (.CLK(lane_clk), .D(n05), .QN(f_q));
  NAND2x1_ASAP7_75t_L _05_ (.A(a_q), .B(b_q), .Y(n05));
  INVx1_ASAP7_75t_L _06_ (.A(f_q), .Y(n06));
endmodule
