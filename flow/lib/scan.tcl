# ==========================================================================
# scan.tcl -- swap of mapped flops for their scan twins
# ==========================================================================

# Every DFFHQN becomes the SDFH of the same drive, with SE on the scan
# enable port. The chains are stitched later, so until then each SI is
# looped back to its own QN, which adds no cell and no load worth timing.
# The reset synchronizers (DFFASRHQN) have no scan twin and stay as they are.
proc swap_scan_flops {enable_port} {
    global scan_map
    set db     [ord::get_db]
    set block  [ord::get_db_block]
    set enable [[$block findBTerm $enable_port] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set old_master [[$inst getMaster] getName]
        if {![dict exists $scan_map $old_master]} {
            continue
        }
        set new_master [$db findMaster [dict get $scan_map $old_master]]
        set name   [$inst getName]
        set clock  [[$inst findITerm CLK] getNet]
        set data   [[$inst findITerm D] getNet]
        set output [[$inst findITerm QN] getNet]
        set origin [$inst getOrigin]
        set orient [$inst getOrient]
        set status [$inst getPlacementStatus]
        odb::dbInst_destroy $inst

        set flop [odb::dbInst_create $block $new_master $name]
        [$flop findITerm CLK] connect $clock
        [$flop findITerm D]   connect $data
        if {$output ne "NULL"} {
            [$flop findITerm QN] connect $output
        }
        [$flop findITerm SE]  connect $enable
        [$flop findITerm SI]  connect [expr {$output eq "NULL" ? $data : $output}]
        if {$status ne "NONE"} {
            $flop setOrigin {*}$origin
            $flop setOrient $orient
            $flop setPlacementStatus $status
        }
        incr swapped
    }
    global_connect
    puts "scan swap: $swapped flops replaced by scan flops"
    return $swapped
}

# --------------------------------------------------------------------------
# Enable tree report
# --------------------------------------------------------------------------

proc enable_tree_stats {net depth} {
    set sinks 0
    set buffers 0
    set deepest $depth
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] ni [lmap cell [get_lib_cells {BUF* INV*}] {get_name $cell}]} {
            incr sinks
            continue
        }
        incr buffers
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lassign [enable_tree_stats [$output getNet] [expr {$depth + 1}]] more_sinks more_buffers level
                incr sinks $more_sinks
                incr buffers $more_buffers
                set deepest [expr {max($deepest, $level)}]
            }
        }
    }
    return [list $sinks $buffers $deepest]
}

proc report_enable_tree {enable_port report_file} {
    set net [[[ord::get_db_block] findBTerm $enable_port] getNet]
    lassign [enable_tree_stats $net 0] sinks buffers depth
    set out [open $report_file w]
    puts $out "$enable_port: $sinks sinks behind $buffers buffers, $depth levels"
    close $out
    puts "$enable_port: $sinks sinks behind $buffers buffers, $depth levels"
}

# --------------------------------------------------------------------------
# Chain stitching
# --------------------------------------------------------------------------

# Scan flops behind a clock port, through clock gates, buffers and
# inverters. The reset synchronizers are not scan flops and drop out here.
proc clock_domain_flops {clock_port} {
    set block [ord::get_db_block]
    set nets  [list [[$block findBTerm $clock_port] getNet]]
    set flops {}
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[$inst findITerm SE] ne "NULL" && [$inst findITerm SI] ne "NULL"} {
                if {[[$iterm getMTerm] getName] eq "CLK"} {
                    lappend flops $inst
                }
                continue
            }
            if {[string match ICG* $master] || [string match BUF* $master] \
                    || [string match INV* $master] || [string match CKINV* $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $flops
}

# Greedy nearest-neighbour order from a start point, over 10 um bins so
# that a chain of several thousand flops orders in seconds.
proc nearest_order {flops start} {
    set bin [ord::microns_to_dbu 10.0]
    set count [llength $flops]
    for {set index 0} {$index < $count} {incr index} {
        lassign [inst_centre [lindex $flops $index]] x y
        set px($index) $x
        set py($index) $y
        lappend bins([expr {$x / $bin}],[expr {$y / $bin}]) $index
    }
    set order {}
    lassign $start x y
    for {set step 0} {$step < $count} {incr step} {
        set cx [expr {$x / $bin}]
        set cy [expr {$y / $bin}]
        set best -1
        set best_distance 0
        set found_ring -1
        for {set ring 0} {$found_ring < 0 || $ring <= $found_ring + 1} {incr ring} {
            for {set bx [expr {$cx - $ring}]} {$bx <= $cx + $ring} {incr bx} {
                for {set by [expr {$cy - $ring}]} {$by <= $cy + $ring} {incr by} {
                    if {max(abs($bx - $cx), abs($by - $cy)) != $ring || ![info exists bins($bx,$by)]} {
                        continue
                    }
                    foreach index $bins($bx,$by) {
                        set distance [expr {abs($px($index) - $x) + abs($py($index) - $y)}]
                        if {$best < 0 || $distance < $best_distance} {
                            set best $index
                            set best_distance $distance
                        }
                    }
                }
            }
            if {$best >= 0 && $found_ring < 0} {
                set found_ring $ring
            }
        }
        lappend order [lindex $flops $best]
        set key [expr {$px($best) / $bin}],[expr {$py($best) / $bin}]
        set bins($key) [lsearch -all -inline -not -exact $bins($key) $best]
        if {[llength $bins($key)] == 0} {
            unset bins($key)
        }
        set x $px($best)
        set y $py($best)
    }
    return $order
}

# A chain must not end on a synchronizer's first stage, whose output would
# then leave the block untimed. The last flop that is no such stage is
# moved to the end.
proc first_stage {inst} {
    return [string match {*.meta*} [$inst getName]]
}

proc settle_chain_end {order} {
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        if {![first_stage [lindex $order $index]]} {
            set last [lindex $order $index]
            return [concat [lreplace $order $index $index] [list $last]]
        }
    }
    error "chain holds only synchronizer first stages"
}

proc flop_output_net {flop} {
    set output [$flop findITerm QN]
    if {[$output getNet] eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan_qn"]
        $output connect $net
    }
    return [$output getNet]
}

# Joins the flops from scan_in to scan_out in the given order. The RTL
# ties scan_out low behind its port buffer, so the buffer's input is moved
# to the last flop and the tie cell goes if nothing else uses it.
proc stitch_chain {scan_in scan_out flops} {
    set block    [ord::get_db_block]
    set previous [[$block findBTerm $scan_in] getNet]
    foreach flop $flops {
        set si [$flop findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [flop_output_net $flop]
    }

    set out_net [[$block findBTerm $scan_out] getNet]
    set driver  [$out_net getFirstOutput]
    if {$driver eq "NULL"} {
        error "$scan_out has no driver"
    }
    set driver_inst [$driver getInst]
    if {![string match BUF* [[$driver_inst getMaster] getName]]} {
        error "$scan_out is driven by [[$driver_inst getMaster] getName], not its port buffer"
    }
    set input   [$driver_inst findITerm A]
    set old_net [$input getNet]
    $input disconnect
    $input connect $previous
    if {$old_net ne "NULL"} {
        set loads 0
        foreach iterm [$old_net getITerms] {
            if {![$iterm isOutputSignal]} {
                incr loads
            }
        }
        if {$loads == 0 && [llength [$old_net getBTerms]] == 0} {
            foreach iterm [$old_net getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $old_net
        }
    }
}

# Splits a clock domain into chains by slices along x, orders each slice
# from its scan_in pin and stitches it. Returns the lengths.
proc stitch_domain {clock_port scan_ins scan_outs} {
    set flops  [clock_domain_flops $clock_port]
    set sorted [lsort -integer -index 1 [lmap flop $flops {list $flop [lindex [inst_centre $flop] 0]}]]
    set chains [llength $scan_ins]
    set total  [llength $sorted]

    # west slices go to the westmost port pairs
    set pairs [lsort -integer -index 2 [lmap scan_in $scan_ins scan_out $scan_outs {
        list $scan_in $scan_out [lindex [bterm_centre $scan_in] 0]
    }]]
    set lengths {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $total / $chains}]
        set last  [expr {($chain + 1) * $total / $chains - 1}]
        set slice [lmap item [lrange $sorted $first $last] {lindex $item 0}]
        lassign [lindex $pairs $chain] scan_in scan_out
        set order [settle_chain_end [nearest_order $slice [bterm_centre $scan_in]]]
        stitch_chain $scan_in $scan_out $order
        lappend ::scan_chains [list $scan_in $scan_out [lmap flop $order {$flop getName}]]
        lappend lengths [llength $order]
        puts "scan chain $scan_in -> $scan_out: [llength $order] flops on $clock_port"
    }
    return $lengths
}

# Buffers every scan_in port that drives a chain, as for all other inputs.
# Repair takes out buffers that it finds needless, so these are kept by
# dont_touch.
proc buffer_scan_inputs {scan_ins buffer_cell} {
    set buffers {}
    foreach name $scan_ins {
        set buffer [insert_buffer -buffer_cell $buffer_cell -net $name \
                        -buffer_name scan_in_buffer -net_name scan_in_net]
        if {[catch {$buffer getName} buffer_name]} {
            set buffer_name [get_full_name $buffer]
        }
        lappend buffers $buffer_name
    }
    set_dont_touch $buffers
}

proc write_chains {chains_file} {
    set out [open $chains_file w]
    foreach chain $::scan_chains {
        puts $out [list lappend scan_chains $chain]
    }
    close $out
}

# --------------------------------------------------------------------------
# Chain order on the built tree
# --------------------------------------------------------------------------

# Clock nets from the root down to a leaf, through buffers, inverters and
# clock gates
proc clock_path {net} {
    set path [list [$net getName]]
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst  [$driver getInst]
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            set input [$inst findITerm CLK]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            break
        }
        set net [$input getNet]
        set path [linsert $path 0 [$net getName]]
    }
    return $path
}

# Leaves in the order of a walk down the tree, each branch visited whole
# before the next and the nearest branch first, so that consecutive
# leaves share all of the tree but their last levels.
proc tree_leaf_order {groups start} {
    set children [dict create]
    set sums     [dict create]
    set centres  [dict create]
    set roots    {}
    dict for {leaf members} $groups {
        set sum_x 0
        set sum_y 0
        foreach flop $members {
            lassign [inst_centre $flop] x y
            incr sum_x $x
            incr sum_y $y
        }
        set count [llength $members]
        dict set centres $leaf [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]

        set path [clock_path [[ord::get_db_block] findNet $leaf]]
        lappend roots [lindex $path 0]
        set parent ""
        foreach net $path {
            if {$parent ne ""} {
                dict set children $parent $net 1
            }
            if {![dict exists $sums $net]} {
                dict set sums $net {0 0 0}
            }
            lassign [dict get $sums $net] node_x node_y node_count
            dict set sums $net [list [expr {$node_x + $sum_x}] [expr {$node_y + $sum_y}] [expr {$node_count + $count}]]
            set parent $net
        }
    }

    set order {}
    set position $start
    foreach root [lsort -unique $roots] {
        set position [visit_branch $root $children $sums $centres $position order]
    }
    return $order
}

proc visit_branch {net children sums centres position order_name} {
    upvar 1 $order_name order
    if {[dict exists $centres $net]} {
        lappend order $net
        set position [dict get $centres $net]
    }
    set left {}
    if {[dict exists $children $net]} {
        set left [dict keys [dict get $children $net]]
    }
    while {[llength $left] > 0} {
        set best 0
        set best_distance -1
        for {set index 0} {$index < [llength $left]} {incr index} {
            lassign [dict get $sums [lindex $left $index]] sum_x sum_y count
            set distance [expr {abs($sum_x / $count - [lindex $position 0]) + abs($sum_y / $count - [lindex $position 1])}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
        }
        set next [lindex $left $best]
        set left [lreplace $left $best $best]
        set position [visit_branch $next $children $sums $centres $position order]
    }
    return $position
}

# Two flops on one leaf of the tree see the same clock, so a hop between
# them needs no hold delay, while a hop between leaves may need several
# buffers. Once the tree stands, each chain keeps its flops but visits
# them leaf by leaf, the flops on each in nearest-neighbour order. The
# leaves follow in nearest-neighbour order too, or with scan_leaf_order
# set to tree, branch by branch down the tree.
proc reorder_chains {chains_file} {
    set block [ord::get_db_block]
    set scan_chains {}
    source $chains_file
    foreach chain $scan_chains {
        lassign $chain scan_in scan_out names
        set flops [lmap name $names {$block findInst $name}]
        set head_net [[[lindex $flops 0] findITerm SI] getNet]

        set groups [dict create]
        foreach flop $flops {
            dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
        }
        set centres {}
        dict for {leaf members} $groups {
            set sum_x 0
            set sum_y 0
            foreach flop $members {
                lassign [inst_centre $flop] x y
                incr sum_x $x
                incr sum_y $y
            }
            set count [llength $members]
            lappend centres [list $leaf [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }

        set order {}
        set position [bterm_centre $scan_in]
        if {[info exists ::scan_leaf_order] && $::scan_leaf_order eq "tree"} {
            foreach leaf [tree_leaf_order $groups $position] {
                set leaf_order [nearest_order [dict get $groups $leaf] $position]
                lappend order {*}$leaf_order
                set position [inst_centre [lindex $leaf_order end]]
            }
            set centres {}
        }
        while {[llength $centres] > 0} {
            set best 0
            set best_distance -1
            for {set index 0} {$index < [llength $centres]} {incr index} {
                lassign [lindex $centres $index] leaf x y
                set distance [expr {abs($x - [lindex $position 0]) + abs($y - [lindex $position 1])}]
                if {$best_distance < 0 || $distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
            }
            set leaf [lindex [lindex $centres $best] 0]
            set centres [lreplace $centres $best $best]
            set leaf_order [nearest_order [dict get $groups $leaf] $position]
            lappend order {*}$leaf_order
            set position [inst_centre [lindex $leaf_order end]]
        }
        set order [settle_chain_end $order]

        set previous $head_net
        foreach flop $order {
            set si [$flop findITerm SI]
            $si disconnect
            $si connect $previous
            set previous [flop_output_net $flop]
        }
        set tail [[[[$block findBTerm $scan_out] getNet] getFirstOutput] getInst]
        set input [$tail findITerm A]
        $input disconnect
        $input connect $previous
        puts "scan chain $scan_in -> $scan_out: [dict size $groups] leaves"
    }
    remove_unloaded_buffers
}

# Buffers that served the old hops drive nothing once the chains are
# stitched anew.
proc remove_unloaded_buffers {} {
    set block [ord::get_db_block]
    set removed 0
    set found 1
    while {$found} {
        set found 0
        foreach inst [$block getInsts] {
            if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
                continue
            }
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0)} {
                continue
            }
            odb::dbInst_destroy $inst
            if {$output ne "NULL"} {
                odb::dbNet_destroy $output
            }
            incr removed
            set found 1
        }
    }
    puts "scan chains: $removed unloaded buffers removed"
}
