# ==========================================================================
# place.tcl -- scan swap and placement of either level
# ==========================================================================

set design $::env(DESIGN)
source flow/$design/setup.tcl
source flow/lib/common.tcl
source flow/lib/scan.tcl
thread_setup

load_stage floorplan

# --------------------------------------------------------------------------
# Scan flops
# --------------------------------------------------------------------------

# The swap replaces instances, so the constraints are read after it, or
# exceptions on flop pins would point at cells that are gone.
swap_scan_flops scan_en
read_constraints $::env(SDC_FILE)
set_dont_use $dont_use_cells

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------

buffer_ports
global_placement -timing_driven -density $place_density
estimate_parasitics -placement
repair_design
detailed_placement

# --------------------------------------------------------------------------
# Setup repair on ideal clocks
# --------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup
detailed_placement
estimate_parasitics -placement
report_stage place
report_enable_tree scan_en [stage_dir place]/scan_enable.rpt
save_stage place
check_stage place
