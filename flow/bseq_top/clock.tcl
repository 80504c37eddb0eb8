# ==========================================================================
# clock.tcl -- bseq_top clock trees, not yet built
# ==========================================================================

# The stage will read the placed database and build a core_clk trunk from
# the west edge of the band to the centre line. It branches to the band's
# leaves and to the core_clk pin of each partition, and is balanced against
# the latency in the partition's timing view. The SRAM clock pins are
# disconnected for clock_tree_synthesis and hung on the register tree
# afterwards. The four lane clocks need only short stubs from the west edge
# to each partition. Insertion stays under 650 ps for core_clk and 380 ps
# for the lane clocks.
