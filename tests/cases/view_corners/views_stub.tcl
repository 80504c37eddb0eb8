# ==========================================================================
# views_stub.tcl -- block models read by the first steps of each views run
# ==========================================================================
# Runs the first steps of flow/lib/views.tcl, eco_views.tcl and
# spare_views.tcl for bseq_top in tclsh, with the layout commands stubbed,
# up to the read of the routed database, at SS, TT and FF. Each run must
# read exactly one block model, the partition's at the run's own corner.
# Usage: tclsh views_stub.tcl [SCRIPT ...], from the repository root.

set scripts [expr {$argc > 0 ? $argv : {flow/lib/views.tcl flow/lib/eco_views.tcl flow/lib/spare_views.tcl}}]
set faults 0
foreach script $scripts {
    foreach corner {SS TT FF} {
        set run [interp create]
        $run eval {
            set ::models {}
            proc read_lef {args} {}
            proc read_liberty {args} { lappend ::models [lindex $args end] }
            proc define_corners {args} {}
            proc set_thread_count {args} {}
            proc read_db {args} { error "stub: database read" }
            proc read_def {args} { error "stub: database read" }
        }
        # Stage folders that the scripts make go to a scratch folder.
        foreach {name value} [list DESIGN bseq_top CORNER $corner MODE func THREADS 1 \
                PLATFORM_DIR $::env(PLATFORM_DIR) ECO_ROOT build/view_stub STAGE_ROOT build/view_stub] {
            $run eval [list set ::env($name) $value]
        }
        set status [catch {$run eval [list source $script]} message]
        if {!$status || $message ne "stub: database read"} {
            puts "FAIL $script $corner: the run did not stop at the database read: $message"
            incr faults
            interp delete $run
            continue
        }
        set blocks [lsearch -all -inline -glob [$run eval {set ::models}] *bseq_part_*.lib]
        set want   bseq_part_[string tolower $corner].lib
        if {[llength $blocks] != 1 || [file tail [lindex $blocks 0]] ne $want} {
            puts "FAIL $script $corner: block models [lmap b $blocks {file tail $b}], not $want"
            incr faults
        } else {
            puts "PASS $script $corner: [file tail [lindex $blocks 0]]"
        }
        interp delete $run
    }
}
exit [expr {$faults ? 1 : 0}]
