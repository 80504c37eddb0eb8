# ==========================================================================
# metal_final.tcl -- final database of a metal-only change
# ==========================================================================

set design $::env(DESIGN)
source flow/$design/setup.tcl
source flow/lib/common.tcl
source flow/lib/spare.tcl
thread_setup

set timing_corners $kit_corners
set scan_stitched  1
load_def $::env(ROUTED_DEF)
tool_settings
source [stage_dir edit]/release_cells.tcl
puts "spare: [hold_spares] spares held as dont_touch"
read_tree_constraints $::env(SDC_FILE)
global_connect
check_placement
set dir [stage_dir final]
check_antennas -report_file $dir/antenna.rpt

# The router's patches go with extraction, so the database and DEF are
# written first.
save_stage final

# --------------------------------------------------------------------------
# Parasitics and netlist
# --------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {ss tt ff} {
    write_spef $dir/${design}_$corner.spef
}
write_verilog -remove_cells $filler_cells $dir/$design.v

read_spef -corner slow $dir/${design}_ss.spef
read_spef -corner fast $dir/${design}_ff.spef
report_stage final
report_clock_trees final
write_changes $dir/changes.txt

# --------------------------------------------------------------------------
# Paths through the change
# --------------------------------------------------------------------------

# Worst setup and hold paths through the spares that the edit list took
set taken_pins {}
set in [open [stage_dir edit]/taken.rpt]
gets $in
while {[gets $in line] >= 0} {
    lappend taken_pins {*}[get_pins -of_objects [get_cells [lindex $line 0]] -filter "direction == output"]
}
close $in
report_eco_paths $dir/metal_paths.rpt $taken_pins
check_stage final
