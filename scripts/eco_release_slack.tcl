# ==========================================================================
# eco_release_slack.tcl -- release end slacks as the ECO edit saw them
# ==========================================================================

set design $::env(DESIGN)
source flow/$design/setup.tcl
source flow/lib/common.tcl
source flow/lib/eco.tcl
thread_setup

set release_db build/$design/final/$design.odb
set report     $::env(RELEASE_SLACK)
if {![file readable $release_db]} {
    error "eco_release_slack: cannot read $release_db"
}

# --------------------------------------------------------------------------
# Release on global routes
# --------------------------------------------------------------------------

# The edit stage repairs on estimates from the incremental global routes,
# not on the routed wires, so the release is timed here the same way,
# without the netlist change.
set timing_corners $kit_corners
set scan_stitched  1
load_release
read_tree_constraints $::env(SDC_FILE)
remove_fillers
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -start_incremental
global_route -end_incremental

# --------------------------------------------------------------------------
# Worst slack of every end
# --------------------------------------------------------------------------

# As in the edit stage, setup and hold in the functional mode with scan_en
# left free, and hold once more under the shift constraints
set slack [dict create]
foreach {sdc checks} [list $::env(SDC_FILE) {setup max slow hold min fast} $::env(SHIFT_SDC_FILE) {hold min fast}] {
    read_tree_constraints $sdc
    estimate_parasitics -global_routing
    foreach {check delay corner} $checks {
        foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1000000 -endpoint_path_count 1] {
            set key [list $check [get_full_name [get_property $path endpoint]]]
            set value [get_property $path slack]
            if {![dict exists $slack $key] || $value < [dict get $slack $key]} {
                dict set slack $key $value
            }
        }
    }
}
if {[dict size $slack] == 0} {
    error "eco_release_slack: no timed end in $release_db"
}

set out [open $report.part w]
dict for {key value} $slack {
    puts $out [list {*}$key [format %.1f $value]]
}
close $out
file rename -force $report.part $report
puts "eco_release_slack: [dict size $slack] end checks"
