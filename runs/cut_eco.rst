..
   ==========================================================================
   cut_eco.rst -- step-0 cut ECO on the release 1.2 top
   ==========================================================================

====================================
Step-0 cut ECO of the 1.2 top (1.3)
====================================

Release 1.3 takes ``eco/step0_cut.patch`` and ``eco/bench_step0_cut.patch``
after the two patches of release 1.1. The change is made by the ECO method
of 1.1 (``top_eco.rst``) on the final database of the 1.2 top
(``build/spare/bseq_top/final/bseq_top.odb``), with the partition views of
1.2 and the 7,478 spares of the 1.2 top left in place. The figures below
are from ``make cut-eco THREADS=8`` at commit ``d321182``, whose patch is
the form with the due count and the registered urgent order (``e8a5e1b``),
and from ``signoff run signoff/bseq_top_cut.toml --only slack,electrical
-j 4 --out build/so_cut_slack`` on that build. Slacks are in ps.

1 ECO stages
============

``mk/cut_eco.mk`` runs the stages of 1.1 under ``build/cut_eco``. The
scripts of 1.1 take their stage root, start database and partition views
from ``ECO_ROOT``, ``RELEASE_ODB`` and ``BLOCK_VIEWS``, whose defaults are
those of 1.1. The run times of the build are listed below.

=================  ================================  =======  ==========================================
Stage              Script                            Time, s  Work
=================  ================================  =======  ==========================================
Patched sources    ``mk/cut_eco.mk``                 < 1      four patches into ``build/cut_eco/src``
Synthesis          ``tools/synth.tcl``               6.0      release script, patched RTL
Changed cones      ``scripts/eco_cones.py``          14.6     spares left out, copies named ``cut_``
Edit               ``flow/lib/eco_edit.tcl``         26.4     cones in, spread, place, repair
Route              ``flow/lib/eco_route.tcl``        9.6      detailed route of the cleared nets
Repair             ``flow/lib/eco_repair.tcl``       15.4     setup and hold on extracted wires
Final              ``flow/lib/eco_final.tcl``        10.7     fill, database, SPEF, netlist, reports
GDS                ``scripts/gds_merge.py``          91.4     merge with the 1.2 partition GDS
Views              ``flow/lib/eco_views.tcl``        15.5     one session a corner and mode
Picture, figures   ``flow/lib/eco_picture.tcl``      < 40     picture, counts against the 1.2 DEF
=================  ================================  =======  ==========================================

Three faults of the 1.1 scripts on this start were fixed. The 1.2 top
holds the copies of 1.1 under the prefix ``eco``, and the cone compare
made 282 names that it already held, so it now takes ``--prefix`` (``cut``
for 1.3) and stops on a clash, and the edit stage stops on a cell or net
name that exists. The 1.2 top was read back from DEF and had no supply
rules, which left 5,504 supply pins of the added cells on no net, so the
edit stage sets the rules again where a start has none. The picture of
5,780 outlines was over the shell's argument limit, so it is painted in
parts by ``scripts/draw_boxes.py``.

2 Changed cones
===============

``scripts/eco_cones.py`` compares the patched synthesis with the 1.2
netlist less its spares (``scripts/drop_spares.py``). Of 17,845 ends, 630
changed, listed below by register. The copy holds 4,335 gates (96 of them
inverters of release nets) and reuses 1,442 release nets. 4,877 unchanged
ends rest on the patterns.

================================================  ====
Register                                          Ends
================================================  ====
``u_fetch[].words_left``                          163
``u_fetch[].word_address``                        211
``u_fetch[].credits``                             56
``u_fetch[].u_envelope_ram.address_q``            32
``u_fetch[].stage_tag``                           16
``u_fetch[].stage_channel``                       12
``u_fetch[].due`` (new)                           112
``u_fetch[].urgent`` (new)                        28
================================================  ====

3 New flops and spares
======================

The 140 new flops take the clock leaf and scan enable of their nearest
scan flop (0.27 to 7.34 um away) and enter its chain ahead of it. A spare
flop, or a flop whose chain comes in from one, is passed over, so that no
spare's chain hop is rewired. A trace by ``scripts/scan_chains.py`` finds
all 36 chains whole, with chains 33, 34 and 35 longer by 36, 65 and 39
flops than in 1.2.

The spares are cells of the start database. They stay dont_touch, as 1.2
left them, and are locked with every other release cell during repair,
when the nets that they drive are held as well. ``scripts/spare_report.py``
passes on the final DEF of 1.3 with the arguments of the 1.2 top report.
Its list holds the same 7,478 spares as that of 1.2, each with the same
cell, place, orientation, cluster, clock and leaf. Only the chain position
of 149 spare flops moved, by the new flops entering ahead of them.

4 Change against release 1.2
============================

The figures below are ``scripts/eco_figures.py``'s count against the 1.2
final DEF, fill left out, beside the goals of ``signoff/bseq_top_cut.toml``.

==============  =======  =======  ================================================
Figure          Build    Goal     Content
==============  =======  =======  ================================================
cells_added     5,444    7,000    4,334 copied, 140 flops, 694 setup, 256 hold and
                                  20 slew buffers
cells_removed   2,399    5,900    old logic and hold buffers of the changed ends
cells_resized   7        100      release logic of failing setup paths
cells_moved     1        100      release logic of failing setup paths
nets_rerouted   12,632   17,900   5,444 new, 2,399 gone, 4,789 laid again
==============  =======  =======  ================================================

The routed change before fill is shown in ``runs/bseq_top_cut.png``, with
the added cells outlined in white. They fill the gaps between the spares
of the fetch band and reach down the strips beside the SRAM columns.

5 Repair buffers
================

The edit stage repaired the new logic with the release cells held and
added the buffers below. The repair stage after routing added none.

==================  =======  ==========================================
Step of the edit    Buffers  Content
==================  =======  ==========================================
Slew repair         20       slew and load of long new nets
Setup repair        694      277 of them inverters
Hold repair         256      func and shift
==================  =======  ==========================================

The edit stage let go of 58 release cells on setup paths that still
missed after its first round (``ECO_FREE_AT_EDIT``), and the repair stage
of 33 more. Of these, 7 were resized and 1 moved. No spare was let go.
On the patch of ``16ba10d`` the first of these took the worst setup of the
edit stage from -146.4 to -114.6. The setup repair also took out one
copied inverter (``cut_060228``), which is why 4,334 of the 4,335 copies
remain.

6 Timing
========

Sign-off's worst slacks of the build are listed below for each mode and
corner.

==========  ======  =======  =======  =======
Mode        Check   SS       TT       FF
==========  ======  =======  =======  =======
func        setup   -107.3   +98.4    +137.7
func        hold    +26.2    +14.2    +7.4
shift       setup   +527.4   +552.0   +564.4
shift       hold    +26.2    +14.2    +7.4
==========  ======  =======  =======  =======

Setup misses at SS in the functional mode on 280 of 32,246 ends, by
9,481 ps in all, worst from ``u_fetch[0].words_left[7]`` to
``u_fetch[0].u_envelope_ram.address_q[6]``. The flow's own final timing
reads -128.8 for the same path and +10.4 at FF for the worst hold path
through an added cell. The failing ends are all in ``u_fetch[]``, on
released registers (``words_left``, ``word_address``, ``stage_tag``,
``credits``, the RAM address) as well as on the new ones.

``report_failing_paths`` on the final database splits the worst paths as
below. Wire and buffers take 230 to 370 ps where the shortest wires would
take 7 to 24 ps, because the paths run 230 to 400 um between ends 20 to
73 um apart.

.. code-block:: text

   register                             slack   skew   logic  buffer  wire   best  distance  length
   u_fetch[0].u_envelope_ram.address_q  -128.8  -49.5  352.4   90.9   204.9   8.9   26.64    285.15
   u_fetch[1].u_envelope_ram.address_q  -122.5  -50.0  325.3  118.1   187.7  24.1   73.48    397.48
   u_fetch[0].stage_tag                 -121.1   -8.4  377.4  104.3   202.4   7.0   21.62    247.85
   u_fetch[0].credits                   -112.1  -49.0  398.3   65.8   167.4   6.7   19.98    229.69

The free sites beside the envelope fetch hold the fetch clusters of 1.2,
so the copies land away from the cells they join, and their loads lengthen
the release nets that they reuse. With the patch of ``a87d0f1``, 3,553
copies legalized from their seeds alone moved over 12 rows (up to 46 um).
The edit stage therefore spreads
the new cells first by timing-driven incremental placement at density 0.9
with every release cell held (``ECO_SPREAD``). The placement trials below
were made on the edit stage with the patch of ``a87d0f1``, whose cones are
larger (4,855 gates), and give its worst and total setup slack.

======================================  ========  ==========
Placement of the copies                 Worst     Total
======================================  ========  ==========
Seeds, legalized                        -289.7    -61,307
Legalized largest first                 -289.7    -61,307
Spread at density 0.80                  -199.2    -21,689
Spread at density 0.85                  -264.7    -34,130
Spread at density 0.90                  -121.1    -18,424
Spread at density 0.97                  -239.3    -22,253
Spread at 0.90, overflow 0.03           -194.2    -23,764
Spread at 0.90, 512 bins                -203.3    -20,922
======================================  ========  ==========

Spreading cut the total to between 30% and 56% of that of the seeds in
every trial, but the worst slack moves by over 100 ps with the density, so
the result at 0.9 is no margin. With
that patch the congestion markers of the edit's global routes fell from
2,040 to 335, and the final setup from -291.8 to -122.7 in the flow's own
timing. On the 1.1 top, without spares, the cones of the patch of
``6da5cb9`` gave -236.3 at the edit stage against -272.4 on the 1.2 top,
so the spares account for about 36 ps of the miss there.

Each form of the patch that was built is listed below with its
worst setup at SS.

===========  ======  ======  ========  =======  ==================================
Patch        Ends    Copies  Spread    Final    Sign-off SS
===========  ======  ======  ========  =======  ==================================
``6da5cb9``  585     4,470   no        -256.0   -224.8 (511 ends)
``a87d0f1``  630     4,855   no        -291.8   -269.9 (597 ends), TT -26.8
``a87d0f1``  630     4,855   0.9       -122.7   not run
``e8a5e1b``  630     4,335   0.9       -128.8   -107.3 (280 ends)
===========  ======  ======  ========  =======  ==================================

7 Routing and congestion
========================

The detailed route ended with 0 violations and no antenna violation. The
incremental global routes of the edit stage stored 19 congestion markers
(16 horizontal, 3 vertical) in ``build/cut_eco/bseq_top/edit/congestion.rpt``,
against 8 in the edit of 1.1. 9,216 nets lost their wires in the edit
stage and were laid again.

8 Sign-off
==========

The slack and electrical checks ran first. The verdict was SIGNOFF FAIL,
with the figures below. The run took 6 min 12 s.

==========  =======  ====================================================
Check       Result   Figure
==========  =======  ====================================================
slack       FAIL     41 of 42 items, setup func SS -107.3 ps, 370 s
electrical  PASS     13 of 13 items, worst slew 221.3 ps (limit 320) and
                     worst load 13.5 fF (limit 23.0), 369 s
==========  =======  ====================================================

Since slack failed, the whole sign-off of ``signoff/bseq_top_cut.toml`` was
not run, and neither were equiv, rtl, frozen, goals, drc, lvs, ir or the
levels check against ``build/signoff/bseq_part-spare/report.json``.

9 Release 1.1 unchanged
=======================

``make -n -B`` of ``eco-src``, ``eco-design``, ``eco-top-synth``,
``eco-top``, ``eco-top-buffers``, ``spare-part``, ``spare-top``,
``metal-part`` and ``metal-top`` prints the same 338 lines as on main. The
keys of the ECO stages of 1.1 list the same files and settings, and differ
only in the hashes of ``flow/lib/eco.tcl`` and ``flow/lib/eco_edit.tcl``,
so those stages run once more. Rebuilt with the same commands in a build
with the 1.0 top, the synthesis, the edit list, the changes, the DEF of
every stage, the final netlist, both SPEF files and the final reports of
1.1 were equal byte for byte to those of the release build.

10 Not run
==========

The whole sign-off was not run, as section 8 says. The project's checks
of 1.3 (``checks-cut``), the equivalence proof (``equiv-top-cut``), the
bench and the hand-off were not run on this build. ``scripts/spare_report.py``
and ``scripts/scan_chains.py`` were run by hand and have no make target for
1.3. The timing closure of the change is open by 107 ps at SS.
