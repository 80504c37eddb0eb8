..
   ==========================================================================
   part_place.rst -- first placements of bseq_part
   ==========================================================================

==================================
Partition placement (runs 4-6)
==================================

Runs 4 to 6 placed the partition at CPP 6 in a 255.96 x 38.88 um outline
(the die plan with the top's planned area). Placement was timing driven,
with port buffers, repair_design and detailed placement, all on ideal
clocks.

1 Cause
=======

Run 4 missed core_clk by 272 ps on 531 ends, and lane_clk by 140 ps on one.

.. code-block:: text

   clock         wns_ps      tns_ps  failing  worst path
   core_clk      -272.0    -33523.4      531  u_buffer.g_slot[6].slot[25] -> u_buffer.eb_data[25]
   lane_clk      -139.8      -139.8        1  u_buffer.core_side_rst -> u_buffer.u_core_rst_sync.meta

Both worst paths are crossings of the elastic buffer (unit elastic_buffer),
from the lane_clk storage to the core_clk head and from the core side's
reset state to its lane_clk synchronizer. The SDC bounds each with a
set_max_delay of 600 ps on the pins of those flops, but in runs 4 and 5 the
bounds did not reach them. The flow read the SDC before the scan swap,
which replaces every flop instance, so the exceptions were left on cells
that no longer existed. The SDC of run 4 also still named the buffer's
flops by an older instance name. The crossings were then timed as
single-clock paths between clocks with no common period.

Behind them, within core_clk, the worst path ran 184 ps late in the
16x16 envelope multiply of the channel (unit channel), from
``g_channel[0].u_channel.envelope[3]`` to ``partial[0][20]``. It started at
an SDFHx1 driving 15 fF with a 199 ps slew, and no step after placement
sized it.

2 Fix
=====

Run 5 added setup repair after legalization, followed by a second
detailed placement. Repair went by the worst end, took the crossings to be
out of reach and stopped early (-267.6 ps). Run 6 reads the constraints
after the scan swap, so the exceptions land on the scan flops, and repair
then closed every end. A check on the current RTL and SDC, with the old
order, gave -253.9 ps on the same crossing, so the order alone is enough to
lose the bounds.

3 Result
========

The slacks of the three runs are listed below, in ps.

===  =============================  ========  ===========  ========  ========
Run  Change                         core_clk  TNS          failing   lane_clk
===  =============================  ========  ===========  ========  ========
4    First placement                -272.0    -33,523.4    531       -139.8
5    Setup repair added             -267.6    -28,899.1    439       -140.2
6    SDC read after the scan swap   +25.4     0            0         +422.9
===  =============================  ========  ===========  ========  ========

SLVT ended at 13% of the cells in run 6.
