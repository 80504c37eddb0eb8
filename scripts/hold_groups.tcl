# ==========================================================================
# hold_groups.tcl -- hold buffers of a level by endpoint group
# ==========================================================================

set design $::env(DESIGN)
set stage  $::env(STAGE)
set out    $::env(OUT_DIR)
source flow/$design/setup.tcl
source flow/lib/common.tcl
set_thread_count $::env(THREADS)
file mkdir $out

set timing_corners $kit_corners
set scan_stitched  1
load_stage $stage
read_tree_constraints $::env(SDC_FILE)
set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Hold buffers and the ends they serve
# --------------------------------------------------------------------------

# Repair names its hold cells hold<N>. Each is traced forward through
# other hold cells and logic to the timing ends that it delays.
proc hold_buffer {inst} {
    return [expr {[string match hold* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]}]
}

proc timing_end {iterm} {
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [$inst findITerm CLK] ne "NULL"}]
}

# Ends are named as the timer names them, and end_info keeps what the
# grouping needs: the cell's master, the pin and the database terminal.
set end_info [dict create]

proc reached_ends {buffer} {
    global end_info
    set ends {}
    set seen [dict create]
    set nets {}
    foreach iterm [$buffer getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet] 0
        }
    }
    while {[llength $nets] > 0} {
        set nets [lassign $nets net depth]
        if {[dict exists $seen [$net getName]] || $depth > 12} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                set name [$bterm getName]
                dict set end_info $name [list "" $name $bterm]
                lappend ends $name
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[timing_end $iterm]} {
                set name [get_full_name [sta::db_to_sta_pin $iterm]]
                dict set end_info $name [list [[$inst getMaster] getName] [[$iterm getMTerm] getName] $iterm]
                lappend ends $name
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet] [expr {$depth + 1}]
                }
            }
        }
    }
    return [lsort -unique $ends]
}

set hold_names {}
set hold_area  0.0
set buffer_ends [dict create]
foreach inst [$block getInsts] {
    if {![hold_buffer $inst]} {
        continue
    }
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set hold_area [expr {$hold_area + $area}]
    lappend hold_names [$inst getName]
    dict set buffer_ends [$inst getName] [list $area [reached_ends $inst]]
}
if {[llength $hold_names] == 0} {
    error "no hold buffers in build/$design/$stage/$design.odb"
}

set all_ends {}
set endless  {}
dict for {name entry} $buffer_ends {
    if {[llength [lindex $entry 1]] == 0} {
        lappend endless $name
    }
    lappend all_ends {*}[lindex $entry 1]
}
if {[llength $endless] > 0} {
    error "[llength $endless] hold buffers reach no timing end, such as [lindex $endless 0]"
}
set all_ends [lsort -unique $all_ends]

# --------------------------------------------------------------------------
# Hold timing without them
# --------------------------------------------------------------------------

# The buffers come out and every wire is estimated from the placement, so
# the slacks stand for the ends as repair found them. Both modes and both
# corners are read, and each end keeps its worst.
remove_buffers {*}$hold_names
estimate_parasitics -placement
set kept 0
foreach inst [$block getInsts] {
    if {[hold_buffer $inst]} {
        incr kept
    }
}

proc end_object {name} {
    global end_info
    lassign [dict get $end_info $name] master pin term
    if {$master eq ""} {
        return [get_ports $name]
    }
    return [sta::db_to_sta_pin $term]
}

# Each record: slack, start, corner, mode, launch clock, data delay from
# the launch clock on, capture clock, hold requirement, common-path credit
# (ps). The timer gives the launch clock only inside the path's skew, which
# also holds the uncertainty and the credit.
proc read_ends {names mode} {
    global timing_corners before
    set objects [lmap name $names {end_object $name}]
    foreach corner [dict keys $timing_corners] {
        set found [find_timing_paths -to $objects -path_delay min -corner $corner \
                       -group_path_count [expr {4 * [llength $names]}] -endpoint_path_count 1]
        foreach end $found {
            set name   [get_full_name [get_property $end endpoint]]
            set slack  [get_property $end slack]
            set start  [get_full_name [get_property $end startpoint]]
            set capture [expr {[$end target_clk_arrival] * 1e12}]
            set hold    [expr {[$end margin] * 1e12}]
            set crpr    [expr {[$end check_crpr] * 1e12}]
            set margin  [expr {[$end data_required_time] * 1e12 - $capture - $crpr - $hold}]
            set launch  [expr {[$end clk_skew] * 1e12 + $capture + $crpr + $margin}]
            set data    [expr {[$end data_arrival_time] * 1e12 - $launch}]
            set record  [list $slack $start $corner $mode $launch $data $capture $hold [expr {-$crpr}]]
            if {![dict exists $before $name] || $slack < [lindex [dict get $before $name] 0]} {
                dict set before $name $record
            }
        }
    }
}

set before [dict create]
read_ends $all_ends func
read_tree_constraints $::env(SHIFT_SDC_FILE)
estimate_parasitics -placement
read_ends $all_ends shift
read_tree_constraints $::env(SDC_FILE)
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Groups
# --------------------------------------------------------------------------

set groups {sram partition reply scan other}
set group_titles {
    sram      "SRAM inputs"
    partition "partition input pins"
    reply     "reply port"
    scan      "scan (scan_in, chains, scan_en)"
    other     "other"
}

proc end_group {name start} {
    global sram_masters end_info
    lassign [dict get $end_info $name] master pin
    if {$master eq ""} {
        if {[string match reply_* $name]} {
            return reply
        }
        if {[string match scan_out* $name]} {
            return scan
        }
        return other
    }
    set inst_name [string range $name 0 [expr {[string last / $name] - 1}]]
    if {$master in $sram_masters} {
        return sram
    }
    if {$master eq "bseq_part"} {
        return [expr {[string match scan_* $pin] ? "scan" : "partition"}]
    }
    if {$pin in {SI SE} || [string match scan_* $start]} {
        return scan
    }
    if {$start eq "reply_ready" || [string match u_reply.reply_data* $inst_name] \
            || [string match u_reply.out_valid* $inst_name]} {
        return reply
    }
    return other
}

set end_groups [dict create]
foreach name $all_ends {
    set start ""
    if {[dict exists $before $name]} {
        set start [lindex [dict get $before $name] 1]
    }
    dict set end_groups $name [end_group $name $start]
}

# A buffer that reaches ends of several groups counts with the group of
# its worst end.
foreach group $groups {
    set group_count($group)   0
    set group_area($group)    0.0
    set group_padding($group) 0
    set group_members($group) {}
}
set buffer_table [open $out/hold_buffers.tsv w]
puts $buffer_table [join {buffer group area ends} "\t"]
dict for {buffer entry} $buffer_ends {
    lassign $entry buffer_area ends
    set worst ""
    set worst_slack 1e9
    foreach name $ends {
        if {[dict exists $before $name] && [lindex [dict get $before $name] 0] < $worst_slack} {
            set worst $name
            set worst_slack [lindex [dict get $before $name] 0]
        }
    }
    set group [expr {$worst eq "" ? [dict get $end_groups [lindex $ends 0]] : [dict get $end_groups $worst]}]
    incr group_count($group)
    set group_area($group) [expr {$group_area($group) + $buffer_area}]
    if {$worst_slack >= $hold_margin} {
        incr group_padding($group)
    }
    puts $buffer_table [join [list $buffer $group [format %.4f $buffer_area] [join $ends " "]] "\t"]
}
close $buffer_table
dict for {name group} $end_groups {
    if {[dict exists $before $name]} {
        lappend group_members($group) [list $name {*}[dict get $before $name]]
    }
}

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

proc median {values} {
    set values [lsort -real $values]
    set count [llength $values]
    if {$count == 0} {
        return 0.0
    }
    if {$count % 2} {
        return [lindex $values [expr {$count / 2}]]
    }
    return [expr {([lindex $values [expr {$count / 2 - 1}]] + [lindex $values [expr {$count / 2}]]) / 2.0}]
}

proc column {records index} {
    return [lmap record $records {lindex $record $index}]
}

set table [open $out/hold_ends.tsv w]
puts $table [join {end group slack start corner mode launch data capture hold crpr} "\t"]
foreach group $groups {
    foreach record [lsort -real -index 1 $group_members($group)] {
        set name [lindex $record 0]
        set values [lmap value [lrange $record 1 end] {
            expr {[string is double -strict $value] ? [format %.1f $value] : $value}
        }]
        lassign $values slack start corner mode
        puts $table [join [list $name $group {*}$values] "\t"]
    }
}
close $table

proc missing {records} {
    global hold_margin
    return [lmap record $records {
        if {[lindex $record 1] >= $hold_margin} continue
        set record
    }]
}

proc median_column {records index} {
    if {[llength $records] == 0} {
        return -
    }
    return [format %.1f [median [column $records $index]]]
}

set untimed [expr {[llength $all_ends] - [dict size $before]}]
set report [open $out/hold_groups.rpt w]
puts $report "stage $stage, [llength $hold_names] hold buffers, [format %.1f $hold_area] um2,\
              [llength $all_ends] ends behind them, $untimed without a hold check"
puts $report "slacks in ps without the hold buffers, on placement estimates, worst of both modes and corners;\
              $kept hold buffers could not be taken out and stay in"
puts $report "padding: buffers whose ends all met the $hold_margin ps margin before repair"
puts $report "medians of launch clock, data delay, capture clock, hold time and common-path credit over the ends that missed"
puts $report ""
puts $report [format "%-10s %8s %9s %8s %6s %8s %8s %8s %8s %8s %8s %8s %8s" \
                  group buffers area_um2 padding ends missing worst median launch data capture hold crpr]
set total_count   0
set total_padding 0
foreach group $groups {
    set records $group_members($group)
    set needing [missing $records]
    set worst   [expr {[llength $records] ? [format %.1f [tcl::mathfunc::min {*}[column $records 1]]] : "-"}]
    puts $report [format "%-10s %8d %9.1f %8d %6d %8d %8s %8s %8s %8s %8s %8s %8s" \
                      $group $group_count($group) $group_area($group) $group_padding($group) \
                      [llength $records] [llength $needing] $worst [median_column $needing 1] \
                      [median_column $needing 5] [median_column $needing 6] [median_column $needing 7] \
                      [median_column $needing 8] [median_column $needing 9]]
    incr total_count   $group_count($group)
    incr total_padding $group_padding($group)
}
puts $report [format "%-10s %8d %9.1f %8d" total $total_count $hold_area $total_padding]
puts $report ""
foreach group $groups {
    puts $report [format "%-10s %s" $group [dict get $group_titles $group]]
}

# Ends that missed, by corner and mode
puts $report ""
puts $report [format "%-10s %-6s %-6s %6s %8s" group corner mode ends median]
foreach group $groups {
    set split [dict create]
    foreach record [missing $group_members($group)] {
        dict lappend split "[lindex $record 3] [lindex $record 4]" [lindex $record 1]
    }
    foreach key [lsort [dict keys $split]] {
        lassign $key corner mode
        set slacks [dict get $split $key]
        puts $report [format "%-10s %-6s %-6s %6d %8.1f" $group $corner $mode [llength $slacks] [median $slacks]]
    }
}
close $report

# Full paths of the worst, the median and the mildest end that missed in
# each group, or of its worst end where none missed, each in the mode and
# corner where it was worst
set paths $out/hold_paths.rpt
file delete $paths
set current_mode func
foreach group $groups {
    set needing [lsort -real -index 1 [missing $group_members($group)]]
    if {[llength $needing] == 0} {
        set needing [lrange [lsort -real -index 1 $group_members($group)] 0 0]
    }
    if {[llength $needing] == 0} {
        continue
    }
    set picks [lsort -unique -integer [list 0 [expr {[llength $needing] / 2}] [expr {[llength $needing] - 1}]]]
    foreach index $picks {
        lassign [lindex $needing $index] name slack start corner mode
        if {$mode ne $current_mode} {
            read_tree_constraints [expr {$mode eq "shift" ? $::env(SHIFT_SDC_FILE) : $::env(SDC_FILE)}]
            estimate_parasitics -placement
            set current_mode $mode
        }
        set handle [open $paths a]
        puts $handle "==== $group: $name, $mode, $corner"
        close $handle
        report_checks -to [end_object $name] -path_delay min -corner $corner \
            -format full_clock_expanded -digits 1 -fields {slew fanout} >> $paths
    }
}

set in [open $out/hold_groups.rpt]
puts -nonewline [read $in]
close $in
