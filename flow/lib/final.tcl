# ==========================================================================
# final.tcl -- fill, final database, parasitics and netlist
# ==========================================================================

set design $::env(DESIGN)
source flow/$design/setup.tcl
source flow/lib/common.tcl
thread_setup

set timing_corners $kit_corners
set scan_stitched  1
load_stage route
read_tree_constraints $::env(SDC_FILE)

# --------------------------------------------------------------------------
# Fill
# --------------------------------------------------------------------------

filler_placement $filler_cells
global_connect
check_placement

# The router's patches go with extraction, so the database and DEF are
# written first.
save_stage final
set dir [stage_dir final]

# --------------------------------------------------------------------------
# Parasitics and netlist
# --------------------------------------------------------------------------

# The kit has one set of extraction rules, so every corner's SPEF holds
# the same values.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {ss tt ff} {
    write_spef $dir/${design}_$corner.spef
}
write_verilog -remove_cells $filler_cells $dir/$design.v

read_spef $dir/${design}_ss.spef
report_stage final
report_clock_trees final
check_stage final
