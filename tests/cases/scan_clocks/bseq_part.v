// ============================================================================
// bseq_part.v -- partition whose lane chain flop runs on core_clk
// ============================================================================

module bseq_part (core_clk, lane_clk, scan_en, scan_in, scan_out);
 input core_clk;
 input lane_clk;
 input scan_en;
 input [7:0] scan_in;
 output [7:0] scan_out;

 SDFHx1_ASAP7_75t_L chain0_flop (.CLK(core_clk), .D(1'b0), .QN(scan_out[0]), .SE(scan_en), .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L chain1_flop (.CLK(core_clk), .D(1'b0), .QN(scan_out[1]), .SE(scan_en), .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_L chain2_flop (.CLK(core_clk), .D(1'b0), .QN(scan_out[2]), .SE(scan_en), .SI(scan_in[2]));
 SDFHx1_ASAP7_75t_L chain3_flop (.CLK(core_clk), .D(1'b0), .QN(scan_out[3]), .SE(scan_en), .SI(scan_in[3]));
 SDFHx1_ASAP7_75t_L chain4_flop (.CLK(core_clk), .D(1'b0), .QN(scan_out[4]), .SE(scan_en), .SI(scan_in[4]));
 SDFHx1_ASAP7_75t_L chain5_flop (.CLK(core_clk), .D(1'b0), .QN(scan_out[5]), .SE(scan_en), .SI(scan_in[5]));
 SDFHx1_ASAP7_75t_L chain6_flop (.CLK(core_clk), .D(1'b0), .QN(scan_out[6]), .SE(scan_en), .SI(scan_in[6]));
 SDFHx1_ASAP7_75t_L chain7_flop (.CLK(core_clk), .D(1'b0), .QN(scan_out[7]), .SE(scan_en), .SI(scan_in[7]));

endmodule
