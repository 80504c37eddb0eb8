..
   ==========================================================================
   placed_results.rst -- both levels placed at full size
   ==========================================================================

===================================
Placed results (runs 9-10)
===================================

Run 9 is a clean ``make ci-flow`` of both levels at CPP 7, in the die of
``die_plan.rst``, with the RTL and SDC of the day. The top was placed with
the partition's LEF and slow-corner Liberty written from the placed
partition of the same run.

1 Cells
=======

The cell counts at synthesis and after placement are listed below. Logic
cells leave out buffers and tie cells, and taps and macros are not counted.

======================  ==========  ==========  ==========  ==========
Figure                  part synth  part place  top synth   top place
======================  ==========  ==========  ==========  ==========
Cells                   39,092      41,151      39,124      44,733
Logic cells             39,082      39,662      39,118      41,473
Buffers                 8           1,486       4           3,257
Cell area (um2)         6,455.9     7,554.6     6,805.3     8,460.8
Flops                   12,030      12,030      14,773      14,773
Scan flops              0           12,028      0           14,771
Clock gates             72          72          140         140
SLVT share              7.0%        9.9%        5.0%        9.0%
======================  ==========  ==========  ==========  ==========

The two flops of each level that are not scan flops are its reset
synchronizer (DFFASRHQNx1). The scan enable reaches 12,100 pins in the
partition through 219 buffers in 10 levels, and 14,915 pins in the top
through 432 buffers in 15 levels.

The top has grown by 113.5 um2 of scan area since run 2, so the band is
0.6 points fuller than derived.

2 Utilization
=============

The utilizations measured by ``scripts/check_floorplan.py`` on the placed
DEFs are listed below. Cells count with their centre in the region.

============  ===================  ===========  ==========  ======
Region        Size (um)            Cells (um2)  SRAM (um2)  Use
============  ===================  ===========  ==========  ======
Partition     270.00 x 39.96 core  7,585        --          70.3%
Band          292.14 x 107.46      8,205        11,411      62.5%
============  ===================  ===========  ==========  ======

3 Timing
========

The placed slacks at SS are listed below, with OCV (0.95 and 1.05, SRAMs
0.90 and 1.10), the SDC's setup uncertainty and ideal clocks. No clock
fails at either level.

=========  =========  ========  ========  =============================================================
Level      Clock      WNS (ps)  TNS (ps)  Worst path (unit)
=========  =========  ========  ========  =============================================================
bseq_part  core_clk   +30.8     0         u_input.part_time[6] to g_channel[4].u_channel.credit_owed[1]
                                          (part_input to channel)
bseq_part  lane_clk   +422.3    0         lane_data[16] to u_deframer.word[16] (lane_deframer)
bseq_top   core_clk   +23.1     0         reply_ready to u_reply.reply_data[29] (reply)
bseq_top   lane_clk0  +435.6    0         lane_data0[18] to u_part0/lane_data[18] (port to partition)
bseq_top   lane_clk1  +435.3    0         lane_data1[16] to u_part1/lane_data[16]
bseq_top   lane_clk2  +432.9    0         lane_data2[16] to u_part2/lane_data[16]
bseq_top   lane_clk3  +435.6    0         lane_data3[18] to u_part3/lane_data[18]
=========  =========  ========  ========  =============================================================

Paths into and out of the partitions are timed by its view. The command
group reaches ``u_part0/cmd_valid`` with 389 ps to spare and the envelope
word reaches ``u_part0/env_data`` with 359 ps, over the 150 um from the
band. ``dac_sample0`` leaves with 129 ps to spare against its 300 ps budget.

4 Routability
=============

A global route of each placed database, without timing, ended with no
overflow on either level. The partition used 17% of its tracks on M2 to M6,
and its most crowded spot asked for 85% of what detailed routing fills with
ease. The top used 13% on M2 to M7. Its most crowded spot lies over the
south end of gate-table bank 2, at (123.1, 108.3) um, and asks for 120%.
About 2% of the top's area asks for more than 100%, which is a place to
watch once the clock tree and hold buffers are in.

5 Run time
==========

The run time and peak memory of each stage of run 9 are listed below, on 8
threads.

=========  ==========  ==========  ===========
Level      Stage       Time (s)    Memory (MB)
=========  ==========  ==========  ===========
bseq_part  synthesis   3.9         411
bseq_part  floorplan   0.9         235
bseq_part  placement   7.1         642
bseq_part  views       1.6         389
bseq_top   synthesis   4.0         439
bseq_top   floorplan   1.4         272
bseq_top   placement   11.1        767
=========  ==========  ==========  ===========

The whole of ``make ci-flow`` took 34 s. A second call with no edit starts
no stage.

6 Floorplan check (run 10)
==========================

``scripts/check_floorplan.py`` passed on both placed DEFs. It was then run on
two broken copies. In the partition's copy one scan flop was put back to
DFFHQNx1 and lane_clk was moved to the north edge. In the top's copy the
envelope RAM of u_fetch[3] was turned to R180 and the halo of u_fetch[2]
was removed. Both runs failed with exit status 1.

.. code-block:: text

   check_floorplan: bseq_part: FAIL lane_clk on north, planned west
   check_floorplan: bseq_part: FAIL 1 flops are not scan flops, such as g_channel\[0\].u_channel.amplitude\[10\]$_DFF_P_ (DFFHQNx1_ASAP7_75t_L)
   check_floorplan: bseq_top: FAIL u_fetch\[2\].u_envelope_ram.u_macro lacks its 2.0 um keep-out
   check_floorplan: bseq_top: FAIL u_fetch\[3\].u_envelope_ram.u_macro is S, planned MY or R0
   check_floorplan: bseq_top: FAIL u_fetch\[2\].u_envelope_ram.u_macro has no mirrored partner across a 12.0 um channel
   check_floorplan: bseq_top: FAIL 7 SRAMs face east but 6 face west

A missing DEF also ends with status 1. A separate count on the DEFs put
every cell within 24.9 um of a tap in its own row.

7 Open
======

The following is not yet done or not checked.

* Clock trees, hold, routing and the timing views after routing.
  ``clock.tcl`` and ``eco.tcl`` of each level hold the plan only.
* Scan chains are not stitched. Each SI is looped to its own QN until then.
* The partition's timing view leaves out exceptions with -through or -to,
  so paths into it may read tighter than flat timing.
* The partition is 27,000 cells under the planned 68,000 even at CPP 7,
  which was the largest value allowed.
* IR drop of the grid and sign-off's own checks were not run here.
