# ==========================================================================
# eco_route.tcl -- detailed route of the nets that the ECO changed
# ==========================================================================

set design $::env(DESIGN)
source flow/$design/setup.tcl
source flow/lib/common.tcl
source flow/lib/eco.tcl
thread_setup

set timing_corners $kit_corners
set scan_stitched  1
load_stage edit
read_tree_constraints $::env(SDC_FILE)
set_dont_use $dont_use_cells
set dir [stage_dir route]

# --------------------------------------------------------------------------
# Detailed route
# --------------------------------------------------------------------------

# The router keeps every sound wire of the release and lays the nets that
# the edit stage left without wires along their global routes.
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $dir/drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_signal_layer
check_antennas -report_file $dir/antenna.rpt

# --------------------------------------------------------------------------
# Timing on extracted wires
# --------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_stage route
report_clock_trees route
save_stage route
check_stage route
