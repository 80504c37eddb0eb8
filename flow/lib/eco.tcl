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
# buffer only the nets of the change.
proc hold_release_nets {} {
    global release_cells held_nets eco_free_cells
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isDoNotTouch]} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [dict exists $release_cells [[$driver getInst] getName]]
            && ![dict exists $eco_free_cells [[$driver getInst] getName]]} {
            $net setDoNotTouch 1
            lappend held_nets $net
        }
    }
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

