# ==========================================================================
# clock.tcl -- bseq_top clock trees, not yet built
# ==========================================================================

# The stage will read the placed database and build:
#   a core_clk trunk from the west edge of the band to the centre line,
#   branching to the band's leaves and to the core_clk pin of each partition,
#   balanced against the latency in the partition's timing view;
#   the SRAM clock pins on the register tree, after they are disconnected
#   for clock_tree_synthesis and hung back on its leaves;
#   the four lane trees as short stubs from the west edge to each partition.
# Insertion stays under 650 ps for core_clk and 380 ps for the lane clocks.
