# ==========================================================================
# clock.tcl -- bseq_part clock trees
# ==========================================================================

# core_clk enters at the middle of the inner edge and its tree spans the
# partition, lane_clk stays with its flops in the west end. The tree
# builder trades skew for slack unless it is bounded, so the skew is held
# to the partition's 35 ps share less a margin for routing.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_SL -buf_list BUFx12_ASAP7_75t_L -max_skew 30
