# ==========================================================================
# write_netlist.tcl -- logic netlist of a saved layout stage
# ==========================================================================

set design $::env(DESIGN)
source flow/$design/setup.tcl
source flow/lib/common.tcl

load_stage $::env(STAGE)

# Taps, fill, decap, end caps and antenna cells carry no logic and have no
# timing view, so they are left out of the netlist.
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
