# ==========================================================================
# route.tcl -- detailed route of either level
# ==========================================================================

set design $::env(DESIGN)
source flow/$design/setup.tcl
source flow/lib/common.tcl
thread_setup

set timing_corners $kit_corners
set scan_stitched  1
load_stage groute
read_tree_constraints $::env(SDC_FILE)
set_dont_use $dont_use_cells

# Route plan
set dir [stage_dir route]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $dir/congestion.rpt

# --------------------------------------------------------------------------
# Detailed route
# --------------------------------------------------------------------------

detailed_route -output_drc $dir/drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_signal_layer
check_antennas -report_file $dir/antenna.rpt

# --------------------------------------------------------------------------
# Timing on extracted wires
# --------------------------------------------------------------------------

set extraction [list -ext_model_file $platform_dir/rcx_patterns.rules]
extract_parasitics {*}$extraction -for_timing
report_clock_slack $dir/clock_slack_routed.rpt
set routing [list -bottom_routing_layer M2 -top_routing_layer $top_signal_layer]
repair_routed_timing -hold_margin $hold_margin -extract_args $extraction -route_args $routing

# A level that sets routed_setup_margin repairs setup once more to that
# margin, and hold in shift mode, where its scan ports meet the routed tree.
if {[info exists routed_setup_margin]} {
    extract_parasitics {*}$extraction -for_timing
    report_clock_slack $dir/clock_slack_close.rpt

    # A clock gate whose enable misses the margin takes the same gate in
    # SLVT, whose enable setup time at SS is shorter. The two share their
    # footprint, so no wire moves.
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^(ICGx[0-9]+)_ASAP7_75t_[LR]$} $master -> gate]} {
            continue
        }
        set name [$inst getName]
        set slack [get_property [get_pins $name/ENA] slack_max]
        if {$slack < $routed_setup_margin} {
            replace_cell $name ${gate}_ASAP7_75t_SL
            puts "close: $name from $master to ${gate}_ASAP7_75t_SL, enable slack $slack ps"
        }
    }
    repair_routed_timing -setup_margin $routed_setup_margin -hold_margin $hold_margin -all_gains \
        -extract_args $extraction -route_args $routing
    read_tree_constraints $::env(SHIFT_SDC_FILE)
    extract_parasitics {*}$extraction -for_timing
    report_clock_slack $dir/clock_slack_shift.rpt
    repair_routed_timing -hold_margin $hold_margin -extract_args $extraction -route_args $routing
    read_tree_constraints $::env(SDC_FILE)
    extract_parasitics {*}$extraction -for_timing
}
report_stage route
report_clock_trees route
save_stage route
check_stage route
