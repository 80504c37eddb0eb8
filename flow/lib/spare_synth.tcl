# ==========================================================================
# spare_synth.tcl -- synthesis settings for the spare cell mix only
# ==========================================================================

source flow/$::env(DESIGN)/setup.tcl

# --------------------------------------------------------------------------
# Cell choices
# --------------------------------------------------------------------------

set spare_cells {
    INVx1_ASAP7_75t_L    INVx4_ASAP7_75t_L    BUFx2_ASAP7_75t_L    BUFx4_ASAP7_75t_L
    NAND2x1_ASAP7_75t_L  NOR2x1_ASAP7_75t_L   AO21x1_ASAP7_75t_L   OA21x2_ASAP7_75t_L
    AO22x1_ASAP7_75t_L   OA22x2_ASAP7_75t_L   XOR2x1_ASAP7_75t_L   XNOR2x1_ASAP7_75t_L
    DFFHQNx1_ASAP7_75t_L TIEHIx1_ASAP7_75t_L  TIELOx1_ASAP7_75t_L
}

# The RTL names the clock gate, and the reset synchronizers map onto the
# asynchronous flops of both flavours, so these stay as in the release.
set named_cells {
    ICGx2_ASAP7_75t_L DFFASRHQNx1_ASAP7_75t_L DFFASRHQNx1_ASAP7_75t_SL
}

# The cell LEFs are read for the names because the compressed Liberty
# cannot be opened here. Apart from their fillers, taps and decaps they
# hold exactly the Liberty cells of both flavours.
set dont_use_cells {}
foreach lef $cell_lefs {
    set handle [open $lef]
    foreach {line name} [regexp -all -inline -line {^MACRO\s+(\S+)} [read $handle]] {
        if {[regexp {^(DECAP|FILLER|TAPCELL)} $name]} {
            continue
        }
        if {$name ni $spare_cells && $name ni $named_cells} {
            lappend dont_use_cells $name
        }
    }
    close $handle
}
