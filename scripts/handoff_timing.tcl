# ==========================================================================
# handoff_timing.tcl -- hand-off views in a fresh timing session
# ==========================================================================

set corner $::env(CORNER)
source flow/lib/platform.tcl

# --------------------------------------------------------------------------
# Design
# --------------------------------------------------------------------------

foreach lib [concat [corner_liberty $corner] $sram_liberty $::env(LIBERTY)] {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_sdc $::env(SDC)
if {$::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    report_parasitic_annotation
}

# --------------------------------------------------------------------------
# Paths through the blocks
# --------------------------------------------------------------------------

# A constraints session ends here. Otherwise the worst path into and out
# of the block instances is reported for each check, then the worst
# slack of the whole design.
if {$::env(BLOCKS) ne ""} {
    set blocks [get_cells $::env(BLOCKS)]
    set inputs  [get_pins -of_objects $blocks -filter "direction == input"]
    set outputs [get_pins -of_objects $blocks -filter "direction == output"]
    foreach delay {max min} {
        puts "handoff: paths $delay into the blocks"
        report_checks -path_delay $delay -to $inputs -digits 1
        puts "handoff: paths $delay out of the blocks"
        report_checks -path_delay $delay -through $outputs -digits 1
    }
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
}
puts "handoff: end"
