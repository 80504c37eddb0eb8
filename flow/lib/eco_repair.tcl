# ==========================================================================
# eco_repair.tcl -- setup and hold of the change on extracted wires
# ==========================================================================

set design $::env(DESIGN)
source flow/$design/setup.tcl
source flow/lib/common.tcl
source flow/lib/eco.tcl
thread_setup

set timing_corners $kit_corners
set scan_stitched  1
load_stage route
source [stage_dir edit]/release_cells.tcl
set_dont_use $dont_use_cells
set dir [stage_dir repair]

set extraction [list -ext_model_file $platform_dir/rcx_patterns.rules]
set routing    [list -bottom_routing_layer M2 -top_routing_layer $top_signal_layer]

# Repair keeps to the new logic, as in the edit stage, and routes late
# nets on no other layers, which would lay wires of the release again.
set repair_args [list -extract_args $extraction -route_args $routing -skip_layers \
                     -repair_args [eco_repair_args]]

# --------------------------------------------------------------------------
# Functional mode
# --------------------------------------------------------------------------

read_tree_constraints $::env(SDC_FILE)
extract_parasitics {*}$extraction -for_timing
report_clock_slack $dir/clock_slack_before.rpt
hold_release_cells
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin {*}$repair_args
if {[free_failing_logic $setup_margin] > 0} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin {*}$repair_args
}

# --------------------------------------------------------------------------
# Shift mode
# --------------------------------------------------------------------------

read_tree_constraints $::env(SHIFT_SDC_FILE)
extract_parasitics {*}$extraction -for_timing
report_clock_slack $dir/clock_slack_shift.rpt
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin {*}$repair_args
free_release_cells

read_tree_constraints $::env(SDC_FILE)
extract_parasitics {*}$extraction -for_timing
write_changes $dir/changes.txt
report_stage repair
report_clock_trees repair
save_stage repair
check_stage repair
