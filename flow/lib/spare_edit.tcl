# ==========================================================================
# spare_edit.tcl -- spare clusters into the released layout
# ==========================================================================

set design $::env(DESIGN)
source flow/$design/setup.tcl
source flow/lib/common.tcl
source flow/lib/spare.tcl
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
# Clusters
# --------------------------------------------------------------------------

source $::env(SPARE_PLAN)
set fill [remember_fill]
remove_fillers
set spare_flops {}
foreach cluster $spare_clusters {
    lassign $cluster name x y kind cells
    lappend spare_flops {*}[add_cluster $name $x $y $cells]
}
global_connect
puts "spare: [llength $::eco_new_cells] spare cells in [llength $spare_clusters] clusters"

# Released cells are locked, so only the spares move into free sites. A
# spare abutting a released cell could lose its pin access to that cell's
# held wiring, so each keeps a site free on either side.
set_placement_padding -instances [lmap inst $::eco_new_cells {$inst getName}] -left 1 -right 1
legalize_changed_cells
move_blocked_spares

# --------------------------------------------------------------------------
# Clock and scan
# --------------------------------------------------------------------------

set spare_flops [lmap inst $::eco_new_cells {
    if {[$inst findITerm SI] eq "NULL"} continue
    set inst
}]
join_spare_flops $spare_flops $::env(SPARE_CLOCKS) $dir/spare_flops.rpt

# --------------------------------------------------------------------------
# Ties and fill
# --------------------------------------------------------------------------

retie_clusters
restore_fill $fill SPAREFILL_
global_connect
puts "spare: [hold_spares] spares held as dont_touch"

# The nets that gained pins lose their wires and are listed for the held
# routing. Every other net keeps its wires.
set cleared [clear_changed_wires $dir/nets.txt]
puts "spare: wires of $cleared nets cleared"
write_changes $dir/changes.txt

report_clock_slack $dir/clock_slack.rpt
save_stage edit
check_stage edit
