..
   ==========================================================================
   release_1_2.rst -- release 1.2, runs 47 to 57
   ==========================================================================

===========================================
Release 1.2, runs 47 to 57
===========================================

Release 1.2 adds spare cells to the partition of release 1.0 and to the top
of release 1.1 (``spares.rst``) and rehearses a metal-only change on them
(``metal_eco.rst``). Runs 47, 48, 50 and 52 were made in one clean clone of
commit ``b90a429`` with an empty ``build/`` and an empty ``HOME``, run 50
after the flat timing change of section 3. Runs 49 and 51 were made in the
working build of the same sources. Runs 54 to 57 were made in one clean
clone of commit ``f5fbed4``, which holds that change, with an empty
``build/`` and an empty ``HOME`` (section 6). Release 1.2 is commit
``f5fbed4``. Slacks are in ps.

1 Clean sign-off (run 47)
=========================

``make signoff SIGNOFF_FLAGS=--record`` built releases 1.0, 1.1 and 1.2
from synthesis to GDS and ran the sign-off command on all five
configurations, one at a time, with the project's checks after each
release. It took 89 minutes on 8 threads. Every configuration passed, and
the checks of 1.0 and 1.1 passed. The checks of 1.2 failed in flat timing
alone, which section 3 explains, so the target exited 2.

.. code-block:: text

   SIGNOFF PASS bseq_part: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bseq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   checks: PASS
   SIGNOFF PASS bseq_top-eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   checks-eco: PASS
   SIGNOFF PASS bseq_part-spare: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bseq_top-spare: 30 passed; not applicable: antenna, rebuilt, faults, record
   checks-spare: FAIL check-flat-timing

The figures of 1.0 and 1.1 came out equal to those of run 37. Those of the
levels with spares are listed below beside their releases.

=================================  ===========  ===========  ===========  ===========
Figure                             bseq_part    bseq_part    bseq_top     bseq_top
                                   1.0          1.2          1.1          1.2
=================================  ===========  ===========  ===========  ===========
Setup, SS / TT / FF                +18.5 /      +18.5 /      +12.0 /      +13.1 /
                                   +185.7 /     +184.9 /     +99.6 /      +99.2 /
                                   +209.5       +209.2       +138.7       +138.6
Hold, SS / TT / FF                 +25.3 /      +25.4 /      +25.2 /      +25.2 /
                                   +12.4 /      +12.4 /      +14.7 /      +14.6 /
                                   +6.5         +6.6         +8.4         +6.9
IR drop, VDD                       0.36%        0.36%        1.88%        1.90%
Power, workload, TT (mW)           20.6         20.8         247.4        248.3
Clock slew, TT (ps)                26.8         33.5         27.1         37.7
Clock skew, SS (ps)                23.2         23.3         37.4         37.4
Cells added, removed, resized,     --           830, 0, 0,   --           7,218, 0, 0,
moved                                           0                         0
Nets laid again                    --           284          --           1,458
Coverage, lines / branches         100 / 100    100 / 100    100 / 100    100 / 100
Mutants, drawn / control           93% / 90%    93% / 90%    97% / 90%    97% / 90%
=================================  ===========  ===========  ===========  ===========

Sign-off counts cells_added without the TIEHI cells and the unused TIELO
cells, which drive no net. The top's worst hold at FF fell by 1.5 ps, since
the spare flops load clock leaves of the release, and its clock slew rose
to 37.7 ps at a released flop whose leaf took spare flops, against a limit
of 60.

2 Rehearsals (run 48)
=====================

``make signoff-rehearsal SIGNOFF_FLAGS=--record`` then built both
rehearsals on the databases of run 47 and signed off
``signoff/bseq_part_metal.toml`` and ``signoff/bseq_top_metal.toml``.

Both passed with the base layers frozen. The figures are listed below.

=================================  ===============  ===============
Figure                             bseq_part-metal  bseq_top-metal
=================================  ===============  ===============
Verdict                            PASS, 28 checks  PASS, 30 checks
Frozen base layers, ports, pins,   0 changes        0 changes
pin order, outline
Cells added, removed, resized,     0                0
moved
Nets laid again                    37               12
Registers proved equal to the      12,092 of        14,735 of
patched synthesis                  12,092           14,735
Setup, SS                          +18.5            +13.1
Hold, FF                           +6.6             +6.9
Mutants, drawn / control           93% / 100%       97% / 90%
=================================  ===============  ===============

The worst slacks are those of the released logic, and the changed paths
have more (``metal_eco.rst``, section 3). Against the patched RTL, the rtl
check proved 12,051 of the partition's 12,092 registers, the rest resting
on random runs as in every run of the partition, and all 14,735 of the
top's.

3 Checks of release 1.2 (runs 49 and 50)
========================================

The flat timing sessions of run 47 found 9,319 drivers without parasitics
in 254,514 nets, over the check's share of 2%, which is there to catch a
SPEF that did not attach to a partition copy. They were the open outputs of
the spares, which drive no load and have no wire. ``scripts/flat_timing.tcl``
now counts drivers without a load apart, and the share holds for the
others. Run 49 is ``make checks-spare`` in the working build with that
change, and run 50 the same in the clean clone of run 47.

``make checks-spare`` passed in run 49. Its figures are listed below with
those of release 1.1 from run 47.

=================================  ====================  ====================
Check                              1.1                   1.2
=================================  ====================  ====================
Flat setup, SS / hold, FF          +6.3 / +6.7           +7.3 / +6.7
core_clk insertion / skew, SS      504.1 / 90.8          505.3 / 90.8
lane_clk insertion / skew, SS      191.0 / 6.6           191.0 / 6.7
Gray write, delay / spread, SS     84.9 / 17.6           84.8 / 16.8
Gray read, delay / spread, SS      77.2 / 13.5           77.2 / 13.4
SLVT share, die                    6.9%                  6.6%
Utilization, partition / band      69.8% / 62.9%         69.8% / 62.9%
Scan chains, all shift             36                    36
Four-state reset                   pass                  pass
=================================  ====================  ====================

The utilization is judged on the placement of release 1.0 with the cell
area of the 1.1 ECO added, and leaves the spares out. With them, the final
layouts fill 73.4% of the partition and 66.3% of the band. The scan shift
took 3,923 cycles over the 36 chains, whose lengths grew by the spare flops
of the Integration Notes, section 12.1 (top chains 32 to 35: 3,650,
3,691, 3,723 and 3,695 flops). The flat sessions counted 9,319 drivers
without a load apart and found no other driver without parasitics.

Run 50 repeated ``make checks-spare`` in the clean clone of run 47, after
pulling the flat timing change, on the databases of run 47. It passed with
the same figures as run 49.

.. code-block:: text

   check_flat_timing: PASS
   check_clocks: PASS
   check_gray: PASS
   check_utilization: PASS
   check_slvt: PASS
   reset_xcheck: PASS
   scan_shift: PASS, 36 chains over 3923 cycles
   checks-spare: PASS

4 Hand-off (run 51)
===================

``make handoff`` and ``make handoff-check`` passed in the working build.
The hand-off holds ``build/handoff/bseq_part-spare`` and
``build/handoff/bseq_top-spare`` beside the levels of 1.0 and 1.1, each
with its spare list and report under ``report/``. Read back as a chip team
would, the partition's models with spares under the top's netlist met
setup by 8.1 ps and hold by 25.5 ps at SS, and setup by 145.4 ps and hold
by 7.3 ps at FF, and every abstract and SDC read without a fault.

5 Release bars (run 52)
=======================

``signoff run --release`` ran on ``signoff/bseq_part_spare.toml`` and then
on ``signoff/bseq_top_spare.toml`` in the clean clone of run 47, each with
its own ``--out``, on the databases of run 47. Both passed, with every
recorded figure matching runs/signoff.csv.

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS bseq_part-spare: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS bseq_top-spare: 31 passed; not applicable: antenna, rebuilt, faults

6 Release run (runs 54 to 56)
=============================

Run 54 is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of
commit ``f5fbed4``, the first commit with the flat timing change of section
3, with an empty ``build/`` and an empty ``HOME``. It built releases 1.0,
1.1 and 1.2 from synthesis to GDS, signed off all five configurations and
ran the checks of each release, in 92 minutes on 8 threads, and exited 0.

.. code-block:: text

   SIGNOFF PASS bseq_part: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bseq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   checks: PASS
   SIGNOFF PASS bseq_top-eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   checks-eco: PASS
   SIGNOFF PASS bseq_part-spare: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bseq_top-spare: 30 passed; not applicable: antenna, rebuilt, faults, record
   checks-spare: PASS

The run wrote ``runs/signoff.csv`` again, byte for byte as run 47 had
written it, so every recorded figure of the five configurations repeated.
The checks of 1.2 gave the figures of runs 49 and 50 (section 3): flat
setup +7.3 at SS and hold +6.7 at FF, core_clk insertion 505.3 and skew
90.8 at SS, lane_clk 191.0 and 6.7, Gray write 84.8 / 16.8 and read
77.2 / 13.4, SLVT 6.6% of the die, utilization 69.8% and 62.9% without the
spares, 36 chains shifted over 3,923 cycles, and the four-state reset
check passed.

Run 55 is ``signoff run --release`` in the same clone on
``signoff/bseq_part_spare.toml`` and then ``signoff/bseq_top_spare.toml``,
each with its own ``--out``, on the databases of run 54. Both passed, with
every recorded figure matching ``runs/signoff.csv``.

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS bseq_part-spare: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS bseq_top-spare: 31 passed; not applicable: antenna, rebuilt, faults

Run 56 is ``make handoff`` and ``make handoff-check`` in the same clone.
Both passed. The hand-off holds the five levels of releases 1.0, 1.1 and
1.2, the 1.2 levels with their spare lists. Read back as a chip team would,
the 1.2 partition's models under the top's netlist met setup by 8.1 and
hold by 25.5 at SS, and setup by 145.4 and hold by 7.3 at FF, as in run 51,
and every abstract and SDC read without a fault.

.. code-block:: text

   handoff-timing-part-ss: pass, setup +8.1 ps, hold +25.5 ps, 20 warnings on kit files
   handoff-timing-part-ff: pass, setup +145.4 ps, hold +7.3 ps, 20 warnings on kit files
   handoff-timing-top-ff: pass, setup +93.7 ps, hold +95.0 ps, 20 warnings on kit files
   handoff-check: PASS

A later commit changes the spare mapping of the metal-only flow
(``metal_eco.rst``, section 4, run 53). It touches no stage of
``make signoff``, and the rehearsals' edit lists did not change, so run 48
stands for the rehearsals.

The drc check runs the deck on a draw of windows: 36 of the partition's 140
and 186 of the top's 930. Run 57 is
``signoff run --only drc --seed N`` for N = 1, 2 and 3 on both 1.2
configurations, each with its own ``--out``, on the databases of run 54,
so that other windows, and the spares in them, are drawn. All six passed
with no marker judged; the markers of the rules that stock blocks break
too are listed below beside those of run 55.

=========  ===========  ===========  ===========  ===========
Level      Run 55       Seed 1       Seed 2       Seed 3
=========  ===========  ===========  ===========  ===========
bseq_part  14,946       15,115       15,462       15,358
bseq_top   97,330       100,502      99,665       98,558
=========  ===========  ===========  ===========  ===========

7 Not run
=========

The rehearsals were not signed off again in the clone of run 54; run 48
signed them off on the databases of run 47, whose recorded figures run 54
repeated. Run 111, ``make signoff-rehearsal THREADS=8`` at ``9a542dd`` (a
commit of the work toward 1.3, not a release), rebuilt both rehearsals with
the scripts of that commit and gave SIGNOFF PASS for ``bseq_part-metal``
(29 checks passed) and ``bseq_top-metal`` (31 passed; setup slack 13.1 ps,
hold 6.9 ps). The drc check ran the deck on four draws of 186 of the 930
windows of the top and of 36 of the 140 of the partition (runs 55 and 57);
how many windows the draws share was not counted, and windows that no draw
took, with the spares in them, went unchecked.
