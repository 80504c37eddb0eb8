# ==========================================================================
# gray_buses.tcl -- elastic buffer crossings of linked partitions
# ==========================================================================

# The delay of a bit runs from the launch flop's clock pin to the capture
# flop's D pin, so the clock latency is left out as the SDC's set_max_delay
# -ignore_clock_latency does. Late and early delays are both kept, because
# the spread of a word is its latest late delay less its earliest early one.
# A word is what one clock edge launches, a whole pointer or one storage
# slot, since the head register reads one slot at a time.

# Crossings of one buffer: launch pins, capture pins
set gray_buses {
    wr_gray {*.wr_gray*/CLK        *u_wr_gray_sync.meta*/D}
    rd_gray {*.rd_gray*/CLK        *u_rd_gray_sync.meta*/D}
    head    {*.g_slot*.slot*/CLK   *.eb_data*/D}
}

proc launch_latency {path delay propagated} {
    if {!$propagated} {
        return 0.0
    }
    set start [get_property $path startpoint]
    set clock_pin [get_pins -of_objects [get_property $start instance] -filter "is_register_clock==1"]
    if {[llength $clock_pin] != 1} {
        error "no single clock pin at [get_full_name $start]"
    }
    return [get_property [lindex $clock_pin 0] arrival_${delay}_rise]
}

proc bit_delay {from to delay propagated} {
    set paths [find_timing_paths -from $from -to $to -path_delay $delay -unconstrained]
    if {[llength $paths] == 0} {
        error "no $delay path from [get_full_name $from] to [get_full_name $to]"
    }
    set path [lindex $paths 0]
    set arrival [get_property [lindex [get_property $path points] end] arrival]
    return [expr {$arrival - [launch_latency $path $delay $propagated]}]
}

proc bit_index {pin} {
    if {![regexp {\[(\d+)\][^\[]*$} [get_full_name $pin] -> index]} {
        error "no bit index in [get_full_name $pin]"
    }
    return $index
}

# Pins of one partition. The prefix is empty when the partition is the
# linked design itself.
proc scope_pins {prefix pattern} {
    set found {}
    foreach pin [get_pins -quiet -hierarchical $pattern] {
        if {[string match $prefix* [get_full_name $pin]]} {
            lappend found $pin
        }
    }
    return $found
}

# Each scope is {name prefix lane_clock}. A bus whose launch or capture
# flops are not found is written as a missing line, which the report's
# reader fails on, and the other buses are still measured.
proc write_gray_report {file scopes propagated} {
    global gray_buses
    set report [open $file w]
    puts $report [format "%-7s %-9s %-8s %4s %4s %8s %8s  %s" \
        kind part bus word bit late_ps early_ps "launch -> capture"]

    foreach scope $scopes {
        lassign $scope name prefix lane_clock

        dict for {bus patterns} $gray_buses {
            lassign $patterns launch_pattern capture_pattern
            set launch_pins  [scope_pins $prefix $launch_pattern]
            set capture_pins [scope_pins $prefix $capture_pattern]
            if {[llength $launch_pins] == 0} {
                puts $report [format "%-7s %-9s %-8s launch  %s" missing $name $bus $launch_pattern]
                continue
            }
            if {[llength $capture_pins] == 0} {
                puts $report [format "%-7s %-9s %-8s capture %s" missing $name $bus $capture_pattern]
                continue
            }

            set launches {}
            foreach pin $launch_pins {
                set word 0
                if {$bus eq "head"} {
                    if {![regexp {g_slot\[(\d+)\]} [get_full_name $pin] -> word]} {
                        error "no slot number in [get_full_name $pin]"
                    }
                }
                dict set launches $word [bit_index $pin] $pin
            }

            # The exceptions on these paths are taken back first. A path
            # under -ignore_clock_latency reports no launch latency and a
            # path with hold cut reports no early side.
            if {$bus eq "head"} {
                unset_path_exceptions -from [get_clocks $lane_clock] -to $capture_pins
            } else {
                unset_path_exceptions -from $launch_pins -to $capture_pins
            }

            foreach capture $capture_pins {
                set bit [bit_index $capture]
                foreach word [lsort -integer [dict keys $launches]] {
                    if {![dict exists $launches $word $bit]} {
                        error "$name $bus word $word has no launch flop for bit $bit"
                    }
                    set launch [dict get $launches $word $bit]
                    puts $report [format "%-7s %-9s %-8s %4d %4d %8.1f %8.1f  %s -> %s" bit $name $bus \
                        $word $bit [bit_delay $launch $capture max $propagated] \
                        [bit_delay $launch $capture min $propagated] \
                        [get_full_name $launch] [get_full_name $capture]]
                }
            }
        }
    }

    puts $report [format "%-7s %s" clocks [expr {$propagated ? "propagated" : "ideal"}]]
    puts $report end
    close $report
}
