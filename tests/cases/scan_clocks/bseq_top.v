// ============================================================================
// bseq_top.v -- die of four such partitions and four top flops
// ============================================================================

module bseq_top (core_clk, lane_clk0, lane_clk1, lane_clk2, lane_clk3, scan_en, scan_in, scan_out);
 input core_clk;
 input lane_clk0;
 input lane_clk1;
 input lane_clk2;
 input lane_clk3;
 input scan_en;
 input [35:0] scan_in;
 output [35:0] scan_out;

 bseq_part u_part0 (.core_clk(core_clk), .lane_clk(lane_clk0), .scan_en(scan_en), .scan_in(scan_in[7:0]), .scan_out(scan_out[7:0]));
 bseq_part u_part1 (.core_clk(core_clk), .lane_clk(lane_clk1), .scan_en(scan_en), .scan_in(scan_in[15:8]), .scan_out(scan_out[15:8]));
 bseq_part u_part2 (.core_clk(core_clk), .lane_clk(lane_clk2), .scan_en(scan_en), .scan_in(scan_in[23:16]), .scan_out(scan_out[23:16]));
 bseq_part u_part3 (.core_clk(core_clk), .lane_clk(lane_clk3), .scan_en(scan_en), .scan_in(scan_in[31:24]), .scan_out(scan_out[31:24]));
 SDFHx1_ASAP7_75t_L chain32_flop (.CLK(core_clk), .D(1'b0), .QN(scan_out[32]), .SE(scan_en), .SI(scan_in[32]));
 SDFHx1_ASAP7_75t_L chain33_flop (.CLK(core_clk), .D(1'b0), .QN(scan_out[33]), .SE(scan_en), .SI(scan_in[33]));
 SDFHx1_ASAP7_75t_L chain34_flop (.CLK(core_clk), .D(1'b0), .QN(scan_out[34]), .SE(scan_en), .SI(scan_in[34]));
 SDFHx1_ASAP7_75t_L chain35_flop (.CLK(core_clk), .D(1'b0), .QN(scan_out[35]), .SE(scan_en), .SI(scan_in[35]));

endmodule
