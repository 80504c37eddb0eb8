# ==========================================================================
# eco.tcl -- shared procedures of the ECO stages
# ==========================================================================

# The ECO stages keep their databases under build/eco, beside the release
# tree, so the stage procedures of common.tcl are taken over here. A later
# release names its own stage root and start database.
set eco_root    [expr {[info exists ::env(ECO_ROOT)] ? $::env(ECO_ROOT) : "build/eco"}]
set release_odb [expr {[info exists ::env(RELEASE_ODB)] ? $::env(RELEASE_ODB) : "build/$design/final/$design.odb"}]

# A start database with spares comes with the partition views that hold
# the partition's own spares.
if {[info exists ::env(BLOCK_VIEWS)]} {
    set block_views $::env(BLOCK_VIEWS)
}

# Setup repair keeps the form of the logic and leaves the clock tree alone.
# ECO_REPAIR_ARGS replaces the options, so that a later release may let
# repair rebuild the cones of its new logic.
proc eco_repair_args {} {
    if {[info exists ::env(ECO_REPAIR_ARGS)]} {
        return $::env(ECO_REPAIR_ARGS)
    }
    return {-skip_pin_swap -skip_last_gasp}
}

proc stage_dir {stage} {
    global design eco_root
    set dir $eco_root/$design/$stage
    file mkdir $dir
    return $dir
}

proc load_stage {stage} {
    global design eco_root
    read_views
    read_db $eco_root/$design/$stage/$design.odb
}

proc load_release {} {
    global release_odb
    read_views
    read_db $release_odb
}

# A start database read back from DEF, as the 1.2 top was, has lost its
# supply rules, and every cell that the edit or its repair adds would stay
# off the supplies. The rules of the grid are set again in that case.
proc supply_rules {} {
    if {[llength [[ord::get_db_block] getGlobalConnects]] == 0} {
        add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
        add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
        puts "eco: supply rules set again"
    }
}

# --------------------------------------------------------------------------
# Netlist edits
# --------------------------------------------------------------------------

set eco_new_cells  {}
set eco_free_cells [dict create]
set eco_new_flops  {}
set eco_is_new     [dict create]
set eco_sweep      {}
set eco_removed    {}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name"
    }
    return $net
}

proc eco_cell {name master} {
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
        error "eco: no master $master"
    }
    set inst [odb::dbInst_create [ord::get_db_block] $cell $name]
    if {$inst eq "NULL"} {
        error "eco: instance $name exists"
    }
    lappend ::eco_new_cells $inst
    dict set ::eco_is_new $inst 1
}

# New flops are created as their scan twins, as the scan swap of placement
# does for the rest. Scan and clock pins are joined once they are placed.
proc eco_flop {name master} {
    global scan_map
    if {![dict exists $scan_map $master]} {
        error "eco: $master of $name has no scan twin"
    }
    set flop [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster [dict get $scan_map $master]] $name]
    if {$flop eq "NULL"} {
        error "eco: instance $name exists"
    }
    lappend ::eco_new_cells $flop
    lappend ::eco_new_flops $flop
    dict set ::eco_is_new $flop 1
}

proc eco_net {name} {
    if {[odb::dbNet_create [ord::get_db_block] $name] eq "NULL"} {
        error "eco: net $name exists"
    }
}

proc eco_connect {inst_name pin net_name} {
    set iterm [[find_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: $inst_name has no pin $pin"
    }
    set net [find_net $net_name]
    $iterm disconnect
    $iterm connect $net
}

# The end leaves its old logic, hold buffers too, which the sweep then
# takes out where nothing else uses them. The hold buffers were sized for
# the old cone's shortest path, and hold repair gives the new one its own.
proc redrive {iterm net_name} {
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [find_net $net_name]
    if {$old ne "NULL"} {
        lappend ::eco_sweep $old
    }
}

proc eco_drive {inst_name pin net_name} {
    set iterm [[find_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: $inst_name has no pin $pin"
    }
    redrive $iterm $net_name
}

proc eco_drive_port {port net_name} {
    set net    [[[ord::get_db_block] findBTerm $port] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        error "eco: output port $port has no port buffer"
    }
    redrive [[$driver getInst] findITerm A] $net_name
}

# Logic left without a load after the edits goes, and with it whatever
# only it used. Flops, blocks, clock cells and kept cells stay.
proc sweep_dead_logic {} {
    set nets  $::eco_sweep
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        if {[catch {$net getName}] || [llength [$net getBTerms]] > 0} {
            continue
        }
        set loads 0
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                incr loads
            }
        }
        if {$loads > 0 || $driver eq "NULL"} {
            continue
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[$inst isDoNotTouch] || [$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock]} {
            continue
        }
        set outputs 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
                incr outputs
            }
        }
        if {$outputs > 0} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set input [$iterm getNet]
            if {![$iterm isOutputSignal] && $input ne "NULL" && [$input getSigType] ni {POWER GROUND}} {
                lappend nets $input
            }
        }
        lappend ::eco_removed [list [$inst getName] $master]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
}

# A release net that the copies reuse takes their pins and the wires to
# them, which slows the release paths through it. A buffer of the given
# master at the net's driver takes the new pins over, so that the release
# net gains one pin beside its driver. Nets that only the change uses and
# nets of new drivers are left alone.
set eco_tap_buffers {}

proc buffer_tapped_nets {master} {
    global release_cells
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
        error "eco: no master $master"
    }
    set block [ord::get_db_block]
    set count 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getBTerms]] > 0} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![dict exists $release_cells [[$driver getInst] getName]]} {
            continue
        }
        set taps {}
        set kept 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            if {[dict exists $release_cells [[$iterm getInst] getName]]} {
                incr kept
            } else {
                lappend taps $iterm
            }
        }
        if {[llength $taps] == 0 || $kept == 0} {
            continue
        }
        set name tap_buffer_$count
        set buffer [odb::dbInst_create $block $cell $name]
        if {$buffer eq "NULL" || [odb::dbNet_create $block ${name}_Y] eq "NULL"} {
            error "eco: $name exists"
        }
        set tapped [$block findNet ${name}_Y]
        foreach iterm $taps {
            $iterm disconnect
            $iterm connect $tapped
        }
        foreach iterm [$buffer getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $net
            } elseif {[$iterm isOutputSignal]} {
                $iterm connect $tapped
            }
        }
        $buffer setLocation {*}[[$driver getInst] getLocation]
        $buffer setPlacementStatus PLACED
        lappend ::eco_tap_buffers $buffer
        incr count
    }
    return $count
}

# The tap buffers stay beside their drivers while the copies spread.
proc lock_tap_buffers {status} {
    foreach buffer $::eco_tap_buffers {
        $buffer setPlacementStatus $status
    }
}

# --------------------------------------------------------------------------
# Clock and scan of the new flops
# --------------------------------------------------------------------------

# Leaves of a clock port's tree: nets that clock scan flops directly,
# reached through buffers and inverters alone, so that no new flop lands
# behind a clock gate.
proc register_leaves {port} {
    set leaves [dict create]
    set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master] || [string match INV* $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } elseif {[$inst findITerm SI] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
                dict set leaves [$net getName] 1
            }
        }
    }
    return $leaves
}

# A spare flop, or a flop whose chain comes in from one, is no place for a
# new flop, because its entry would rewire the spare's own chain hop.
proc spare_chain_hop {inst} {
    if {[string match spare_* [$inst getName]]} {
        return 1
    }
    set chain [[$inst findITerm SI] getNet]
    if {$chain eq "NULL" || [$chain getFirstOutput] eq "NULL"} {
        return 0
    }
    return [string match spare_* [[[$chain getFirstOutput] getInst] getName]]
}

# Nearest placed scan flop on one of the given leaves
proc nearest_leaf_flop {flop leaves} {
    lassign [inst_centre $flop] x y
    set best "NULL"
    set best_distance 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $::eco_is_new $inst] || [$inst findITerm SI] eq "NULL" || [spare_chain_hop $inst]} {
            continue
        }
        set clock [[$inst findITerm CLK] getNet]
        if {$clock eq "NULL" || ![dict exists $leaves [$clock getName]]} {
            continue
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

# Each new flop takes the clock leaf and the scan enable net of its
# nearest scan flop, and enters that flop's chain just ahead of it. Two
# flops on one leaf need no hold delay between them, and the hop into
# the new flop keeps the buffers of the hop that it splits.
proc join_new_flops {clock_port report} {
    set leaves [register_leaves $clock_port]
    if {[dict size $leaves] == 0} {
        error "eco: no register leaves on $clock_port"
    }
    set out [open $report w]
    puts $out [format "%-40s %-32s %-48s %8s" flop "clock leaf" "ahead of" "um"]
    foreach flop $::eco_new_flops {
        lassign [nearest_leaf_flop $flop $leaves] neighbour distance
        if {$neighbour eq "NULL"} {
            error "eco: no scan flop on a $clock_port leaf for [$flop getName]"
        }
        set leaf [[$neighbour findITerm CLK] getNet]
        [$flop findITerm CLK] connect $leaf
        [$flop findITerm SE] connect [[$neighbour findITerm SE] getNet]

        set next_si [$neighbour findITerm SI]
        set chain_net [$next_si getNet]
        $next_si disconnect
        [$flop findITerm SI] connect $chain_net
        $next_si connect [flop_output_net $flop]

        puts $out [format "%-40s %-32s %-48s %8.2f" [$flop getName] [$leaf getName] [$neighbour getName] \
                       [ord::dbu_to_microns $distance]]
    }
    close $out
}

# --------------------------------------------------------------------------
# Placement of the new cells
# --------------------------------------------------------------------------

# Each new cell starts at the centre of the placed cells it connects to,
# over a few rounds so that cells joined only to new cells follow them.
# Wide nets (enables, resets) would pull every cell to the middle, so they
# count only for cells that have nothing else.
proc seed_new_cells {} {
    set placed [dict create]
    for {set round 0} {$round < 8} {incr round} {
        set widest [expr {$round < 5 ? 24 : 1000000}]
        foreach inst $::eco_new_cells {
            if {[dict exists $placed $inst]} {
                continue
            }
            set sum_x 0
            set sum_y 0
            set count 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > $widest} {
                    continue
                }
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {$neighbour eq $inst} {
                        continue
                    }
                    if {[dict exists $::eco_is_new $neighbour] && ![dict exists $placed $neighbour]} {
                        continue
                    }
                    if {[$neighbour getPlacementStatus] eq "NONE" || [[$neighbour getMaster] isBlock]} {
                        continue
                    }
                    lassign [inst_centre $neighbour] x y
                    incr sum_x $x
                    incr sum_y $y
                    incr count
                }
            }
            if {$count == 0 && $round < 7} {
                continue
            }
            if {$count == 0} {
                error "eco: [$inst getName] joins no placed cell"
            }
            $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
            $inst setPlacementStatus PLACED
            dict set placed $inst 1
        }
    }
}

# Cells of the release that kept their master are locked while the rest
# is legalized, so that only new and resized cells move, and get their
# own status back afterwards.
proc legalize_changed_cells {} {
    global release_cells eco_free_cells
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $release_cells $name]
            || [dict exists $eco_free_cells $name]} {
            continue
        }
        if {[lindex [dict get $release_cells $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
}

# --------------------------------------------------------------------------
# Repair of the change alone
# --------------------------------------------------------------------------

# While the repairs run, every cell of the release is dont_touch and
# locked, so that they size, buffer and place the new logic only, and
# leave the clock tree and the paths that met at release as they are.
# Each cell gets its own settings back afterwards.
proc hold_release_cells {} {
    global release_cells held_cells placed_cells held_nets eco_free_cells
    set held_cells {}
    set placed_cells {}
    set held_nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $release_cells [$inst getName]] || [dict exists $eco_free_cells [$inst getName]]} {
            continue
        }
        if {[string match spare_* [$inst getName]]} {
            hold_spare_nets $inst
        }
        if {![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held_cells $inst
        }
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend placed_cells $inst
        }
    }
    if {[info exists ::env(ECO_HOLD_NETS)] && $::env(ECO_HOLD_NETS)} {
        hold_release_nets
    }
}

# Where the sites beside the release logic are taken, a repair buffer on a
# release net lands far off and slows the release paths. ECO_HOLD_NETS
# holds every net that a release cell drives as well, so that the repairs
# buffer only the nets of the change, and of the cells placed with it.
proc hold_release_nets {} {
    global release_cells held_nets eco_free_cells
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isDoNotTouch]} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [dict exists $release_cells [[$driver getInst] getName]]
            && ![dict exists $eco_free_cells [[$driver getInst] getName]] && ![loads_free_cell $net]} {
            $net setDoNotTouch 1
            lappend held_nets $net
        }
    }
}

# A net that feeds a cell placed with the change may grow long, so it is
# left to the repairs. Without tap buffers, a release net that the copies
# reuse takes their pins, up to 89 of them, so it is left to the repairs as
# well.
proc loads_free_cell {net} {
    global eco_free_cells release_cells
    if {[dict size $eco_free_cells] == 0} {
        return 0
    }
    set untapped [expr {![info exists ::env(ECO_TAP_BUFFER)] || $::env(ECO_TAP_BUFFER) eq ""}]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set name [[$iterm getInst] getName]
        if {[dict exists $eco_free_cells $name] || ($untapped && ![dict exists $release_cells $name])} {
            return 1
        }
    }
    return 0
}

proc free_release_cells {} {
    global held_cells placed_cells held_nets
    foreach inst $held_cells {
        $inst setDoNotTouch 0
    }
    foreach inst $placed_cells {
        $inst setPlacementStatus PLACED
    }
    foreach net $held_nets {
        $net setDoNotTouch 0
    }
    set held_cells {}
    set placed_cells {}
    set held_nets {}
}

# The tie nets and chain outputs of a spare stay as they are, so that no
# repair buffer lands between a spare and what it drives.
proc hold_spare_nets {inst} {
    global held_nets
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend held_nets $net
        }
    }
}

# Release logic on the setup paths that still miss the margin is let go,
# so that repair may size it as well. Flops stay held, as sinks of the
# clock tree.
proc free_failing_logic {margin} {
    global held_cells placed_cells
    set held [dict create]
    foreach inst $held_cells {
        dict set held $inst 1
    }
    set freed [dict create]
    foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 100 -endpoint_path_count 1] {
        foreach point [get_property $path points] {
            set iterm [sta::sta_to_db_pin [get_property $point pin]]
            if {$iterm eq "NULL" || $iterm eq ""} {
                continue
            }
            set inst [$iterm getInst]
            if {[dict exists $held $inst] && [$inst findITerm CLK] eq "NULL" && ![dict exists $freed $inst]} {
                dict set freed $inst 1
                $inst setDoNotTouch 0
                if {[$inst getPlacementStatus] eq "LOCKED"} {
                    $inst setPlacementStatus PLACED
                }
            }
        }
    }
    set held_cells   [lmap inst $held_cells {if {[dict exists $freed $inst]} continue; set inst}]
    set placed_cells [lmap inst $placed_cells {if {[dict exists $freed $inst]} continue; set inst}]
    puts "eco: [dict size $freed] release cells on failing paths let go"
    return [dict size $freed]
}

# --------------------------------------------------------------------------
# Changes against the release
# --------------------------------------------------------------------------

# Every cell's master and place and every net's pins as the release has
# them, to find what the ECO changed once all its steps have run
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

proc remember_release {} {
    global release_cells release_nets
    set release_cells [dict create]
    set release_nets  [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match FILLER* $master]} {
            dict set release_cells [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient]]
        }
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            dict set release_nets [$net getName] [net_pins $net]
        }
    }
}

# Logic spares whose names match the pattern give their sites to the
# change. Spare flops, which are clock sinks and scan cells, and tie cells,
# which the flops use too, stay. A tie left with no load keeps its output
# open, as the spare ties of each cluster do.
proc drop_logic_spares {pattern} {
    set block [ord::get_db_block]
    set dropped 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match $pattern $name] || ![string match spare_* $name]} {
            continue
        }
        set master [[$inst getMaster] getName]
        if {[$inst findITerm CLK] ne "NULL" || [string match TIE* $master]} {
            continue
        }
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend nets $net
            }
        }
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
        foreach net [lsort -unique $nets] {
            if {[llength [$net getBTerms]] > 0} {
                continue
            }
            set pins [$net getITerms]
            if {[llength $pins] == 1 && [string match TIE* [[[[lindex $pins 0] getInst] getMaster] getName]]} {
                set tie [[lindex $pins 0] getInst]
                $tie setDoNotTouch 0
                [lindex $pins 0] disconnect
                $tie setDoNotTouch 1
                set pins {}
            }
            if {[llength $pins] == 0} {
                odb::dbNet_destroy $net
            }
        }
        incr dropped
    }
    return $dropped
}

# The release logic in the fan-in of the registers that match the pattern
# is placed and repaired with the change, so that a large change and the
# logic around it are laid out together. Flops, spares and ties stay held.
proc free_fanin_logic {pattern} {
    global eco_free_cells
    set pins {}
    foreach cell [get_cells $pattern] {
        set pin [get_pins -quiet [get_full_name $cell]/D]
        if {[llength $pin]} {
            lappend pins $pin
        }
    }
    if {[llength $pins] == 0} {
        error "eco: no register matches $pattern"
    }
    foreach cell [get_fanin -to $pins -only_cells] {
        set name [get_full_name $cell]
        set inst [[ord::get_db_block] findInst $name]
        if {$name eq "" || $inst eq "NULL" || [$inst findITerm CLK] ne "NULL"
            || [string match spare_* $name] || [string match TIE* [[$inst getMaster] getName]]} {
            continue
        }
        dict set eco_free_cells $name 1
    }
    return [dict size $eco_free_cells]
}

# ECO_FREE_FLOPS lets the release's scan flops whose names match the
# pattern and whose clock comes straight from a leaf of the clock tree be
# placed with the change too. Flops behind clock gates stay, and so do
# those whose chain comes in from a spare flop, whose nets are held.
proc free_leaf_flops {pattern clock_port} {
    global eco_free_cells eco_free_flops
    set eco_free_flops {}
    set leaves [register_leaves $clock_port]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![string match $pattern $name] || [$inst findITerm SI] eq "NULL" || [spare_chain_hop $inst]} {
            continue
        }
        set clock [[$inst findITerm CLK] getNet]
        if {$clock eq "NULL" || ![dict exists $leaves [$clock getName]]} {
            continue
        }
        dict set eco_free_cells $name 1
        lappend eco_free_flops $inst
    }
    return [llength $eco_free_flops]
}

# The cell pin or port that takes a flop's scan output: the first SI pin
# reached from its output net through buffers alone, with the net that it
# sits on, or an empty list for a chain's last flop or an unusual hop.
proc chain_successor {flop} {
    set nets [list [flop_output_net $flop]]
    set seen [dict create]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
                return [list $iterm $net]
            }
        }
        if {[llength [$net getBTerms]] > 0} {
            return {}
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return {}
}

# Buffers left with no load once a hop is rewired go, back along the hop.
proc drop_unloaded_buffers {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                incr loads
            }
        }
        set driver [$net getFirstOutput]
        if {$loads > 0 || $driver eq "NULL"} {
            return
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]] || [dict exists $::release_cells [$inst getName]] == 0} {
            return
        }
        set input "NULL"
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] && [$iterm isInputSignal]} {
                set input [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $input
    }
}

# A flop that moved leaves its scan chain, which closes behind it, and
# enters the chain of the nearest flop that stayed, just ahead of it; it
# keeps its scan enable net. The last flop of a chain, and one ahead of a
# spare flop, whose wiring stays, keep their place in it. A flop keeps its
# clock leaf while the leaf's buffer is within reach; one that moved
# further takes the nearest leaf buffer whose sinks are fewer than most.
proc rejoin_moved_flops {clock_port reach most report} {
    global eco_free_flops
    set block [ord::get_db_block]
    set leaves [register_leaves $clock_port]
    set reach_dbu [ord::microns_to_dbu $reach]
    set moved [dict create]
    foreach inst $eco_free_flops {
        dict set moved $inst 1
    }
    set out [open $report w]
    puts $out [format "%-40s %-36s %8s %-48s" flop "clock leaf" "um" "ahead of"]
    set rejoined [dict create]
    foreach flop $eco_free_flops {
        set successor [chain_successor $flop]
        if {[llength $successor] == 0} {
            continue
        }
        lassign $successor next hop
        if {[[$next getInst] isDoNotTouch]} {
            continue
        }
        set chain_in [[$flop findITerm SI] getNet]
        $next disconnect
        $next connect $chain_in
        [$flop findITerm SI] disconnect
        if {$hop ne [flop_output_net $flop]} {
            drop_unloaded_buffers $hop
        }
        dict set rejoined $flop 1
    }

    # Leaf buffers with their place and sink count
    set buffers {}
    set sinks [dict create]
    foreach name [dict keys $leaves] {
        set net [$block findNet $name]
        set count 0
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                incr count
            }
        }
        dict set sinks $name $count
        lappend buffers [list $name {*}[inst_centre [[$net getFirstOutput] getInst]]]
    }
    set stayed {}
    foreach inst [$block getInsts] {
        if {[dict exists $moved $inst] || [dict exists $::eco_is_new $inst] || [$inst findITerm SI] eq "NULL"
            || [spare_chain_hop $inst]} {
            continue
        }
        set clock [[$inst findITerm CLK] getNet]
        if {$clock ne "NULL" && [dict exists $leaves [$clock getName]]} {
            lappend stayed [list $inst {*}[inst_centre $inst]]
        }
    }
    foreach flop $eco_free_flops {
        lassign [inst_centre $flop] x y
        set pin  [$flop findITerm CLK]
        set leaf [[$pin getNet] getName]
        lassign [inst_centre [[[$pin getNet] getFirstOutput] getInst]] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$distance > $reach_dbu} {
            set choice ""
            foreach entry [lsort -integer -index 3 [lmap entry $buffers {
                    lassign $entry name bx by
                    list $name $bx $by [expr {abs($bx - $x) + abs($by - $y)}]}]] {
                lassign $entry name bx by candidate
                if {[dict get $sinks $name] < $most} {
                    set choice $name
                    set distance $candidate
                    break
                }
            }
            if {$choice ne "" && $choice ne $leaf} {
                dict incr sinks $leaf -1
                dict incr sinks $choice
                $pin disconnect
                $pin connect [$block findNet $choice]
                set leaf $choice
            }
        }
        set ahead "(kept in its chain)"
        if {[dict exists $rejoined $flop]} {
            set best "NULL"
            set best_distance 0
            foreach entry $stayed {
                lassign $entry other fx fy
                set gap [expr {abs($fx - $x) + abs($fy - $y)}]
                if {$best eq "NULL" || $gap < $best_distance} {
                    set best $other
                    set best_distance $gap
                }
            }
            set next_si [$best findITerm SI]
            set chain_net [$next_si getNet]
            $next_si disconnect
            [$flop findITerm SI] connect $chain_net
            $next_si connect [flop_output_net $flop]
            set ahead [$best getName]
        }
        puts $out [format "%-40s %-36s %8.2f %-48s" [$flop getName] $leaf [ord::dbu_to_microns $distance] $ahead]
    }
    close $out
}

# A leaf of the clock tree that the new and moved flops leave with more
# sinks than the release's largest leaf is split. Its other sinks stay on
# it, with as many of the new and moved flops as there is room for, the
# nearest to its buffer first. The rest are cut in halves by place, along
# the wider side, until each part is small enough, and each part gets a
# copy of the leaf's buffer, fed from the same net, at the centre of its
# sinks.
proc split_loaded_leaves {clock_port most report} {
    global eco_free_flops
    set block [ord::get_db_block]
    set leaves [register_leaves $clock_port]
    set movable [dict create]
    foreach inst $eco_free_flops {
        dict set movable $inst 1
    }
    set out [open $report w]
    puts $out [format "%-40s %6s %6s" "clock leaf" sinks parts]
    set count 0
    foreach name [lsort [dict keys $leaves]] {
        set net [$block findNet $name]
        set sinks {}
        set total 0
        set buffer [[$net getFirstOutput] getInst]
        lassign [inst_centre $buffer] bx by
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            incr total
            set inst [$iterm getInst]
            if {[dict exists $movable $inst] || [dict exists $::eco_is_new $inst]} {
                lassign [inst_centre $inst] x y
                lappend sinks [list $iterm $x $y [expr {abs($x - $bx) + abs($y - $by)}]]
            }
        }
        if {$total <= $most} {
            continue
        }
        set room [expr {max(0, $most - ($total - [llength $sinks]))}]
        set sinks [lrange [lsort -integer -index 3 $sinks] $room end]
        if {[llength $sinks] == 0} {
            continue
        }
        set input "NULL"
        foreach iterm [$buffer getITerms] {
            if {![$iterm isOutputSignal] && [$iterm isInputSignal]} {
                set input $iterm
            }
        }
        set parts [list $sinks]
        set done {}
        while {[llength $parts] > 0} {
            set parts [lassign $parts part]
            if {[llength $part] <= $most} {
                lappend done $part
                continue
            }
            set xs [lmap entry $part {lindex $entry 1}]
            set ys [lmap entry $part {lindex $entry 2}]
            set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                            >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
            set part [lsort -integer -index $wide $part]
            set half [expr {[llength $part] / 2}]
            lappend parts [lrange $part 0 [expr {$half - 1}]] [lrange $part $half end]
        }
        set index 0
        foreach part $done {
            incr count
            incr index
            set copy [odb::dbInst_create $block [$buffer getMaster] "${name}_split$index"]
            set copy_net [odb::dbNet_create $block "${name}_split${index}_net"]
            $copy_net setSigType CLOCK
            if {[$net getNonDefaultRule] ne "NULL"} {
                $copy_net setNonDefaultRule [$net getNonDefaultRule]
            }
            [$copy findITerm [[$input getMTerm] getName]] connect [$input getNet]
            foreach iterm [$copy getITerms] {
                if {[$iterm isOutputSignal]} {
                    $iterm connect $copy_net
                }
            }
            set sum_x 0
            set sum_y 0
            foreach entry $part {
                lassign $entry iterm x y
                $iterm disconnect
                $iterm connect $copy_net
                incr sum_x $x
                incr sum_y $y
            }
            $copy setLocation [expr {$sum_x / [llength $part]}] [expr {$sum_y / [llength $part]}]
            $copy setPlacementStatus PLACED
            lappend ::eco_new_cells $copy
            dict set ::eco_is_new $copy 1
        }
        puts $out [format "%-40s %6d %6d" $name $total [expr {[llength $done] + 1}]]
    }
    close $out
    global_connect
    return $count
}

# Later stages read the release's cells from the edit stage.
proc write_release_cells {file} {
    set out [open $file w]
    puts $out [list set ::release_cells $::release_cells]
    close $out
}

# A net is laid again when its pins changed, or a cell on it is new,
# resized or moved. Its old wires go, and the router lays it anew.
proc changed_cells {} {
    global release_cells
    set changed [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set now  [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {![dict exists $release_cells $name] || [dict get $release_cells $name] ne $now} {
            dict set changed $name 1
        }
    }
    return $changed
}

proc write_changes {report} {
    global release_cells
    set out [open $report w]
    set present [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        dict set present $name 1
        if {[string match FILLER* $master]} {
            continue
        }
        if {![dict exists $release_cells $name]} {
            puts $out [list added $name $master]
            continue
        }
        lassign [dict get $release_cells $name] old_master x y orient
        if {$old_master ne $master} {
            puts $out [list resized $name $old_master $master]
        }
        if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
            puts $out [list moved $name $master]
        }
    }
    dict for {name cell} $release_cells {
        if {![dict exists $present $name]} {
            puts $out [list removed $name [lindex $cell 0]]
        }
    }
    close $out
}

proc clear_changed_wires {report} {
    global release_nets
    set cells [changed_cells]
    set out [open $report w]
    set cleared 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$net getName]
        set pins [net_pins $net]
        set changed [expr {![dict exists $release_nets $name] || [dict get $release_nets $name] ne $pins}]
        if {!$changed} {
            foreach pin $pins {
                if {[dict exists $cells [file dirname $pin]]} {
                    set changed 1
                    break
                }
            }
        }
        if {!$changed} {
            continue
        }
        puts $out $name
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr cleared
        }
    }
    close $out
    return $cleared
}

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------

# Setup at the slow corner and hold at the fast one, in both modes, of the
# worst paths that pass an output of the given pins
proc report_eco_paths {report pins} {
    set out [open $report w]
    puts $out [format "%-6s %-6s %-5s %9s  %s" mode check corner slack_ps "worst path"]
    close $out
    foreach {mode sdc enable} [list func $::env(SDC_FILE) 0 shift $::env(SHIFT_SDC_FILE) 1] {
        read_tree_constraints $sdc
        set_case_analysis $enable [get_ports scan_en]
        foreach {check delay corner} {setup max slow hold min fast} {
            file delete [file rootname $report].$mode.$check.rpt
            set paths [find_timing_paths -through $pins -path_delay $delay -corner $corner -group_path_count 1]
            set out [open $report a]
            if {[llength $paths] == 0} {
                puts $out [format "%-6s %-6s %-5s %9s  %s" $mode $check $corner - "no path"]
            } else {
                set path [lindex $paths 0]
                puts $out [format "%-6s %-6s %-5s %9.1f  %s -> %s" $mode $check $corner [get_property $path slack] \
                               [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
            }
            close $out
            report_checks -through $pins -path_delay $delay -corner $corner -group_path_count 1 \
                -fields {slew cap fanout} -digits 1 >> [file rootname $report].$mode.$check.rpt
        }
    }
    read_tree_constraints $::env(SDC_FILE)
    set in [open $report]
    puts -nonewline [read $in]
    close $in
}

