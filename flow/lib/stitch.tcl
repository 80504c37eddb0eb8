# ==========================================================================
# stitch.tcl -- scan chains of either level, by location
# ==========================================================================

set design $::env(DESIGN)
source flow/$design/setup.tcl
source flow/lib/common.tcl
source flow/lib/scan.tcl
thread_setup

load_stage place
read_constraints $::env(SDC_FILE)
set_dont_use $dont_use_cells

# --------------------------------------------------------------------------
# Chains
# --------------------------------------------------------------------------

set scan_chains {}
source flow/$design/eco.tcl
write_chains [stage_dir stitch]/chains.tcl
set scan_stitched 1

# --------------------------------------------------------------------------
# Legalize the new buffers and wires
# --------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
report_stage stitch
report_enable_tree scan_en [stage_dir stitch]/scan_enable.rpt
save_stage stitch
check_stage stitch
