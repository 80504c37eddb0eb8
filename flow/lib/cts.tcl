# ==========================================================================
# cts.tcl -- clock trees and timing repair of either level
# ==========================================================================

set design $::env(DESIGN)
source flow/$design/setup.tcl
source flow/lib/common.tcl
source flow/lib/scan.tcl
thread_setup

set timing_corners $kit_corners
set scan_stitched  1
load_stage stitch
read_constraints $::env(SDC_FILE)
set_dont_use $dont_use_cells
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Trees
# --------------------------------------------------------------------------

source flow/$design/clock.tcl
reorder_chains [stage_dir stitch]/chains.tcl

# --------------------------------------------------------------------------
# Repair on the built tree
# --------------------------------------------------------------------------

read_tree_constraints $::env(SDC_FILE)
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_shift_hold $hold_margin -placement
detailed_placement
estimate_parasitics -placement

report_stage cts
report_clock_trees cts
save_stage cts
check_stage cts
