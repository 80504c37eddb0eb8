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

6 Timing closure on the patch of 8660221
========================================

The figures from here on are from the build of the patch of ``8660221``
with ``--prove-wide`` in the cone compare. Its cones differ from those of
sections 2 to 5: 364 changed ends (``credits`` 56, ``due`` 112, ``older``
168, ``urgent`` 28), 2,469 copied gates, 402 release nets reused, 126 of
them wide nets proved equal. Slacks are at SS in the functional mode, in
ps, in the flow's own timing unless sign-off is named.

6.1 Cause
---------

The build of the patch missed by 121.5 with 383 failing ends, and release
paths of the fetch failed as well as the new ones (from an STA of its final
database).

==========================================  ====  ======
Ends from start register                    Ends  Worst
==========================================  ====  ======
``older`` from ``words_left``               54    -108.1
``words_left`` from ``words_left``          47    -68.0
``word_address`` from ``words_left``        47    -57.9
``older`` from ``credits``                  36    -121.5
``waiting_gate`` from ``waiting_head``      28    -36.7
``waiting_gate`` from ``time_q``            24    -21.7
``due`` from ``words_left``                 23    -54.7
``u_envelope_ram.address_q``                16    -65.2
``stage_tag`` from ``words_left``           8     -78.0
==========================================  ====  ======

The release path from ``u_fetch[3].words_left[19]`` to ``stage_tag[0]``
had +58.9 in 1.2. The two nets that it lost time on are shown below. The
sites beside the fetch are taken by its own logic and the fetch clusters
of spares, so a tap of the copies and the buffers that repair put on
release nets were legalized 14 to 25 um from their drivers, and repair
then moved release loads behind such buffers.

.. code-block:: text

   net driver                           1.2 (fanout, fF, ps)   1.3 (fanout, fF, ps)
   words_left[19] QN                    2   1.3   68.6         1   6.5   99.5  + rebuffer115 at 25 um, 29.5
   _50534_ Y                            2   2.1   30.0         2   8.0   56.1  + tap_buffer_318 at 25 um, 28.9

6.2 Changes
-----------

Two changes of the ECO scripts were kept. Both are switched on for 1.3 in
``mk/cut_eco.mk`` and are off for 1.1.

* ``ECO_TAP_BUFFER``: after the cones are in, every release net that both
  release cells and new cells load gets a buffer (``tap_buffer_N``,
  BUFx2 SLVT) at its driver that takes over the new pins (685 nets). The
  buffers stay in place while the copies are spread.
* ``ECO_HOLD_NETS``: while the release cells are held for repair, every
  net that a release cell drives is held as well, so that the repairs
  buffer and restructure only the nets of the change. Logic let go on
  failing paths may still be resized.

===============================  ======  =======  ======  =======  ====
Build                            Edit    Edit     Final   Final    Ends
                                 worst   total    worst   total
===============================  ======  =======  ======  =======  ====
Patch of 8660221                 -119.4  -12,890  -121.5  -14,386  383
Tap buffers                      -106.9  -11,087  -109.5  -10,521  331
Tap buffers, release nets held   -91.4   -5,512   -108.8  -6,910   183
===============================  ======  =======  ======  =======  ====

With both changes the release paths of the fetch miss by 36 at most
(``address_q`` from ``ahead``), against 78 before, and the ends that fail
are almost all new ones.

==========================================  ====  ======
Ends from start register (final)            Ends  Worst
==========================================  ====  ======
``older`` from ``words_left``               88    -108.8
``older`` from ``waiting_head``             28    -51.3
``older`` from ``time_q``                   9     -88.2
``urgent`` from ``words_left``              9     -61.8
``address_q`` from ``ahead``                9     -36.0
``due`` from ``words_left``                 7     -15.0
``words_left`` from ``words_left``          5     -32.0
==========================================  ====  ======

6.3 Trials not kept
-------------------

The trials below were run on the edit stage alone and are given by its
worst and total setup slack.

================================================  ======  =======
Trial                                             Worst   Total
================================================  ======  =======
Tap buffers, spread at 0.80                       -188.4  -11,895
Tap buffers, spread at 0.85                       -148.3  -15,395
Tap buffers, spread at 0.95                       -155.6  -14,930
Tap buffers, no spread                            -141.7  -23,814
Tap buffers legalized before the copies           -145.8  -8,731
Tap buffers, improve_placement after legalizing   -116.5  -11,863
Tap buffers, hold margin just under 0             -106.9  -11,081
Tap buffers, repair's area price raised           -105.5  -9,080
Same, with the tool's higher effort               -112.1  -10,250
Both kept, spread at 0.80                         -144.1  -8,479
Both kept, spread at 0.85                         -132.0  -7,674
Both kept, spread at 0.95                         -119.2  -8,923
Both kept, repair's area price raised             -85.5   -4,741
Both kept, pin swap allowed in repair             -86.7   -3,325
================================================  ======  =======

Density 0.9 stays the best spread. The tap buffers legalized on their own
still landed 4.9 um from their drivers at the median, 20.4 um at the 90th
percentile, as no site was free nearer. The raised area price and the pin
swap gain 5 ps at the edit stage and were not carried through to sign-off.
The hold margin changes nothing, because the edit's loss after its first
setup repair (-81.7 to -104.9) comes from the new global routes, not from
hold buffers. The area price and the effort are settings of the layout
tool of their own, which ``tools/pnr_settings.tcl`` would hold if kept.

Two bounds were taken with the 7,312 logic spares deleted in the edit
(not a legal layout, since the spare flops lost their ties): -55.7 and
-1,535 with the tap buffers, and -107.4 and -1,453 (50 ends) with both
changes. The spares account for most of the total miss, but not for the
worst path. That path runs through ``started`` of the channel, which
release logic and 1.1 copies bring to the tapped net at 880 to 917 ps, so
some 200 ps are left for the six to eight copied stages of
``unfetched``, ``moved`` and the age update. The copies of one fetch lie
in pockets up to 55 um apart (x 215, 243 and 268 um for ``u_fetch[3]``),
and the worst path crosses between them four times.

6.4 Not converged
-----------------

Placement, tap buffers and repair settings do not close the remaining
100 ps. The age update takes the send and the start of a channel through
``read_first``, ``served`` and ``moved`` before the register, where the
arbiter of 1.2 fed its age registers from ``started`` alone. A form of
the patch that selects the next age bits by ``continue_go`` and
``started`` last, between values formed from the registers (as
``credits_idle`` and ``credits_sent`` do for the credits), would leave the
function unchanged at every register and cut the copied stages behind the
late nets to one. It was not written, and it would need the equivalence
of the two RTL forms and the bench. Moving the fetch clusters of spares
was not tried either.

6.5 Form that selects last
--------------------------

The form proposed in section 6.4 was written after this record's runs
(``a5eff69`` and ``19bb2d5``): seven next-age matrices per fetch, formed
from the registers and kept as nets, with the start and ``continue_go``
selecting last. Without a hold branch the synthesis gave the age registers
no enable, so their names no longer matched the release's and the cone
compare stopped with 168 ends missing. With the enable kept, the copies came
to 4,836 gates, and ``make cut-eco`` gave -459.2 at the final stage, 343
ends failing and -56,813 in all. The patch went back to the form of
``8660221`` (``682637a``), whose build the working tree repeats at -108.8.
A third form, not committed, ended an urgency on the channel's own send and
took that read last, between age bits formed from the starts and registers
(the reviewed order of 048843e with kept nets): 2,682 copies and -183.7 at
the final stage, the worst path now from ``time_q`` through the start. A
fourth, also not committed, kept one urgent gate a partition, so that its
read follows from its own ``ready`` alone, and ended the urgency of an
earlier one at the next unfetched start: -203.9 at the final stage, the
start now reaching the age registers through that end, and in the review's
cycle model 3 of 5,120 runs with three cut pairs failed. A fifth form
would let the age order take the read a cycle late, from a register, and
hold back one of the cutting gate's two credits until then, so that it
reads no second word while still the oldest. The model's count of 1,081
failures of its first version came from its own reference of ``stale``,
which does not know the held credit: no run underran, lost or misplaced a
word. That form is ``rehearsal/cut_eco_held.patch`` (run 68). It passes
``limits``, ``workload``, ``gates`` and ``pages``, and the review's edge
sweep without a functional failure, and in the review's random stress 180
of 450 runs underran against 181 for the release patch. Built by ``make cut-eco`` in place of the
release patch, it copied 2,133 gates and 196 flops (``due``, ``urgent``,
a one-cycle ``served`` and ``held``), and the final stage missed by 61.1
ps with 85 ends failing and -1,316 in all, the worst path from ``time_q``
through the start into the age registers behind seven copied stages. It
is the best of the forms, and it is not the release patch, whose review,
bench record and proof are those of ``8660221``. The same form with its age
update written as a chain on the starts first copied 2,891 gates and missed
by 196.4 ps, so the form of the text moves the result by more than the
gates it changes.

The copied gates and flops of that form per ``u_fetch`` instance are listed
below (``rehearsal/cone_counts.py`` on the edit's cone file). That is about
88 gates and 5 flops per channel. The worst path after the edit crosses 7
copied stages and one tap buffer behind the release's ``continue_go``
logic.

===============  ==========  ==========  ==========  ==========  ==========
Figure           u_fetch[0]  u_fetch[1]  u_fetch[2]  u_fetch[3]  Total
===============  ==========  ==========  ==========  ==========  ==========
Gates copied     623         608         624         614         2,469
Flops added      35          35          35          35          140
Ends changed     91          91          91          91          364
===============  ==========  ==========  ==========  ==========  ==========

6.6 Project checks and proof
----------------------------

Run 67 is ``make checks-cut`` and ``make equiv-top-cut`` on the working
build of the patch of ``8660221`` with both changes of section 6.2. Their
results are listed below.

==================  ======  ================================================================
Check               Result  Figures
==================  ======  ================================================================
Flat timing         FAIL    func SS setup -108.8 ps, 183 ends, TNS -6,913 ps; hold +6.7 ps
                            at FF
Clocks              PASS    core_clk 505.6 ps insertion, 90.4 ps skew at SS; lane_clk 191.0
                            ps, 6.7 ps
Gray buses          PASS    write 84.8 / 16.8 ps, read 77.2 / 13.4 ps, head 291.1 ps at SS
Utilization         PASS    band 63.9% with the area of 1.1 and 1.3 counted, spares apart
SLVT share          PASS    7.1% of the die
Four-state reset    PASS    RTL and synthesized netlists
Scan shift          PASS    36 chains over 3,987 cycles
Proof               PASS    RTL against its synthesis and that against the final database,
                            both EQUIVALENT (exit 0)
==================  ======  ================================================================

7 Change against release 1.2
============================

``scripts/eco_figures.py`` against the 1.2 final DEF, fill left out, is
listed below beside the goals of ``signoff/bseq_top_cut.toml``, whose
values stand.

==============  =======  =======  ================================================
Figure          Build    Goal     Content
==============  =======  =======  ================================================
cells_added     3,551    7,000    2,442 copies, 24 copied inverters, 140 flops,
                                  685 tap buffers, 247 repair and 13 slew buffers
cells_removed   493      5,900    old logic of the changed ends
cells_resized   9        100      release logic of failing setup paths
cells_moved     2        100      release logic of failing setup paths
nets_rerouted   6,110    17,900   3,551 new, 493 gone, 2,066 laid again
==============  =======  =======  ================================================

The goals were derived from the edit list of the patch of ``e8a5e1b``
(4,335 copies, 490 changed register and SRAM inputs) and were not derived
again. The 28 ``urgent`` flops are named ``$_SDFF_PP0_`` by the synthesis
of this patch, so the clock tree's ``except`` list now names them so.

8 Sign-off
==========

``signoff run signoff/bseq_top_cut.toml --only slack,electrical -j 4 --out
build/so_slack_1`` on the build with both changes (``3f9b72d``) took
5 min 14 s. The
verdict was SIGNOFF FAIL.

==========  =======  ========================================================
Check       Result   Figure
==========  =======  ========================================================
slack       FAIL     41 of 42 items, setup func SS -98.7 ps, 132 of 32,246
                     ends by 4.93 ns in all, from ``u_fetch[0].words_left[12]``
                     to ``u_fetch[0].older[10]``, 313 s
electrical  PASS     13 of 13 items, worst slew 230.4 ps (limit 320), worst
                     load 13.5 fF (limit 23.0), 312 s
==========  =======  ========================================================

The worst slacks of sign-off are listed below for each mode and corner.

==========  ======  =======  =======  =======
Mode        Check   SS       TT       FF
==========  ======  =======  =======  =======
func        setup   -98.7    +99.2    +137.9
func        hold    +24.4    +14.1    +7.4
shift       setup   +527.4   +552.0   +564.4
shift       hold    +24.4    +14.1    +7.4
==========  ======  =======  =======  =======

9 Run times
===========

Each stage of the build with both changes took the times below. The
cone compare is the wall time of its make run less that of the edit.

==============  =======
Stage           Time, s
==============  =======
Changed cones   31.7
Edit            23.9
Route           11.1
Repair          15.6
Final           10.6
GDS             83.4
==============  =======

10 Release 1.1 unchanged
========================

``make -n -B`` of ``eco-src``, ``eco-design``, ``eco-top-synth``,
``eco-top``, ``eco-top-buffers``, ``spare-part``, ``spare-top``,
``metal-part`` and ``metal-top`` prints the same 338 lines as at
``8660221``. The new settings are read only from ``ECO_TAP_BUFFER`` and
``ECO_HOLD_NETS``, which only ``mk/cut_eco.mk`` sets. The keys of the 1.1
stages differ in the hashes of ``flow/lib/eco.tcl`` and
``flow/lib/eco_edit.tcl``, so those stages run once more. The settings
added later (``ECO_REPAIR_ARGS``, ``ECO_DROP_SPARES``, ``ECO_FREE_FANIN``)
are likewise set only for 1.3. ``make eco-top THREADS=8`` with the scripts
of ``e5793e8`` rebuilt the 1.1 ECO, and its final DEF and netlist came out
with the same sha256 as before, so the 1.2 stages built on them keep their
keys.

11 Held-credit form: rebuilt cones
==================================

The held-credit form of run 68 was the release patch from ``1ecf121`` to
``d845a6f`` and is kept as ``rehearsal/cut_eco_held.patch`` (the form of
sections 6 to 8 is ``rehearsal/cut_eco_age.patch``). The figures below are
from ``make cut-eco THREADS=8`` at ``07c97c6`` (run 74) unless a trial is
named. Slacks are at SS in the functional mode, in ps. The review of this
form (Design Review, section 6.1) then found that its order loses words at
the bandwidth rule's edge, and section 12 builds the form that replaced it.

11.1 Cause
----------

Setup repair had run with pin swaps off, which also keeps the form of the
copied logic. That form comes from a synthesis of the whole RTL, which
cannot see that ``started`` and ``continue_go`` arrive late in the 1.2
layout. ``report_failing_paths`` on the final databases put most of what
was left in wire. On the form of sections 6 to 8 the worst path to
``u_fetch[0].older[10]`` had 178 ps of wire against 7 ps at the shortest
(310 um between cells 21 um apart). With repair free to rebuild the copied
cones, the held form's worst path to ``u_fetch[3].older[30]`` still ran 311
um between cells 37 um apart (90 ps of wire against 12 ps), its copies
placed in turn at x 215 and 270 um on both sides of the age registers,
where the spares of the fetch clusters held the sites.

11.2 Changes
------------

* ``ECO_REPAIR_ARGS``: setup repair of the 1.3 ECO runs with the pin swap
  and the rebuilding of cones on, and still leaves the clock tree alone.
  The 1.1 ECO keeps its options.
* ``ECO_DROP_SPARES``: the 5,199 logic spares of the 40 fetch clusters,
  which Design Specification section 11.2 sized for this very change, give
  their sites to it. Their 166 flops and their ties stay, and 742 ties left
  without a load keep their outputs open, as each cluster's spare tie does.
  The 7,478 spares of 1.2 become 2,279, and the general clusters are whole.

==========================================  ======  ======  ====
Build                                       Edit    Final   Ends
==========================================  ======  ======  ====
Held credit (run 68)                        -55.8   -61.1   85
Cones rebuilt by repair                     -12.6   -5.2    4
Cones rebuilt, fetch spares given up        +4.0    +5.6    0
==========================================  ======  ======  ====

11.3 Trials not kept
--------------------

========================================================  ======  ======
Trial                                                     Edit    Final
========================================================  ======  ======
Cones rebuilt, repair's area price raised, near misses    -24.1   n/a
closed (settings of the layout tool)
Same, with the tool's higher effort                       -30.6   n/a
Age update written case by case on the two starts         -96.7   n/a
Form of sections 6 to 8, cones rebuilt                    -86.7   -98.0
Need-order form (``rehearsal/cut_need_order.patch``)      -410.3  n/a
========================================================  ======  ======

The need-order form reads continuation words in the order of their need
(Design Review, section 6.1). It changes the arbiter's order and the
first-word grant, so every register behind them changes (3,371 ends), the
cone compare copied 16,580 gates and 871 flops, and the edit stage added
17,451 cells; its worst path ran from the new step registers into the slack
counts. Three more forms of the age update of sections 6 to 8 (both
outcomes of ``continue_go`` formed first, the next order written case by
case, the late read kept apart) missed by 205 to 224 ps at the edit stage
with pin swaps still off.

11.4 Change against release 1.2
-------------------------------

``scripts/eco_figures.py`` against the 1.2 final DEF, fill left out, is
listed below beside the goals that ``signoff/bseq_top_cut.toml`` derived
from this edit list at ``07c97c6``.

==============  =======  =======  ================================================
Figure          Build    Goal     Content
==============  =======  =======  ================================================
cells_added     3,148    4,500    2,133 copies, 196 flops, tap, repair and hold
                                  buffers
cells_removed   5,688    7,700    old logic of the changed ends and the 5,199
                                  logic spares of the fetch clusters
cells_resized   51       150      release logic of failing setup paths
cells_moved     14       150      release logic of failing setup paths
nets_rerouted   6,387    10,100   3,148 new, 1,231 gone, 2,008 laid again
==============  =======  =======  ================================================

11.5 Sign-off and project checks
--------------------------------

Run 75 is ``signoff run signoff/bseq_top_cut.toml --only slack,electrical
-j 4 --out build/so_cut_slack2`` on run 74's build (290 s each): slack PASS
(42 items; setup +15.6 at SS, +99.2 at TT, +138.8 at FF, hold +7.0 at FF,
+25.0 at SS), electrical PASS (13 items). Run 76 is ``make checks-cut`` and
run 77 ``make equiv-top-cut`` on the same build.

==================  ======  ================================================================
Check               Result  Figures
==================  ======  ================================================================
Flat timing         PASS    func SS setup +5.6 ps, no failing end; hold +6.7 ps at FF
Clocks              PASS    core_clk 504.7 ps insertion, 90.7 ps skew at SS
Gray buses          PASS    write 84.8 / 16.8 ps, read 77.2 / 13.4 ps, head 291.1 ps at SS
Utilization         PASS    band 62.3% (the 1.3 change is -177.7 um2 of cells in the band)
SLVT share          PASS    7.3% of the die, 13.4% of the top
Four-state reset    PASS    RTL and synthesized netlists, no output unknown in 2,000 cycles
Scan shift          PASS    36 chains, 63,315 scan flops, over 4,030 cycles
Proof               PASS    RTL against its synthesis and that against the final database,
                            both EQUIVALENT (exit 0)
==================  ======  ================================================================

12 Need order
=============

The review of the held-credit form (Design Review, section 6.1) showed
words lost within the bandwidth rule, from the arbiter's age order, so the
release patch now serves the started gates of each fetch in the order of
their need (Design Specification, section 6). That order changes the
arbiter and the first-word grant, so every register behind them changes
and the ECO copies some 8,000 to 15,000 gates. The figures below are from
``make cut-eco THREADS=8`` on each form, with the cones rebuilt and the
fetch's spares given up as in section 11. Slacks are at SS in the
functional mode, in ps, at the final stage unless the edit is named.

12.1 The fetch's own logic placed with the change
-------------------------------------------------

Placed among the held release logic, the first form's 7,969 copies missed
by 142.6 ps with 730 ends failing, on paths whose wire ran up to 45 times
the distance between their cells. ``ECO_FREE_FANIN`` lets the release logic
in the fan-in of the fetch's registers (15,788 cells) be placed and
repaired with the copies, while the fetch's flops, the clock tree and all
logic outside the fetch stay. The same form then met setup by 13.3 ps with
no failing end (11,094 cells added, 7,328 removed, 2,041 resized, 13,493
moved, 33,762 nets laid again, hold +8.5 ps, no routing or antenna
violation at the route stage).

12.2 Forms built
----------------

Each later form was built once in the same way. The results move by tens
of ps between forms that differ in a few hundred gates, and they grow worse
with the size of the change.

================================================  ======  ========  =====
Form                                              Copies  Setup     Ends
================================================  ======  ========  =====
First need order (6-bit slack, start count        7,969   +13.3     0
``8*2**s*(1+kept) - 3``)
Start count of the channel's real need, written   10,110  -106.9    230
as arithmetic
Same, written as a table                          n/a     -48.1     26
Late mark                                         8,510   +6.3      0
Overload switch, load summed in the cycle         n/a     -94.8     121
(220da33)
Review fixes, order with a term for the start     13,448  -291.3    1,428
and the send (edit stage)
Review fixes, ready waits a cycle instead         14,100  -240.4    1,180
(b5f9f43)
First-word urgency registered ahead (9de32a5)     14,807  -96.5     520
Slack selected last by the start, time from       15,025  -102.4    429
``time_q`` (not kept)
================================================  ======  ========  =====

The worst paths of the release form run from the channel state through
``ready``, the first-word grant and ``continue_go`` into the RAM address,
the words left and the host queue's count, and from the pending command's
step through the start count into ``slack``. The synthesis of the new
arbiter is some fifteen gate stages deep behind ``ready``, against four in
the copies of release 1.1, and repair rebuilds only part of it.

12.3 Proof
----------

Run 83 is ``make equiv-top-cut`` on the release form's build (run 82).
The RTL against its synthesis is EQUIVALENT (exit 0). The synthesis against
the final database ends INCONCLUSIVE (exit 2): no relation between the
registers was found, with some 5,700 registers of the synthesis left unknown. A
second try with ``core_rst_n`` named as the reset and held for 8 cycles used
up its budget after 471 s, also without a relation. The held-credit form,
whose release logic stayed in place (section 11.5), was proved in full. Here
repair rebuilt cones of the fetch's own logic, which none of the three
syntheses' stages describe. A build with repair's rebuilding of cones off
(setup -101.2 ps, 506 ends) ended INCONCLUSIVE in the same way, so the
rebuilt cones are not the cause alone. Run 84, ``signoff run
signoff/bseq_top_cut.toml --only gatesim -j 4 --out build/so_cut_gatesim``
on run 82's build, passed (24 of 24 items, 520 s): the bench passes on the
synthesized and the final netlist from three random starts and from all
ones. The layout proof stays open with the layout, and ``make ci`` runs the
first proof alone (``equiv-top-cut-synth``).

13 Not run
==========

The release form's setup is open (section 12.2), so neither sign-off's slack
check nor its whole run was made on it, nor ``checks-cut``. The held-credit
form passed sign-off's slack and electrical checks and the project's checks
(section 11.5), but its order loses words within the bandwidth rule, so it
was not signed off either. The goals of ``signoff/bseq_top_cut.toml`` were
derived for the held-credit form (section 11.4) and not again for the need
order, whose first build would break ``cells_moved`` and ``nets_rerouted``.
The hand-off of 1.3 was not run. The next step is a layout that can carry a
change of the arbiter's size: the fetch region placed anew from the patched
netlist rather than copied cone by cone, or a smaller arbiter.
