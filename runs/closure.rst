..
   ==========================================================================
   closure.rst -- whole sign-off of the read pointer layouts, run 31
   ==========================================================================

==========================================
Whole sign-off of both levels, run 31
==========================================

Run 31 built both levels from the RTL with the read pointer (review
finding R25), the top grid of run 29 and the top clock stage of run 30
with the SRAM clocks three levels above their nearest leaf, and ran the
whole sign-off of each level with ``--record`` and ``make checks`` on the
result. It was run in the working build, not from a clean checkout. Its top grid
still had the supply straps on M7 of run 29, which CI's floorplan check
then refused (``top_ir.rst``, section 3), so run 31 is not the layout that
is handed off.

1 Verdicts
==========

.. code-block:: text

   SIGNOFF PASS bseq_part: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL bseq_top (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record
           fail bseq_part: no run of its own has judged this GDS; see 'signoff help levels'

The partition passed every check. At the top every check passed but
``levels``. Between the two runs, a trial of the clock stage in a second
build folder wrote its stages into the working build, because the flow's
scripts name ``build/`` themselves. The partition's layout came out the
same, but its GDS was streamed again, so the top's run found a partition
GDS that no partition run had judged. For the same reason the top's power
check found no partition report to take the partitions' power from, and
gave 165 mW for the top without them (247 mW with them, run 29). Its IR
figures (1.38% on VDD) leave the partitions' current out as well, and are
not quoted elsewhere. Both findings call for one clean run of both levels
in order, which is run 32.

2 Figures
=========

The slacks of the two runs are listed below, in ps, worst over both modes.

=========  ======  =========  =========
Level      Corner  Setup      Hold
=========  ======  =========  =========
bseq_part  SS      +18.5      +25.3
bseq_part  TT      +202.4     +12.4
bseq_part  FF      +261.4     +6.5
bseq_top   SS      +28.9      +21.4
bseq_top   TT      +99.7      +11.4
bseq_top   FF      +140.2     +7.2
=========  ======  =========  =========

Other figures of the two runs:

============================  ===================  ===================
Figure                        bseq_part            bseq_top
============================  ===================  ===================
Coverage, lines / branches    335/335, 88/88       1,290/1,290, 373/373
Mutants, drawn / control      28 of 30, 18 of 20   29 of 30, 18 of 20
IR drop, VDD / VSS            0.36% / 0.35%        see section 1
Cell area (um2)               8,409.1              9,067.0
Synthesized cells             44,112               41,184
Power, workload, TT           20.6 mW              see section 1
DRC                           pass                 pass
============================  ===================  ===================

``make checks`` on the same layouts passed every check. Flat timing gave
+15.7 ps of setup (func, SS) and +6.7 ps of hold (FF). The core tree's
insertion was 487.6 ps with 95.7 ps of skew at SS (300.7 and 59.0 ps at
FF), each lane tree 190.9 ps with 6.6 ps. Both Gray pointer buses of every
partition met their bounds: the write pointer 84.9 ps with 17.6 ps of
spread at SS, the read pointer 77.2 ps with 13.5 ps. The SLVT share of the
die was 6.9%.
