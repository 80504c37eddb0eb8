# ============================================================================
# bseq_part_spare.toml -- partition sign-off with spare cells
# ============================================================================

name = "bseq_part-spare"
include = "signoff/bseq_part.limits.toml"
design = "designs/bseq_part.json"

[files]
synth = "build/bseq_part/synth/bseq_part.v"
def = "build/spare/bseq_part/final/bseq_part.def"
gds = "build/spare/bseq_part/final/bseq_part.gds"

[[mode]]
name = "func"
sdc = ["constraints/bseq_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bseq_part.shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Derived from the top's budgets, as the partition SDC states next to each
# number.

[[timing.port]]                         # 1.04 ns at the die pin plus 40 ps of the top
name = ["lane_data*"]
modes = ["func", "shift"]
input_ns = [0.24, 1.08]
against = "pin"

[[timing.port]]                         # 0.30 ns at the die pin plus 40 ps of the top
name = ["dac_sample*"]
modes = ["func", "shift"]
output_ns = [0.30, 0.34]

[[timing.port]]                         # 40% of 677.9 ps outside the partition
name = ["eb_pop", "cmd_*", "env_valid", "env_channel*", "env_tag*", "env_first", "env_data*", "frame_*", "time_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.271]

[[timing.port]]
name = ["eb_count*", "eb_data*", "env_credit*", "stat_*"]
modes = ["func", "shift"]
output_ns = [0.0, 0.271]

[[timing.port]]                         # idle; 0.1 ns at the die pin plus 0.2 ns of the top
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.3, 0.3]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.3, 0.3]

[[timing.port]]                         # 3.0 ns at the die pin plus 0.2 ns of the top
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 3.2]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 3.2]

[[timing.port]]                         # as at the die
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from = ["lane_rst_n"]
modes = ["func"]
reason = "lane reset, asserted asynchronously and released through u_lane_reset"

[[crossing]]
scheme = "reset"
from = ["lane_rst_n"]
modes = ["shift"]
reason = "the reset synchroniser stays out of the chains, so the raw reset still reaches only it while shifting"

[[crossing]]
scheme = "synchroniser"
from = ["u_buffer.wr_gray*"]
reason = "Gray write pointer of the elastic buffer, one bit moves per write"

[[crossing]]
scheme = "synchroniser"
from = ["u_buffer.rd_gray*"]
reason = "Gray read pointer of the elastic buffer, one bit moves per pop"

[[crossing]]
scheme = "qualified"
from = ["u_buffer.g_slot*.slot*"]
gated_by = ["u_buffer.u_wr_gray_sync.q*"]
reason = "a buffer slot is read only after the synchronised write pointer shows it written"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane_reset_align.q*", "u_buffer.lane_side_rst*"]
reason = "lane reset state into core_clk, a level held for at least 16 lane cycles"

[[crossing]]
scheme = "synchroniser"
from = ["u_buffer.core_side_rst*"]
reason = "core reset state into lane_clk, a level held for at least 64 core cycles"

[[crossing]]
scheme = "synchroniser"
from = ["u_deframer.locked*"]
reason = "deframer lock flag, a level that changes at most once in 64 lane cycles"

[[crossing]]
scheme = "synchroniser"
from = ["u_buffer.overflow_flag*"]
reason = "overflow flag of the elastic buffer, a level that rises at most once and falls only in a reset"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement, and the RTL ties scan_out low"

# ----------------------------------------------------------------------------
# Spare insertion against release 1.0
# ----------------------------------------------------------------------------

# The spares go into free sites of the released layout. Nothing else of the
# release may move, and its clock tree gains only the spare flops as sinks.
[frozen]
start = "build/bseq_part/final/bseq_part.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["spare_*"]
reason = "the spare flops join clock leaves of the release as new sinks, and the spare cells are the insertion itself"

# 45 clusters of 16 gates and flops, 3 TIELO and 1 TIEHI each; a spare
# that finds no site clear of the released wiring is left out.
[[goal]]
figure = "cells_added"
max = 900

# No released cell is removed, resized or moved.
[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The 135 tie nets, 45 new chain hops, and the clock leaf, scan enable and
# chain nets of the 45 released flops that a spare flop joins (135) are
# laid. The router may let go of a few held nets whose line ends shut in a
# new wire, each listed in its report.
[[goal]]
figure = "nets_rerouted"
max = 330
