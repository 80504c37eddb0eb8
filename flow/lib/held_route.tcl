# ==========================================================================
# held_route.tcl -- route listed nets with every other wire held
# ==========================================================================

# The router rips up and lays again neighbours of the nets it routes, and
# neither FIXED wires nor dont_touch stop it. In this scratch session every
# routed net that is not listed becomes a special net, its shapes special
# wires, so the router sees them as fixed metal and routes the listed nets
# alone. The listed nets' wiring is spliced into the stage's DEF afterwards.

set design $::env(DESIGN)
source flow/$design/setup.tcl
source flow/lib/common.tcl
if {[info exists ::env(BLOCK_VIEWS)]} {
    set block_views $::env(BLOCK_VIEWS)
}
thread_setup
read_views
read_def $::env(HELD_DEF)
tool_settings

set block [ord::get_db_block]
set routed_nets [dict create]
set in [open $::env(ROUTE_NETS)]
foreach name [split [string trim [read $in]] "\n"] {
    if {$name eq ""} {
        continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "held_route: no net $name"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    dict set routed_nets $name 1
}
close $in

# --------------------------------------------------------------------------
# Held wires
# --------------------------------------------------------------------------

set held 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [dict exists $routed_nets [$net getName]] || [$net isSpecial]} {
        continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                error "held_route: block via on [$net getName]"
            }
            set box [$via getBBox]
            set x [expr {[$shape xMin] - [$box xMin]}]
            set y [expr {[$shape yMin] - [$box yMin]}]
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] \
                [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "held_route: [dict size $routed_nets] nets to route, $held nets held"

# --------------------------------------------------------------------------
# Routing of the listed nets
# --------------------------------------------------------------------------

proc violations {report} {
    set found {}
    set in [open $report]
    foreach line [split [read $in] "\n"] {
        if {[string match "violation type:*" $line]} {
            lappend found {}
        } elseif {[regexp {^\s*srcs:} $line]} {
            lset found end [regexp -all -inline {net:(\S+)} $line]
        }
    }
    close $in
    return $found
}

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $::env(OUT_DIR)/held_congestion.rpt
set report $::env(OUT_DIR)/held_drc.rpt
detailed_route -output_drc $report -bottom_routing_layer M2 -top_routing_layer $top_signal_layer

# A held wire whose line end still shuts in a new wire is let go and laid
# again with the listed nets. Such nets are few, and each is reported.
# Listed nets in a violation lose their wires and are laid again.
set released {}
for {set round 1} {$round <= 4} {incr round} {
    set found [violations $report]
    if {[llength $found] == 0} {
        break
    }
    set freed 0
    set cleared 0
    foreach item $found {
        foreach {match name} $item {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                continue
            }
            if {[dict exists $routed_nets $name] || $name in $released} {
                if {[$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                    incr cleared
                }
                continue
            }
            if {![$net isSpecial]} {
                continue
            }
            foreach special [$net getSWires] {
                odb::dbSWire_destroy $special
            }
            $net clearSpecial
            lappend released $name
            incr freed
        }
    }
    puts "held_route: round $round, $freed held nets let go, $cleared listed nets laid again, [llength $found] violations"
    if {$freed + $cleared > 0} {
        global_route -start_incremental
        global_route -end_incremental
    }
    detailed_route -output_drc $report -bottom_routing_layer M2 -top_routing_layer $top_signal_layer
}
write_def $::env(OUT_DIR)/held_routed.def

set out [open $::env(OUT_DIR)/released.txt w]
puts -nonewline $out [join [concat $released {}] "\n"]
close $out
set out [open $::env(OUT_DIR)/routed_nets.txt w]
puts $out [join [concat [dict keys $routed_nets] $released] "\n"]
close $out
puts "held_route: [llength $released] held nets let go"

# The route check of the level reads the router's last markers as drc.rpt.
file copy -force $report $::env(OUT_DIR)/drc.rpt

# A violation left by the router stops the stage.
set left [llength [violations $report]]
if {$left > 0} {
    error "held_route: $left violations left, see $report"
}
