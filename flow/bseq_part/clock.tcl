# ==========================================================================
# clock.tcl -- bseq_part clock trees, not yet built
# ==========================================================================

# The stage will read the placed database and build two trees:
#   core_clk from the pin at the middle of the inner edge along the whole
#   partition, 360 ps of insertion and 35 ps of skew at most;
#   lane_clk inside the west end, 200 ps and 30 ps.
# Clock wires are estimated on M5 (set_wire_rc -clock -layer M5) with a
# BUFx12 tree, and the placed database is saved as build/bseq_part/cts.
