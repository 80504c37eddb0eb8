# ==========================================================================
# die_plan.tcl -- die, partition and band sizes of both levels
# ==========================================================================

# --------------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------------

# Cell areas at synthesis (um2, LEF outlines), with every flop counted at
# the size of its scan twin, since the swap comes before placement and adds
# 14 to 16% where a third of the cells are flops.
set part_cell_area   7837.5
set top_cell_area    7921.8
set sram_area        [expr {8*16.72*42.0 + 4*16.72*84.0 + 2*14.63*6.0}]

set part_utilization 0.68
set band_utilization 0.62

set strip_width      8.0
set strip_clearance  2.0
set channel_height   8.0
set top_margin       2.7
set part_margin      1.08

# --------------------------------------------------------------------------
# Grid helpers
# --------------------------------------------------------------------------

proc snap_up {value step} {
    return [format %.3f [expr {ceil($value / $step - 1e-9) * $step}]]
}

proc snap_near {value step} {
    return [format %.3f [expr {round($value / $step) * $step}]]
}

proc um {value} {
    return [format %.3f $value]
}

# --------------------------------------------------------------------------
# Derivation
# --------------------------------------------------------------------------

set strip_width     [snap_near $strip_width $site_width]
set strip_clearance [snap_near $strip_clearance $site_width]
set channel_height  [snap_near $channel_height $row_height]

# Partition height for a given top core width, on an even number of rows
# so that the MX copies keep the row and rail pattern of the top.
proc part_outline {core_width} {
    global strip_width strip_clearance part_margin part_cell_area part_utilization
    global site_width row_height
    set width      [expr {$core_width - 2*($strip_width + $strip_clearance)}]
    set core_w     [expr {$width - 2*$part_margin}]
    set core_h     [expr {$part_cell_area / ($part_utilization * $core_w)}]
    set rows       [expr {int(ceil($core_h / $row_height / 2.0 - 1e-9)) * 2}]
    set height     [expr {$rows * $row_height + 2*$part_margin}]
    return [list [um $width] [um $height]]
}

# The band takes what remains of the square core, so its utilization falls
# as the core grows. The 62% point is found by bisection.
proc band_utilization_at {core_width} {
    global channel_height top_cell_area sram_area
    lassign [part_outline $core_width] width height
    set band [expr {$core_width - 4*$height - 2*$channel_height}]
    if {$band <= 0} {
        return 1e9
    }
    return [expr {($top_cell_area + $sram_area) / ($core_width * $band)}]
}

set low  100.0
set high 2000.0
for {set step 0} {$step < 60} {incr step} {
    set middle [expr {($low + $high) / 2.0}]
    if {[band_utilization_at $middle] > $band_utilization} {
        set low $middle
    } else {
        set high $middle
    }
}
set core_side [snap_up $high $row_height]
set die_side  [um [expr {$core_side + 2*$top_margin}]]
lassign [part_outline $core_side] part_width part_height
set band_height [um [expr {$core_side - 4*$part_height - 2*$channel_height}]]

# --------------------------------------------------------------------------
# Placement of the partitions in the top (lower left corners, die units)
# --------------------------------------------------------------------------

set part_x   [um [expr {$top_margin + $strip_width + $strip_clearance}]]
set core_top [expr {$top_margin + $core_side}]
set part_y   [dict create]
dict set part_y u_part0 [um [expr {$core_top - $part_height}]]
dict set part_y u_part1 [um [expr {$core_top - 2*$part_height - $channel_height}]]
dict set part_y u_part2 [um [expr {$top_margin + $part_height + $channel_height}]]
dict set part_y u_part3 [um $top_margin]
set part_orient {u_part0 R0 u_part1 R0 u_part2 MX u_part3 MX}

set band_y0 [um [expr {[dict get $part_y u_part2] + $part_height}]]
set band_y1 [dict get $part_y u_part1]

puts [format "die plan: die %.3f um square, core %.3f, partition %.3f x %.3f, band %.3f" \
          $die_side $core_side $part_width $part_height $band_height]
