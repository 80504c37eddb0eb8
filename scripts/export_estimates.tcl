# ==========================================================================
# export_estimates.tcl -- netlist and estimated SPEF of a placed level
# ==========================================================================

set design $::env(DESIGN)
set stage  $::env(STAGE)
set out    $::env(OUT_DIR)
source flow/$design/setup.tcl
source flow/lib/common.tcl
set_thread_count $::env(CHECK_THREADS)
file mkdir $out

load_stage $stage
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl

# Wires are estimated from the placement, before any route exists.
estimate_parasitics -placement -spef_file $out/$design.spef
write_verilog $out/$design.v
