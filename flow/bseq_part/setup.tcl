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
