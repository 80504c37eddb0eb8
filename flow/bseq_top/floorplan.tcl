# ==========================================================================
# floorplan.tcl -- bseq_top die, partitions, SRAM band and power grid
# ==========================================================================

source flow/bseq_top/setup.tcl
source flow/lib/common.tcl
source flow/lib/die_plan.tcl
source flow/lib/power.tcl
thread_setup

load_netlist build/$design/synth/$design.v
read_constraints $::env(SDC_FILE)

# --------------------------------------------------------------------------
# Die and rows
# --------------------------------------------------------------------------

set core_x1 [um [expr {$top_margin + $core_side}]]
initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_side $die_side] \
    -core_area [list $top_margin $top_margin $core_x1 $core_x1]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

proc instances_of {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

# --------------------------------------------------------------------------
# Partitions
# --------------------------------------------------------------------------

# Partitions 0 and 1 stand R0 and 2 and 3 MX, so every inner edge faces
# the band. The corners come from the die plan and lie on the row grid.
# place_macro moves each copy the few nm that put its pins on the routing
# tracks, which the mirrored copies otherwise miss.
set partitions [instances_of bseq_part *u_part*]
if {[llength $partitions] != 4} {
    error "expected four bseq_part instances, found: $partitions"
}
foreach name $partitions {
    regexp {u_part(\d)} $name -> index
    set key u_part$index
    place_macro -macro_name $name -location [list $part_x [dict get $part_y $key]] \
        -orientation [dict get $part_orient $key]
    set inst [[ord::get_db_block] findInst $name]
    $inst setPlacementStatus FIRM
    puts "partition $name at [lmap value [$inst getLocation] {ord::dbu_to_microns $value}] [$inst getOrient]"
}

# --------------------------------------------------------------------------
# SRAM band
# --------------------------------------------------------------------------

# Every fakeram has its pins on the west edge in R0, so each pair is
# placed MY then R0 with the pins facing a shared channel. West to east:
# control logic, envelope pair A, gate-table pair 1, presets, gate-table
# pair 2, envelope pair B.
set envelope_rams [instances_of fakeram_256x128 *]
set table_rams    [instances_of fakeram_256x64 *]
set preset_rams   [instances_of fakeram7_64x28 *]

proc master_size {master} {
    set cell [[ord::get_db] findMaster $master]
    return [list [ord::dbu_to_microns [$cell getWidth]] [ord::dbu_to_microns [$cell getHeight]]]
}
lassign [master_size fakeram_256x128] env_width    env_height
lassign [master_size fakeram_256x64]  table_width  table_height
lassign [master_size fakeram7_64x28]  preset_width preset_height

set pair_env    [expr {2*$env_width + $sram_channel}]
set pair_table  [expr {2*$table_width + $sram_channel}]
set pair_preset [expr {2*$preset_width + $sram_channel}]
set sram_span   [expr {2*$pair_env + 2*$pair_table + $pair_preset}]

# Logic gaps share the rest of the band width. The west end holds deskew,
# decode, csr and reply and gets the largest share.
set gap_weights {west 3 env_table 1 table_preset 1 preset_table 1 table_env 1 east 1}
set weight_sum  0
foreach {gap weight} $gap_weights {
    incr weight_sum $weight
}
set free_width [expr {$core_side - $sram_span}]
foreach {gap weight} $gap_weights {
    set gap_width($gap) [expr {$free_width * $weight / $weight_sum}]
}

set band_middle [expr {($band_y0 + $band_y1) / 2.0}]
set env_y       [snap_near [expr {$band_middle - $env_height / 2.0}] $row_height]
set table_y     $env_y
set preset_y    [snap_near [expr {$band_middle - $preset_height / 2.0}] $row_height]

proc place_sram {name x y orient} {
    global site_width
    place_macro -macro_name $name -location [list [snap_near $x $site_width] $y] -orientation $orient
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

set x [expr {$top_margin + $gap_width(west)}]
place_sram [lindex $envelope_rams 0] $x $env_y MY
place_sram [lindex $envelope_rams 1] [expr {$x + $env_width + $sram_channel}] $env_y R0
set x [expr {$x + $pair_env + $gap_width(env_table)}]

# The lowest pin of an upper gate-table bank lies 48 nm above its edge, so
# the stacked banks stand one row apart or the router cannot reach it past
# the lower bank's obstruction.
set table_y_high [expr {$table_y + $table_height + $row_height}]
foreach pair {{0 1 2 3} {4 5 6 7}} {
    lassign $pair low_west high_west low_east high_east
    place_sram [lindex $table_rams $low_west]  $x $table_y MY
    place_sram [lindex $table_rams $high_west] $x $table_y_high MY
    set east [expr {$x + $table_width + $sram_channel}]
    place_sram [lindex $table_rams $low_east]  $east $table_y R0
    place_sram [lindex $table_rams $high_east] $east $table_y_high R0
    set x [expr {$x + $pair_table}]
    if {$pair eq {0 1 2 3}} {
        set x [expr {$x + $gap_width(table_preset)}]
        place_sram [lindex $preset_rams 0] $x $preset_y MY
        place_sram [lindex $preset_rams 1] [expr {$x + $preset_width + $sram_channel}] $preset_y R0
        set x [expr {$x + $pair_preset + $gap_width(preset_table)}]
    }
}

set x [expr {$x + $gap_width(table_env)}]
place_sram [lindex $envelope_rams 2] $x $env_y MY
place_sram [lindex $envelope_rams 3] [expr {$x + $env_width + $sram_channel}] $env_y R0

# Keep-outs around every macro, as halos in the database so that the DEF
# records them, and as cut rows by tapcell.
foreach name [concat $partitions $envelope_rams $table_rams $preset_rams] {
    set inst [[ord::get_db_block] findInst $name]
    set halo [ord::microns_to_dbu $macro_halo]
    odb::dbBox_create $inst $halo $halo $halo $halo
}

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

# Lane ports go on the west edge and samples on the east edge, each level
# with its partition. Control, reply, reset and scan ports go on the west
# edge of the band.
foreach name $partitions {
    regexp {u_part(\d)} $name -> index
    set y0 [dict get $part_y u_part$index]
    set y1 [um [expr {$y0 + $part_height}]]
    set lane_pins   [lmap port [get_ports "lane_clk$index lane_rst_n$index lane_data$index*"] {get_name $port}]
    set sample_pins [lmap port [get_ports "dac_sample$index*"] {get_name $port}]
    set_io_pin_constraint -pin_names $lane_pins   -region left:$y0-$y1
    set_io_pin_constraint -pin_names $sample_pins -region right:$y0-$y1
}
set band_pins [lmap port [get_ports {core_clk core_rst_n sysref reply_* scan_*}] {get_name $port}]
set_io_pin_constraint -pin_names $band_pins -region left:$band_y0-$band_y1
place_pins -hor_layers $pin_layer_hor -ver_layers $pin_layer_ver -min_distance 2 -min_distance_in_tracks

# --------------------------------------------------------------------------
# Taps and power grid
# --------------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo
build_top_grid
save_stage floorplan
