# ==========================================================================
# power.tcl -- power grids of the partition and the top
# ==========================================================================

proc connect_supplies {} {
    add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
    global_connect
    set_voltage_domain -name CORE -power VDD -ground VSS
}

# --------------------------------------------------------------------------
# Partition grid
# --------------------------------------------------------------------------

# Rails on M1 and M2, vertical M5 straps, and horizontal M6 straps that
# become the block's supply pins for the top to land on.
proc build_block_grid {} {
    connect_supplies
    define_pdn_grid -name block -voltage_domains CORE -pins M6
    add_pdn_stripe -grid block -layer M1 -width 0.018 -followpins
    add_pdn_stripe -grid block -layer M2 -width 0.018 -followpins
    add_pdn_stripe -grid block -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.3
    add_pdn_stripe -grid block -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
    add_pdn_connect -grid block -layers {M1 M2}
    add_pdn_connect -grid block -layers {M2 M5}
    add_pdn_connect -grid block -layers {M5 M6}
    pdngen
}

# --------------------------------------------------------------------------
# Top grid
# --------------------------------------------------------------------------

# Cell rows get rails, M5 and M6 straps as in the partition, and the top
# supply runs on M8 and M9, with the M9 straps as pins. M7 carries no supply
# strap, because it is the top's last signal layer. The via pitches keep V6
# to V8 at the spacing that the deck checks, which pdngen's default arrays
# break. The stacks from M6 to M9 are held to two columns, because their M7
# pads would otherwise break the deck's 0.64 um width limit on M7. The V6
# cuts of these stacks are 0.288 um bars, hence the 0.34 um column pitch.
# The M8 straps keep the M6 pitch and lie midway between the M6 pairs. At a
# 10 um pitch they drifted across the M6 straps and blocked 914 of the
# stacks, all of the band's middle included. The M9 straps repeat every
# 5 um for each net, so that the stacks land on a partition's M6 pins every
# 5 um, and sign-off's IR analysis draws a partition's whole current at its
# centre line, which lies between a VSS and a VDD strap, 1.25 um from each.
proc build_top_grid {} {
    connect_supplies
    define_pdn_grid -name top -voltage_domains CORE -pins M9
    add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
    add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
    add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.3
    add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
    add_pdn_stripe -grid top -layer M8 -width 1.6 -pitch 10.8 -offset 3.405
    add_pdn_stripe -grid top -layer M9 -width 1.5 -spacing 1.0 -pitch 5.0 -offset 2.83
    add_pdn_connect -grid top -layers {M1 M2}
    add_pdn_connect -grid top -layers {M2 M5}
    add_pdn_connect -grid top -layers {M5 M6}
    add_pdn_connect -grid top -layers {M6 M9} -cut_pitch {0.34 0.114} -max_columns 2
    add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

    # Partitions present their supply as M6 straps, crossed by the M9
    # straps and joined by via stacks through M7 and M8. The core's M8
    # straps stop at the partitions, so each gets M8 straps of its own,
    # midway between its M6 pairs. Mirrored copies put the pairs elsewhere,
    # hence one grid for each orientation.
    foreach {orient offset} {R0 4.485 MX 1.995} {
        define_pdn_grid -name partitions_$orient -voltage_domains CORE -macro -cells bseq_part -orient $orient
        add_pdn_stripe -grid partitions_$orient -layer M8 -width 1.6 -pitch 10.8 -offset $offset
        add_pdn_connect -grid partitions_$orient -layers {M6 M9} -cut_pitch {0.34 0.114} -max_columns 2
        add_pdn_connect -grid partitions_$orient -layers {M8 M9} -cut_pitch 0.114
    }

    # SRAM supply pins run along M4 and meet the M5 straps.
    define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeram_.*}
    add_pdn_connect -grid srams -layers {M4 M5}

    # Preset SRAMs
    # Each draws 6 mW through a 6 um tall outline, which the core grid's M5
    # straps cross only three times, 1.2 um or more from the centre where
    # sign-off draws its current. Their own wide M5 straps, one pair on the
    # centre line, take every M4 pin to the core's M6 straps on both edges.
    # The M5 straps stay 0.5 um clear of both edges, since the signal pins
    # lie on the left edge, or the right one when mirrored.
    define_pdn_grid -name presets -voltage_domains CORE -macro -cells {fakeram7_64x28} -halo {0.5 0 0.5 0}
    add_pdn_stripe -grid presets -layer M5 -width 0.408 -spacing 0.192 -pitch 1.2 -offset 0.715 -number_of_straps 11
    add_pdn_connect -grid presets -layers {M4 M5}
    add_pdn_connect -grid presets -layers {M5 M6}
    pdngen
}
