# ==========================================================================
# clock.tcl -- bseq_part clock trees, not yet built
# ==========================================================================

# The stage will read the placed database and build two trees. The core_clk
# tree starts at the pin in the middle of the inner edge and covers the
# whole partition, with 360 ps of insertion and 35 ps of skew at most. The
# lane_clk tree stays in the west end, with 200 ps and 30 ps.
# Clock wires are estimated on M5 (set_wire_rc -clock -layer M5) with a
# BUFx12 tree, and the database is saved as build/bseq_part/cts.
