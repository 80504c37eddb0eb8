# ==========================================================================
# setup.tcl -- bseq_top flow settings
# ==========================================================================

set design        bseq_top
set ocv_derate    0.05

# Partition views from its routed layout, %s standing for the corner
set block_views   {
    build/bseq_part/views/bseq_part.lef build/bseq_part/views/bseq_part_%s.lib
}

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------

# The partition is hardened on its own, and the top reads its views.
set synth_blackboxes   {bseq_part}
set synth_reset_inputs {core_rst_n lane_rst_n0 lane_rst_n1 lane_rst_n2 lane_rst_n3}
set synth_effort       medium

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------

set signal_layers      M2-M7
set clock_layers       M4-M7
set top_signal_layer   M7
set supply_layers      {M8 M9}
set supply_pin_layer   M9
set pin_layer_hor      M4
set pin_layer_ver      M5
set macro_halo         2.0

# SRAM pairs face their pins into a channel of this width.
set sram_channel       12.0

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------

set place_density      0.66

# --------------------------------------------------------------------------
# Clock tree and repair
# --------------------------------------------------------------------------

# The top's own paths are timed at sign-off as in the flow, within about
# 1 ps on the partition, so hold keeps only 2 ps in hand. Each ps of margin
# here cost about a thousand buffers.
set setup_margin       5
set hold_margin        2

# On the routed top, setup is repaired once more to this margin, because
# sign-off's extraction read the last paths about 0.5 ps worse than the
# flow's, and hold once more in shift mode.
set routed_setup_margin 3

# Chains visit the tree's leaves branch by branch, as a hop between far
# leaves costs several hold buffers.
set scan_leaf_order    tree

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------

set route_adjustment   0.25
