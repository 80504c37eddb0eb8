# ==========================================================================
# metal_estimate.tcl -- paths of a metal-only edit before routing
# ==========================================================================

set design $::env(DESIGN)
source flow/$design/setup.tcl
source flow/lib/common.tcl
source flow/lib/spare.tcl
thread_setup

set timing_corners $kit_corners
set scan_stitched  1
load_stage edit
read_tree_constraints $::env(SDC_FILE)

# Every net is estimated from placement, the released ones as well, so the
# figures compare paths of one edit list with those of another, not with
# the routed release.
estimate_parasitics -placement

set dir [stage_dir estimate]
set taken_pins {}
set in [open [stage_dir edit]/taken.rpt]
gets $in
while {[gets $in line] >= 0} {
    lappend taken_pins {*}[get_pins -of_objects [get_cells [lindex $line 0]] -filter "direction == output"]
}
close $in
report_eco_paths $dir/estimate.rpt $taken_pins

# Worst ends that the change reaches, to read the new paths in bulk
set out [open $dir/ends.rpt w]
puts $out [format "%-8s %9s  %s" check slack_ps end]
foreach {check delay corner} {setup max slow hold min fast} {
    foreach path [find_timing_paths -through $taken_pins -path_delay $delay -corner $corner \
                      -group_path_count 200 -endpoint_path_count 1] {
        puts $out [format "%-8s %9.1f  %s" $check [get_property $path slack] \
                       [get_full_name [get_property $path endpoint]]]
    }
}
close $out
