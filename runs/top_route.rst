..
   ==========================================================================
   top_route.rst -- bseq_top from placement to GDS
   ==========================================================================

=================================
Top back end (runs 14-23)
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
centre line, about 47 um apart, and are kept by dont_touch. The SRAM clock
pins are taken off the net first. The tree builder then runs from the port with
the trunk in place, so it balances the band's registers, the clock gates'
branches and the core_clk pin at the middle of each partition's inner
edge, the latter against the insertion in the partition's timing view.
Skew is bounded at the top's 30 ps share. Each SRAM clock pin is then hung
one level above the register leaf nearest to it, so that the SRAM is
clocked a buffer ahead of the flops that feed it. This eases the 50 ps
hold time of the SRAM inputs, whose setup has room. The builder gives each
lane clock one buffer, as its only sink is the partition's pin.

2 Cause
=======

Run 14 built the tree with ``-clk_nets`` on the net behind the trunk, as
a trunk is usually joined to its tree. A net behind a clock gate then gets
no tree unless it is listed, and the first try left 89 clock nets over
their slew limit, with slews up to 1.7 ns. Listed, each gated net became a tree of its own that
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
entries into the same pin. That repair put in some 4,700 buffers for the
ends under its 5 ps margin, and took the global-route slack from +4.8 to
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

The figures below are those of run 23, the last layout, built on the RTL
of the day (section 7) and the supply grid of section 6. It holds 55,940
cells, 44,452 of them logic and 11,486 buffers (7,394 of them for hold),
in 9,369 um2 beside the 14 SRAMs and four partitions. SLVT is 8.1% of the
cells. The band's own cells and the SRAMs take 62.7% of the band when
placed and 65.1% when routed. The router ended with no violation, and the
flow's own slack after routing is +7.8 for setup and +8.4 for hold.

The slacks are listed below for each mode and corner, as sign-off reads
them in run 23. No check fails, so every TNS is 0.

=====  ======  ==========  =========
Mode   Corner  Setup (ps)  Hold (ps)
=====  ======  ==========  =========
func   SS           +11.2      +26.8
func   TT           +95.4      +15.1
func   FF          +140.8       +8.0
shift  SS          +522.4      +19.5
shift  TT          +547.4      +15.1
shift  FF          +560.3       +8.0
=====  ======  ==========  =========

Sign-off puts the mean core_clk arrival at the top's own registers at
440 ps (SS), their skew at 61 ps and every port register within
11 ps of the mean (34 ps allowed).

The core_clk tree across both levels is listed below, from the first to
the last register of the band and of all four partitions. The partitions'
registers count with their pin's arrival and the insertion in their view.
The SRAM clock pins are left out, being clocked a buffer early on purpose.
The latency spans both edges, and the skew is the larger spread of the
two.

=======  ========  ===============  ==========
Corner   Derates   Latency (ps)     Skew (ps)
=======  ========  ===============  ==========
SS       none      395 to 492       63
SS       OCV       384 to 516       99
FF       none      247 to 295       39
FF       OCV       240 to 310       61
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

6 IR drop
=========

Run 20 was the first in which the bench built, so sign-off gave the top
its power (165 mW) and its IR drop at the supply bumps for the first time.

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 773 s
           fail drop/VDD: 12.569 % (at most 2.4), 88 mV at u_sequencer.u_detune_presets.u_macro (147.823, 151.92)
           fail drop/VSS: 11.744 % (at most 2.4), 82.2 mV at u_sequencer.u_detune_presets.u_macro (147.823, 151.536)

The partitions' cells saw under 3 mV, and the band's middle up to 88 mV.
pdngen's report of failed vias named 914 of the stacks from M6 to M9
obstructed, nearly all of them in the band, where the M8 straps lie. At a
10 um pitch the M8 straps drifted across the M6 pairs, which repeat every
5.4 um, and closed every crossing from y = 130 to 176 um. Run 21 lays the
M8 straps at 10.8 um, midway between M6 pairs, and pdngen then reports no
obstructed stack.

In run 22 the partitions' own power counted for the first time (20.6 mW
each), and the worst drop moved onto them.

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 1140 s
           fail drop/VDD: 7.25 % (at most 2.4), 50.7 mV at u_part0 (151.776, 277.389)
           fail drop/VSS: 3.9227 % (at most 2.4), 27.5 mV at u_part3 (151.77, 26.523)

The band's cells then read up to 29.6 mV (4.2%). The core's M8 straps stop
at the partitions, so only the M9 straps that pass under a bump fed them,
and the others drew their current through the partitions' own M6. Run 23
gives each partition M8 straps of its own, midway between its M6 pairs,
in one grid for the R0 copies and one for the mirrored ones, whose pairs
lie elsewhere. pdngen again reports no obstructed stack.

The drops of the last three runs are listed below, worst over each kind
of instance, in mV on a 0.7 V supply (2.4% is 16.8 mV).

===  ===========  ===========  ===========  ===========
Run  Net          Band cells   SRAMs        Partitions
===  ===========  ===========  ===========  ===========
20   VDD          75.8         88.0         2.3
22   VDD          29.6         29.4         50.7
23   VDD          16.5         29.1         31.4
23   VSS          15.2         26.9         21.4
===  ===========  ===========  ===========  ===========

Run 20 counted no power in the partitions, whose own run had none yet. In
run 23 the top draws 247 mW in all. The band's cells now meet the limit,
but the phase and detune preset SRAMs in the middle of the band and the
middle of the outer partitions do not (4.49% on VDD at u_part0). Both hang
on M6 straps of 0.288 um fed from 1.6 um M8 and M9 straps, with a bump of
each rail every 40 um.

The bumps were then brought to 25 um a rail, within the plan's 40 um or
less, and the IR check was run again on the layout of run 23
(``signoff run --only power,ir``, run 24). The drop fell to 3.32% on VDD and
3.30% on VSS, and its worst point moved from u_part0 to the detune and
phase preset SRAMs in the middle of the band.

.. code-block:: text

   fail drop/VDD: 3.3157 % (at most 2.4), 23.2 mV at u_sequencer.u_detune_presets.u_macro (147.823, 151.92)
   fail drop/VSS: 3.3016 % (at most 2.4), 23.1 mV at u_sequencer.u_phase_presets.u_macro (174.445, 151.536)

Denser bumps no longer reach the cause, which is the feed of the two small
SRAMs through their M4 pins and the 0.288 um M6 straps around them. The
voltage map of run 24 also puts the middle of every partition at 681.8 mV
(2.6%), so the partitions' feed through the M6 to M9 stacks must improve
as well. Runs 27 to 29 (``top_ir.rst``) take the drop to 1.70% by a grid
of the preset SRAMs' own, M7 straps over the partitions and wider M9
straps.

7 RTL of the day
================

Run 21 also took up a change of the top's RTL that brings each lane reset
into core_clk through a synchronizer of its own (``u_lane_reset_sync``).
Its four first stages are bounded only by the SDC's set_max_delay from
the lane reset ports, and the flow's stage check counted them
unconstrained and stopped the placement. The check now takes an end with
a timed path as constrained, as sign-off's constrained check does.

With that netlist the reply port missed setup after routing.

.. code-block:: text

   clock         wns_ps      tns_ps  failing  worst path
   core_clk       -11.1      -160.7       33  reply_ready -> u_reply.reply_data[0]$_SDFFE_PP0P_/D

Global-route repair ended at -4.6 and the repair on extracted wires at
-11.1 (RCX-0970). One more clock buffer in front of the 32 reply_data
registers, which drive only their output port, was tried in run 22. It
moved the miss to -23.4 at the clock tree stage, because hold repair then
padded the short path from the reply entries on the same D pins, and it
was taken out again. The path crosses eleven cells after the 340 ps input
budget, and a register behind reply_ready is the remedy that the layout
cannot give. The RTL of run 23 frees reply entries a cycle after the
transfer, so that reply_ready drives only the output register and the read
pointer, and the reply port then met setup (+7.8 after routing in the
flow).

8 Final sign-off
================

Run 23 was judged whole on the bench and RTL of the day, after the
partition's own run had passed.

.. code-block:: text

   SIGNOFF PASS bseq_part: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN bseq_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The top's drc, lvs, routing, slack, clocks, power, levels and goals pass,
and IR drop (section 6) is its one open item.
