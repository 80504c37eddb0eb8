# ==========================================================================
# place.tcl -- scan swap and placement of either level
# ==========================================================================

set design $::env(DESIGN)
source flow/$design/setup.tcl
source flow/lib/common.tcl
source flow/lib/scan.tcl
thread_setup

load_stage floorplan
read_constraints $::env(SDC_FILE)
set_dont_use $dont_use_cells

# --------------------------------------------------------------------------
# Scan flops
# --------------------------------------------------------------------------

swap_scan_flops scan_en

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------

buffer_ports
global_placement -timing_driven -density $place_density
estimate_parasitics -placement
repair_design
detailed_placement
report_stage place
save_stage place
