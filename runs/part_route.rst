..
   ==========================================================================
   part_route.rst -- bseq_part from placement to GDS
   ==========================================================================

======================================
Partition back end (runs 11-13, 17-22)
======================================

The partition is taken from its placed database through scan stitching,
clock trees, global and detailed routing, fill and extraction to GDS and
its hand-off views, by the stages ``stitch``, ``cts``, ``groute``,
``route`` and ``final`` of the Makefile. Every run below used both corners
in one session for repair (SS and FF), 5% OCV with 10% on the SRAMs, and
8 threads. Slacks are in ps.

1 Flow
======

Scan chains are stitched by location once the level is placed. Chain 0
holds the 635 lane_clk flops, and chains 1 to 7 hold the core_clk flops in
seven slices along the partition, about 1,630 each, in nearest-neighbour
order from their scan_in pin. No chain ends on a synchronizer's first
stage, and the two reset synchronizer flops stay out.

Each clock gets its own tree from its pin, BUFx12 with an SLVT root, with
the skew bounded at 30 ps. The SDC is then read again with the tree marked
built, so that port budgets count from the mean arrival at the registers.
Setup is repaired with 5 ps in hand and hold with 5 ps, the latter because
flat timing reads hold inside a block 4 to 6 ps worse than the block alone.
scan_en is left free in the layout stages, so hold repair also sees the
scan hops, and a second hold repair runs under the shift constraints.

2 Cause
=======

Run 11 was the first routed partition, in the die of run 3. The router
ended with no violation and the flow met both corners, but sign-off
failed three checks of its own.

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_in[0], scan_in[1], ...
   FAIL  slack        33 of 36 items passed
           fail hold/shift/SS: -0.044658 ns (at least 0), scan_in[7] to u_sample_out.dac_sample[111]$_DFF_P_/SI; 8 of 24120 endpoints miss
   FAIL  drc          3 of 4 items passed
           fail rule/V1.S.2: 792 of 'Min. corner-to-corner spacing between two V1 instances...' ; stock blocks have none

The buffers that the stitch stage put behind the scan_in ports were taken
out again by setup repair, which found them needless. The functional SDC
gives the scan_in ports 300 ps in both directions, so the flow never saw
the shift mode's minimum of 0 ps from the pin to the first flop of each
chain.

All V1.S.2 markers paired a router via with a V1 cut inside an FAx1 full
adder. FAx1 draws V1 cuts of its own next to its M1 outputs, and the
router's vias onto those outputs stood 9 nm off them on the next M2 track.
The technology LEF states only the 18 nm cut spacing, which both sides
keep. A count over the whole GDS found 1,367 such pairs, all at FAx1
(981 LVT, 386 SLVT). Routing with vias held inside the pins gave the same
count, and a cut spacing of 23 nm in a rule LEF left over a million
violations.

3 Fix
=====

Run 12 keeps the scan_in buffers by dont_touch, adds the hold repair under
the shift constraints, and bars FAx1 from synthesis and layout. Synthesis
then builds the adders from other cells, which raised the partition's scan
area from 7,332.7 to 7,837.5 um2 and its placed utilization to 75.1%,
outside the die plan's 68% +- 3. Run 13 derives the die again from the new
areas of both levels (partition 7,837.5 um2, top 7,921.8 um2).

=========================  =================  =================
Figure                     Run 3              Run 13
=========================  =================  =================
Die                        297.54 um square   303.48 um square
Partition outline          272.16 x 42.12     278.10 x 44.28
Partition rows             148                156
Band height                107.46             104.76
=========================  =================  =================

Run 17 orders each chain anew once the tree stands. A chain keeps its
flops, but visits them leaf by leaf, so that most hops join two flops on
one clock leaf and need no hold delay. The leaves and the flops on each are
taken in nearest-neighbour order.

4 Result
========

The figures of the runs are listed below. Hold buffers are those of the
clock tree stage, which adds most of them, and utilization is the cell
area over the core.

===  =====================================  ========  =======  ============  ==========  ===========
Run  Change                                 Setup     Hold     Hold buffers  Sign-off    Utilization
===  =====================================  ========  =======  ============  ==========  ===========
11   First back end, die of run 3           +33.8     -44.7    3,331         3 failed    74.5%
12   Scan_in buffers kept, shift hold,      +16.2     +4.1     2,512         passed      78.5%
     FAx1 barred
13   Die derived again (303.48 um)          +21.7     +4.1     --            passed      74.0%
17   Chains ordered by clock leaf           +24.7     +7.4     1,368         passed      72.3%
===  =====================================  ========  =======  ============  ==========  ===========

The sign-off column covers the checks of the back end: slack, electrical,
clocks, drc, lvs, routing, placement and grid. Run 12 was judged first
with ``--only slack,electrical,drc`` and then whole, the others whole. The
layout of run 17 was judged in run 18, again in run 19 on a GDS merged
anew, and in run 20 after a rebuild from scripts whose comments alone had
changed, with the same cells and wires each time. Run 20 passed 20 checks
and left the six bench-driven ones open. The setup and hold figures are
sign-off's worst over both modes and all three corners.

The slacks of run 17 are listed below for each mode and corner. No check
fails, so every TNS is 0.

=====  ======  ==========  =========
Mode   Corner  Setup (ps)  Hold (ps)
=====  ======  ==========  =========
func   SS      +24.7       +24.2
func   TT      +193.1      +13.9
func   FF      +218.1      +7.4
shift  SS      +273.4      +24.2
shift  TT      +373.6      +13.9
shift  FF      +427.9      +7.4
=====  ======  ==========  =========

The clock trees of run 17 are listed below, at SS with OCV, from the first
to the last register of each clock.

=========  =============  ==========  ===================
Clock      Latency (ps)   Skew (ps)   Sign-off skew (ps)
=========  =============  ==========  ===================
core_clk   171 to 239     53          24.2
lane_clk   98 to 134      29          --
=========  =============  ==========  ===================

The flow's skew includes the 10-point spread of the early and late
derates. Sign-off reports 24.2 ps without it, and every port register
lies within 10 ps of the mean arrival (at most 34 ps allowed).

Run 17 holds 48,974 cells, 44,606 of them logic and 4,366 buffers, in
8,406 um2 (72.6% of the core with taps, by sign-off). SLVT is 7.3% of the cells. The router
ended with no violation, and drc found none beside the 14,757 markers of
the ten rules that stock blocks break too.

5 Power and sign-off
====================

Up to run 20 the bench did not build in this tree, so sign-off could not
run bench, coverage, mutants, gatesim, power and ir. In run 21 it built
and failed one case (test=skew) on the RTL and both netlists alike. In run
22, on the bench and RTL of the day, every check passed.

.. code-block:: text

   SIGNOFF PASS bseq_part: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The partition draws 20.6 mW in the workload, 4.6 mW of it in the clock
tree. Its static IR drop over its M6 supply pins is 0.37% (2.6 mV),
within the partition's 0.6%.
