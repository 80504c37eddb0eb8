# ==========================================================================
# setup.tcl -- bseq_top flow settings
# ==========================================================================

set design        bseq_top
set ocv_derate    0.05

# Partition views from its placement
set block_views   {
    build/bseq_part/views/bseq_part.lef build/bseq_part/views/bseq_part_ss.lib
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
