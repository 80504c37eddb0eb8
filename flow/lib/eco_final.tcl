# ==========================================================================
# eco_final.tcl -- fill, final database, parasitics and ECO reports
# ==========================================================================

set design $::env(DESIGN)
source flow/$design/setup.tcl
source flow/lib/common.tcl
source flow/lib/eco.tcl
thread_setup

set timing_corners $kit_corners
set scan_stitched  1
load_stage repair
source [stage_dir edit]/release_cells.tcl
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

read_spef -corner slow $dir/${design}_ss.spef
read_spef -corner fast $dir/${design}_ff.spef
report_stage final
report_clock_trees final
write_changes $dir/changes.txt

# --------------------------------------------------------------------------
# Paths through the change
# --------------------------------------------------------------------------

# Worst setup and hold paths through the new and copied cells, in each
# mode at the slow and fast corners
set new_pins {}
foreach line [split [string trim [read [set in [open $dir/changes.txt]]]] "\n"] {
    if {[lindex $line 0] eq "added"} {
        lappend new_pins {*}[get_pins -quiet -of_objects [get_cells [lindex $line 1]] -filter "direction == output"]
    }
}
close $in
report_eco_paths $dir/eco_paths.rpt $new_pins
check_stage final
