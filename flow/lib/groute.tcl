# ==========================================================================
# groute.tcl -- global route and repair of either level
# ==========================================================================

set design $::env(DESIGN)
source flow/$design/setup.tcl
source flow/lib/common.tcl
thread_setup

set timing_corners $kit_corners
set scan_stitched  1
load_stage cts
read_tree_constraints $::env(SDC_FILE)
set_dont_use $dont_use_cells

# --------------------------------------------------------------------------
# Global route
# --------------------------------------------------------------------------

set dir [stage_dir groute]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $dir/congestion.rpt
estimate_parasitics -global_routing
report_clock_slack $dir/clock_slack_before.rpt

# --------------------------------------------------------------------------
# Repair on routed estimates
# --------------------------------------------------------------------------

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_shift_hold $hold_margin -global_routing

# Hold buffers can land on a segment that a late path shares, so setup is
# repaired once more behind them.
repair_timing -setup -setup_margin $setup_margin
detailed_placement
global_route -end_incremental -congestion_report_file $dir/congestion.rpt
estimate_parasitics -global_routing

report_stage groute
report_clock_trees groute
save_stage groute
check_stage groute
