# ==========================================================================
# setup.tcl -- bseq_part flow settings
# ==========================================================================

set design        bseq_part
set ocv_derate    0.05
set block_views   {}

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------

set synth_blackboxes   {}
set synth_reset_inputs {time_rst lane_rst_n}
set synth_effort       medium

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------

set signal_layers      M2-M6
set clock_layers       M4-M6
set top_signal_layer   M6
set supply_pin_layer   M6
set pin_layer_hor      M4
set pin_layer_ver      M5

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------

set place_density      0.72

# --------------------------------------------------------------------------
# Clock tree and repair
# --------------------------------------------------------------------------

# Flat timing across both levels reads hold inside a block 4 to 6 ps worse
# than the block alone, so hold keeps 5 ps in hand. A larger margin pads
# thousands of scan hops that meet by a few ps.
set setup_margin       5
set hold_margin        5

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------

set route_adjustment   0.25
