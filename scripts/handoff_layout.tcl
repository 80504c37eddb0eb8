# ==========================================================================
# handoff_layout.tcl -- hand-off abstracts in a fresh layout session
# ==========================================================================

source flow/lib/platform.tcl

foreach lef [concat $tech_lef $cell_lefs $sram_lefs $::env(LEFS)] {
    read_lef $lef
}
foreach lib [concat $liberty_ss $sram_liberty $::env(LIBERTY)] {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)

# --------------------------------------------------------------------------
# Blocks as placed in the netlist
# --------------------------------------------------------------------------

# Every block pin must be a port of the abstract with a shape to route to.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set masters {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        dict lappend masters [[$inst getMaster] getName] [$inst getName]
    }
}
if {[dict size $masters] == 0} {
    error "no instance of a block abstract in $::env(DESIGN)"
}

dict for {name insts} $masters {
    set master [[ord::get_db] findMaster $name]
    set unshaped {}
    foreach mterm [$master getMTerms] {
        if {[llength [$mterm getMPins]] == 0} {
            lappend unshaped [$mterm getName]
        }
    }
    if {[llength $unshaped] > 0} {
        error "$name: pins without shapes: [lrange $unshaped 0 9]"
    }
    puts [format "handoff: block %s %.3f x %.3f um, %d pins, %d instances" $name \
        [expr {double([$master getWidth]) / $units}] [expr {double([$master getHeight]) / $units}] \
        [llength [$master getMTerms]] [llength $insts]]
}
puts "handoff: end"
