# ==========================================================================
# spare_picture.tcl -- routed level with its spare cells marked
# ==========================================================================

set design $::env(DESIGN)
source flow/$design/setup.tcl
source flow/lib/platform.tcl
if {[info exists ::env(BLOCK_VIEWS)]} {
    set block_views $::env(BLOCK_VIEWS)
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $tap_lef $sram_lefs] {
    read_lef $lef
}
foreach {lef lib} $block_views {
    read_lef $lef
}
set dir build/spare/$design/final
read_def $dir/$design.def

# As the ECO's picture, without supply straps. The tool marks no cells
# outside its GUI, so the spares' outlines go to a drawing list in pixels,
# which the Makefile paints over the picture, and the spares taken by the
# rehearsal's edit list, where one is given, to a second list.
set block  [ord::get_db_block]
set die    [$block getDieArea]
set width  [expr {[ord::dbu_to_microns [$die dx]]}]
set height [expr {[ord::dbu_to_microns [$die dy]]}]
set pixel  [expr {[$die dx] / 3000.0}]
save_image -area [list 0 0 $width $height] -resolution [expr {$width / 3000.0}] \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $dir/$design.full.png

set taken [dict create]
if {[info exists ::env(TAKEN)] && [file exists $::env(TAKEN)]} {
    set in [open $::env(TAKEN)]
    gets $in
    while {[gets $in line] >= 0} {
        dict set taken [lindex $line 0] 1
    }
    close $in
}
set spares [open $dir/spares.draw w]
set used   [open $dir/taken.draw w]
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
        continue
    }
    set box [$inst getBBox]
    set out [expr {[dict exists $taken [$inst getName]] ? $used : $spares}]
    puts $out [format "rectangle %d,%d %d,%d" \
                   [expr {int([$box xMin] / $pixel)}] [expr {int(([$die yMax] - [$box yMax]) / $pixel)}] \
                   [expr {int(ceil([$box xMax] / $pixel))}] [expr {int(ceil(([$die yMax] - [$box yMin]) / $pixel))}]]
}
close $spares
close $used
