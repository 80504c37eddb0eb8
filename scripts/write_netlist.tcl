# ==========================================================================
# write_netlist.tcl -- logic or supply netlist of a saved layout stage
# ==========================================================================

set design $::env(DESIGN)
source flow/$design/setup.tcl
source flow/lib/common.tcl

# A database given by path, such as one of the ECO's tree, stands in for
# the stage's own.
if {[info exists ::env(DATABASE)]} {
    read_views
    read_db $::env(DATABASE)
} else {
    load_stage $::env(STAGE)
}

# Taps, fill, decap, end caps and antenna cells carry no logic and have no
# timing view, so they are left out of the logic netlist. The supply
# netlist is compared with the layout, so it keeps every cell but the
# fillers, which hold no device.
if {[info exists ::env(SUPPLY_PINS)] && $::env(SUPPLY_PINS)} {
    write_verilog -include_pwr_gnd -remove_cells $filler_cells $::env(NETLIST)
} else {
    set physical_types {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
    set physical_masters {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[$master getType] in $physical_types} {
                lappend physical_masters [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical_masters $::env(NETLIST)
}
