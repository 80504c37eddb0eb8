# ==========================================================================
# picture.tcl -- layout picture of a placed level
# ==========================================================================

set design $::env(DESIGN)
set stage  $::env(STAGE)
source flow/$design/setup.tcl
source flow/lib/platform.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] {
    read_lef $lef
}
foreach {lef lib} $block_views {
    read_lef $lef
}
read_def build/$design/$stage/$design.def

# About 1000 pixels across, with the supply straps hidden so that the
# cells show.
set die    [[ord::get_db_block] getDieArea]
set width  [expr {[$die dx] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
save_image -resolution [expr {$width / 1000.0}] \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    build/$design/$stage/$design.png
