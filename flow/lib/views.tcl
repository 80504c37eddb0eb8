# ==========================================================================
# views.tcl -- abstract and timing views of the partition
# ==========================================================================

set design $::env(DESIGN)
set corner $::env(CORNER)
source flow/$design/setup.tcl
source flow/lib/common.tcl
thread_setup

# one corner a session
set liberty_ss [corner_liberty $corner]

load_stage place
set dir [stage_dir views]

# The model must not carry the driving cell of the clock port into every
# arc, so the SDC is read without its set_driving_cell lines. Only the slow
# corner is loaded in a session, so no other corner's delays leak into the view.
set in  [open $::env(SDC_FILE)]
set out [open $dir/$design.views.sdc w]
set command ""
foreach line [split [read $in] "\n"] {
    append command $line "\n"
    if {[string index [string trimright $line] end] eq "\\"} {
        continue
    }
    if {![regexp {^\s*set_driving_cell\M} $command]} {
        puts -nonewline $out $command
    }
    set command ""
}
close $in
close $out

read_constraints $dir/$design.views.sdc
estimate_parasitics -placement

set suffix [string tolower $corner]
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $dir/$design.lef
}
write_timing_model -library_name ${design}_$suffix $dir/${design}_$suffix.lib
