# ==========================================================================
# picture.tcl -- layout picture of a placed level
# ==========================================================================

set design $::env(DESIGN)
set stage  $::env(STAGE)
source flow/$design/setup.tcl
source flow/lib/platform.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $tap_lef $sram_lefs] {
    read_lef $lef
}
foreach {lef lib} $block_views {
    read_lef $lef
}
read_def build/$design/$stage/$design.def

# Standard cells under about three pixels are not drawn, so the picture is
# made 3000 pixels across and shrunk afterwards. The supply straps are
# hidden so that the cells show.
set die    [[ord::get_db_block] getDieArea]
set width  [expr {[$die dx] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
save_image -resolution [expr {$width / 3000.0}] \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    build/$design/$stage/$design.full.png
