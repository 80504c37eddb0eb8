# ==========================================================================
# platform.tcl -- ASAP7 libraries, views and cell choices
# ==========================================================================

set platform_dir $::env(PLATFORM_DIR)
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

# --------------------------------------------------------------------------
# Corners and threshold voltages
# --------------------------------------------------------------------------

# LVT is the default flavour, SLVT is allowed on the hardest paths.
set vt_flavours  {LVT SLVT}
set vt_suffix    {LVT L SLVT SL}

proc corner_liberty {corner} {
    global lib_dir vt_flavours
    set files {}
    foreach vt $vt_flavours {
        foreach group {INVBUF SIMPLE AO OA} {
            lappend files {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]
        }
        lappend files {*}[glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_2*.lib]
    }
    return $files
}

set liberty_ss [corner_liberty SS]

# The corner of a single-corner session: the kit's cells and the block
# models that read_views reads. A views run sets its own.
set session_corner SS

# --------------------------------------------------------------------------
# Physical views
# --------------------------------------------------------------------------

set tech_lef  $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_flavours {
    lappend cell_lefs $lef_dir/asap7sc7p5t_28_[dict get $vt_suffix $vt]_1x_220121a.lef
}

# The well taps are the RVT library's, which is read for them alone.
set tap_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef

# --------------------------------------------------------------------------
# SRAM macros
# --------------------------------------------------------------------------

# Only typical Liberty exists for the fakerams, so their cell delays are
# derated by 10% in every timing session, against 5% for the rest.
set sram_masters {fakeram_256x64 fakeram_256x128 fakeram7_64x28}
set sram_derate  0.10
set sram_liberty {}
set sram_lefs    {}
foreach master $sram_masters {
    lappend sram_liberty $lib_dir/$master.lib
    lappend sram_lefs    $lef_dir/$master.lef
}

# --------------------------------------------------------------------------
# Cell choices
# --------------------------------------------------------------------------

# DFFHQx4 and DFFLQx4 have Q and no scan twin, so the scan swap could not
# replace them. FAx1 carries V1 cuts of its own beside its M1 outputs, and
# the router's vias onto those outputs broke the deck's V1 corner spacing
# (V1.S.2) at about every second full adder.
set dont_use_cells {
    *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
    DFFHQx4_ASAP7* DFFLQx4_ASAP7* FAx1_ASAP7*
}

set site          asap7sc7p5t
set site_width    0.054
set row_height    0.270
set tap_master    TAPCELL_ASAP7_75t_R
set tap_distance  25
set tie_high      {TIEHIx1_ASAP7_75t_L H}
set tie_low       {TIELOx1_ASAP7_75t_L L}

# Scan twins of the mapped flops, both with QN only
set scan_map {
    DFFHQNx1_ASAP7_75t_L  SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L  SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L  SDFHx3_ASAP7_75t_L
    DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL
    DFFHQNx2_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL
    DFFHQNx3_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL
}
set reset_sync_master DFFASRHQNx1_ASAP7_75t_*

# Timing corners from the clock tree on
set kit_corners {slow SS fast FF}

# Rows are filled after routing with plain fillers. Decaps would add M1
# shapes beside the routed wires. Each flavour fills beside its own cells,
# and RVT beside the taps.
set filler_cells  {}
foreach flavour {L SL R} {
    lappend filler_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
