..
   ==========================================================================
   top_route.rst -- bseq_top from placement to GDS
   ==========================================================================

=================================
Top back end (runs 14-19)
=================================

The top is built on the routed partition's views: its abstract LEF, its
GDS and one Liberty model for each corner, each written in a session of
its own from the partition's SDC without set_driving_cell. The stages are
those of the partition (``part_route.rst``), with a clock stage of the
top's own. Slacks are in ps.

1 Clock tree
============

The core_clk trunk is built by hand. Four SLVT BUFx12 run from the port on
the band's west edge along the logic strip above the SRAMs to the die's
centre line, 47 um apart, and are kept by dont_touch. The SRAM clock pins
are taken off the net first. The tree builder then runs from the port with
the trunk in place, so it balances the band's registers, the clock gates'
branches and the core_clk pin at the middle of each partition's inner
edge, the latter against the insertion in the partition's timing view.
Skew is bounded at the top's 30 ps share. Each SRAM clock pin is then hung
one level above the register leaf nearest to it, so that the SRAM is
clocked a buffer ahead of the flops that feed it. This eases the 50 ps
hold time of the SRAM inputs, whose setup has room. The builder gives each
lane clock one buffer in the west strip.

2 Cause
=======

Run 14 built the tree with ``-clk_nets`` on the net behind the trunk, as
a trunk is usually joined to its tree. A net behind a clock gate then gets
no tree unless it is listed, and the first try left 86 gated nets with
slews up to 1.7 ns. Listed, each gated net became a tree of its own that
the builder does not balance against the rest, and the registers spread
over 362.5 ps. ``repair_clock_tree`` changed nothing (see the tool log
excerpts in ``tools/``, section 4). Built from the port with the trunk in
place, the tree came out at 89 ps over all registers by the timer, with
derates.

Run 15 was the first detailed route. It stopped at once, because the
partitions stood at the die plan's corners by ``place_inst``, where 1,799
of their pins lay on no routing track. ``place_macro`` moves each copy up
to 36 nm onto the tracks. The route then ended with four M4 spacing
markers, one at the lowest pin of each upper gate-table bank, which lies
48 nm above the edge that it shared with the bank below.

Run 16, on the die of run 13, missed setup after routing on the reply
port.

.. code-block:: text

   clock         wns_ps      tns_ps  failing  worst path
   core_clk       -25.5      -137.5        9  reply_ready -> u_reply.reply_data[21]$_SDFFE_PP0P_/D

The path from reply_ready passed three hold buffers in front of the D pin
of reply_data, put there at global route for the short path from the reply
entries into the same pin. That repair padded every end under its 5 ps
margin, some 4,600 of them, and took the global-route slack from +4.8 to
-33.4.

3 Fix
=====

Run 14 builds the tree from the port with the trunk kept. Run 15 places
the partitions by ``place_macro`` and stands the stacked banks one row
(0.27 um) apart. Run 16 repairs setup once more behind the hold repairs at
global route and keeps 2 ps of hold margin at the top in place of 5, since
the top's own paths are timed at sign-off as in the flow. Run 17 orders the
scan chains by clock leaf, as in the partition, and adds a repair on
extracted wires after detailed routing.

The figures of the runs are listed below. Hold buffers are those of the
clock tree and global route stages together.

===  ===========================================  ==========  =========  ============  ==========
Run  Change                                       Setup       Hold       Hold buffers  Router DRC
===  ===========================================  ==========  =========  ============  ==========
14   Gated nets as tree roots                     -73.1       -332.6     11,302        --
14   Tree from the port, trunk kept               +4.0        +5.4       10,403        --
15   Partitions by place_macro, banks apart       +16.9       +5.4       --            0
16   Die of run 13, hold margin 5                 -25.5       +7.7       --            0
16   Setup after hold, margin 2                   +14.5       +2.5       13,497        --
17   Chains ordered by clock leaf, routed repair  +11.1       +8.3       7,330         0
19   M6 to M9 stacks two columns wide             +2.0        +7.9       9,701         0
===  ===========================================  ==========  =========  ============  ==========

The slacks are the flow's own, after routing where the router ran, else
at the last stage that ran: the clock tree for run 14 and global route for
the second row of run 16. The hold buffers of run 14 are those of the
clock tree alone. Run 19 changed only the supply grid (section 5), and its
new routes asked for about 2,400 more hold buffers than run 17.

4 Result
========

The figures below are those of run 19, the layout that passed sign-off's
layout checks (section 5). It holds 56,857 cells, 43,635 of them logic and
13,220 buffers (9,701 of them for hold), in 9,571 um2 beside the 14 SRAMs
and four partitions. SLVT is 10.3% of the cells. The band's own cells and
the SRAMs take 62.7% of the band when placed and 65.6% when routed.

The slacks are listed below for each mode and corner, as sign-off reads
them. No check fails, so every TNS is 0.

=====  ======  ==========  =========
Mode   Corner  Setup (ps)  Hold (ps)
=====  ======  ==========  =========
func   SS      +7.0        +24.5
func   TT      +89.7       +14.5
func   FF      +134.6      +8.5
shift  SS      +592.7      +24.5
shift  TT      +595.8      +14.5
shift  FF      +595.9      +8.5
=====  ======  ==========  =========

The worst setup path runs inside the deskew unit, from
``u_deskew.count_q[8]`` to ``u_deskew.skid_read[7]``. Sign-off puts the
mean core_clk arrival at the top's registers at 457 ps (SS), their skew at
102 ps and every port register within 11 ps of the mean (34 ps allowed).

The core_clk tree across both levels is listed below, from the first to
the last register of the band and of all four partitions. The partitions'
registers count with their pin's arrival and the insertion in their view.
The SRAM clock pins are left out, being clocked a buffer early on purpose.
The latency spans both edges, and the skew is the larger spread of the
two.

=======  ========  ===============  ==========
Corner   Derates   Latency (ps)     Skew (ps)
=======  ========  ===============  ==========
SS       none      420 to 514       56
SS       OCV       399 to 540       105
FF       none      262 to 308       35
FF       OCV       249 to 323       64
=======  ========  ===============  ==========

Each lane clock's registers, all inside its partition, lie 147 to 186 ps
after its port at SS with OCV, within 23 ps of each other.

5 Sign-off
==========

Run 18 was the first whole sign-off of both levels. At the top, slack,
electrical, clocks, constrained, sdc, lvs and routing passed, and drc
failed three rules of the supply grid and the SRAMs.

.. code-block:: text

   FAIL  drc          3 of 6 items passed, 990 s
           fail rule/M4.S.2: 384 of 'Min. horizontal spacing between M4 : 40nm' at (114.40, 150.73) ...
           fail rule/M7.W.2: 336 of 'Max. horizontal width of M7 : 640nm' at (14.70, 122.01) ...
           fail rule/V6.S.1-2-3: 3303 of 'Min. spacing between V6 : 45nm' at (14.22, 127.41) ...

The via stacks from M6 to the M9 straps took pdngen's wide power via for
V6, whose cuts are 0.288 um bars, at a column pitch of 0.322 um, so the
bars stood 34 nm apart. Their M7 pads spanned the whole 1.6 um M9 strap,
where M7 may be 0.64 um wide at most. The M4 markers lay at the SRAMs,
between the end of a wire on a signal pin and the SRAM's M4 supply pin
48 nm in from the edge. Those pins came from the LEF outlines that the GDS
merge drew into the empty SRAM cells, which the router never saw as metal
that the deck would judge.

Run 19 gives the stacks a column pitch of 0.34 um and at most two
columns, so that each M7 pad is 0.63 um wide, and leaves the SRAM cells
empty in the GDS, as they have no layout of their own.

The verdicts of the whole sign-off runs are listed below.

===  ==========  ==================================================  ==========================================
Run  Level       Passed                                              Failed or open
===  ==========  ==================================================  ==========================================
18   bseq_part   19, all layout and timing checks                    7 bench-driven checks (error)
18   bseq_top    18                                                  drc (3 rules), crossings (stale pending
                                                                     row), levels, 8 bench-driven checks
19   bseq_part   19                                                  7 bench-driven checks, open
19   bseq_top    20, drc included                                    design (stale pending row), levels and
                                                                     7 bench-driven checks, open
===  ==========  ==================================================  ==========================================

The bench in ``tb/`` did not build in this tree during these runs, so
bench, coverage, mutants, gatesim, power, ir and goals could not run at
either level, and IR drop is unchecked at both. The top's levels check
stays open while the partition's own run is open. These stand in
``signoff/pending``.
