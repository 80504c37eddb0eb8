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
# Written by scripts/bump_sources.py from the final DEF. Each rail has a bump
# every 40 um, the VSS bumps half a pitch off the VDD bumps, and every bump
# feeds its 16 um pad through three points on each M9 strap of its net below it.

[power]
sources.VDD = [
    ["M9", 19.700, 14.667],
    ["M9", 19.700, 20.000],
    ["M9", 19.700, 25.333],
    ["M9", 59.700, 14.667],
    ["M9", 59.700, 20.000],
    ["M9", 59.700, 25.333],
    ["M9", 99.700, 14.667],
    ["M9", 99.700, 20.000],
    ["M9", 99.700, 25.333],
    ["M9", 139.700, 14.667],
    ["M9", 139.700, 20.000],
    ["M9", 139.700, 25.333],
    ["M9", 179.700, 14.667],
    ["M9", 179.700, 20.000],
    ["M9", 179.700, 25.333],
    ["M9", 219.700, 14.667],
    ["M9", 219.700, 20.000],
    ["M9", 219.700, 25.333],
    ["M9", 259.700, 14.667],
    ["M9", 259.700, 20.000],
    ["M9", 259.700, 25.333],
    ["M9", 19.700, 54.667],
    ["M9", 19.700, 60.000],
    ["M9", 19.700, 65.333],
    ["M9", 59.700, 54.667],
    ["M9", 59.700, 60.000],
    ["M9", 59.700, 65.333],
    ["M9", 99.700, 54.667],
    ["M9", 99.700, 60.000],
    ["M9", 99.700, 65.333],
    ["M9", 139.700, 54.667],
    ["M9", 139.700, 60.000],
    ["M9", 139.700, 65.333],
    ["M9", 179.700, 54.667],
    ["M9", 179.700, 60.000],
    ["M9", 179.700, 65.333],
    ["M9", 219.700, 54.667],
    ["M9", 219.700, 60.000],
    ["M9", 219.700, 65.333],
    ["M9", 259.700, 54.667],
    ["M9", 259.700, 60.000],
    ["M9", 259.700, 65.333],
    ["M9", 19.700, 94.667],
    ["M9", 19.700, 100.000],
    ["M9", 19.700, 105.333],
    ["M9", 59.700, 94.667],
    ["M9", 59.700, 100.000],
    ["M9", 59.700, 105.333],
    ["M9", 99.700, 94.667],
    ["M9", 99.700, 100.000],
    ["M9", 99.700, 105.333],
    ["M9", 139.700, 94.667],
    ["M9", 139.700, 100.000],
    ["M9", 139.700, 105.333],
    ["M9", 179.700, 94.667],
    ["M9", 179.700, 100.000],
    ["M9", 179.700, 105.333],
    ["M9", 219.700, 94.667],
    ["M9", 219.700, 100.000],
    ["M9", 219.700, 105.333],
    ["M9", 259.700, 94.667],
    ["M9", 259.700, 100.000],
    ["M9", 259.700, 105.333],
    ["M9", 19.700, 134.667],
    ["M9", 19.700, 140.000],
    ["M9", 19.700, 145.333],
    ["M9", 59.700, 134.667],
    ["M9", 59.700, 140.000],
    ["M9", 59.700, 145.333],
    ["M9", 99.700, 134.667],
    ["M9", 99.700, 140.000],
    ["M9", 99.700, 145.333],
    ["M9", 139.700, 134.667],
    ["M9", 139.700, 140.000],
    ["M9", 139.700, 145.333],
    ["M9", 179.700, 134.667],
    ["M9", 179.700, 140.000],
    ["M9", 179.700, 145.333],
    ["M9", 219.700, 134.667],
    ["M9", 219.700, 140.000],
    ["M9", 219.700, 145.333],
    ["M9", 259.700, 134.667],
    ["M9", 259.700, 140.000],
    ["M9", 259.700, 145.333],
    ["M9", 19.700, 174.667],
    ["M9", 19.700, 180.000],
    ["M9", 19.700, 185.333],
    ["M9", 59.700, 174.667],
    ["M9", 59.700, 180.000],
    ["M9", 59.700, 185.333],
    ["M9", 99.700, 174.667],
    ["M9", 99.700, 180.000],
    ["M9", 99.700, 185.333],
    ["M9", 139.700, 174.667],
    ["M9", 139.700, 180.000],
    ["M9", 139.700, 185.333],
    ["M9", 179.700, 174.667],
    ["M9", 179.700, 180.000],
    ["M9", 179.700, 185.333],
    ["M9", 219.700, 174.667],
    ["M9", 219.700, 180.000],
    ["M9", 219.700, 185.333],
    ["M9", 259.700, 174.667],
    ["M9", 259.700, 180.000],
    ["M9", 259.700, 185.333],
    ["M9", 19.700, 214.667],
    ["M9", 19.700, 220.000],
    ["M9", 19.700, 225.333],
    ["M9", 59.700, 214.667],
    ["M9", 59.700, 220.000],
    ["M9", 59.700, 225.333],
    ["M9", 99.700, 214.667],
    ["M9", 99.700, 220.000],
    ["M9", 99.700, 225.333],
    ["M9", 139.700, 214.667],
    ["M9", 139.700, 220.000],
    ["M9", 139.700, 225.333],
    ["M9", 179.700, 214.667],
    ["M9", 179.700, 220.000],
    ["M9", 179.700, 225.333],
    ["M9", 219.700, 214.667],
    ["M9", 219.700, 220.000],
    ["M9", 219.700, 225.333],
    ["M9", 259.700, 214.667],
    ["M9", 259.700, 220.000],
    ["M9", 259.700, 225.333],
    ["M9", 19.700, 254.667],
    ["M9", 19.700, 260.000],
    ["M9", 19.700, 265.333],
    ["M9", 59.700, 254.667],
    ["M9", 59.700, 260.000],
    ["M9", 59.700, 265.333],
    ["M9", 99.700, 254.667],
    ["M9", 99.700, 260.000],
    ["M9", 99.700, 265.333],
    ["M9", 139.700, 254.667],
    ["M9", 139.700, 260.000],
    ["M9", 139.700, 265.333],
    ["M9", 179.700, 254.667],
    ["M9", 179.700, 260.000],
    ["M9", 179.700, 265.333],
    ["M9", 219.700, 254.667],
    ["M9", 219.700, 260.000],
    ["M9", 219.700, 265.333],
    ["M9", 259.700, 254.667],
    ["M9", 259.700, 260.000],
    ["M9", 259.700, 265.333],
]
sources.VSS = [
    ["M9", 44.700, 34.667],
    ["M9", 44.700, 40.000],
    ["M9", 44.700, 45.333],
    ["M9", 34.700, 34.667],
    ["M9", 34.700, 40.000],
    ["M9", 34.700, 45.333],
    ["M9", 84.700, 34.667],
    ["M9", 84.700, 40.000],
    ["M9", 84.700, 45.333],
    ["M9", 74.700, 34.667],
    ["M9", 74.700, 40.000],
    ["M9", 74.700, 45.333],
    ["M9", 124.700, 34.667],
    ["M9", 124.700, 40.000],
    ["M9", 124.700, 45.333],
    ["M9", 114.700, 34.667],
    ["M9", 114.700, 40.000],
    ["M9", 114.700, 45.333],
    ["M9", 164.700, 34.667],
    ["M9", 164.700, 40.000],
    ["M9", 164.700, 45.333],
    ["M9", 154.700, 34.667],
    ["M9", 154.700, 40.000],
    ["M9", 154.700, 45.333],
    ["M9", 204.700, 34.667],
    ["M9", 204.700, 40.000],
    ["M9", 204.700, 45.333],
    ["M9", 194.700, 34.667],
    ["M9", 194.700, 40.000],
    ["M9", 194.700, 45.333],
    ["M9", 244.700, 34.667],
    ["M9", 244.700, 40.000],
    ["M9", 244.700, 45.333],
    ["M9", 234.700, 34.667],
    ["M9", 234.700, 40.000],
    ["M9", 234.700, 45.333],
    ["M9", 284.700, 34.667],
    ["M9", 284.700, 40.000],
    ["M9", 284.700, 45.333],
    ["M9", 274.700, 34.667],
    ["M9", 274.700, 40.000],
    ["M9", 274.700, 45.333],
    ["M9", 44.700, 74.667],
    ["M9", 44.700, 80.000],
    ["M9", 44.700, 85.333],
    ["M9", 34.700, 74.667],
    ["M9", 34.700, 80.000],
    ["M9", 34.700, 85.333],
    ["M9", 84.700, 74.667],
    ["M9", 84.700, 80.000],
    ["M9", 84.700, 85.333],
    ["M9", 74.700, 74.667],
    ["M9", 74.700, 80.000],
    ["M9", 74.700, 85.333],
    ["M9", 124.700, 74.667],
    ["M9", 124.700, 80.000],
    ["M9", 124.700, 85.333],
    ["M9", 114.700, 74.667],
    ["M9", 114.700, 80.000],
    ["M9", 114.700, 85.333],
    ["M9", 164.700, 74.667],
    ["M9", 164.700, 80.000],
    ["M9", 164.700, 85.333],
    ["M9", 154.700, 74.667],
    ["M9", 154.700, 80.000],
    ["M9", 154.700, 85.333],
    ["M9", 204.700, 74.667],
    ["M9", 204.700, 80.000],
    ["M9", 204.700, 85.333],
    ["M9", 194.700, 74.667],
    ["M9", 194.700, 80.000],
    ["M9", 194.700, 85.333],
    ["M9", 244.700, 74.667],
    ["M9", 244.700, 80.000],
    ["M9", 244.700, 85.333],
    ["M9", 234.700, 74.667],
    ["M9", 234.700, 80.000],
    ["M9", 234.700, 85.333],
    ["M9", 284.700, 74.667],
    ["M9", 284.700, 80.000],
    ["M9", 284.700, 85.333],
    ["M9", 274.700, 74.667],
    ["M9", 274.700, 80.000],
    ["M9", 274.700, 85.333],
    ["M9", 44.700, 114.667],
    ["M9", 44.700, 120.000],
    ["M9", 44.700, 125.333],
    ["M9", 34.700, 114.667],
    ["M9", 34.700, 120.000],
    ["M9", 34.700, 125.333],
    ["M9", 84.700, 114.667],
    ["M9", 84.700, 120.000],
    ["M9", 84.700, 125.333],
    ["M9", 74.700, 114.667],
    ["M9", 74.700, 120.000],
    ["M9", 74.700, 125.333],
    ["M9", 124.700, 114.667],
    ["M9", 124.700, 120.000],
    ["M9", 124.700, 125.333],
    ["M9", 114.700, 114.667],
    ["M9", 114.700, 120.000],
    ["M9", 114.700, 125.333],
    ["M9", 164.700, 114.667],
    ["M9", 164.700, 120.000],
    ["M9", 164.700, 125.333],
    ["M9", 154.700, 114.667],
    ["M9", 154.700, 120.000],
    ["M9", 154.700, 125.333],
    ["M9", 204.700, 114.667],
    ["M9", 204.700, 120.000],
    ["M9", 204.700, 125.333],
    ["M9", 194.700, 114.667],
    ["M9", 194.700, 120.000],
    ["M9", 194.700, 125.333],
    ["M9", 244.700, 114.667],
    ["M9", 244.700, 120.000],
    ["M9", 244.700, 125.333],
    ["M9", 234.700, 114.667],
    ["M9", 234.700, 120.000],
    ["M9", 234.700, 125.333],
    ["M9", 284.700, 114.667],
    ["M9", 284.700, 120.000],
    ["M9", 284.700, 125.333],
    ["M9", 274.700, 114.667],
    ["M9", 274.700, 120.000],
    ["M9", 274.700, 125.333],
    ["M9", 44.700, 154.667],
    ["M9", 44.700, 160.000],
    ["M9", 44.700, 165.333],
    ["M9", 34.700, 154.667],
    ["M9", 34.700, 160.000],
    ["M9", 34.700, 165.333],
    ["M9", 84.700, 154.667],
    ["M9", 84.700, 160.000],
    ["M9", 84.700, 165.333],
    ["M9", 74.700, 154.667],
    ["M9", 74.700, 160.000],
    ["M9", 74.700, 165.333],
    ["M9", 124.700, 154.667],
    ["M9", 124.700, 160.000],
    ["M9", 124.700, 165.333],
    ["M9", 114.700, 154.667],
    ["M9", 114.700, 160.000],
    ["M9", 114.700, 165.333],
    ["M9", 164.700, 154.667],
    ["M9", 164.700, 160.000],
    ["M9", 164.700, 165.333],
    ["M9", 154.700, 154.667],
    ["M9", 154.700, 160.000],
    ["M9", 154.700, 165.333],
    ["M9", 204.700, 154.667],
    ["M9", 204.700, 160.000],
    ["M9", 204.700, 165.333],
    ["M9", 194.700, 154.667],
    ["M9", 194.700, 160.000],
    ["M9", 194.700, 165.333],
    ["M9", 244.700, 154.667],
    ["M9", 244.700, 160.000],
    ["M9", 244.700, 165.333],
    ["M9", 234.700, 154.667],
    ["M9", 234.700, 160.000],
    ["M9", 234.700, 165.333],
    ["M9", 284.700, 154.667],
    ["M9", 284.700, 160.000],
    ["M9", 284.700, 165.333],
    ["M9", 274.700, 154.667],
    ["M9", 274.700, 160.000],
    ["M9", 274.700, 165.333],
    ["M9", 44.700, 194.667],
    ["M9", 44.700, 200.000],
    ["M9", 44.700, 205.333],
    ["M9", 34.700, 194.667],
    ["M9", 34.700, 200.000],
    ["M9", 34.700, 205.333],
    ["M9", 84.700, 194.667],
    ["M9", 84.700, 200.000],
    ["M9", 84.700, 205.333],
    ["M9", 74.700, 194.667],
    ["M9", 74.700, 200.000],
    ["M9", 74.700, 205.333],
    ["M9", 124.700, 194.667],
    ["M9", 124.700, 200.000],
    ["M9", 124.700, 205.333],
    ["M9", 114.700, 194.667],
    ["M9", 114.700, 200.000],
    ["M9", 114.700, 205.333],
    ["M9", 164.700, 194.667],
    ["M9", 164.700, 200.000],
    ["M9", 164.700, 205.333],
    ["M9", 154.700, 194.667],
    ["M9", 154.700, 200.000],
    ["M9", 154.700, 205.333],
    ["M9", 204.700, 194.667],
    ["M9", 204.700, 200.000],
    ["M9", 204.700, 205.333],
    ["M9", 194.700, 194.667],
    ["M9", 194.700, 200.000],
    ["M9", 194.700, 205.333],
    ["M9", 244.700, 194.667],
    ["M9", 244.700, 200.000],
    ["M9", 244.700, 205.333],
    ["M9", 234.700, 194.667],
    ["M9", 234.700, 200.000],
    ["M9", 234.700, 205.333],
    ["M9", 284.700, 194.667],
    ["M9", 284.700, 200.000],
    ["M9", 284.700, 205.333],
    ["M9", 274.700, 194.667],
    ["M9", 274.700, 200.000],
    ["M9", 274.700, 205.333],
    ["M9", 44.700, 234.667],
    ["M9", 44.700, 240.000],
    ["M9", 44.700, 245.333],
    ["M9", 34.700, 234.667],
    ["M9", 34.700, 240.000],
    ["M9", 34.700, 245.333],
    ["M9", 84.700, 234.667],
    ["M9", 84.700, 240.000],
    ["M9", 84.700, 245.333],
    ["M9", 74.700, 234.667],
    ["M9", 74.700, 240.000],
    ["M9", 74.700, 245.333],
    ["M9", 124.700, 234.667],
    ["M9", 124.700, 240.000],
    ["M9", 124.700, 245.333],
    ["M9", 114.700, 234.667],
    ["M9", 114.700, 240.000],
    ["M9", 114.700, 245.333],
    ["M9", 164.700, 234.667],
    ["M9", 164.700, 240.000],
    ["M9", 164.700, 245.333],
    ["M9", 154.700, 234.667],
    ["M9", 154.700, 240.000],
    ["M9", 154.700, 245.333],
    ["M9", 204.700, 234.667],
    ["M9", 204.700, 240.000],
    ["M9", 204.700, 245.333],
    ["M9", 194.700, 234.667],
    ["M9", 194.700, 240.000],
    ["M9", 194.700, 245.333],
    ["M9", 244.700, 234.667],
    ["M9", 244.700, 240.000],
    ["M9", 244.700, 245.333],
    ["M9", 234.700, 234.667],
    ["M9", 234.700, 240.000],
    ["M9", 234.700, 245.333],
    ["M9", 284.700, 234.667],
    ["M9", 284.700, 240.000],
    ["M9", 284.700, 245.333],
    ["M9", 274.700, 234.667],
    ["M9", 274.700, 240.000],
    ["M9", 274.700, 245.333],
    ["M9", 44.700, 274.667],
    ["M9", 44.700, 280.000],
    ["M9", 44.700, 285.333],
    ["M9", 34.700, 274.667],
    ["M9", 34.700, 280.000],
    ["M9", 34.700, 285.333],
    ["M9", 84.700, 274.667],
    ["M9", 84.700, 280.000],
    ["M9", 84.700, 285.333],
    ["M9", 74.700, 274.667],
    ["M9", 74.700, 280.000],
    ["M9", 74.700, 285.333],
    ["M9", 124.700, 274.667],
    ["M9", 124.700, 280.000],
    ["M9", 124.700, 285.333],
    ["M9", 114.700, 274.667],
    ["M9", 114.700, 280.000],
    ["M9", 114.700, 285.333],
    ["M9", 164.700, 274.667],
    ["M9", 164.700, 280.000],
    ["M9", 164.700, 285.333],
    ["M9", 154.700, 274.667],
    ["M9", 154.700, 280.000],
    ["M9", 154.700, 285.333],
    ["M9", 204.700, 274.667],
    ["M9", 204.700, 280.000],
    ["M9", 204.700, 285.333],
    ["M9", 194.700, 274.667],
    ["M9", 194.700, 280.000],
    ["M9", 194.700, 285.333],
    ["M9", 244.700, 274.667],
    ["M9", 244.700, 280.000],
    ["M9", 244.700, 285.333],
    ["M9", 234.700, 274.667],
    ["M9", 234.700, 280.000],
    ["M9", 234.700, 285.333],
    ["M9", 284.700, 274.667],
    ["M9", 284.700, 280.000],
    ["M9", 284.700, 285.333],
    ["M9", 274.700, 274.667],
    ["M9", 274.700, 280.000],
    ["M9", 274.700, 285.333],
]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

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
