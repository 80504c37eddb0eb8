// ==========================================================================
// new.v -- synthesized change of the small level (moved_on case)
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
  wire far_q;
  wire n07;
  wire n08;

  DFFHQNx1_ASAP7_75t_L r_a (.CLK(core_clk), .D(in_a), .QN(a_q));
  DFFHQNx1_ASAP7_75t_L r_b (.CLK(core_clk), .D(n08), .QN(b_q));
  DFFHQNx1_ASAP7_75t_L r_far (.CLK(core_clk), .D(in_b), .QN(far_q));
  DFFHQNx1_ASAP7_75t_L r_end (.CLK(core_clk), .D(n07), .QN(out_y));
  NAND2x1_ASAP7_75t_L _07_ (.A(a_q), .B(far_q), .Y(n07));
  NAND2x1_ASAP7_75t_L _08_ (.A(a_q), .B(b_q), .Y(n08));
endmodule
