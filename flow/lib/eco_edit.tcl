# ==========================================================================
# eco_edit.tcl -- new logic into the released layout
# ==========================================================================

set design $::env(DESIGN)
source flow/$design/setup.tcl
source flow/lib/common.tcl
source flow/lib/scan.tcl
source flow/lib/eco.tcl
thread_setup

set timing_corners $kit_corners
set scan_stitched  1
load_release
supply_rules
read_tree_constraints $::env(SDC_FILE)
set_dont_use $dont_use_cells
remember_release
set dir [stage_dir edit]
write_release_cells $dir/release_cells.tcl

# The fillers make room for the new cells and come back in the last stage.
remove_fillers
if {[info exists ::env(ECO_DROP_SPARES)] && $::env(ECO_DROP_SPARES) ne ""} {
    puts "eco: [drop_logic_spares $::env(ECO_DROP_SPARES)] logic spares dropped"
}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -start_incremental

# --------------------------------------------------------------------------
# Netlist change
# --------------------------------------------------------------------------

if {[info exists ::env(ECO_FREE_FANIN)] && $::env(ECO_FREE_FANIN) ne ""} {
    puts "eco: [free_fanin_logic $::env(ECO_FREE_FANIN)] release cells placed with the change"
    set out [open $dir/release_cells.tcl a]
    puts $out [list set ::eco_free_cells $eco_free_cells]
    close $out
}
if {[info exists ::env(ECO_FREE_FLOPS)] && $::env(ECO_FREE_FLOPS) ne ""} {
    puts "eco: [free_leaf_flops $::env(ECO_FREE_FLOPS) core_clk] release flops placed with the change"
    set out [open $dir/release_cells.tcl a]
    puts $out [list set ::eco_free_cells $eco_free_cells]
    close $out
}
source $::env(ECO_EDITS)
sweep_dead_logic
if {[info exists ::env(ECO_TAP_BUFFER)] && $::env(ECO_TAP_BUFFER) ne ""} {
    puts "eco: [buffer_tapped_nets $::env(ECO_TAP_BUFFER)] tapped release nets buffered"
}
global_connect
puts "eco: [llength $eco_new_cells] cells added, [llength $eco_removed] removed"

# --------------------------------------------------------------------------
# Placement, clock and scan
# --------------------------------------------------------------------------

seed_new_cells

# Where the free sites beside the change are taken, as by the spares of
# 1.2, legalizing from the seeds alone scatters a cone over tens of microns.
# ECO_SPREAD first spreads the new cells by timing-driven global placement
# at that density, with every release cell held.
if {[info exists ::env(ECO_SPREAD)] && $::env(ECO_SPREAD) ne ""} {
    hold_release_cells
    lock_tap_buffers LOCKED
    global_placement -incremental -timing_driven -keep_resize_below_overflow 0 -density $::env(ECO_SPREAD)
    lock_tap_buffers PLACED
    free_release_cells
}
legalize_changed_cells
join_new_flops core_clk $dir/new_flops.rpt
if {[info exists ::env(ECO_FREE_FLOPS)] && $::env(ECO_FREE_FLOPS) ne ""} {
    rejoin_moved_flops core_clk $::env(ECO_LEAF_REACH) $::env(ECO_LEAF_SINKS) $dir/moved_flops.rpt
    puts "eco: [split_loaded_leaves core_clk $::env(ECO_LEAF_SINKS) $dir/split_leaves.rpt] clock leaves split"
    legalize_changed_cells
}
global_route -end_incremental
estimate_parasitics -global_routing
report_clock_slack $dir/clock_slack_before.rpt

# --------------------------------------------------------------------------
# Repair on routed estimates
# --------------------------------------------------------------------------

# The copied gates keep the drive strengths of synthesis, which left wide
# nets to repair, and the new logic has no hold buffers yet. The release's
# cells are held throughout, and setup repair keeps the form of the logic
# and leaves the clock tree alone.
set eco_repair_args [eco_repair_args]
hold_release_cells
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin {*}$eco_repair_args

# A change that loads release nets far from their drivers can leave release
# paths short of the margin. ECO_FREE_AT_EDIT lets go their logic here
# already, where repair still sees global routes and may move cells.
if {[info exists ::env(ECO_FREE_AT_EDIT)] && $::env(ECO_FREE_AT_EDIT)} {
    if {[free_failing_logic $setup_margin] > 0} {
        repair_timing -setup -setup_margin $setup_margin {*}$eco_repair_args
    }
}
repair_timing -hold -hold_margin $hold_margin
repair_shift_hold $hold_margin -global_routing
repair_timing -setup -setup_margin $setup_margin {*}$eco_repair_args

# Setup repair can drive a wide fan-out from a small inverter of its own,
# over the slew limit, and no later stage repairs slew. ECO_REDESIGN runs
# the design repair once more on what the repairs added.
if {[info exists ::env(ECO_REDESIGN)] && $::env(ECO_REDESIGN)} {
    repair_design
}
legalize_changed_cells
global_route -end_incremental -congestion_report_file $dir/congestion.rpt
free_release_cells

# The incremental sessions take the wires off the nets whose pins they saw
# change. Any other net on a new, resized or moved cell loses its wires
# here, so that the router never keeps a wire that misses its pins.
set cleared [clear_changed_wires $dir/changed_nets.txt]
puts "eco: wires of $cleared more nets cleared"

write_changes $dir/changes.txt

estimate_parasitics -global_routing
report_stage edit
save_stage edit
check_stage edit
