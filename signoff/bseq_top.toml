# ============================================================================
# bseq_top.toml -- die sign-off configuration
# ============================================================================

include = "signoff/bseq_top.limits.toml"
design = "designs/bseq_top.json"

[files]
synth = "build/bseq_top/synth/bseq_top.v"
def = "build/bseq_top/final/bseq_top.def"
gds = "build/bseq_top/final/bseq_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/bseq_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bseq_top.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["sim/macros/fakeram7_64x28.v"]

[[macro]]
name = "bseq_part"
lef = "build/bseq_part/views/bseq_part.lef"
gds = "build/bseq_part/views/bseq_part.gds"
lib = { slow = "build/bseq_part/views/bseq_part_ss.lib", typical = "build/bseq_part/views/bseq_part_tt.lib", fast = "build/bseq_part/views/bseq_part_ff.lib" }

# ----------------------------------------------------------------------------
# Supply bumps
# ----------------------------------------------------------------------------
# Written by scripts/bump_sources.py --pitch 25 from the final DEF. Each rail
# has a bump every 25 um, the VSS bumps half a pitch off the VDD bumps, and every bump
# feeds its 16 um pad through three points on each M9 strap of its net below it.

[power]
sources.VDD = [
    ["M9", 19.700, 7.167],
    ["M9", 19.700, 12.500],
    ["M9", 19.700, 17.833],
    ["M9", 9.700, 7.167],
    ["M9", 9.700, 12.500],
    ["M9", 9.700, 17.833],
    ["M9", 39.700, 7.167],
    ["M9", 39.700, 12.500],
    ["M9", 39.700, 17.833],
    ["M9", 29.700, 7.167],
    ["M9", 29.700, 12.500],
    ["M9", 29.700, 17.833],
    ["M9", 69.700, 7.167],
    ["M9", 69.700, 12.500],
    ["M9", 69.700, 17.833],
    ["M9", 59.700, 7.167],
    ["M9", 59.700, 12.500],
    ["M9", 59.700, 17.833],
    ["M9", 89.700, 7.167],
    ["M9", 89.700, 12.500],
    ["M9", 89.700, 17.833],
    ["M9", 79.700, 7.167],
    ["M9", 79.700, 12.500],
    ["M9", 79.700, 17.833],
    ["M9", 119.700, 7.167],
    ["M9", 119.700, 12.500],
    ["M9", 119.700, 17.833],
    ["M9", 109.700, 7.167],
    ["M9", 109.700, 12.500],
    ["M9", 109.700, 17.833],
    ["M9", 139.700, 7.167],
    ["M9", 139.700, 12.500],
    ["M9", 139.700, 17.833],
    ["M9", 129.700, 7.167],
    ["M9", 129.700, 12.500],
    ["M9", 129.700, 17.833],
    ["M9", 169.700, 7.167],
    ["M9", 169.700, 12.500],
    ["M9", 169.700, 17.833],
    ["M9", 159.700, 7.167],
    ["M9", 159.700, 12.500],
    ["M9", 159.700, 17.833],
    ["M9", 189.700, 7.167],
    ["M9", 189.700, 12.500],
    ["M9", 189.700, 17.833],
    ["M9", 179.700, 7.167],
    ["M9", 179.700, 12.500],
    ["M9", 179.700, 17.833],
    ["M9", 219.700, 7.167],
    ["M9", 219.700, 12.500],
    ["M9", 219.700, 17.833],
    ["M9", 209.700, 7.167],
    ["M9", 209.700, 12.500],
    ["M9", 209.700, 17.833],
    ["M9", 239.700, 7.167],
    ["M9", 239.700, 12.500],
    ["M9", 239.700, 17.833],
    ["M9", 229.700, 7.167],
    ["M9", 229.700, 12.500],
    ["M9", 229.700, 17.833],
    ["M9", 269.700, 7.167],
    ["M9", 269.700, 12.500],
    ["M9", 269.700, 17.833],
    ["M9", 259.700, 7.167],
    ["M9", 259.700, 12.500],
    ["M9", 259.700, 17.833],
    ["M9", 289.700, 7.167],
    ["M9", 289.700, 12.500],
    ["M9", 289.700, 17.833],
    ["M9", 279.700, 7.167],
    ["M9", 279.700, 12.500],
    ["M9", 279.700, 17.833],
    ["M9", 19.700, 32.167],
    ["M9", 19.700, 37.500],
    ["M9", 19.700, 42.833],
    ["M9", 9.700, 32.167],
    ["M9", 9.700, 37.500],
    ["M9", 9.700, 42.833],
    ["M9", 39.700, 32.167],
    ["M9", 39.700, 37.500],
    ["M9", 39.700, 42.833],
    ["M9", 29.700, 32.167],
    ["M9", 29.700, 37.500],
    ["M9", 29.700, 42.833],
    ["M9", 69.700, 32.167],
    ["M9", 69.700, 37.500],
    ["M9", 69.700, 42.833],
    ["M9", 59.700, 32.167],
    ["M9", 59.700, 37.500],
    ["M9", 59.700, 42.833],
    ["M9", 89.700, 32.167],
    ["M9", 89.700, 37.500],
    ["M9", 89.700, 42.833],
    ["M9", 79.700, 32.167],
    ["M9", 79.700, 37.500],
    ["M9", 79.700, 42.833],
    ["M9", 119.700, 32.167],
    ["M9", 119.700, 37.500],
    ["M9", 119.700, 42.833],
    ["M9", 109.700, 32.167],
    ["M9", 109.700, 37.500],
    ["M9", 109.700, 42.833],
    ["M9", 139.700, 32.167],
    ["M9", 139.700, 37.500],
    ["M9", 139.700, 42.833],
    ["M9", 129.700, 32.167],
    ["M9", 129.700, 37.500],
    ["M9", 129.700, 42.833],
    ["M9", 169.700, 32.167],
    ["M9", 169.700, 37.500],
    ["M9", 169.700, 42.833],
    ["M9", 159.700, 32.167],
    ["M9", 159.700, 37.500],
    ["M9", 159.700, 42.833],
    ["M9", 189.700, 32.167],
    ["M9", 189.700, 37.500],
    ["M9", 189.700, 42.833],
    ["M9", 179.700, 32.167],
    ["M9", 179.700, 37.500],
    ["M9", 179.700, 42.833],
    ["M9", 219.700, 32.167],
    ["M9", 219.700, 37.500],
    ["M9", 219.700, 42.833],
    ["M9", 209.700, 32.167],
    ["M9", 209.700, 37.500],
    ["M9", 209.700, 42.833],
    ["M9", 239.700, 32.167],
    ["M9", 239.700, 37.500],
    ["M9", 239.700, 42.833],
    ["M9", 229.700, 32.167],
    ["M9", 229.700, 37.500],
    ["M9", 229.700, 42.833],
    ["M9", 269.700, 32.167],
    ["M9", 269.700, 37.500],
    ["M9", 269.700, 42.833],
    ["M9", 259.700, 32.167],
    ["M9", 259.700, 37.500],
    ["M9", 259.700, 42.833],
    ["M9", 289.700, 32.167],
    ["M9", 289.700, 37.500],
    ["M9", 289.700, 42.833],
    ["M9", 279.700, 32.167],
    ["M9", 279.700, 37.500],
    ["M9", 279.700, 42.833],
    ["M9", 19.700, 57.167],
    ["M9", 19.700, 62.500],
    ["M9", 19.700, 67.833],
    ["M9", 9.700, 57.167],
    ["M9", 9.700, 62.500],
    ["M9", 9.700, 67.833],
    ["M9", 39.700, 57.167],
    ["M9", 39.700, 62.500],
    ["M9", 39.700, 67.833],
    ["M9", 29.700, 57.167],
    ["M9", 29.700, 62.500],
    ["M9", 29.700, 67.833],
    ["M9", 69.700, 57.167],
    ["M9", 69.700, 62.500],
    ["M9", 69.700, 67.833],
    ["M9", 59.700, 57.167],
    ["M9", 59.700, 62.500],
    ["M9", 59.700, 67.833],
    ["M9", 89.700, 57.167],
    ["M9", 89.700, 62.500],
    ["M9", 89.700, 67.833],
    ["M9", 79.700, 57.167],
    ["M9", 79.700, 62.500],
    ["M9", 79.700, 67.833],
    ["M9", 119.700, 57.167],
    ["M9", 119.700, 62.500],
    ["M9", 119.700, 67.833],
    ["M9", 109.700, 57.167],
    ["M9", 109.700, 62.500],
    ["M9", 109.700, 67.833],
    ["M9", 139.700, 57.167],
    ["M9", 139.700, 62.500],
    ["M9", 139.700, 67.833],
    ["M9", 129.700, 57.167],
    ["M9", 129.700, 62.500],
    ["M9", 129.700, 67.833],
    ["M9", 169.700, 57.167],
    ["M9", 169.700, 62.500],
    ["M9", 169.700, 67.833],
    ["M9", 159.700, 57.167],
    ["M9", 159.700, 62.500],
    ["M9", 159.700, 67.833],
    ["M9", 189.700, 57.167],
    ["M9", 189.700, 62.500],
    ["M9", 189.700, 67.833],
    ["M9", 179.700, 57.167],
    ["M9", 179.700, 62.500],
    ["M9", 179.700, 67.833],
    ["M9", 219.700, 57.167],
    ["M9", 219.700, 62.500],
    ["M9", 219.700, 67.833],
    ["M9", 209.700, 57.167],
    ["M9", 209.700, 62.500],
    ["M9", 209.700, 67.833],
    ["M9", 239.700, 57.167],
    ["M9", 239.700, 62.500],
    ["M9", 239.700, 67.833],
    ["M9", 229.700, 57.167],
    ["M9", 229.700, 62.500],
    ["M9", 229.700, 67.833],
    ["M9", 269.700, 57.167],
    ["M9", 269.700, 62.500],
    ["M9", 269.700, 67.833],
    ["M9", 259.700, 57.167],
    ["M9", 259.700, 62.500],
    ["M9", 259.700, 67.833],
    ["M9", 289.700, 57.167],
    ["M9", 289.700, 62.500],
    ["M9", 289.700, 67.833],
    ["M9", 279.700, 57.167],
    ["M9", 279.700, 62.500],
    ["M9", 279.700, 67.833],
    ["M9", 19.700, 82.167],
    ["M9", 19.700, 87.500],
    ["M9", 19.700, 92.833],
    ["M9", 9.700, 82.167],
    ["M9", 9.700, 87.500],
    ["M9", 9.700, 92.833],
    ["M9", 39.700, 82.167],
    ["M9", 39.700, 87.500],
    ["M9", 39.700, 92.833],
    ["M9", 29.700, 82.167],
    ["M9", 29.700, 87.500],
    ["M9", 29.700, 92.833],
    ["M9", 69.700, 82.167],
    ["M9", 69.700, 87.500],
    ["M9", 69.700, 92.833],
    ["M9", 59.700, 82.167],
    ["M9", 59.700, 87.500],
    ["M9", 59.700, 92.833],
    ["M9", 89.700, 82.167],
    ["M9", 89.700, 87.500],
    ["M9", 89.700, 92.833],
    ["M9", 79.700, 82.167],
    ["M9", 79.700, 87.500],
    ["M9", 79.700, 92.833],
    ["M9", 119.700, 82.167],
    ["M9", 119.700, 87.500],
    ["M9", 119.700, 92.833],
    ["M9", 109.700, 82.167],
    ["M9", 109.700, 87.500],
    ["M9", 109.700, 92.833],
    ["M9", 139.700, 82.167],
    ["M9", 139.700, 87.500],
    ["M9", 139.700, 92.833],
    ["M9", 129.700, 82.167],
    ["M9", 129.700, 87.500],
    ["M9", 129.700, 92.833],
    ["M9", 169.700, 82.167],
    ["M9", 169.700, 87.500],
    ["M9", 169.700, 92.833],
    ["M9", 159.700, 82.167],
    ["M9", 159.700, 87.500],
    ["M9", 159.700, 92.833],
    ["M9", 189.700, 82.167],
    ["M9", 189.700, 87.500],
    ["M9", 189.700, 92.833],
    ["M9", 179.700, 82.167],
    ["M9", 179.700, 87.500],
    ["M9", 179.700, 92.833],
    ["M9", 219.700, 82.167],
    ["M9", 219.700, 87.500],
    ["M9", 219.700, 92.833],
    ["M9", 209.700, 82.167],
    ["M9", 209.700, 87.500],
    ["M9", 209.700, 92.833],
    ["M9", 239.700, 82.167],
    ["M9", 239.700, 87.500],
    ["M9", 239.700, 92.833],
    ["M9", 229.700, 82.167],
    ["M9", 229.700, 87.500],
    ["M9", 229.700, 92.833],
    ["M9", 269.700, 82.167],
    ["M9", 269.700, 87.500],
    ["M9", 269.700, 92.833],
    ["M9", 259.700, 82.167],
    ["M9", 259.700, 87.500],
    ["M9", 259.700, 92.833],
    ["M9", 289.700, 82.167],
    ["M9", 289.700, 87.500],
    ["M9", 289.700, 92.833],
    ["M9", 279.700, 82.167],
    ["M9", 279.700, 87.500],
    ["M9", 279.700, 92.833],
    ["M9", 19.700, 107.167],
    ["M9", 19.700, 112.500],
    ["M9", 19.700, 117.833],
    ["M9", 9.700, 107.167],
    ["M9", 9.700, 112.500],
    ["M9", 9.700, 117.833],
    ["M9", 39.700, 107.167],
    ["M9", 39.700, 112.500],
    ["M9", 39.700, 117.833],
    ["M9", 29.700, 107.167],
    ["M9", 29.700, 112.500],
    ["M9", 29.700, 117.833],
    ["M9", 69.700, 107.167],
    ["M9", 69.700, 112.500],
    ["M9", 69.700, 117.833],
    ["M9", 59.700, 107.167],
    ["M9", 59.700, 112.500],
    ["M9", 59.700, 117.833],
    ["M9", 89.700, 107.167],
    ["M9", 89.700, 112.500],
    ["M9", 89.700, 117.833],
    ["M9", 79.700, 107.167],
    ["M9", 79.700, 112.500],
    ["M9", 79.700, 117.833],
    ["M9", 119.700, 107.167],
    ["M9", 119.700, 112.500],
    ["M9", 119.700, 117.833],
    ["M9", 109.700, 107.167],
    ["M9", 109.700, 112.500],
    ["M9", 109.700, 117.833],
    ["M9", 139.700, 107.167],
    ["M9", 139.700, 112.500],
    ["M9", 139.700, 117.833],
    ["M9", 129.700, 107.167],
    ["M9", 129.700, 112.500],
    ["M9", 129.700, 117.833],
    ["M9", 169.700, 107.167],
    ["M9", 169.700, 112.500],
    ["M9", 169.700, 117.833],
    ["M9", 159.700, 107.167],
    ["M9", 159.700, 112.500],
    ["M9", 159.700, 117.833],
    ["M9", 189.700, 107.167],
    ["M9", 189.700, 112.500],
    ["M9", 189.700, 117.833],
    ["M9", 179.700, 107.167],
    ["M9", 179.700, 112.500],
    ["M9", 179.700, 117.833],
    ["M9", 219.700, 107.167],
    ["M9", 219.700, 112.500],
    ["M9", 219.700, 117.833],
    ["M9", 209.700, 107.167],
    ["M9", 209.700, 112.500],
    ["M9", 209.700, 117.833],
    ["M9", 239.700, 107.167],
    ["M9", 239.700, 112.500],
    ["M9", 239.700, 117.833],
    ["M9", 229.700, 107.167],
    ["M9", 229.700, 112.500],
    ["M9", 229.700, 117.833],
    ["M9", 269.700, 107.167],
    ["M9", 269.700, 112.500],
    ["M9", 269.700, 117.833],
    ["M9", 259.700, 107.167],
    ["M9", 259.700, 112.500],
    ["M9", 259.700, 117.833],
    ["M9", 289.700, 107.167],
    ["M9", 289.700, 112.500],
    ["M9", 289.700, 117.833],
    ["M9", 279.700, 107.167],
    ["M9", 279.700, 112.500],
    ["M9", 279.700, 117.833],
    ["M9", 19.700, 132.167],
    ["M9", 19.700, 137.500],
    ["M9", 19.700, 142.833],
    ["M9", 9.700, 132.167],
    ["M9", 9.700, 137.500],
    ["M9", 9.700, 142.833],
    ["M9", 39.700, 132.167],
    ["M9", 39.700, 137.500],
    ["M9", 39.700, 142.833],
    ["M9", 29.700, 132.167],
    ["M9", 29.700, 137.500],
    ["M9", 29.700, 142.833],
    ["M9", 69.700, 132.167],
    ["M9", 69.700, 137.500],
    ["M9", 69.700, 142.833],
    ["M9", 59.700, 132.167],
    ["M9", 59.700, 137.500],
    ["M9", 59.700, 142.833],
    ["M9", 89.700, 132.167],
    ["M9", 89.700, 137.500],
    ["M9", 89.700, 142.833],
    ["M9", 79.700, 132.167],
    ["M9", 79.700, 137.500],
    ["M9", 79.700, 142.833],
    ["M9", 119.700, 132.167],
    ["M9", 119.700, 137.500],
    ["M9", 119.700, 142.833],
    ["M9", 109.700, 132.167],
    ["M9", 109.700, 137.500],
    ["M9", 109.700, 142.833],
    ["M9", 139.700, 132.167],
    ["M9", 139.700, 137.500],
    ["M9", 139.700, 142.833],
    ["M9", 129.700, 132.167],
    ["M9", 129.700, 137.500],
    ["M9", 129.700, 142.833],
    ["M9", 169.700, 132.167],
    ["M9", 169.700, 137.500],
    ["M9", 169.700, 142.833],
    ["M9", 159.700, 132.167],
    ["M9", 159.700, 137.500],
    ["M9", 159.700, 142.833],
    ["M9", 189.700, 132.167],
    ["M9", 189.700, 137.500],
    ["M9", 189.700, 142.833],
    ["M9", 179.700, 132.167],
    ["M9", 179.700, 137.500],
    ["M9", 179.700, 142.833],
    ["M9", 219.700, 132.167],
    ["M9", 219.700, 137.500],
    ["M9", 219.700, 142.833],
    ["M9", 209.700, 132.167],
    ["M9", 209.700, 137.500],
    ["M9", 209.700, 142.833],
    ["M9", 239.700, 132.167],
    ["M9", 239.700, 137.500],
    ["M9", 239.700, 142.833],
    ["M9", 229.700, 132.167],
    ["M9", 229.700, 137.500],
    ["M9", 229.700, 142.833],
    ["M9", 269.700, 132.167],
    ["M9", 269.700, 137.500],
    ["M9", 269.700, 142.833],
    ["M9", 259.700, 132.167],
    ["M9", 259.700, 137.500],
    ["M9", 259.700, 142.833],
    ["M9", 289.700, 132.167],
    ["M9", 289.700, 137.500],
    ["M9", 289.700, 142.833],
    ["M9", 279.700, 132.167],
    ["M9", 279.700, 137.500],
    ["M9", 279.700, 142.833],
    ["M9", 19.700, 157.167],
    ["M9", 19.700, 162.500],
    ["M9", 19.700, 167.833],
    ["M9", 9.700, 157.167],
    ["M9", 9.700, 162.500],
    ["M9", 9.700, 167.833],
    ["M9", 39.700, 157.167],
    ["M9", 39.700, 162.500],
    ["M9", 39.700, 167.833],
    ["M9", 29.700, 157.167],
    ["M9", 29.700, 162.500],
    ["M9", 29.700, 167.833],
    ["M9", 69.700, 157.167],
    ["M9", 69.700, 162.500],
    ["M9", 69.700, 167.833],
    ["M9", 59.700, 157.167],
    ["M9", 59.700, 162.500],
    ["M9", 59.700, 167.833],
    ["M9", 89.700, 157.167],
    ["M9", 89.700, 162.500],
    ["M9", 89.700, 167.833],
    ["M9", 79.700, 157.167],
    ["M9", 79.700, 162.500],
    ["M9", 79.700, 167.833],
    ["M9", 119.700, 157.167],
    ["M9", 119.700, 162.500],
    ["M9", 119.700, 167.833],
    ["M9", 109.700, 157.167],
    ["M9", 109.700, 162.500],
    ["M9", 109.700, 167.833],
    ["M9", 139.700, 157.167],
    ["M9", 139.700, 162.500],
    ["M9", 139.700, 167.833],
    ["M9", 129.700, 157.167],
    ["M9", 129.700, 162.500],
    ["M9", 129.700, 167.833],
    ["M9", 169.700, 157.167],
    ["M9", 169.700, 162.500],
    ["M9", 169.700, 167.833],
    ["M9", 159.700, 157.167],
    ["M9", 159.700, 162.500],
    ["M9", 159.700, 167.833],
    ["M9", 189.700, 157.167],
    ["M9", 189.700, 162.500],
    ["M9", 189.700, 167.833],
    ["M9", 179.700, 157.167],
    ["M9", 179.700, 162.500],
    ["M9", 179.700, 167.833],
    ["M9", 219.700, 157.167],
    ["M9", 219.700, 162.500],
    ["M9", 219.700, 167.833],
    ["M9", 209.700, 157.167],
    ["M9", 209.700, 162.500],
    ["M9", 209.700, 167.833],
    ["M9", 239.700, 157.167],
    ["M9", 239.700, 162.500],
    ["M9", 239.700, 167.833],
    ["M9", 229.700, 157.167],
    ["M9", 229.700, 162.500],
    ["M9", 229.700, 167.833],
    ["M9", 269.700, 157.167],
    ["M9", 269.700, 162.500],
    ["M9", 269.700, 167.833],
    ["M9", 259.700, 157.167],
    ["M9", 259.700, 162.500],
    ["M9", 259.700, 167.833],
    ["M9", 289.700, 157.167],
    ["M9", 289.700, 162.500],
    ["M9", 289.700, 167.833],
    ["M9", 279.700, 157.167],
    ["M9", 279.700, 162.500],
    ["M9", 279.700, 167.833],
    ["M9", 19.700, 182.167],
    ["M9", 19.700, 187.500],
    ["M9", 19.700, 192.833],
    ["M9", 9.700, 182.167],
    ["M9", 9.700, 187.500],
    ["M9", 9.700, 192.833],
    ["M9", 39.700, 182.167],
    ["M9", 39.700, 187.500],
    ["M9", 39.700, 192.833],
    ["M9", 29.700, 182.167],
    ["M9", 29.700, 187.500],
    ["M9", 29.700, 192.833],
    ["M9", 69.700, 182.167],
    ["M9", 69.700, 187.500],
    ["M9", 69.700, 192.833],
    ["M9", 59.700, 182.167],
    ["M9", 59.700, 187.500],
    ["M9", 59.700, 192.833],
    ["M9", 89.700, 182.167],
    ["M9", 89.700, 187.500],
    ["M9", 89.700, 192.833],
    ["M9", 79.700, 182.167],
    ["M9", 79.700, 187.500],
    ["M9", 79.700, 192.833],
    ["M9", 119.700, 182.167],
    ["M9", 119.700, 187.500],
    ["M9", 119.700, 192.833],
    ["M9", 109.700, 182.167],
    ["M9", 109.700, 187.500],
    ["M9", 109.700, 192.833],
    ["M9", 139.700, 182.167],
    ["M9", 139.700, 187.500],
    ["M9", 139.700, 192.833],
    ["M9", 129.700, 182.167],
    ["M9", 129.700, 187.500],
    ["M9", 129.700, 192.833],
    ["M9", 169.700, 182.167],
    ["M9", 169.700, 187.500],
    ["M9", 169.700, 192.833],
    ["M9", 159.700, 182.167],
    ["M9", 159.700, 187.500],
    ["M9", 159.700, 192.833],
    ["M9", 189.700, 182.167],
    ["M9", 189.700, 187.500],
    ["M9", 189.700, 192.833],
    ["M9", 179.700, 182.167],
    ["M9", 179.700, 187.500],
    ["M9", 179.700, 192.833],
    ["M9", 219.700, 182.167],
    ["M9", 219.700, 187.500],
    ["M9", 219.700, 192.833],
    ["M9", 209.700, 182.167],
    ["M9", 209.700, 187.500],
    ["M9", 209.700, 192.833],
    ["M9", 239.700, 182.167],
    ["M9", 239.700, 187.500],
    ["M9", 239.700, 192.833],
    ["M9", 229.700, 182.167],
    ["M9", 229.700, 187.500],
    ["M9", 229.700, 192.833],
    ["M9", 269.700, 182.167],
    ["M9", 269.700, 187.500],
    ["M9", 269.700, 192.833],
    ["M9", 259.700, 182.167],
    ["M9", 259.700, 187.500],
    ["M9", 259.700, 192.833],
    ["M9", 289.700, 182.167],
    ["M9", 289.700, 187.500],
    ["M9", 289.700, 192.833],
    ["M9", 279.700, 182.167],
    ["M9", 279.700, 187.500],
    ["M9", 279.700, 192.833],
    ["M9", 19.700, 207.167],
    ["M9", 19.700, 212.500],
    ["M9", 19.700, 217.833],
    ["M9", 9.700, 207.167],
    ["M9", 9.700, 212.500],
    ["M9", 9.700, 217.833],
    ["M9", 39.700, 207.167],
    ["M9", 39.700, 212.500],
    ["M9", 39.700, 217.833],
    ["M9", 29.700, 207.167],
    ["M9", 29.700, 212.500],
    ["M9", 29.700, 217.833],
    ["M9", 69.700, 207.167],
    ["M9", 69.700, 212.500],
    ["M9", 69.700, 217.833],
    ["M9", 59.700, 207.167],
    ["M9", 59.700, 212.500],
    ["M9", 59.700, 217.833],
    ["M9", 89.700, 207.167],
    ["M9", 89.700, 212.500],
    ["M9", 89.700, 217.833],
    ["M9", 79.700, 207.167],
    ["M9", 79.700, 212.500],
    ["M9", 79.700, 217.833],
    ["M9", 119.700, 207.167],
    ["M9", 119.700, 212.500],
    ["M9", 119.700, 217.833],
    ["M9", 109.700, 207.167],
    ["M9", 109.700, 212.500],
    ["M9", 109.700, 217.833],
    ["M9", 139.700, 207.167],
    ["M9", 139.700, 212.500],
    ["M9", 139.700, 217.833],
    ["M9", 129.700, 207.167],
    ["M9", 129.700, 212.500],
    ["M9", 129.700, 217.833],
    ["M9", 169.700, 207.167],
    ["M9", 169.700, 212.500],
    ["M9", 169.700, 217.833],
    ["M9", 159.700, 207.167],
    ["M9", 159.700, 212.500],
    ["M9", 159.700, 217.833],
    ["M9", 189.700, 207.167],
    ["M9", 189.700, 212.500],
    ["M9", 189.700, 217.833],
    ["M9", 179.700, 207.167],
    ["M9", 179.700, 212.500],
    ["M9", 179.700, 217.833],
    ["M9", 219.700, 207.167],
    ["M9", 219.700, 212.500],
    ["M9", 219.700, 217.833],
    ["M9", 209.700, 207.167],
    ["M9", 209.700, 212.500],
    ["M9", 209.700, 217.833],
    ["M9", 239.700, 207.167],
    ["M9", 239.700, 212.500],
    ["M9", 239.700, 217.833],
    ["M9", 229.700, 207.167],
    ["M9", 229.700, 212.500],
    ["M9", 229.700, 217.833],
    ["M9", 269.700, 207.167],
    ["M9", 269.700, 212.500],
    ["M9", 269.700, 217.833],
    ["M9", 259.700, 207.167],
    ["M9", 259.700, 212.500],
    ["M9", 259.700, 217.833],
    ["M9", 289.700, 207.167],
    ["M9", 289.700, 212.500],
    ["M9", 289.700, 217.833],
    ["M9", 279.700, 207.167],
    ["M9", 279.700, 212.500],
    ["M9", 279.700, 217.833],
    ["M9", 19.700, 232.167],
    ["M9", 19.700, 237.500],
    ["M9", 19.700, 242.833],
    ["M9", 9.700, 232.167],
    ["M9", 9.700, 237.500],
    ["M9", 9.700, 242.833],
    ["M9", 39.700, 232.167],
    ["M9", 39.700, 237.500],
    ["M9", 39.700, 242.833],
    ["M9", 29.700, 232.167],
    ["M9", 29.700, 237.500],
    ["M9", 29.700, 242.833],
    ["M9", 69.700, 232.167],
    ["M9", 69.700, 237.500],
    ["M9", 69.700, 242.833],
    ["M9", 59.700, 232.167],
    ["M9", 59.700, 237.500],
    ["M9", 59.700, 242.833],
    ["M9", 89.700, 232.167],
    ["M9", 89.700, 237.500],
    ["M9", 89.700, 242.833],
    ["M9", 79.700, 232.167],
    ["M9", 79.700, 237.500],
    ["M9", 79.700, 242.833],
    ["M9", 119.700, 232.167],
    ["M9", 119.700, 237.500],
    ["M9", 119.700, 242.833],
    ["M9", 109.700, 232.167],
    ["M9", 109.700, 237.500],
    ["M9", 109.700, 242.833],
    ["M9", 139.700, 232.167],
    ["M9", 139.700, 237.500],
    ["M9", 139.700, 242.833],
    ["M9", 129.700, 232.167],
    ["M9", 129.700, 237.500],
    ["M9", 129.700, 242.833],
    ["M9", 169.700, 232.167],
    ["M9", 169.700, 237.500],
    ["M9", 169.700, 242.833],
    ["M9", 159.700, 232.167],
    ["M9", 159.700, 237.500],
    ["M9", 159.700, 242.833],
    ["M9", 189.700, 232.167],
    ["M9", 189.700, 237.500],
    ["M9", 189.700, 242.833],
    ["M9", 179.700, 232.167],
    ["M9", 179.700, 237.500],
    ["M9", 179.700, 242.833],
    ["M9", 219.700, 232.167],
    ["M9", 219.700, 237.500],
    ["M9", 219.700, 242.833],
    ["M9", 209.700, 232.167],
    ["M9", 209.700, 237.500],
    ["M9", 209.700, 242.833],
    ["M9", 239.700, 232.167],
    ["M9", 239.700, 237.500],
    ["M9", 239.700, 242.833],
    ["M9", 229.700, 232.167],
    ["M9", 229.700, 237.500],
    ["M9", 229.700, 242.833],
    ["M9", 269.700, 232.167],
    ["M9", 269.700, 237.500],
    ["M9", 269.700, 242.833],
    ["M9", 259.700, 232.167],
    ["M9", 259.700, 237.500],
    ["M9", 259.700, 242.833],
    ["M9", 289.700, 232.167],
    ["M9", 289.700, 237.500],
    ["M9", 289.700, 242.833],
    ["M9", 279.700, 232.167],
    ["M9", 279.700, 237.500],
    ["M9", 279.700, 242.833],
    ["M9", 19.700, 257.167],
    ["M9", 19.700, 262.500],
    ["M9", 19.700, 267.833],
    ["M9", 9.700, 257.167],
    ["M9", 9.700, 262.500],
    ["M9", 9.700, 267.833],
    ["M9", 39.700, 257.167],
    ["M9", 39.700, 262.500],
    ["M9", 39.700, 267.833],
    ["M9", 29.700, 257.167],
    ["M9", 29.700, 262.500],
    ["M9", 29.700, 267.833],
    ["M9", 69.700, 257.167],
    ["M9", 69.700, 262.500],
    ["M9", 69.700, 267.833],
    ["M9", 59.700, 257.167],
    ["M9", 59.700, 262.500],
    ["M9", 59.700, 267.833],
    ["M9", 89.700, 257.167],
    ["M9", 89.700, 262.500],
    ["M9", 89.700, 267.833],
    ["M9", 79.700, 257.167],
    ["M9", 79.700, 262.500],
    ["M9", 79.700, 267.833],
    ["M9", 119.700, 257.167],
    ["M9", 119.700, 262.500],
    ["M9", 119.700, 267.833],
    ["M9", 109.700, 257.167],
    ["M9", 109.700, 262.500],
    ["M9", 109.700, 267.833],
    ["M9", 139.700, 257.167],
    ["M9", 139.700, 262.500],
    ["M9", 139.700, 267.833],
    ["M9", 129.700, 257.167],
    ["M9", 129.700, 262.500],
    ["M9", 129.700, 267.833],
    ["M9", 169.700, 257.167],
    ["M9", 169.700, 262.500],
    ["M9", 169.700, 267.833],
    ["M9", 159.700, 257.167],
    ["M9", 159.700, 262.500],
    ["M9", 159.700, 267.833],
    ["M9", 189.700, 257.167],
    ["M9", 189.700, 262.500],
    ["M9", 189.700, 267.833],
    ["M9", 179.700, 257.167],
    ["M9", 179.700, 262.500],
    ["M9", 179.700, 267.833],
    ["M9", 219.700, 257.167],
    ["M9", 219.700, 262.500],
    ["M9", 219.700, 267.833],
    ["M9", 209.700, 257.167],
    ["M9", 209.700, 262.500],
    ["M9", 209.700, 267.833],
    ["M9", 239.700, 257.167],
    ["M9", 239.700, 262.500],
    ["M9", 239.700, 267.833],
    ["M9", 229.700, 257.167],
    ["M9", 229.700, 262.500],
    ["M9", 229.700, 267.833],
    ["M9", 269.700, 257.167],
    ["M9", 269.700, 262.500],
    ["M9", 269.700, 267.833],
    ["M9", 259.700, 257.167],
    ["M9", 259.700, 262.500],
    ["M9", 259.700, 267.833],
    ["M9", 289.700, 257.167],
    ["M9", 289.700, 262.500],
    ["M9", 289.700, 267.833],
    ["M9", 279.700, 257.167],
    ["M9", 279.700, 262.500],
    ["M9", 279.700, 267.833],
    ["M9", 19.700, 282.167],
    ["M9", 19.700, 287.500],
    ["M9", 19.700, 292.833],
    ["M9", 9.700, 282.167],
    ["M9", 9.700, 287.500],
    ["M9", 9.700, 292.833],
    ["M9", 39.700, 282.167],
    ["M9", 39.700, 287.500],
    ["M9", 39.700, 292.833],
    ["M9", 29.700, 282.167],
    ["M9", 29.700, 287.500],
    ["M9", 29.700, 292.833],
    ["M9", 69.700, 282.167],
    ["M9", 69.700, 287.500],
    ["M9", 69.700, 292.833],
    ["M9", 59.700, 282.167],
    ["M9", 59.700, 287.500],
    ["M9", 59.700, 292.833],
    ["M9", 89.700, 282.167],
    ["M9", 89.700, 287.500],
    ["M9", 89.700, 292.833],
    ["M9", 79.700, 282.167],
    ["M9", 79.700, 287.500],
    ["M9", 79.700, 292.833],
    ["M9", 119.700, 282.167],
    ["M9", 119.700, 287.500],
    ["M9", 119.700, 292.833],
    ["M9", 109.700, 282.167],
    ["M9", 109.700, 287.500],
    ["M9", 109.700, 292.833],
    ["M9", 139.700, 282.167],
    ["M9", 139.700, 287.500],
    ["M9", 139.700, 292.833],
    ["M9", 129.700, 282.167],
    ["M9", 129.700, 287.500],
    ["M9", 129.700, 292.833],
    ["M9", 169.700, 282.167],
    ["M9", 169.700, 287.500],
    ["M9", 169.700, 292.833],
    ["M9", 159.700, 282.167],
    ["M9", 159.700, 287.500],
    ["M9", 159.700, 292.833],
    ["M9", 189.700, 282.167],
    ["M9", 189.700, 287.500],
    ["M9", 189.700, 292.833],
    ["M9", 179.700, 282.167],
    ["M9", 179.700, 287.500],
    ["M9", 179.700, 292.833],
    ["M9", 219.700, 282.167],
    ["M9", 219.700, 287.500],
    ["M9", 219.700, 292.833],
    ["M9", 209.700, 282.167],
    ["M9", 209.700, 287.500],
    ["M9", 209.700, 292.833],
    ["M9", 239.700, 282.167],
    ["M9", 239.700, 287.500],
    ["M9", 239.700, 292.833],
    ["M9", 229.700, 282.167],
    ["M9", 229.700, 287.500],
    ["M9", 229.700, 292.833],
    ["M9", 269.700, 282.167],
    ["M9", 269.700, 287.500],
    ["M9", 269.700, 292.833],
    ["M9", 259.700, 282.167],
    ["M9", 259.700, 287.500],
    ["M9", 259.700, 292.833],
    ["M9", 289.700, 282.167],
    ["M9", 289.700, 287.500],
    ["M9", 289.700, 292.833],
    ["M9", 279.700, 282.167],
    ["M9", 279.700, 287.500],
    ["M9", 279.700, 292.833],
]
sources.VSS = [
    ["M9", 24.700, 19.667],
    ["M9", 24.700, 25.000],
    ["M9", 24.700, 30.333],
    ["M9", 54.700, 19.667],
    ["M9", 54.700, 25.000],
    ["M9", 54.700, 30.333],
    ["M9", 44.700, 19.667],
    ["M9", 44.700, 25.000],
    ["M9", 44.700, 30.333],
    ["M9", 74.700, 19.667],
    ["M9", 74.700, 25.000],
    ["M9", 74.700, 30.333],
    ["M9", 104.700, 19.667],
    ["M9", 104.700, 25.000],
    ["M9", 104.700, 30.333],
    ["M9", 94.700, 19.667],
    ["M9", 94.700, 25.000],
    ["M9", 94.700, 30.333],
    ["M9", 124.700, 19.667],
    ["M9", 124.700, 25.000],
    ["M9", 124.700, 30.333],
    ["M9", 154.700, 19.667],
    ["M9", 154.700, 25.000],
    ["M9", 154.700, 30.333],
    ["M9", 144.700, 19.667],
    ["M9", 144.700, 25.000],
    ["M9", 144.700, 30.333],
    ["M9", 174.700, 19.667],
    ["M9", 174.700, 25.000],
    ["M9", 174.700, 30.333],
    ["M9", 204.700, 19.667],
    ["M9", 204.700, 25.000],
    ["M9", 204.700, 30.333],
    ["M9", 194.700, 19.667],
    ["M9", 194.700, 25.000],
    ["M9", 194.700, 30.333],
    ["M9", 224.700, 19.667],
    ["M9", 224.700, 25.000],
    ["M9", 224.700, 30.333],
    ["M9", 254.700, 19.667],
    ["M9", 254.700, 25.000],
    ["M9", 254.700, 30.333],
    ["M9", 244.700, 19.667],
    ["M9", 244.700, 25.000],
    ["M9", 244.700, 30.333],
    ["M9", 274.700, 19.667],
    ["M9", 274.700, 25.000],
    ["M9", 274.700, 30.333],
    ["M9", 24.700, 44.667],
    ["M9", 24.700, 50.000],
    ["M9", 24.700, 55.333],
    ["M9", 54.700, 44.667],
    ["M9", 54.700, 50.000],
    ["M9", 54.700, 55.333],
    ["M9", 44.700, 44.667],
    ["M9", 44.700, 50.000],
    ["M9", 44.700, 55.333],
    ["M9", 74.700, 44.667],
    ["M9", 74.700, 50.000],
    ["M9", 74.700, 55.333],
    ["M9", 104.700, 44.667],
    ["M9", 104.700, 50.000],
    ["M9", 104.700, 55.333],
    ["M9", 94.700, 44.667],
    ["M9", 94.700, 50.000],
    ["M9", 94.700, 55.333],
    ["M9", 124.700, 44.667],
    ["M9", 124.700, 50.000],
    ["M9", 124.700, 55.333],
    ["M9", 154.700, 44.667],
    ["M9", 154.700, 50.000],
    ["M9", 154.700, 55.333],
    ["M9", 144.700, 44.667],
    ["M9", 144.700, 50.000],
    ["M9", 144.700, 55.333],
    ["M9", 174.700, 44.667],
    ["M9", 174.700, 50.000],
    ["M9", 174.700, 55.333],
    ["M9", 204.700, 44.667],
    ["M9", 204.700, 50.000],
    ["M9", 204.700, 55.333],
    ["M9", 194.700, 44.667],
    ["M9", 194.700, 50.000],
    ["M9", 194.700, 55.333],
    ["M9", 224.700, 44.667],
    ["M9", 224.700, 50.000],
    ["M9", 224.700, 55.333],
    ["M9", 254.700, 44.667],
    ["M9", 254.700, 50.000],
    ["M9", 254.700, 55.333],
    ["M9", 244.700, 44.667],
    ["M9", 244.700, 50.000],
    ["M9", 244.700, 55.333],
    ["M9", 274.700, 44.667],
    ["M9", 274.700, 50.000],
    ["M9", 274.700, 55.333],
    ["M9", 24.700, 69.667],
    ["M9", 24.700, 75.000],
    ["M9", 24.700, 80.333],
    ["M9", 54.700, 69.667],
    ["M9", 54.700, 75.000],
    ["M9", 54.700, 80.333],
    ["M9", 44.700, 69.667],
    ["M9", 44.700, 75.000],
    ["M9", 44.700, 80.333],
    ["M9", 74.700, 69.667],
    ["M9", 74.700, 75.000],
    ["M9", 74.700, 80.333],
    ["M9", 104.700, 69.667],
    ["M9", 104.700, 75.000],
    ["M9", 104.700, 80.333],
    ["M9", 94.700, 69.667],
    ["M9", 94.700, 75.000],
    ["M9", 94.700, 80.333],
    ["M9", 124.700, 69.667],
    ["M9", 124.700, 75.000],
    ["M9", 124.700, 80.333],
    ["M9", 154.700, 69.667],
    ["M9", 154.700, 75.000],
    ["M9", 154.700, 80.333],
    ["M9", 144.700, 69.667],
    ["M9", 144.700, 75.000],
    ["M9", 144.700, 80.333],
    ["M9", 174.700, 69.667],
    ["M9", 174.700, 75.000],
    ["M9", 174.700, 80.333],
    ["M9", 204.700, 69.667],
    ["M9", 204.700, 75.000],
    ["M9", 204.700, 80.333],
    ["M9", 194.700, 69.667],
    ["M9", 194.700, 75.000],
    ["M9", 194.700, 80.333],
    ["M9", 224.700, 69.667],
    ["M9", 224.700, 75.000],
    ["M9", 224.700, 80.333],
    ["M9", 254.700, 69.667],
    ["M9", 254.700, 75.000],
    ["M9", 254.700, 80.333],
    ["M9", 244.700, 69.667],
    ["M9", 244.700, 75.000],
    ["M9", 244.700, 80.333],
    ["M9", 274.700, 69.667],
    ["M9", 274.700, 75.000],
    ["M9", 274.700, 80.333],
    ["M9", 24.700, 94.667],
    ["M9", 24.700, 100.000],
    ["M9", 24.700, 105.333],
    ["M9", 54.700, 94.667],
    ["M9", 54.700, 100.000],
    ["M9", 54.700, 105.333],
    ["M9", 44.700, 94.667],
    ["M9", 44.700, 100.000],
    ["M9", 44.700, 105.333],
    ["M9", 74.700, 94.667],
    ["M9", 74.700, 100.000],
    ["M9", 74.700, 105.333],
    ["M9", 104.700, 94.667],
    ["M9", 104.700, 100.000],
    ["M9", 104.700, 105.333],
    ["M9", 94.700, 94.667],
    ["M9", 94.700, 100.000],
    ["M9", 94.700, 105.333],
    ["M9", 124.700, 94.667],
    ["M9", 124.700, 100.000],
    ["M9", 124.700, 105.333],
    ["M9", 154.700, 94.667],
    ["M9", 154.700, 100.000],
    ["M9", 154.700, 105.333],
    ["M9", 144.700, 94.667],
    ["M9", 144.700, 100.000],
    ["M9", 144.700, 105.333],
    ["M9", 174.700, 94.667],
    ["M9", 174.700, 100.000],
    ["M9", 174.700, 105.333],
    ["M9", 204.700, 94.667],
    ["M9", 204.700, 100.000],
    ["M9", 204.700, 105.333],
    ["M9", 194.700, 94.667],
    ["M9", 194.700, 100.000],
    ["M9", 194.700, 105.333],
    ["M9", 224.700, 94.667],
    ["M9", 224.700, 100.000],
    ["M9", 224.700, 105.333],
    ["M9", 254.700, 94.667],
    ["M9", 254.700, 100.000],
    ["M9", 254.700, 105.333],
    ["M9", 244.700, 94.667],
    ["M9", 244.700, 100.000],
    ["M9", 244.700, 105.333],
    ["M9", 274.700, 94.667],
    ["M9", 274.700, 100.000],
    ["M9", 274.700, 105.333],
    ["M9", 24.700, 119.667],
    ["M9", 24.700, 125.000],
    ["M9", 24.700, 130.333],
    ["M9", 54.700, 119.667],
    ["M9", 54.700, 125.000],
    ["M9", 54.700, 130.333],
    ["M9", 44.700, 119.667],
    ["M9", 44.700, 125.000],
    ["M9", 44.700, 130.333],
    ["M9", 74.700, 119.667],
    ["M9", 74.700, 125.000],
    ["M9", 74.700, 130.333],
    ["M9", 104.700, 119.667],
    ["M9", 104.700, 125.000],
    ["M9", 104.700, 130.333],
    ["M9", 94.700, 119.667],
    ["M9", 94.700, 125.000],
    ["M9", 94.700, 130.333],
    ["M9", 124.700, 119.667],
    ["M9", 124.700, 125.000],
    ["M9", 124.700, 130.333],
    ["M9", 154.700, 119.667],
    ["M9", 154.700, 125.000],
    ["M9", 154.700, 130.333],
    ["M9", 144.700, 119.667],
    ["M9", 144.700, 125.000],
    ["M9", 144.700, 130.333],
    ["M9", 174.700, 119.667],
    ["M9", 174.700, 125.000],
    ["M9", 174.700, 130.333],
    ["M9", 204.700, 119.667],
    ["M9", 204.700, 125.000],
    ["M9", 204.700, 130.333],
    ["M9", 194.700, 119.667],
    ["M9", 194.700, 125.000],
    ["M9", 194.700, 130.333],
    ["M9", 224.700, 119.667],
    ["M9", 224.700, 125.000],
    ["M9", 224.700, 130.333],
    ["M9", 254.700, 119.667],
    ["M9", 254.700, 125.000],
    ["M9", 254.700, 130.333],
    ["M9", 244.700, 119.667],
    ["M9", 244.700, 125.000],
    ["M9", 244.700, 130.333],
    ["M9", 274.700, 119.667],
    ["M9", 274.700, 125.000],
    ["M9", 274.700, 130.333],
    ["M9", 24.700, 144.667],
    ["M9", 24.700, 150.000],
    ["M9", 24.700, 155.333],
    ["M9", 54.700, 144.667],
    ["M9", 54.700, 150.000],
    ["M9", 54.700, 155.333],
    ["M9", 44.700, 144.667],
    ["M9", 44.700, 150.000],
    ["M9", 44.700, 155.333],
    ["M9", 74.700, 144.667],
    ["M9", 74.700, 150.000],
    ["M9", 74.700, 155.333],
    ["M9", 104.700, 144.667],
    ["M9", 104.700, 150.000],
    ["M9", 104.700, 155.333],
    ["M9", 94.700, 144.667],
    ["M9", 94.700, 150.000],
    ["M9", 94.700, 155.333],
    ["M9", 124.700, 144.667],
    ["M9", 124.700, 150.000],
    ["M9", 124.700, 155.333],
    ["M9", 154.700, 144.667],
    ["M9", 154.700, 150.000],
    ["M9", 154.700, 155.333],
    ["M9", 144.700, 144.667],
    ["M9", 144.700, 150.000],
    ["M9", 144.700, 155.333],
    ["M9", 174.700, 144.667],
    ["M9", 174.700, 150.000],
    ["M9", 174.700, 155.333],
    ["M9", 204.700, 144.667],
    ["M9", 204.700, 150.000],
    ["M9", 204.700, 155.333],
    ["M9", 194.700, 144.667],
    ["M9", 194.700, 150.000],
    ["M9", 194.700, 155.333],
    ["M9", 224.700, 144.667],
    ["M9", 224.700, 150.000],
    ["M9", 224.700, 155.333],
    ["M9", 254.700, 144.667],
    ["M9", 254.700, 150.000],
    ["M9", 254.700, 155.333],
    ["M9", 244.700, 144.667],
    ["M9", 244.700, 150.000],
    ["M9", 244.700, 155.333],
    ["M9", 274.700, 144.667],
    ["M9", 274.700, 150.000],
    ["M9", 274.700, 155.333],
    ["M9", 24.700, 169.667],
    ["M9", 24.700, 175.000],
    ["M9", 24.700, 180.333],
    ["M9", 54.700, 169.667],
    ["M9", 54.700, 175.000],
    ["M9", 54.700, 180.333],
    ["M9", 44.700, 169.667],
    ["M9", 44.700, 175.000],
    ["M9", 44.700, 180.333],
    ["M9", 74.700, 169.667],
    ["M9", 74.700, 175.000],
    ["M9", 74.700, 180.333],
    ["M9", 104.700, 169.667],
    ["M9", 104.700, 175.000],
    ["M9", 104.700, 180.333],
    ["M9", 94.700, 169.667],
    ["M9", 94.700, 175.000],
    ["M9", 94.700, 180.333],
    ["M9", 124.700, 169.667],
    ["M9", 124.700, 175.000],
    ["M9", 124.700, 180.333],
    ["M9", 154.700, 169.667],
    ["M9", 154.700, 175.000],
    ["M9", 154.700, 180.333],
    ["M9", 144.700, 169.667],
    ["M9", 144.700, 175.000],
    ["M9", 144.700, 180.333],
    ["M9", 174.700, 169.667],
    ["M9", 174.700, 175.000],
    ["M9", 174.700, 180.333],
    ["M9", 204.700, 169.667],
    ["M9", 204.700, 175.000],
    ["M9", 204.700, 180.333],
    ["M9", 194.700, 169.667],
    ["M9", 194.700, 175.000],
    ["M9", 194.700, 180.333],
    ["M9", 224.700, 169.667],
    ["M9", 224.700, 175.000],
    ["M9", 224.700, 180.333],
    ["M9", 254.700, 169.667],
    ["M9", 254.700, 175.000],
    ["M9", 254.700, 180.333],
    ["M9", 244.700, 169.667],
    ["M9", 244.700, 175.000],
    ["M9", 244.700, 180.333],
    ["M9", 274.700, 169.667],
    ["M9", 274.700, 175.000],
    ["M9", 274.700, 180.333],
    ["M9", 24.700, 194.667],
    ["M9", 24.700, 200.000],
    ["M9", 24.700, 205.333],
    ["M9", 54.700, 194.667],
    ["M9", 54.700, 200.000],
    ["M9", 54.700, 205.333],
    ["M9", 44.700, 194.667],
    ["M9", 44.700, 200.000],
    ["M9", 44.700, 205.333],
    ["M9", 74.700, 194.667],
    ["M9", 74.700, 200.000],
    ["M9", 74.700, 205.333],
    ["M9", 104.700, 194.667],
    ["M9", 104.700, 200.000],
    ["M9", 104.700, 205.333],
    ["M9", 94.700, 194.667],
    ["M9", 94.700, 200.000],
    ["M9", 94.700, 205.333],
    ["M9", 124.700, 194.667],
    ["M9", 124.700, 200.000],
    ["M9", 124.700, 205.333],
    ["M9", 154.700, 194.667],
    ["M9", 154.700, 200.000],
    ["M9", 154.700, 205.333],
    ["M9", 144.700, 194.667],
    ["M9", 144.700, 200.000],
    ["M9", 144.700, 205.333],
    ["M9", 174.700, 194.667],
    ["M9", 174.700, 200.000],
    ["M9", 174.700, 205.333],
    ["M9", 204.700, 194.667],
    ["M9", 204.700, 200.000],
    ["M9", 204.700, 205.333],
    ["M9", 194.700, 194.667],
    ["M9", 194.700, 200.000],
    ["M9", 194.700, 205.333],
    ["M9", 224.700, 194.667],
    ["M9", 224.700, 200.000],
    ["M9", 224.700, 205.333],
    ["M9", 254.700, 194.667],
    ["M9", 254.700, 200.000],
    ["M9", 254.700, 205.333],
    ["M9", 244.700, 194.667],
    ["M9", 244.700, 200.000],
    ["M9", 244.700, 205.333],
    ["M9", 274.700, 194.667],
    ["M9", 274.700, 200.000],
    ["M9", 274.700, 205.333],
    ["M9", 24.700, 219.667],
    ["M9", 24.700, 225.000],
    ["M9", 24.700, 230.333],
    ["M9", 54.700, 219.667],
    ["M9", 54.700, 225.000],
    ["M9", 54.700, 230.333],
    ["M9", 44.700, 219.667],
    ["M9", 44.700, 225.000],
    ["M9", 44.700, 230.333],
    ["M9", 74.700, 219.667],
    ["M9", 74.700, 225.000],
    ["M9", 74.700, 230.333],
    ["M9", 104.700, 219.667],
    ["M9", 104.700, 225.000],
    ["M9", 104.700, 230.333],
    ["M9", 94.700, 219.667],
    ["M9", 94.700, 225.000],
    ["M9", 94.700, 230.333],
    ["M9", 124.700, 219.667],
    ["M9", 124.700, 225.000],
    ["M9", 124.700, 230.333],
    ["M9", 154.700, 219.667],
    ["M9", 154.700, 225.000],
    ["M9", 154.700, 230.333],
    ["M9", 144.700, 219.667],
    ["M9", 144.700, 225.000],
    ["M9", 144.700, 230.333],
    ["M9", 174.700, 219.667],
    ["M9", 174.700, 225.000],
    ["M9", 174.700, 230.333],
    ["M9", 204.700, 219.667],
    ["M9", 204.700, 225.000],
    ["M9", 204.700, 230.333],
    ["M9", 194.700, 219.667],
    ["M9", 194.700, 225.000],
    ["M9", 194.700, 230.333],
    ["M9", 224.700, 219.667],
    ["M9", 224.700, 225.000],
    ["M9", 224.700, 230.333],
    ["M9", 254.700, 219.667],
    ["M9", 254.700, 225.000],
    ["M9", 254.700, 230.333],
    ["M9", 244.700, 219.667],
    ["M9", 244.700, 225.000],
    ["M9", 244.700, 230.333],
    ["M9", 274.700, 219.667],
    ["M9", 274.700, 225.000],
    ["M9", 274.700, 230.333],
    ["M9", 24.700, 244.667],
    ["M9", 24.700, 250.000],
    ["M9", 24.700, 255.333],
    ["M9", 54.700, 244.667],
    ["M9", 54.700, 250.000],
    ["M9", 54.700, 255.333],
    ["M9", 44.700, 244.667],
    ["M9", 44.700, 250.000],
    ["M9", 44.700, 255.333],
    ["M9", 74.700, 244.667],
    ["M9", 74.700, 250.000],
    ["M9", 74.700, 255.333],
    ["M9", 104.700, 244.667],
    ["M9", 104.700, 250.000],
    ["M9", 104.700, 255.333],
    ["M9", 94.700, 244.667],
    ["M9", 94.700, 250.000],
    ["M9", 94.700, 255.333],
    ["M9", 124.700, 244.667],
    ["M9", 124.700, 250.000],
    ["M9", 124.700, 255.333],
    ["M9", 154.700, 244.667],
    ["M9", 154.700, 250.000],
    ["M9", 154.700, 255.333],
    ["M9", 144.700, 244.667],
    ["M9", 144.700, 250.000],
    ["M9", 144.700, 255.333],
    ["M9", 174.700, 244.667],
    ["M9", 174.700, 250.000],
    ["M9", 174.700, 255.333],
    ["M9", 204.700, 244.667],
    ["M9", 204.700, 250.000],
    ["M9", 204.700, 255.333],
    ["M9", 194.700, 244.667],
    ["M9", 194.700, 250.000],
    ["M9", 194.700, 255.333],
    ["M9", 224.700, 244.667],
    ["M9", 224.700, 250.000],
    ["M9", 224.700, 255.333],
    ["M9", 254.700, 244.667],
    ["M9", 254.700, 250.000],
    ["M9", 254.700, 255.333],
    ["M9", 244.700, 244.667],
    ["M9", 244.700, 250.000],
    ["M9", 244.700, 255.333],
    ["M9", 274.700, 244.667],
    ["M9", 274.700, 250.000],
    ["M9", 274.700, 255.333],
    ["M9", 24.700, 269.667],
    ["M9", 24.700, 275.000],
    ["M9", 24.700, 280.333],
    ["M9", 54.700, 269.667],
    ["M9", 54.700, 275.000],
    ["M9", 54.700, 280.333],
    ["M9", 44.700, 269.667],
    ["M9", 44.700, 275.000],
    ["M9", 44.700, 280.333],
    ["M9", 74.700, 269.667],
    ["M9", 74.700, 275.000],
    ["M9", 74.700, 280.333],
    ["M9", 104.700, 269.667],
    ["M9", 104.700, 275.000],
    ["M9", 104.700, 280.333],
    ["M9", 94.700, 269.667],
    ["M9", 94.700, 275.000],
    ["M9", 94.700, 280.333],
    ["M9", 124.700, 269.667],
    ["M9", 124.700, 275.000],
    ["M9", 124.700, 280.333],
    ["M9", 154.700, 269.667],
    ["M9", 154.700, 275.000],
    ["M9", 154.700, 280.333],
    ["M9", 144.700, 269.667],
    ["M9", 144.700, 275.000],
    ["M9", 144.700, 280.333],
    ["M9", 174.700, 269.667],
    ["M9", 174.700, 275.000],
    ["M9", 174.700, 280.333],
    ["M9", 204.700, 269.667],
    ["M9", 204.700, 275.000],
    ["M9", 204.700, 280.333],
    ["M9", 194.700, 269.667],
    ["M9", 194.700, 275.000],
    ["M9", 194.700, 280.333],
    ["M9", 224.700, 269.667],
    ["M9", 224.700, 275.000],
    ["M9", 224.700, 280.333],
    ["M9", 254.700, 269.667],
    ["M9", 254.700, 275.000],
    ["M9", 254.700, 280.333],
    ["M9", 244.700, 269.667],
    ["M9", 244.700, 275.000],
    ["M9", 244.700, 280.333],
    ["M9", 274.700, 269.667],
    ["M9", 274.700, 275.000],
    ["M9", 274.700, 280.333],
]

[[timing.port]]                         # scan ports idle in functional mode
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.1, 0.1]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.1, 0.1]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "core reset, asserted asynchronously and released through its reset synchroniser"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["shift"]
reason = "the reset synchroniser stays out of the chains, so the raw reset still reaches only it while shifting"

[[crossing]]
scheme = "other"
from = ["lane_rst_n0", "lane_rst_n1", "lane_rst_n2", "lane_rst_n3"]
reason = "each lane reset goes straight to its partition, whose own configuration checks the synchroniser inside"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement, and the RTL ties scan_out low"

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------

[[coverage.exclude]]
module = "envelope_fetch"
text = ["first_read < 3'(FIRST_DEPTH)"]
reason = "the first-word read pointer is reset to 0 and wraps from FIRST_DEPTH-1 to 0, so no input gives it a code past the depth"

[[coverage.exclude]]
module = "envelope_fetch"
text = ["order_read < 4'(ORDER_DEPTH)"]
reason = "the host order read pointer is reset to 0 and wraps from ORDER_DEPTH-1 to 0, so no input gives it a code past the depth"

[[coverage.exclude]]
module = "sequencer"
text = ["head_selected   = read_in_range", "preset_selected = read_in_range"]
reason = "the record queue read pointer is reset to 0 and wraps from QUEUE_DEPTH-1 to 0, so read_in_range is never low"
