# ==========================================================================
# pnr_settings.tcl -- layout tool settings outside OpenROAD's commands
# ==========================================================================

# laypnr cures nets against crosstalk on resets, block inputs and wires over
# the partitions even without a sign-off aim. No limit asks for it, and at
# the top it put in one buffer for every two logic cells.
set_signoff_parts -noise_cures 0
