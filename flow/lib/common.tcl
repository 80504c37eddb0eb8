# ==========================================================================
# common.tcl -- shared procedures of the layout stages
# ==========================================================================

source flow/lib/platform.tcl

proc stage_dir {stage} {
    global design
    set dir build/$design/$stage
    file mkdir $dir
    return $dir
}

# --------------------------------------------------------------------------
# Loading
# --------------------------------------------------------------------------

proc read_views {} {
    global tech_lef cell_lefs tap_lef sram_lefs sram_liberty block_views timing_corners session_corner
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $tap_lef $sram_lefs] {
        read_lef $lef
    }
    foreach {lef lib} $block_views {
        read_lef $lef
    }

    # One corner a session (session_corner, SS unless a views run sets its
    # own) up to placement, slow and fast from the clock tree on. Every
    # block model read is printed, so that a check can match its corner.
    if {![info exists timing_corners]} {
        foreach lib [concat [corner_liberty $session_corner] $sram_liberty] {
            read_liberty $lib
        }
        foreach {lef lib} $block_views {
            set file [format $lib [string tolower $session_corner]]
            puts "read_views: block model $file at $session_corner"
            read_liberty $file
        }
        return
    }
    define_corners {*}[dict keys $timing_corners]
    dict for {corner kit_corner} $timing_corners {
        foreach lib [concat [corner_liberty $kit_corner] $sram_liberty] {
            read_liberty -corner $corner $lib
        }
        foreach {lef lib} $block_views {
            set file [format $lib [string tolower $kit_corner]]
            puts "read_views: block model $file at $kit_corner"
            read_liberty -corner $corner $file
        }
    }
}

proc load_netlist {netlist} {
    global design
    read_views
    read_verilog $netlist
    link_design $design
}

proc load_stage {stage} {
    global design
    read_views
    read_db build/$design/$stage/$design.odb
}

proc save_stage {stage} {
    global design
    set dir [stage_dir $stage]
    write_db  $dir/$design.odb
    write_def $dir/$design.def
}

# Centres in database units
proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc bterm_centre {name} {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# --------------------------------------------------------------------------
# Timing setup
# --------------------------------------------------------------------------

# Every report carries 5% OCV on top of the SDC's uncertainty. The SRAMs
# have typical views only, so their own delays take 10% instead.
proc read_constraints {sdc_file} {
    global ocv_derate sram_derate sram_masters platform_dir
    read_sdc $sdc_file
    set_timing_derate -early [expr {1.0 - $ocv_derate}]
    set_timing_derate -late  [expr {1.0 + $ocv_derate}]
    set sram_cells [get_lib_cells -quiet [lmap master $sram_masters {string cat */$master}]]
    if {[llength $sram_cells] > 0} {
        set early [expr {1.0 - $sram_derate}]
        set late  [expr {1.0 + $sram_derate}]
        set_timing_derate -cell_delay -early $early $sram_cells
        set_timing_derate -cell_delay -late  $late  $sram_cells
    }
    source $platform_dir/setRC.tcl

    # The platform prices clock wires at 51 ohm/um, where the trees run on
    # M5 at 19, so estimates take M5's values.
    set_wire_rc -clock -layer M5
    tool_settings
}

# From the clock tree on, the constraints are read again once the tree is
# built, so that port budgets count from the mean arrival at the
# registers. scan_en is then left free, because hold repair must also see
# the shift paths that the functional mode holds still.
proc read_tree_constraints {sdc_file} {
    global scan_enable_free
    set ::clock_tree_built 1
    read_constraints $sdc_file
    set_propagated_clock [all_clocks]
    unset_case_analysis [get_ports scan_en]
    set scan_enable_free 1
}

# Scan ports take no hold credit in shift mode, so hold is repaired once
# more under the shift constraints, and the functional ones come back.
proc repair_shift_hold {hold_margin estimate} {
    read_tree_constraints $::env(SHIFT_SDC_FILE)
    estimate_parasitics $estimate
    repair_timing -hold -hold_margin $hold_margin
    read_tree_constraints $::env(SDC_FILE)
    estimate_parasitics $estimate
}

proc thread_setup {} {
    set_thread_count $::env(THREADS)
}

# Settings of the layout tool beyond OpenROAD's commands, kept with the
# tool commands. They need a loaded design.
proc tool_settings {} {
    if {[info exists ::env(PNR_SETTINGS)] && $::env(PNR_SETTINGS) ne ""} {
        source $::env(PNR_SETTINGS)
    }
}

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------

# WNS and TNS of each clock's path group in ps, with the ends of its
# worst path.
proc report_clock_slack {report_file} {
    set out [open $report_file w]
    puts $out [format "%-10s %9s %11s %8s  %s" clock wns_ps tns_ps failing "worst path"]
    foreach clock [get_clocks *] {
        set name  [get_name $clock]
        set worst [find_timing_paths -path_group $name -group_path_count 1 -path_delay max]
        if {[llength $worst] == 0} {
            puts $out [format "%-10s %9s %11s %8s" $name - - 0]
            continue
        }
        set path  [lindex $worst 0]
        set wns   [get_property $path slack]
        set from  [get_full_name [get_property $path startpoint]]
        set to    [get_full_name [get_property $path endpoint]]
        set failing [find_timing_paths -path_group $name -path_delay max \
                         -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
        set tns 0.0
        foreach end $failing {
            set tns [expr {$tns + [get_property $end slack]}]
        }
        puts $out [format "%-10s %9.1f %11.1f %8d  %s -> %s" $name $wns $tns [llength $failing] $from $to]
    }
    foreach clock [get_clocks *] {
        set name  [get_name $clock]
        set worst [find_timing_paths -path_group $name -group_path_count 1 -path_delay min]
        if {[llength $worst] == 0} {
            continue
        }
        set failing [find_timing_paths -path_group $name -path_delay min \
                         -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
        puts $out [format "%-10s %9.1f %11s %8d  hold" $name [get_property [lindex $worst 0] slack] - [llength $failing]]
    }
    close $out
    set in [open $report_file]
    puts -nonewline [read $in]
    close $in
}

proc report_stage {stage} {
    global design
    set dir [stage_dir $stage]
    report_clock_slack $dir/clock_slack.rpt
    report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 > $dir/setup_paths.rpt
    report_design_area > $dir/area.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/drv.rpt
}

proc report_clock_trees {stage} {
    global timing_corners
    set report [stage_dir $stage]/clock_tree.rpt
    file delete $report
    foreach corner [dict keys $timing_corners] {
        report_clock_latency -corner $corner -digits 1 -include_internal_latency >> $report
        report_clock_skew -corner $corner -digits 1 -include_internal_latency >> $report
    }
}

# --------------------------------------------------------------------------
# Stage checks
# --------------------------------------------------------------------------

# Scan outputs have no path until the chains are stitched after placement,
# so they may stay unconstrained before that. Once scan_en is left free,
# the pins that it reaches have no input delay behind them either. A
# partition's lane_rst_n pin has no check in the partition's view, because
# its bound to the reset synchronizer (set_max_delay) lives in the
# partition's own constraints.
proc allowed_unconstrained {name} {
    global scan_stitched scan_enable_free
    if {[info exists scan_enable_free] && ([string match */SE $name] || [string match */scan_en $name])} {
        return 1
    }
    if {[string match {u_part[0-3]/lane_rst_n} $name]} {
        return 1
    }
    if {[info exists scan_stitched] && $scan_stitched} {
        return 0
    }
    return [string match "scan_out*" $name]
}

# check_setup also lists ends that only a set_max_delay from an unclocked
# input bounds, such as the first flop behind a reset port. An end with a
# timed path counts as constrained.
proc bounded_endpoint {name} {
    set pins [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $pins] == 0} {
        return 0
    }
    return [expr {[llength [find_timing_paths -to $pins -path_delay max]] > 0}]
}

# A stage stops the flow on an unconstrained endpoint or an unclocked
# register, an illegal cell or macro, and a supply pin off its net.
proc check_stage {stage} {
    set dir [stage_dir $stage]
    set faults {}

    # constraints
    set report $dir/check_setup.rpt
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock \
        -loops -generated_clocks > $report
    set in [open $report]
    set blocks {}
    foreach line [split [read $in] "\n"] {
        if {[string match "Warning:*" $line]} {
            lappend blocks [list $line {}]
        } elseif {[string trim $line] ne ""} {
            set last [lindex $blocks end]
            lset blocks end [list [lindex $last 0] [concat [lindex $last 1] [string trim $line]]]
        }
    }
    close $in
    foreach block $blocks {
        lassign $block title names
        if {[string match "*unconstrained endpoints*" $title]} {
            set names [lmap name $names {
                if {[allowed_unconstrained $name] || [bounded_endpoint $name]} continue
                set name
            }]
            if {[llength $names] == 0} {
                continue
            }
        }
        lappend faults "timing setup is not clean ($title), see $report"
    }

    # supply pins
    set open_pins 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                incr open_pins
            }
        }
    }
    if {$open_pins > 0} {
        lappend faults "$open_pins supply pins are on no net"
    }

    # placement
    if {[catch {check_placement -verbose} message]} {
        lappend faults "illegal placement: $message"
    }

    foreach fault $faults {
        puts "check_stage: $stage: FAIL $fault"
    }
    if {[llength $faults] > 0} {
        error "$stage failed [llength $faults] checks"
    }
    puts "check_stage: $stage: pass"
}
