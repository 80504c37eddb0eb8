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
