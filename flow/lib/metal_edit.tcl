# ==========================================================================
# metal_edit.tcl -- edit list onto the spares of the final layout
# ==========================================================================

set design $::env(DESIGN)
source flow/$design/setup.tcl
source flow/lib/common.tcl
source flow/lib/spare.tcl
source flow/lib/metal.tcl
thread_setup

set timing_corners $kit_corners
set scan_stitched  1
read_views
read_db $::env(START_ODB)
read_tree_constraints $::env(SDC_FILE)
remember_release
set dir [stage_dir edit]
write_release_cells $dir/release_cells.tcl

# --------------------------------------------------------------------------
# Edit list
# --------------------------------------------------------------------------

source $::env(EDIT_LIST)
check_taken $dir/taken.rpt
puts "metal: [dict size $metal_taken] spares taken, $metal_pins pins joined or cut"
puts "metal: [hold_spares] spares held as dont_touch"

# Every net whose pins changed loses its wires and is listed for the held
# routing. No cell moved, so no other net is touched.
set cleared [clear_changed_wires $dir/nets.txt]
puts "metal: wires of $cleared nets cleared"
write_changes $dir/changes.txt
if {[file size $dir/changes.txt] > 0} {
    error "metal: the edit list changed cells, see $dir/changes.txt"
}

report_clock_slack $dir/clock_slack.rpt
save_stage edit
check_stage edit
