# ==========================================================================
# setup.tcl -- envelope_fetch alone, for its cell area
# ==========================================================================

set design             envelope_fetch
set ocv_derate         0.05
set synth_blackboxes   {}
set synth_reset_inputs {reset}
set synth_effort       medium
