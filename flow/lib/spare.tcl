# ==========================================================================
# spare.tcl -- shared procedures of the spare-cell stages
# ==========================================================================

source flow/lib/scan.tcl
source flow/lib/eco.tcl

# The spare stages keep their databases under build/spare, and a metal-only
# change under build/metal, beside the release trees.
set stage_root [expr {[info exists ::env(STAGE_ROOT)] ? $::env(STAGE_ROOT) : "build/spare"}]

proc stage_dir {stage} {
    global design stage_root
    set dir $stage_root/$design/$stage
    file mkdir $dir
    return $dir
}

proc load_stage {stage} {
    global design
    read_views
    read_db [stage_dir $stage]/$design.odb
}

# A routed DEF from the held routing becomes the stage's database.
proc load_def {def_file} {
    read_views
    read_def $def_file
}

# The top reads the views of the partition that holds its own spares.
if {[info exists ::env(BLOCK_VIEWS)]} {
    set block_views $::env(BLOCK_VIEWS)
}

proc is_spare {inst} {
    string match spare_* [$inst getName]
}

# Every repair after the insertion leaves the spares alone.
proc hold_spares {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_spare $inst]} {
            $inst setDoNotTouch 1
            incr count
        }
    }
    return $count
}

# --------------------------------------------------------------------------
# Clusters
# --------------------------------------------------------------------------

set tie_fanout 16

# Each cluster's cells start at its centre and are legalized into free
# sites afterwards. Inputs are tied low, TIELO cells serving at most
# tie_fanout inputs each. Whole cells of up to four inputs go to one tie,
# so a tie is counted for every tie_fanout - 3 inputs. One TIEHI is left
# for the ECO.
proc add_cluster {name x y cells} {
    global tie_fanout tie_low tie_high
    set block [ord::get_db_block]
    set inputs {}
    set flops {}
    foreach {master count} $cells {
        set cell [[ord::get_db] findMaster $master]
        if {$cell eq "NULL"} {
            error "spare: no master $master"
        }
        set short [lindex [split $master _] 0]
        for {set k 0} {$k < $count} {incr k} {
            set inst [odb::dbInst_create $block $cell spare_${name}_${short}_$k]
            place_at $inst $x $y
            foreach iterm [$inst getITerms] {
                set pin [[$iterm getMTerm] getName]
                if {[$iterm getSigType] in {POWER GROUND} || [$iterm isOutputSignal]} {
                    continue
                }
                if {[$inst findITerm SI] ne "NULL" && $pin ne "D"} {
                    continue
                }
                lappend inputs $iterm
            }
            if {[$inst findITerm SI] ne "NULL"} {
                lappend flops $inst
            }
        }
    }

    set low_master [[ord::get_db] findMaster [lindex $tie_low 0]]
    set group [expr {$tie_fanout - 3}]
    set ties [expr {([llength $inputs] + $group - 1) / $group}]
    for {set k 0} {$k < $ties} {incr k} {
        set tie [odb::dbInst_create $block $low_master spare_${name}_TIELOx1_$k]
        place_at $tie $x $y
        set net [odb::dbNet_create $block spare_${name}_low$k]
        [$tie findITerm [lindex $tie_low 1]] connect $net
        foreach iterm [lrange $inputs [expr {$k * $tie_fanout}] [expr {($k + 1) * $tie_fanout - 1}]] {
            $iterm connect $net
        }
    }
    set high [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $tie_high 0]] spare_${name}_TIEHIx1_0]
    place_at $high $x $y
    return $flops
}

proc place_at {inst x y} {
    set master [$inst getMaster]
    set left   [expr {[ord::microns_to_dbu $x] - [$master getWidth] / 2}]
    set bottom [expr {[ord::microns_to_dbu $y] - [$master getHeight] / 2}]
    $inst setLocation $left $bottom
    $inst setPlacementStatus PLACED
    lappend ::eco_new_cells $inst
    dict set ::eco_is_new $inst 1
}

# --------------------------------------------------------------------------
# Spare flops
# --------------------------------------------------------------------------

# A spare flop takes the clock of the nearest scan flop on an ungated leaf
# of any of the level's clocks, and joins that flop's chain just ahead of it.
# A clock left with fewer than spare_flops_per_clock takes the spare flops
# nearest to its own leaves.
set spare_flops_per_clock 2

# A spare flop farther than this from every scan flop of its clock, as in a
# cluster by the die edge, would hang a long stub on a clock leaf, so it is
# left out.
set spare_flop_reach 15.0

# Synchronizer stages keep their chain neighbours, so that every stage but
# the last still feeds the next flop alone.
proc synchronizer_stage {inst} {
    if {$inst eq "NULL"} {
        return 0
    }
    return [regexp {(\.meta|_sync\.q|_align\.q|_sync\.stage|_sync\.rst_n_sync)} [$inst getName]]
}

proc nearest_chain_flop {flop leaves} {
    lassign [inst_centre $flop] x y
    set best "NULL"
    set best_distance 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $::eco_is_new $inst] || [$inst findITerm SI] eq "NULL" || [synchronizer_stage $inst]} {
            continue
        }
        set clock [[$inst findITerm CLK] getNet]
        if {$clock eq "NULL" || ![dict exists $leaves [$clock getName]]} {
            continue
        }
        set chain [[$inst findITerm SI] getNet]
        if {$chain ne "NULL"} {
            set driver [$chain getFirstOutput]
            if {$driver ne "NULL" && [synchronizer_stage [$driver getInst]]} {
                continue
            }
        }
        lassign [inst_centre $inst] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return [list $best $best_distance]
}

proc join_spare_flops {flops clock_ports report} {
    global spare_flops_per_clock
    set leaves [dict create]
    foreach port $clock_ports {
        dict set leaves $port [register_leaves $port]
        if {[dict size [dict get $leaves $port]] == 0} {
            error "spare: no register leaves on $port"
        }
    }

    # nearest leaf flop of each clock
    set choice [dict create]
    set count [dict create]
    foreach port $clock_ports {
        dict set count $port 0
    }
    foreach flop $flops {
        set best ""
        foreach port $clock_ports {
            lassign [nearest_chain_flop $flop [dict get $leaves $port]] neighbour distance
            if {$neighbour eq "NULL"} {
                continue
            }
            dict set near $flop $port [list $neighbour $distance]
            if {$best eq "" || $distance < [lindex [dict get $near $flop $best] 1]} {
                set best $port
            }
        }
        if {$best eq ""} {
            error "spare: no scan flop on a clock leaf for [$flop getName]"
        }
        dict set choice $flop $best
        dict incr count $best
    }
    foreach port $clock_ports {
        while {[dict get $count $port] < $spare_flops_per_clock} {
            set pick ""
            foreach flop $flops {
                set from [dict get $choice $flop]
                if {$from eq $port || [dict get $count $from] <= $spare_flops_per_clock} {
                    continue
                }
                set distance [lindex [dict get $near $flop $port] 1]
                if {$pick eq "" || $distance < $pick_distance} {
                    set pick $flop
                    set pick_distance $distance
                }
            }
            if {$pick eq ""} {
                error "spare: too few spare flops for $port"
            }
            dict incr count [dict get $choice $pick] -1
            dict set choice $pick $port
            dict incr count $port
        }
    }

    set out [open $report w]
    puts $out [format "%-36s %-10s %-32s %-48s %8s" flop clock "clock leaf" "ahead of" "um"]
    set dropped {}
    foreach flop $flops {
        set port [dict get $choice $flop]
        lassign [dict get $near $flop $port] neighbour distance
        if {[ord::dbu_to_microns $distance] > $::spare_flop_reach} {
            lappend dropped [$flop getName]
            dict incr count $port -1
            set ::eco_new_cells [lsearch -all -inline -not -exact $::eco_new_cells $flop]
            odb::dbInst_destroy $flop
            continue
        }
        set leaf [[$neighbour findITerm CLK] getNet]
        [$flop findITerm CLK] connect $leaf
        [$flop findITerm SE] connect [[$neighbour findITerm SE] getNet]
        set next_si [$neighbour findITerm SI]
        set chain_net [$next_si getNet]
        $next_si disconnect
        [$flop findITerm SI] connect $chain_net
        $next_si connect [flop_output_net $flop]
        puts $out [format "%-36s %-10s %-32s %-48s %8.2f" [$flop getName] $port [$leaf getName] \
                       [$neighbour getName] [ord::dbu_to_microns $distance]]
    }
    close $out
    foreach port $clock_ports {
        puts "spare: [dict get $count $port] spare flops on $port"
        if {[dict get $count $port] < $spare_flops_per_clock} {
            error "spare: too few spare flops near the leaves of $port"
        }
    }
    puts "spare: [llength $dropped] spare flops left out, over $::spare_flop_reach um from a leaf flop: $dropped"
}

# --------------------------------------------------------------------------
# Fill
# --------------------------------------------------------------------------

proc remember_fill {} {
    set fill {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match FILLER* [[$inst getMaster] getName]]} {
            lappend fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        }
    }
    return $fill
}

# The release's fillers go back wherever no spare landed, under their own
# names, and the gaps beside the spares get new ones.
proc restore_fill {fill prefix} {
    global filler_cells
    set block [ord::get_db_block]
    set taken {}
    foreach inst $::eco_new_cells {
        set box [$inst getBBox]
        lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set rows [dict create]
    foreach box $taken {
        dict lappend rows [lindex $box 1] $box
    }
    set kept 0
    set dropped 0
    foreach cell $fill {
        lassign $cell name master x y orient
        set filler_master [[ord::get_db] findMaster $master]
        set x1 [expr {$x + [$filler_master getWidth]}]
        set clash 0
        if {[dict exists $rows $y]} {
            foreach box [dict get $rows $y] {
                if {$x < [lindex $box 2] && $x1 > [lindex $box 0]} {
                    set clash 1
                    break
                }
            }
        }
        if {$clash} {
            incr dropped
            continue
        }
        set inst [odb::dbInst_create $block $filler_master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr kept
    }
    filler_placement -prefix $prefix $filler_cells
    puts "spare: $kept fillers of the release kept, $dropped taken out under spares"
}

# --------------------------------------------------------------------------
# Pin access under held wires
# --------------------------------------------------------------------------

# The held routing cannot move a released wire, so a spare whose M1 pin has
# no free M2 track over it, clear of released M2 wires and V1 cuts, is moved
# to other free sites. Spacings follow the kit's M2 and V1 rules, and a
# released M2 line end keeps 72 nm clear of the pin, as its end-of-line
# keep-out asks.
proc held_shapes {} {
    set rows [dict create]
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M1"} {
                    continue
                }
                set layer V1
            } else {
                set layer [[$shape getTechLayer] getName]
                if {$layer ne "M2"} {
                    continue
                }
            }
            set box [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            for {set row [expr {[$shape yMin] / 270}]} {$row <= [$shape yMax] / 270} {incr row} {
                dict lappend rows $row $box
            }
        }
    }
    return $rows
}

proc pin_blocked {inst iterm rows tracks} {
    set transform [$inst getTransform]
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
            if {[[$geometry getTechLayer] getName] ne "M1"} {
                continue
            }
            set box [odb::Rect [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]
            $transform apply $box
            set x0 [$box xMin]
            set x1 [$box xMax]
            foreach y $tracks {
                if {$y < [$box yMin] + 9 || $y > [$box yMax] - 9} {
                    continue
                }
                set free 1
                foreach row [list [expr {($y - 45) / 270}] [expr {$y / 270}] [expr {($y + 45) / 270}]] {
                    if {![dict exists $rows $row]} {
                        continue
                    }
                    foreach shape [dict get $rows $row] {
                        lassign $shape layer sx0 sy0 sx1 sy1
                        set gap [expr {$layer eq "M2" ? 27 : 36}]
                        set reach [expr {$layer eq "M2" ? 72 : 54}]
                        if {$sx1 > $x0 - $reach && $sx0 < $x1 + $reach && $sy1 > $y - $gap && $sy0 < $y + $gap} {
                            set free 0
                            break
                        }
                    }
                    if {!$free} {
                        break
                    }
                }
                if {$free} {
                    return 0
                }
            }
        }
    }
    return 1
}

# Cells with metal of their own on M2 or cuts on V1 (scan flops, XOR and
# XNOR) must also keep clear of the released wires there.
proc metal_blocked {inst rows} {
    set transform [$inst getTransform]
    set boxes {}
    foreach mterm [[$inst getMaster] getMTerms] {
        foreach mpin [$mterm getMPins] {
            lappend boxes {*}[$mpin getGeometry]
        }
    }
    lappend boxes {*}[[$inst getMaster] getObstructions]
    foreach geometry $boxes {
        set layer [[$geometry getTechLayer] getName]
        if {$layer ni {M2 V1}} {
            continue
        }
        set box [odb::Rect [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]
        $transform apply $box
        set gap [expr {$layer eq "M2" ? 27 : 36}]
        for {set row [expr {([$box yMin] - 45) / 270}]} {$row <= ([$box yMax] + 45) / 270} {incr row} {
            if {![dict exists $rows $row]} {
                continue
            }
            foreach shape [dict get $rows $row] {
                lassign $shape kind sx0 sy0 sx1 sy1
                if {$sx1 > [$box xMin] - $gap && $sx0 < [$box xMax] + $gap && $sy1 > [$box yMin] - $gap && $sy0 < [$box yMax] + $gap} {
                    return 1
                }
            }
        }
    }
    return 0
}

proc blocked_spares {rows tracks} {
    set blocked {}
    foreach inst $::eco_new_cells {
        if {[metal_blocked $inst $rows]} {
            lappend blocked $inst
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            if {[pin_blocked $inst $iterm $rows $tracks]} {
                lappend blocked $inst
                break
            }
        }
    }
    return $blocked
}

proc move_blocked_spares {} {
    set block [ord::get_db_block]
    set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M2]] getGridY]
    set rows [held_shapes]
    set fences {}
    set tries [dict create]
    set dropped {}
    for {set round 1} {$round <= 40} {incr round} {
        set blocked [blocked_spares $rows $tracks]
        puts "spare: round $round, [llength $blocked] spares clash with released M2 wires or have no free track"
        if {[llength $blocked] == 0} {
            break
        }

        # A spare that finds no clear site in eight moves is left out.
        set moving {}
        foreach inst $blocked {
            dict incr tries $inst
            if {[dict get $tries $inst] > 8} {
                lappend dropped [$inst getName]
                set ::eco_new_cells [lsearch -all -inline -not -exact $::eco_new_cells $inst]
                odb::dbInst_destroy $inst
            } else {
                lappend moving $inst
            }
        }
        if {[llength $moving] == 0} {
            continue
        }

        # Sites found blocked stay fenced, so no spare goes back to them.
        foreach inst $moving {
            set box [$inst getBBox]
            lappend fences [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        set held {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $moving} {
                $inst setPlacementStatus LOCKED
                lappend held $inst
            }
        }
        detailed_placement
        foreach inst $held {
            $inst setPlacementStatus PLACED
        }
    }
    foreach fence $fences {
        odb::dbBlockage_destroy $fence
    }
    if {[llength [blocked_spares $rows $tracks]] > 0} {
        error "spare: spares left without pin access"
    }
    puts "spare: [llength $dropped] spares left out for want of a clear site: $dropped"
}

# --------------------------------------------------------------------------
# Ties by place
# --------------------------------------------------------------------------

# Once placed, each cluster's spares are taken in row order by the TIELO
# nearest to them, whole cells of at most tie_fanout inputs a tie. Two
# pins of one cell on different tie nets leave the router no legal M2 line
# ends between them.
proc retie_clusters {} {
    global tie_fanout
    set ties [dict create]
    set cells [dict create]
    foreach inst $::eco_new_cells {
        regexp {^spare_([^_]+)_} [$inst getName] -> cluster
        if {[string match TIELO* [[$inst getMaster] getName]]} {
            dict lappend ties $cluster $inst
            continue
        }
        set tied {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [string match spare_*_low* [$net getName]]} {
                lappend tied $iterm
            }
        }
        if {[llength $tied] > 0} {
            lassign [$inst getLocation] x y
            dict lappend cells $cluster [list $y $x $tied]
        }
    }
    dict for {cluster cluster_cells} $cells {
        set free [dict get $ties $cluster]
        set ordered [lsort -integer -index 0 [lsort -integer -index 1 $cluster_cells]]
        set groups {}
        set group {}
        set count 0
        foreach item $ordered {
            set pins [llength [lindex $item 2]]
            if {$count + $pins > $tie_fanout && $count > 0} {
                lappend groups $group
                set group {}
                set count 0
            }
            lappend group $item
            incr count $pins
        }
        lappend groups $group
        if {[llength $groups] > [llength $free]} {
            error "spare: cluster $cluster needs [llength $groups] ties and has [llength $free]"
        }
        foreach group $groups {
            set sum_x 0
            set sum_y 0
            foreach item $group {
                incr sum_x [lindex $item 1]
                incr sum_y [lindex $item 0]
            }
            set cx [expr {$sum_x / [llength $group]}]
            set cy [expr {$sum_y / [llength $group]}]
            set best ""
            foreach tie $free {
                lassign [$tie getLocation] tx ty
                set distance [expr {abs($tx - $cx) + abs($ty - $cy)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best $tie
                    set best_distance $distance
                }
            }
            set free [lsearch -all -inline -not -exact $free $best]
            set net [[$best findITerm L] getNet]
            foreach item $group {
                foreach iterm [lindex $item 2] {
                    $iterm disconnect
                    $iterm connect $net
                }
            }
        }

        # A tie left without loads keeps its output open.
        foreach tie $free {
            set net [[$tie findITerm L] getNet]
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
        }
    }
}
