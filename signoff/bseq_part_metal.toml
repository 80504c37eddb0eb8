# ============================================================================
# bseq_part_metal.toml -- partition rehearsal of a metal-only change
# ============================================================================

name = "bseq_part-metal"
include = "signoff/bseq_part.limits.toml"
design = "designs/bseq_part_metal.json"

[files]
synth = "build/metal/bseq_part/synth/bseq_part.v"
def = "build/metal/bseq_part/final/bseq_part.def"
gds = "build/metal/bseq_part/final/bseq_part.gds"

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
# Metal-only change against release 1.2
# ----------------------------------------------------------------------------

# The rehearsal rewires spares of the 1.2 partition. Every cell, fill cell
# included, stays as it is in its place, and so do the ports, pins and
# outline.
[frozen]
start = "build/spare/bseq_part/final/bseq_part.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "a metal-only change moves connections alone, and its spares are part of the start database"

# No cell is added, removed, resized or moved.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The change's nets, the tie nets its spares leave, the spare flop's chain
# and the ends it moves: a few dozen nets for a change of about ten gates
# and three flops.
[[goal]]
figure = "nets_rerouted"
max = 80
