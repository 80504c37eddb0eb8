# ==========================================================================
# part_gray.tcl -- Gray buses of the routed partition alone
# ==========================================================================

set corner $::env(CORNER)
set out    $::env(OUT_DIR)
source flow/lib/platform.tcl
set_thread_count $::env(CHECK_THREADS)
file mkdir $out

foreach name {NETLIST SPEF} {
    if {![file readable $::env($name)]} {
        error "$name: cannot read $::env($name)"
    }
}

# --------------------------------------------------------------------------
# Design and constraints
# --------------------------------------------------------------------------

foreach lib [concat [corner_liberty $corner] $sram_liberty] {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design bseq_part
read_spef $::env(SPEF)

set ::clock_tree_built 1
read_sdc constraints/bseq_part.func.sdc
set_propagated_clock [all_clocks]

# --------------------------------------------------------------------------
# Session record
# --------------------------------------------------------------------------

report_parasitic_annotation > $out/annotation_func_$corner.rpt
set in [open $out/annotation_func_$corner.rpt]
set annotation [read $in]
close $in
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "report_parasitic_annotation gave no count"
}

set session [open $out/session_func_$corner.rpt w]
puts $session [format "%-11s %s" mode func]
puts $session [format "%-11s %s" corner $corner]
puts $session [format "%-11s %s" clocks propagated]
puts $session [format "%-11s %s" parasitics extracted]
puts $session [format "%-11s %s" part_net $::env(NETLIST)]
puts $session [format "%-11s %s" part_spef $::env(SPEF)]
puts $session [format "%-11s %d" cells [llength [get_cells -hierarchical *]]]
puts $session [format "%-11s %d" unannotated $unannotated]
puts $session end
close $session

# --------------------------------------------------------------------------
# Gray buses and the buffer head
# --------------------------------------------------------------------------

source scripts/gray_buses.tcl
write_gray_report $out/gray_$corner.rpt {{bseq_part "" lane_clk}} 1
