# ==========================================================================
# metal.tcl -- edit-list commands of a metal-only change
# ==========================================================================

# An edit list changes connections only. A spare takes a function by its
# pins joining new nets, and an end moves onto its new net. No cell is
# created, removed, moved or resized.
set metal_taken [dict create]
set metal_pins  0

proc metal_net {name} {
    set block [ord::get_db_block]
    if {[$block findNet $name] ne "NULL"} {
        error "metal: net $name exists already"
    }
    odb::dbNet_create $block $name
}

proc metal_take {spare function} {
    set inst [find_inst $spare]
    if {![is_spare $inst]} {
        error "metal: $spare is no spare"
    }
    if {[dict exists $::metal_taken $spare]} {
        error "metal: $spare is taken twice"
    }
    $inst setDoNotTouch 0
    dict set ::metal_taken $spare $function
}

proc metal_connect {inst_name pin net_name} {
    set iterm [[find_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "metal: $inst_name has no pin $pin"
    }
    set net [find_net $net_name]
    $iterm disconnect
    $iterm connect $net
    incr ::metal_pins
}

proc metal_cut {inst_name pin} {
    set iterm [[find_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "metal: $inst_name has no pin $pin"
    }
    $iterm disconnect
    incr ::metal_pins
}

proc metal_drive_port {port net_name} {
    set net    [[[ord::get_db_block] findBTerm $port] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        error "metal: output port $port has no port buffer"
    }
    metal_connect [[$driver getInst] getName] A $net_name
}

# A taken spare must have every input joined to the function, and its
# output must drive something.
proc check_taken {report} {
    set out [open $report w]
    puts $out [format "%-36s %-22s %s" spare cell function]
    set faults 0
    dict for {spare function} $::metal_taken {
        set inst [find_inst $spare]
        puts $out [format "%-36s %-22s %s" $spare [[$inst getMaster] getName] $function]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isOutputSignal]} {
                if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
                    puts "metal: FAIL $spare/$pin drives nothing"
                    incr faults
                }
            } elseif {$net eq "NULL" || [string match spare_*_low* [$net getName]]} {
                puts "metal: FAIL $spare/$pin is not joined to the function"
                incr faults
            }
        }
    }
    close $out
    if {$faults > 0} {
        error "metal: $faults pins of taken spares are wrong"
    }
}
