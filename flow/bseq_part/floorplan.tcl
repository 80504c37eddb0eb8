# ==========================================================================
# floorplan.tcl -- bseq_part outline, pins, taps and power grid
# ==========================================================================

source flow/bseq_part/setup.tcl
source flow/lib/common.tcl
source flow/lib/die_plan.tcl
source flow/lib/power.tcl
thread_setup

load_netlist build/$design/synth/$design.v
read_constraints $::env(SDC_FILE)

# --------------------------------------------------------------------------
# Outline and rows
# --------------------------------------------------------------------------

set core_x1 [um [expr {$part_width - $part_margin}]]
set core_y1 [um [expr {$part_height - $part_margin}]]
initialize_floorplan -site $site \
    -die_area  [list 0 0 $part_width $part_height] \
    -core_area [list $part_margin $part_margin $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

# Lane side on the west edge, samples on the east edge, and every other
# group on the inner edge, which is south in R0 and faces the band.
set lane_pins   [lmap port [get_ports lane_*] {get_name $port}]
set sample_pins [lmap port [get_ports dac_sample*] {get_name $port}]
set inner_pins  {}
foreach port [get_ports *] {
    set name [get_name $port]
    if {$name ni $lane_pins && $name ni $sample_pins && $name ne "core_clk"} {
        lappend inner_pins $name
    }
}

# The clock enters at the middle of the inner edge, where the top's trunk
# branches to every partition.
place_pin -pin_name core_clk -layer $pin_layer_ver \
    -location [list [snap_near [expr {$part_width / 2.0}] 0.048] 0] -force_to_die_boundary

set_io_pin_constraint -pin_names $lane_pins   -region left:*
set_io_pin_constraint -pin_names $sample_pins -region right:*
set_io_pin_constraint -pin_names $inner_pins  -region bottom:*
place_pins -hor_layers $pin_layer_hor -ver_layers $pin_layer_ver -min_distance 2 -min_distance_in_tracks

# --------------------------------------------------------------------------
# Taps and power grid
# --------------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master
build_block_grid
save_stage floorplan
