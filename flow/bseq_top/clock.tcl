# ==========================================================================
# clock.tcl -- bseq_top clock trunk, trees and lane clock stubs
# ==========================================================================

source flow/lib/die_plan.tcl

set block            [ord::get_db_block]
set trunk_cell       BUFx12_ASAP7_75t_SL
set tree_cell        BUFx12_ASAP7_75t_L
set sram_lead_levels 3

# insert_buffer may hand back either kind of instance handle
proc db_inst {handle} {
    if {[catch {$handle getName} name]} {
        set name [get_full_name $handle]
    }
    return [[ord::get_db_block] findInst $name]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    error "[$inst getName] has no output net"
}

# --------------------------------------------------------------------------
# SRAM clock pins
# --------------------------------------------------------------------------

# The tree builder would put the SRAMs on a macro tree of their own, well
# ahead of the registers. Their clock pins are taken off the net here and
# fed from the register tree once it stands.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $sram_masters} {
        set pin [$inst findITerm clk]
        lappend sram_clock_pins $pin
        $pin disconnect
    }
}

# --------------------------------------------------------------------------
# core_clk trunk
# --------------------------------------------------------------------------

# The trunk runs from the port along the logic strip at the north edge of
# the band, above the SRAMs, to the centre line of the die.
set trunk_y [expr {$band_y1 - 6.0}]
set centre  [expr {$die_side / 2.0}]
set net     [[$block findBTerm core_clk] getNet]
set trunk   {}
foreach x [list 8.0 55.0 102.0 $centre] {
    set buffer [db_inst [insert_buffer -buffer_cell $trunk_cell -net [$net getName] \
                             -location [list $x $trunk_y] -buffer_name core_trunk -net_name core_trunk]]
    lappend trunk [$buffer getName]
    set net [output_net $buffer]
}
set_dont_touch $trunk

# --------------------------------------------------------------------------
# Branches and leaves
# --------------------------------------------------------------------------

# Below the trunk one tree reaches the band's registers and the core_clk
# pin of every partition. The builder balances the pins against the
# insertion in the partition's timing view, so the band's leaves come that
# much later. Skew is held to the top's 30 ps share.
clock_tree_synthesis -root_buf $tree_cell -buf_list $tree_cell -max_skew 30

# --------------------------------------------------------------------------
# SRAM clock pins back on the tree
# --------------------------------------------------------------------------

# Leaves are the nets that clock registers directly, found through buffers
# and inverters alone, so that no SRAM lands behind a clock gate.
proc register_leaves {net} {
    set leaves {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        set registers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master] || [string match INV* $master]} {
                lappend nets [output_net $inst]
            } elseif {[$inst findITerm SI] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
                incr registers
            }
        }
        if {$registers > 0} {
            lappend leaves $net
        }
    }
    return $leaves
}

# Each SRAM takes its clock from the net three levels above the register
# leaf nearest its clock pin, through two buffers of its own, so that it
# is clocked about one level ahead of the flops that feed it. That covers
# most of the 50 ps hold time of its inputs. Four levels covered all of
# it, but put the SRAMs 145 ps ahead of the latest register, past the
# core tree's 120 ps skew limit.
set leaves {}
foreach leaf [register_leaves [[$block findBTerm core_clk] getNet]] {
    set driver [[$leaf getFirstOutput] getInst]
    set parent $leaf
    for {set level 0} {$level < $sram_lead_levels} {incr level} {
        set upper [[[$parent getFirstOutput] getInst] findITerm A]
        if {$upper eq "NULL" || [$upper getNet] eq "NULL"} {
            break
        }
        set parent [$upper getNet]
    }
    lappend leaves [list $parent {*}[inst_centre $driver]]
}
if {[llength $leaves] == 0} {
    error "no register leaves found for the SRAM clock pins"
}

set tapped [dict create]
foreach pin $sram_clock_pins {
    lassign [$pin getAvgXY] found x y
    set best {}
    set best_distance 0
    foreach leaf $leaves {
        lassign $leaf leaf_net leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq {} || $distance < $best_distance} {
            set best $leaf_net
            set best_distance $distance
        }
    }
    $pin connect $best
    dict lappend tapped [$best getName] $pin
    puts "sram clock: [[$pin getInst] getName] from [$best getName], [format %.1f [ord::dbu_to_microns $best_distance]] um"
}

# The tree net feeds one branch buffer beside its own driver, and each
# clock pin gets a buffer in the channel beside it. Hung bare on the tree,
# the pins' 25 fF and their wires slowed the net and every leaf below it,
# so that the SRAMs and their neighbours' flops came 30 to 60 ps late.
set halo_dbu [ord::microns_to_dbu [expr {$macro_halo + 1.0}]]
dict for {net_name pins} $tapped {
    set driver [[[$block findNet $net_name] getFirstOutput] getInst]
    lassign [inst_centre $driver] driver_x driver_y
    insert_buffer -buffer_cell $tree_cell -load_pins [lmap pin $pins {sta::db_to_sta_pin $pin}] \
        -location [list [ord::dbu_to_microns $driver_x] [ord::dbu_to_microns $driver_y]] \
        -buffer_name sram_branch -net_name sram_branch

    foreach pin $pins {
        lassign [$pin getAvgXY] found x y
        set box   [[$pin getInst] getBBox]
        set pin_x [expr {$x < ([$box xMin] + [$box xMax]) / 2 ? [$box xMin] - $halo_dbu : [$box xMax] + $halo_dbu}]
        insert_buffer -buffer_cell $tree_cell -load_pins [sta::db_to_sta_pin $pin] \
            -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $y]] \
            -buffer_name sram_clock -net_name sram_clock
    }
}

# --------------------------------------------------------------------------
# Lane clock stubs
# --------------------------------------------------------------------------

# Each lane clock reaches only its partition's pin. Where the builder left
# it unbuffered, one buffer in the west strip gives it a tree.
foreach index {0 1 2 3} {
    set lane_net [[$block findBTerm lane_clk$index] getNet]
    if {[llength [$lane_net getITerms]] != 1} {
        continue
    }
    set pin_y [lindex [bterm_centre lane_clk$index] 1]
    insert_buffer -buffer_cell $tree_cell -net [$lane_net getName] \
        -location [list 6.0 [ord::dbu_to_microns $pin_y]] -buffer_name lane_stub$index -net_name lane_stub$index
}
