# ==========================================================================
# eco_buffer_paths.tcl -- ECO repair buffers by the paths they serve
# ==========================================================================

set design $::env(DESIGN)
source flow/$design/setup.tcl
source flow/lib/common.tcl
source flow/lib/eco.tcl
thread_setup

set final_dir build/eco/$design/final
set edit_dir  build/eco/$design/edit
set changes   $::env(ECO_CHANGES)
set edits     $::env(ECO_EDITS)
set cones     $edit_dir/cones.rpt
set release   $::env(RELEASE_SLACK)
set report    $::env(BUFFER_REPORT)

foreach file [list $final_dir/$design.odb $final_dir/${design}_ss.spef $final_dir/${design}_ff.spef \
                  $changes $edits $cones $release $::env(SDC_FILE) $::env(SHIFT_SDC_FILE)] {
    if {![file readable $file]} {
        error "eco_buffer_paths: cannot read $file"
    }
}

# --------------------------------------------------------------------------
# Patch
# --------------------------------------------------------------------------

# Copied gates, new flops and changed ends, by database name
set copied  [dict create]
set flops   [dict create]
set ends    [dict create]
set in [open $edits]
foreach line [split [read $in] "\n"] {
    switch -- [lindex $line 0] {
        eco_cell  { dict set copied [lindex $line 1] 1 }
        eco_flop  { dict set flops [lindex $line 1] 1 }
        eco_drive { dict set ends [lindex $line 1]/[lindex $line 2] 1 }
    }
}
close $in

# The edit list must agree with the cone report of the same run.
set listed [dict create]
set in [open $cones]
foreach line [split [read $in] "\n"] {
    if {[regexp {^(Ends changed|Flops added|Gates copied)\s+(\d+)$} $line -> figure value]} {
        dict set listed $figure $value
    }
}
close $in
foreach {figure found} [list "Ends changed" [dict size $ends] "Flops added" [dict size $flops] \
                            "Gates copied" [dict size $copied]] {
    if {![dict exists $listed $figure] || [dict get $listed $figure] != $found} {
        error "eco_buffer_paths: $edits gives $found for '$figure', $cones does not"
    }
}

# Repair classes by the names that the repair gives its cells
set prefixes {rebuffer setup hold hold load_slew slew}
set classes  {setup hold slew}

set added    [dict create]
set buffers  {}
set in [open $changes]
set number 0
foreach line [split [read $in] "\n"] {
    incr number
    if {[string trim $line] eq ""} {
        continue
    }
    if {[catch {llength $line} size] || $size != 3 || [lindex $line 0] ni {added removed resized moved}} {
        error "eco_buffer_paths: $changes line $number not understood: $line"
    }
    lassign $line change name master
    if {$change ne "added"} {
        continue
    }
    if {[dict exists $copied $name]} {
        dict set added $name copied
    } elseif {[dict exists $flops $name]} {
        dict set added $name flop
    } else {
        set class ""
        dict for {prefix kind} $prefixes {
            if {[regexp "^${prefix}\[0-9\]+\$" $name]} {
                set class $kind
            }
        }
        if {$class eq ""} {
            error "eco_buffer_paths: added cell $name ($master) is no copied gate, new flop or repair buffer"
        }
        dict set added $name $class
        lappend buffers [list $name $master $class]
    }
}
close $in
if {[llength $buffers] == 0} {
    error "eco_buffer_paths: $changes adds no repair buffer"
}

# --------------------------------------------------------------------------
# Design and parasitics
# --------------------------------------------------------------------------

set timing_corners $kit_corners
set scan_stitched  1
load_stage final
read_tree_constraints $::env(SDC_FILE)
read_spef -corner slow $final_dir/${design}_ss.spef
read_spef -corner fast $final_dir/${design}_ff.spef

set block [ord::get_db_block]
foreach entry $buffers {
    set name [lindex $entry 0]
    if {[$block findInst $name] eq "NULL"} {
        error "eco_buffer_paths: $name of $changes is not in the final database"
    }
}

# --------------------------------------------------------------------------
# Nets around each buffer
# --------------------------------------------------------------------------

proc cell_kind {name} {
    if {[dict exists $::added $name]} {
        return [dict get $::added $name]
    }
    return release
}

proc is_buffer {inst} {
    return [expr {[cell_kind [$inst getName]] in $::classes}]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"
            && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Whether a net, through repair buffers, reaches a copied gate, a new flop
# or a changed end
proc feeds_patch {net} {
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set name [$inst getName]
            if {[is_buffer $inst]} {
                set next [output_net $inst]
                if {$next ne "NULL"} {
                    lappend nets $next
                }
            } elseif {[cell_kind $name] ne "release" || [dict exists $::ends $name/[[$iterm getMTerm] getName]]} {
                return 1
            }
        }
    }
    return 0
}

# The release or patch net that a chain of repair buffers hangs from
proc root_net {inst} {
    set net [input_net $inst]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
            return $net
        }
        set net [input_net [$driver getInst]]
    }
    return NULL
}

# --------------------------------------------------------------------------
# Worst paths through each buffer
# --------------------------------------------------------------------------

# Database names escape their brackets, so they serve as patterns here.
set patch_cells [dict keys [dict filter $added value copied flop]]
set patch_outputs [get_pins -of_objects [get_cells $patch_cells] -filter "direction == output"]
set end_pins {}
foreach end [dict keys $ends] {
    lappend end_pins {*}[get_pins -quiet $end]
}
if {[llength [get_cells $patch_cells]] != [llength $patch_cells] || [llength $end_pins] != [dict size $ends]} {
    error "eco_buffer_paths: [llength $patch_cells] patch cells and [dict size $ends] changed ends, not all found for timing"
}

# A path is copied when it passes a copied gate or a new flop, changed
# when it keeps to release cells but ends on a changed end, and release
# otherwise.
proc path_kind {path} {
    set kind release
    foreach point [get_property $path points] {
        set iterm [sta::sta_to_db_pin [get_property $point pin]]
        if {$iterm eq "NULL" || $iterm eq ""} {
            continue
        }
        set name [[$iterm getInst] getName]
        if {[cell_kind $name] in {copied flop}} {
            return copied
        }
        if {[dict exists $::ends $name/[[$iterm getMTerm] getName]]} {
            set kind changed
        }
    }
    return $kind
}

# Whether a path of release cells passes a release net that also feeds
# the patch, which the new loads slow down
proc path_loaded {path} {
    foreach point [get_property $path points] {
        set iterm [sta::sta_to_db_pin [get_property $point pin]]
        if {$iterm eq "NULL" || $iterm eq "" || ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        if {[feeds_patch [$iterm getNet]]} {
            return 1
        }
    }
    return 0
}

proc worst_of {paths} {
    set worst ""
    foreach path $paths {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    return $worst
}

proc keep_worse {key value} {
    if {![dict exists $::worst {*}$key] || [lindex $value 0] < [lindex [dict get $::worst {*}$key] 0]} {
        dict set ::worst {*}$key $value
    }
}

# Both modes as the flow's own ECO report takes them, scan_en held at each
# mode's value, and the worse of the two kept. Where the worst path keeps
# to the release, the worst patch path through the same buffer is looked
# for as well.
set worst [dict create]
set reached [dict create]
set ends_per_buffer 200
foreach {mode sdc enable} [list func $::env(SDC_FILE) 0 shift $::env(SHIFT_SDC_FILE) 1] {
    read_tree_constraints $sdc
    set_case_analysis $enable [get_ports scan_en]
    foreach entry $buffers {
        set name [lindex $entry 0]
        set pin [get_pins -of_objects [get_cells $name] -filter "direction == output"]
        foreach {check delay corner} {setup max slow hold min fast} {
            set path [worst_of [find_timing_paths -through $pin -path_delay $delay -corner $corner -group_path_count 1]]
            if {$path eq ""} {
                continue
            }
            set kind [path_kind $path]
            set loaded [expr {$kind eq "release" && [path_loaded $path]}]
            keep_worse [list $name $check] [list [get_property $path slack] $mode $kind \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] $loaded]
            if {$kind ne "release"} {
                keep_worse [list $name $check,patch] [list [get_property $path slack]]
                continue
            }
            set path [worst_of [concat \
                [find_timing_paths -through $patch_outputs -through $pin -path_delay $delay -corner $corner -group_path_count 1] \
                [find_timing_paths -through $pin -through $patch_outputs -path_delay $delay -corner $corner -group_path_count 1] \
                [find_timing_paths -through $pin -to $end_pins -path_delay $delay -corner $corner -group_path_count 1]]]
            if {$path ne ""} {
                keep_worse [list $name $check,patch] [list [get_property $path slack]]
            }
            foreach path [find_timing_paths -through $pin -path_delay $delay -corner $corner \
                              -group_path_count $ends_per_buffer -endpoint_path_count 1] {
                dict set reached $name $check [get_full_name [get_property $path endpoint]] 1
            }
        }
    }
}

# Release end slacks from the release session
set release_slack [dict create]
set in [open $release]
foreach line [split [read $in] "\n"] {
    if {[llength $line] == 3} {
        dict set release_slack [lrange $line 0 1] [lindex $line 2]
    } elseif {[string trim $line] ne ""} {
        error "eco_buffer_paths: $release line not understood: $line"
    }
}
close $in

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

# What a buffer does on a path of release cells alone
#   split   it hangs from a release net that also feeds the patch
#   shared  a patch path passes it too, through release logic further off
#   loaded  the path passes a release net that the patch now also loads
#   end     none of these, it serves the release end or net itself
proc release_reason {name check loaded} {
    set root [root_net [$::block findInst $name]]
    if {$root ne "NULL" && [feeds_patch $root]} {
        return split
    }
    if {[dict exists $::worst $name $check,patch]} {
        return shared
    }
    if {$loaded} {
        return loaded
    }
    return end
}

proc counted {key} {
    if {[dict exists $::count $key]} {
        return [dict get $::count $key]
    }
    return 0
}

# Columns as wide as their widest entry
proc table {out header rows} {
    set widths {}
    foreach cell $header {
        lappend widths [string length $cell]
    }
    foreach row $rows {
        set index 0
        foreach cell $row {
            lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
            incr index
        }
    }
    foreach row [linsert $rows 0 $header] {
        set line {}
        set index 0
        foreach cell $row {
            lappend line [format "%-*s" [lindex $widths $index] $cell]
            incr index
        }
        puts $out [string trimright [join $line "  "]]
    }
    puts $out ""
}

# Setup and slew buffers are judged by their setup paths, hold buffers by
# their hold paths.
proc served_path {class} {
    return [expr {$class eq "hold" ? "hold" : "setup"}]
}

set kinds {copied changed split shared loaded end none}
set rows {}
set count [dict create]
set release_ends [dict create]
foreach entry $buffers {
    lassign $entry name master class
    dict incr count $class
    foreach check {setup hold} {
        set patch_slack -
        if {[dict exists $worst $name $check,patch]} {
            set patch_slack [format %.1f [dict get $worst $name $check,patch]]
        }
        if {![dict exists $worst $name $check]} {
            dict incr count $class,$check,none
            lappend rows [list $name $master $class $check - - - - none - -]
            continue
        }
        lassign [dict get $worst $name $check] slack mode kind start end loaded
        set edit_slack -
        if {$kind eq "release"} {
            set kind [release_reason $name $check $loaded]
            foreach reached_end [dict keys [dict get $reached $name $check]] {
                if {[dict exists $release_slack [list $check $reached_end]]} {
                    set value [dict get $release_slack [list $check $reached_end]]
                    if {$edit_slack eq "-" || $value < $edit_slack} {
                        set edit_slack $value
                    }
                }
            }
            if {$check eq [served_path $class]} {
                dict lappend release_ends [list $check $end] [list $name $kind $slack $start $edit_slack]
            }
        }
        dict incr count $class,$check,$kind
        lappend rows [list $name $master $class $check $mode [format %.1f $slack] $start $end $kind \
                          $patch_slack $edit_slack]
    }
}

set out [open $report.part w]
puts $out "Repair buffers of the ECO $design by the paths they serve"
puts $out ""
puts $out "Database    $final_dir/$design.odb"
puts $out "Parasitics  $final_dir/${design}_ss.spef at slow, $final_dir/${design}_ff.spef at fast"
puts $out "Changes     $changes"
puts $out "Patch       $edits: [dict size $copied] copied gates ([dict size [dict filter $added value copied]] in the database),\
    [dict size $flops] new flops, [dict size $ends] changed ends"
puts $out "Release     $release"
puts $out ""
puts $out "Slacks are in ps, setup at slow and hold at fast, the worse of the func and shift modes."
puts $out "A path through a buffer is counted by what it passes:"
puts $out "  copied  a copied gate or a new flop"
puts $out "  changed release cells alone, ending on a changed end whose new cone reuses release nets"
puts $out "Both belong to the patch. Any other path keeps to release cells, and is counted by what"
puts $out "the buffer does there:"
puts $out "  split   the buffer hangs from a release net that also feeds the patch"
puts $out "  shared  a patch path passes the buffer too, through release logic further off"
puts $out "  loaded  the path passes a release net that the patch now also loads"
puts $out "  end     none of these, the buffer serves the release end or net itself"
puts $out "  none    no timed path passes the buffer"
puts $out "The edit slack is the release slack of an end in the release database, timed on global routes"
puts $out "as the edit stage times before its repair. For a buffer it is the least over the ends whose"
puts $out "paths pass it (up to $ends_per_buffer of them)."
puts $out ""

set summary {}
set totals [lrepeat [llength $kinds] 0]
foreach class $classes {
    set check [served_path $class]
    set row [list $class [counted $class] $check]
    set index 0
    foreach kind $kinds {
        lappend row [counted $class,$check,$kind]
        lset totals $index [expr {[lindex $totals $index] + [counted $class,$check,$kind]}]
        incr index
    }
    lappend summary $row
}
lappend summary [list total [llength $buffers] - {*}$totals]
puts $out "Buffers by class and by the path they serve"
table $out [list class buffers path {*}$kinds] $summary

foreach check {setup hold} {
    set summary {}
    set totals [lrepeat [llength $kinds] 0]
    foreach class $classes {
        set row [list $class [counted $class]]
        set index 0
        foreach kind $kinds {
            lappend row [counted $class,$check,$kind]
            lset totals $index [expr {[lindex $totals $index] + [counted $class,$check,$kind]}]
            incr index
        }
        lappend summary $row
    }
    lappend summary [list total [llength $buffers] {*}$totals]
    puts $out "Buffers by class and by their worst $check path"
    table $out [list class buffers {*}$kinds] $summary
}

# Release ends that a buffer serves, by the block of the end
set blocks [dict create]
dict for {key found} $release_ends {
    lassign $key check end
    regexp {^[^./]+} $end block
    foreach item $found {
        dict incr blocks [list $check $block [lindex $item 1]]
    }
}
set rows_by_block {}
dict for {key total} $blocks {
    lappend rows_by_block [list {*}$key $total]
}
puts $out "Release paths that a buffer serves, by block of the end and reason"
table $out {path block reason buffers} [lsort -index 0 [lsort -index 1 [lsort -index 2 $rows_by_block]]]

set listed {}
dict for {key found} $release_ends {
    lassign $key check end
    lassign [lindex [lsort -real -index 2 $found] 0] name kind slack start
    set edit_slack -
    if {[dict exists $release_slack $key]} {
        set edit_slack [dict get $release_slack $key]
    }
    set reasons [lsort -unique [lmap item $found {lindex $item 1}]]
    lappend listed [list $check [format %.1f $slack] $edit_slack [llength $found] [join $reasons ,] $start $end]
}
puts $out "Release ends that a buffer serves"
table $out {path slack edit buffers reason start end} [lsort -index 0 -decreasing [lsort -real -index 1 $listed]]

puts $out "Buffers"
table $out {buffer master class path mode slack start end kind patch edit} $rows
close $out
file rename -force $report.part $report

puts "eco_buffer_paths: [llength $buffers] buffers, [counted setup] setup, [counted hold] hold, [counted slew] slew"
