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
