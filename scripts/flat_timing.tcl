# ==========================================================================
# flat_timing.tcl -- flat timing session of the die
# ==========================================================================

set mode   $::env(MODE)
set corner $::env(CORNER)
set clocks $::env(CLOCKS)
set out    $::env(OUT_DIR)
source flow/lib/platform.tcl
set_thread_count $::env(CHECK_THREADS)
file mkdir $out

if {$clocks ni {ideal propagated}} {
    error "CLOCKS must be ideal or propagated, not $clocks"
}
foreach name {TOP_NETLIST PART_NETLIST TOP_SPEF PART_SPEF} {
    if {![file readable $::env($name)]} {
        error "$name: cannot read $::env($name)"
    }
}

# --------------------------------------------------------------------------
# Design
# --------------------------------------------------------------------------

# Liberty alone, no LEF, so the netlists link for timing only. Physical
# cells then become empty boxes.
foreach lib [concat [corner_liberty $corner] $sram_liberty] {
    read_liberty $lib
}
read_verilog $::env(PART_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design bseq_top

set partitions {u_part0 u_part1 u_part2 u_part3}
foreach part $partitions {
    if {[llength [get_cells -quiet $part]] != 1} {
        error "partition $part not found in the top netlist"
    }
}

read_spef $::env(TOP_SPEF)
foreach part $partitions {
    read_spef -path $part $::env(PART_SPEF)
}

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------

# With a built tree the SDC's port budgets follow the mean clock arrival,
# as they do in the flow.
if {$clocks eq "propagated"} {
    set ::clock_tree_built 1
}
read_sdc constraints/bseq_top.$mode.sdc
if {$clocks eq "propagated"} {
    set_propagated_clock [all_clocks]
}

# The die's SDC leaves every crossing inside a partition to the partition's
# own SDC. Its exceptions and clock groups are applied to each copy, with
# lane_clk read as that copy's lane clock. Its clocks, derates, modes and
# port budgets are dropped, because the die's SDC sets them at the die pins.
namespace eval scoped {
    variable part
    variable lane_clock
    variable applied
    variable dropped
    variable kept {set_clock_groups set_max_delay set_min_delay set_false_path set_multicycle_path}
    variable left {
        create_clock create_generated_clock set_clock_uncertainty set_clock_latency
        set_clock_transition set_timing_derate set_case_analysis set_driving_cell
        set_load set_input_delay set_output_delay set_input_transition source
    }
}

proc scoped::get_clocks {args} {
    variable lane_clock
    set names [lindex $args end]
    set mapped [lmap name $names {expr {$name eq "lane_clk" ? $lane_clock : $name}}]
    return [::get_clocks {*}[lrange $args 0 end-1] $mapped]
}

proc scoped::get_pins {args} {
    variable part
    if {[lsearch -exact $args -hierarchical] < 0} {
        set patterns [lmap pattern [lindex $args end] {string cat $part/ $pattern}]
        return [::get_pins {*}[lrange $args 0 end-1] $patterns]
    }
    set found {}
    foreach pin [::get_pins {*}$args] {
        if {[string match $part/* [get_full_name $pin]]} {
            lappend found $pin
        }
    }
    if {[llength $found] == 0} {
        error "[lindex $args end] matches no pin in $part"
    }
    return $found
}

# Partition ports are no ports of the die. A command that names one is a
# budget at the partition boundary and is left to the die's SDC.
proc scoped::get_ports {args} {
    return [list boundary_port [lindex $args end]]
}

proc scoped::at_mean_arrival {clock} {
    return [list -clock $clock]
}

foreach command $scoped::kept {
    proc scoped::$command {args} [string map [list COMMAND $command] {
        variable applied
        variable dropped
        if {[string first boundary_port $args] >= 0} {
            incr dropped
            return
        }
        ::COMMAND {*}$args
        incr applied
    }]
}

foreach command $scoped::left {
    proc scoped::$command {args} {
        variable dropped
        incr dropped
    }
}

proc scoped::run {script} {
    eval $script
}

# Every command is checked before any is run, so that a command of an
# unknown kind stops the session rather than acting on the whole die.
proc apply_partition_sdc {sdc_file part lane_clock} {
    set scoped::part       $part
    set scoped::lane_clock $lane_clock
    set scoped::applied    0
    set scoped::dropped    0
    set known [concat set $scoped::kept $scoped::left]
    set in [open $sdc_file]
    set text [read $in]
    close $in
    set command ""
    foreach line [split $text "\n"] {
        append command $line "\n"
        if {![info complete $command]} {
            continue
        }
        set trimmed [string trim $command]
        set command ""
        if {$trimmed eq "" || [string index $trimmed 0] eq "#"} {
            continue
        }
        set word [lindex [regexp -inline {^\S+} $trimmed] 0]
        if {$word ni $known} {
            error "$sdc_file: cannot apply '$word' to $part"
        }
    }
    scoped::run $text
    return [list $scoped::applied $scoped::dropped]
}

set part_sdc constraints/bseq_part.$mode.sdc
set scope_lines {}
foreach part $partitions {
    set lane_clock lane_clk[string index $part end]
    lassign [apply_partition_sdc $part_sdc $part $lane_clock] applied dropped
    lappend scope_lines [format "scope      %-8s %-10s applied %3d dropped %3d" $part $lane_clock $applied $dropped]
}

# --------------------------------------------------------------------------
# Session record
# --------------------------------------------------------------------------

# A driver whose net has no load, such as a spare cell's open output, has
# nothing to time and no wire in the SPEF. Such drivers are counted apart.
report_parasitic_annotation -report_unannotated > $out/annotation_${mode}_$corner.rpt
set in [open $out/annotation_${mode}_$corner.rpt]
set annotation [read $in]
close $in
if {![regexp {Found (\d+) unannotated drivers} $annotation -> bare]} {
    error "report_parasitic_annotation gave no count"
}
set unannotated 0
set unloaded 0
foreach line [lrange [split [string trim $annotation] "\n"] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $pin] != 1} {
        error "unannotated driver $name is no single pin"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
        incr unannotated
    } else {
        incr unloaded
    }
}
if {$unannotated + $unloaded != $bare} {
    error "report_parasitic_annotation listed [expr {$unannotated + $unloaded}] of $bare unannotated drivers"
}

set session [open $out/session_${mode}_$corner.rpt w]
puts $session [format "%-10s %s" mode $mode]
puts $session [format "%-10s %s" corner $corner]
puts $session [format "%-10s %s" clocks $clocks]
puts $session [format "%-10s %s" parasitics $::env(PARASITICS)]
puts $session [format "%-10s %s" top_net $::env(TOP_NETLIST)]
puts $session [format "%-10s %s" part_net $::env(PART_NETLIST)]
puts $session [format "%-10s %s" top_spef $::env(TOP_SPEF)]
puts $session [format "%-10s %s" part_spef $::env(PART_SPEF)]
puts $session [format "%-10s %d" cells [llength [get_cells -hierarchical *]]]
puts $session [format "%-10s %d" nets [llength [get_nets -hierarchical *]]]
puts $session [format "%-10s %d" unannotated $unannotated]
puts $session [format "%-10s %d" unloaded $unloaded]
foreach line $scope_lines {
    puts $session $line
}
puts $session end
close $session

# --------------------------------------------------------------------------
# Slack per clock group
# --------------------------------------------------------------------------

# One path end per endpoint, grouped by the clock that captures it. Ends of
# a path delay bound with no capture clock fall in the group "none".
proc slack_by_group {delay} {
    set groups {}
    foreach end [find_timing_paths -path_delay $delay -group_path_count 100000000 -endpoint_path_count 1] {
        set clock [get_property $end endpoint_clock]
        set group [expr {$clock eq "" ? "none" : [get_name $clock]}]
        set slack [get_property $end slack]
        if {![dict exists $groups $group]} {
            dict set groups $group [list $slack 0.0 0 0 [get_full_name [get_property $end endpoint]]]
        }
        lassign [dict get $groups $group] worst total ends failing worst_end
        if {$slack < $worst} {
            set worst $slack
            set worst_end [get_full_name [get_property $end endpoint]]
        }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
        incr ends
        dict set groups $group [list $worst $total $ends $failing $worst_end]
    }
    return $groups
}

set report [open $out/slack_${mode}_$corner.rpt w]
puts $report [format "%-6s %-10s %9s %11s %7s %7s  %s" check group wns_ps tns_ps ends failing "worst endpoint"]
foreach {check delay} {setup max hold min} {
    set groups [slack_by_group $delay]
    foreach group [lsort [dict keys $groups]] {
        lassign [dict get $groups $group] worst total ends failing worst_end
        puts $report [format "%-6s %-10s %9.1f %11.1f %7d %7d  %s" \
            $check $group $worst $total $ends $failing $worst_end]
    }
}
puts $report end
close $report

# Clock trees and crossings are measured in the functional mode only.
if {$mode ne "func"} {
    exit 0
}

# --------------------------------------------------------------------------
# Clock insertion, skew and slew
# --------------------------------------------------------------------------

# Insertion is the arrival at every register clock pin, SRAM clock pins
# included, with the late derate for the latest and the early one for the
# earliest pin. Skew is the spread of the late arrivals, so the derates
# do not count as skew.
set report [open $out/clocks_$corner.rpt w]
puts $report [format "%-9s %-10s %6s %6s %9s %9s %9s %9s  %s" \
    kind clock sinks srams early_min late_min late_max skew "latest pin"]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set sinks [all_registers -clock_pins -clock $clock]
    if {[llength $sinks] == 0} {
        puts $report [format "%-9s %-10s %6d %6d" insertion $name 0 0]
        continue
    }
    set srams 0
    set early_min 1e30
    set late_min  1e30
    set late_max  -1e30
    set latest    ""
    foreach pin $sinks {
        if {[get_property [get_property $pin instance] ref_name] in $sram_masters} {
            incr srams
        }
        if {$clocks eq "ideal"} {
            set early 0.0
            set late  0.0
        } else {
            set early [get_property $pin arrival_min_rise]
            set late  [get_property $pin arrival_max_rise]
        }
        set early_min [expr {min($early_min, $early)}]
        set late_min  [expr {min($late_min, $late)}]
        if {$late > $late_max} {
            set late_max $late
            set latest [get_full_name $pin]
        }
    }
    puts $report [format "%-9s %-10s %6d %6d %9.1f %9.1f %9.1f %9.1f  %s" insertion $name \
        [llength $sinks] $srams $early_min $late_min $late_max [expr {$late_max - $late_min}] $latest]
}

# Worst late slew over every pin of the clock networks
set worst_slew -1.0
set worst_pin  ""
set clock_pins [get_pins -hierarchical * -filter "is_clock==1"]
foreach pin $clock_pins {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
    }
}
puts $report [format "%-9s %-10s %6d %9.1f  %s" slew all [llength $clock_pins] $worst_slew $worst_pin]
puts $report [format "%-9s %s" clocks $clocks]
puts $report end
close $report

# --------------------------------------------------------------------------
# Gray buses and the buffer head
# --------------------------------------------------------------------------

# Every slack report has been written by now, so the crossings' exceptions
# may be taken back.
source scripts/gray_buses.tcl
set scopes [lmap part $partitions {list $part $part/ lane_clk[string index $part end]}]
write_gray_report $out/gray_$corner.rpt $scopes [expr {$clocks eq "propagated"}]
