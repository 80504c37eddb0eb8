# ==========================================================================
# eco_picture.tcl -- routed ECO top and the outlines of its new cells
# ==========================================================================

set design bseq_top
source flow/$design/setup.tcl
source flow/lib/platform.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $tap_lef $sram_lefs] {
    read_lef $lef
}
if {[info exists ::env(BLOCK_VIEWS)]} {
    set block_views $::env(BLOCK_VIEWS)
}
foreach {lef lib} $block_views {
    read_lef $lef
}
set eco_root [expr {[info exists ::env(ECO_ROOT)] ? $::env(ECO_ROOT) : "build/eco"}]
set dir $eco_root/$design/repair
read_def $dir/$design.def

# The picture spans the die at 3000 pixels, without supply straps, as the
# release pictures do. This tool marks no cells outside its GUI, so the
# outlines of the added cells go to a drawing list in pixels, which the
# Makefile paints over the picture.
set block  [ord::get_db_block]
set die    [$block getDieArea]
set pixel  [expr {[$die dx] / 3000.0}]
set side   [ord::dbu_to_microns [$die dx]]
save_image -area [list 0 0 $side $side] -resolution [expr {$side / 3000.0}] \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $dir/$design.full.png

set in  [open $dir/changes.txt]
set out [open $dir/added.draw w]
foreach line [split [read $in] "\n"] {
    if {[lindex $line 0] ne "added"} {
        continue
    }
    set box [[$block findInst [lindex $line 1]] getBBox]
    puts $out [format "rectangle %d,%d %d,%d" \
                   [expr {int([$box xMin] / $pixel)}] [expr {int(([$die yMax] - [$box yMax]) / $pixel)}] \
                   [expr {int(ceil([$box xMax] / $pixel))}] [expr {int(ceil(([$die yMax] - [$box yMin]) / $pixel))}]]
}
close $in
close $out
