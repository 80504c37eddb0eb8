# ==========================================================================
# views.tcl -- abstract, timing and constraint views of a routed level
# ==========================================================================

set design $::env(DESIGN)
set corner $::env(CORNER)
set mode   $::env(MODE)
source flow/$design/setup.tcl
source flow/lib/common.tcl
thread_setup

# One corner a session, so that no other corner's delays leak into the
# model.
set session_corner $corner
set suffix     [string tolower $corner]
set scan_stitched 1

load_stage final
set dir [stage_dir views]
read_spef build/$design/final/${design}_$suffix.spef

# The model must not carry the driving cell of the clock port into every
# arc, so the SDC is read without its set_driving_cell lines.
set in  [open $::env(SDC_FILE)]
set out [open $dir/$design.$mode.views.sdc w]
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

set ::clock_tree_built 1
read_constraints $dir/$design.$mode.views.sdc
set_propagated_clock [all_clocks]

# --------------------------------------------------------------------------
# Views
# --------------------------------------------------------------------------

# The constraints as applied on the routed tree go out once a mode.
if {$corner eq "SS"} {
    write_sdc -map_hpins $dir/$design.$mode.sdc
}

# The functional model also carries the scan arcs, so scan_en is left
# free in it, and the top sees its chains in both modes.
if {$mode eq "func"} {
    if {$corner eq "SS"} {
        write_abstract_lef -bloat_occupied_layers $dir/$design.lef
        file copy -force build/$design/final/$design.v $dir/$design.v
    }
    unset_case_analysis [get_ports scan_en]
    write_timing_model -library_name ${design}_$suffix $dir/${design}_$suffix.lib
}
