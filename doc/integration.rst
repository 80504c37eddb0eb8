..
   ==========================================================================
   integration.rst -- placing the sequencer on a chip
   ==========================================================================

=================================
Marquee-BSEQ Integration Notes
=================================

1 Block
=======

Marquee-BSEQ is delivered as one hard block, ``bseq_top``, which holds its
four partitions (``u_part0`` to ``u_part3``, instances of ``bseq_part``)
and 14 SRAM macros. The block is square and fixed with the RTL
(Marquee-BSEQ Design Specification, section 7.2). Its ports, packets,
registers and reset behaviour are defined in the Marquee-BSEQ Interface
Specification.

The outline and layers of both levels are listed below. The partition
matters to the chip only through the top's views, and is listed because
its views are handed off as well.

=========  =================  ===========  =====================  ===============  =================
Level      Outline (um)       Signals      Supply                 Pins             Left free above
=========  =================  ===========  =====================  ===============  =================
bseq_top   303.48 x 303.48    M1 to M7     M8 and M9, pins on M9  M4, west, east   None
bseq_part  278.10 x 44.28     M1 to M6     M6, pins on M6         M4 west and      M7 to M9
                                                                  east, M5 inner
=========  =================  ===========  =====================  ===============  =================

The top's abstract obstructs M1 to M9 over the whole outline, so the chip
must not route over the block. The block states no keep-out beyond its
outline. Its pins lie on the outline itself, and the chip's wires reach
them on M4 from the west and the east. Inside the top, an 8 um channel
separates u_part0 from u_part1 and u_part2 from u_part3, each partition
ends 2 um short of an 8 um side strip at either end, and every SRAM has a
2 um halo. The core rows and supply straps stop 2.7 um inside the outline.

Release 1.1 delivers the top with the envelope-fetch ECO (``bseq_top-eco``,
``runs/top_eco.rst``), placed and routed on the layout of release 1.0. Its
outline, pins, pin order and clock tree are those of 1.0, and the
partition is unchanged. Release 1.2 adds spare cells to the partition of
1.0 and the top of 1.1 (section 12), and changes no other cell. Release 1.3
changes the top of 1.2 on every layer and keeps the partition of 1.2
(section 13). The layout
figures of the final levels are listed below. Cells are counted without
fill, tap cells, macros and spares, whose count and area stand apart.

===============================  ===========  ===========  ===========  ==========================
Figure                           bseq_part    bseq_top     bseq_top     Source
                                              1.0          1.1
===============================  ===========  ===========  ===========  ==========================
Cells                            48,938       52,214       53,787       Runs 32 and 37
Buffers                          4,206        7,648        8,157        Runs 32 and 37
Hold buffers                     2,190        3,834        4,028        Runs 32 and 37
Cell area (um2)                  8,409        9,000        9,139        Runs 32 and 37
SLVT share of the cells          5.6%         9.5%         11.8%        Runs 32 and 37
Spare cells in 1.2               897          --           7,478        Run 41
Spare area in 1.2 (um2)          91.8         --           702.8        Run 41
===============================  ===========  ===========  ===========  ==========================

The run numbers refer to the Implementation runs.

2 Hand-off files
================

``make handoff`` collects the views of both levels from the final
databases into ``build/handoff/<level>/``, where ``<level>`` is
``bseq_part``, ``bseq_top`` (release 1.0), ``bseq_top-eco`` (release 1.1),
``bseq_part-spare`` and ``bseq_top-spare`` (release 1.2) or
``bseq_top-cut`` (release 1.3, integrated with ``bseq_part-spare``). It
starts no stage of the flow and refuses
views that were written from another database than the final one. The
files of each level are listed below.

==============================  ====================================================================
File                            Use
==============================  ====================================================================
``gds/<level>.gds``             Layout for the chip's merge, DRC and LVS. The top's GDS holds the
                                partitions. The SRAM cells are empty, since the kit's macros have
                                no layout of their own
``lef/<level>.lef``             Abstract for floorplan and routing: outline, pins, supply straps
                                and obstructions
``lib/<level>_ss.lib``          Timing model at SS (0.63 V, 100 C), setup and hold
``lib/<level>_tt.lib``          Timing model at TT (0.70 V, 25 C)
``lib/<level>_ff.lib``          Timing model at FF (0.77 V, 0 C), hold
``netlist/<level>.v``           Logic netlist for simulation and timing, without supply pins and
                                physical-only cells
``netlist/<level>.pg.v``        Supply netlist for LVS, with VDD and VSS and every cell but the
                                fillers
``spef/<level>_ss.spef``        Parasitics of the final layout for re-timing at SS
``spef/<level>_tt.spef``        Same for TT
``spef/<level>_ff.spef``        Same for FF
``sdc/<level>.func.sdc``        Constraints of the functional mode, as applied to the built trees
``sdc/<level>.shift.sdc``       Constraints of the scan shift mode
``report/<level>.gray.rpt``     Delay and spread of every Gray pointer bus and of the buffer head
                                path, at SS and FF
``report/<level>.spares.csv``   Spare cells of release 1.2 (section 12.1), with the spare report
                                beside it. The list of ``bseq_top-cut`` marks the spares that
                                release 1.3 took (section 13.4)
``manifest.sha256``             Checksum of every file above
==============================  ====================================================================

Each timing model is written at its corner in a session of its own, in the
functional mode with scan_en left free, so it carries the scan arcs too.
The kit has one set of extraction rules, so the three SPEF files hold the
same values. The top's netlists instantiate ``bseq_part`` and the SRAM
macros as cells, whose views are the partition's files and the kit's.

``make handoff-check`` reads every view as a chip team would. Each Liberty
model times a netlist that instantiates it in a fresh session of the open
STA, each abstract links under such a netlist in a fresh layout session,
and each SDC reads on its level's netlist without a warning. Its figures
stand in the release record (``runs/release.rst``).

3 Pins
======

All signal pins of the top lie on its west and east edges on M4. Their
positions, from the south edge of the outline, are listed below.

======  ==============================================  ====================
Edge    Ports                                           Position (um)
======  ==============================================  ====================
West    lane_clk0, lane_rst_n0, lane_data0[31:0]        262.6 to 292.6
West    lane_clk1, lane_rst_n1, lane_data1[31:0]        211.1 to 240.2
West    core_rst_n, reply_valid, reply_ready,           99.4 to 204.1
        reply_data[31:0], scan_en, scan_in[35:0],
        scan_out[35:0], sysref
West    core_clk                                        109.7
West    lane_clk2, lane_rst_n2, lane_data2[31:0]        63.3 to 78.6
West    lane_clk3, lane_rst_n3, lane_data3[31:0]        10.9 to 26.8
East    dac_sample0[111:0]                              258.0 to 299.9
East    dac_sample1[111:0]                              205.6 to 247.5
East    dac_sample2[111:0]                              56.0 to 97.9
East    dac_sample3[111:0]                              3.6 to 45.5
======  ==============================================  ====================

Each dac_sampleN carries the seven channels of partition N, 16 bits each
(Marquee-BSEQ Interface Specification, section 1).

4 Clocks
========

4.1 Entry points and trees
--------------------------

core_clk enters at the west edge of the band, 109.7 um from the south
edge, and drives a hand-built trunk to the die's centre line, the band's
leaves and the core_clk pin of each partition. Each lane_clkN enters at the
west edge beside partition N (282.5, 230.1, 73.4 and 21.0 um) and drives
only that partition's lane domain. The trees across both levels are listed
below, at every register clock pin, SRAM clock pins included, with OCV
derates.

==============  =========  ===========  ===========  ===========  ===========  ==============
Tree            Limit      Insertion    Skew         Insertion    Skew         Source
                (ps)       SS (ps)      SS (ps)      FF (ps)      FF (ps)
==============  =========  ===========  ===========  ===========  ===========  ==============
core_clk        650 / 120  503.3        90.8         315.1        62.4         Run 32, flat
lane_clkN       380 / 60   190.9        6.6          117.1        9.2          Run 32, flat
==============  =========  ===========  ===========  ===========  ===========  ==============

The partition's own trees were measured at SS alone in run 17. Its
core_clk registers lie 171 to 239 ps after its pin and its lane_clk
registers 98 to 134 ps, with OCV. The partition's trees at FF were not
measured on their own.

Each partition's elastic buffer carries a Gray write pointer into core_clk
and a Gray read pointer into lane_clk, each bounded to 600 ps with a bit
spread of at most 200 ps. The figures below are those of the flat timing
of all four placed partitions, worst over the four (``make checks`` and the
hand-off Gray reports).

===============  ===========  ===========  ===========  ===========  ==============
Bus              Delay SS     Spread SS    Delay FF     Spread FF    Source
                 (ps)         (ps)         (ps)         (ps)
===============  ===========  ===========  ===========  ===========  ==============
wr_gray          84.9         17.6         43.1         7.0          Run 32, flat
rd_gray          77.2         13.5         39.4         4.9          Run 32, flat
===============  ===========  ===========  ===========  ===========  ==============

4.2 Balancing
-------------

The core_clk budgets of the block count from the mean arrival of the clock
at its registers. The chip's tree must therefore treat the core_clk pin as a
sink with the block's insertion, and balance the DAC and host logic
against it. The insertion that the timing models state from the pin to the
registers is listed below, earliest to latest register, at the smallest
input slew.

==================  ==============  ==============  ==============
Clock pin           SS (ps)         TT (ps)         FF (ps)
==================  ==============  ==============  ==============
core_clk            388.9 to 477.9  304.0 to 384.3  248.0 to 356.1
lane_clk0..3        143.3 to 158.1  131.8 to 146.3  125.4 to 139.8
==================  ==============  ==============  ==============

The lane clocks are not balanced. Lane words are timed against the lane
clock at the block pin, whatever the insertion inside the block, because
the PHY launches its word from that clock. sysref is sampled on core_clk,
and its period must be a multiple of 256 core cycles.

5 Port budgets
==============

The budgets of the top's ports are listed below for each mode. A delay is
external to the block, an input's from the launching clock edge and an
output's to the capturing one. Lane budgets count from the lane clock at
the block pin and all others from the mean core_clk arrival at the
registers (Marquee-BSEQ Design Specification, section 5.1).

================================  ==========  =======================  =======================
Ports                             Clock       Functional (ns)          Shift (ns)
================================  ==========  =======================  =======================
lane_dataN[31:0], input           lane_clkN   1.04 max, 0.24 min       1.04 max, 0.24 min
dac_sampleN[111:0], output        core_clk    0.30                     0.30
sysref, input                     core_clk    0.27                     0.27
reply_ready, input                core_clk    0.34                     0.34
reply_data[31:0], reply_valid     core_clk    0.34                     0.34
scan_in[35:0], scan_out[35:0]     chain's     0.10, idle               3.0 max, 0 min
core_rst_n, lane_rst_nN           async       0.6 max                  0.6 max
scan_en                           --          Held at 0                Held at 1
================================  ==========  =======================  =======================

The functional clocks are 677.9 ps for core_clk and 1,600 ps for each lane
clock, with 20 ps and 48 ps of setup uncertainty and 8 ps of hold
uncertainty. In shift mode every clock has a 10 ns period. The budgets assume a
BUFx4_ASAP7_75t_L driver on every input and 10 fF on every output. The
hand-off SDC carries the loads but not the driver, because the driver names
a cell of one corner's library, so a chip that drives the block harder or
more weakly must time its ports again.

6 Supply and power
==================

6.1 Supply
----------

The block has one supply pair, VDD and VSS. The supply straps of both
levels are listed below.

=========  =====  ========  =============  ==============  =======================================
Level      Layer  Width     Pitch per net  Direction       Use
=========  =====  ========  =============  ==============  =======================================
bseq_top   M9     1.5 um    5 um           North to south  Pins, VSS 2.5 um west of each VDD strap
bseq_top   M8     1.6 um    10.8 um        East to west    Grid, joined to the M9 straps
bseq_part  M6     0.288 um  5.4 um         East to west    Pins, reached by the top's via stacks
=========  =====  ========  =============  ==============  =======================================

The two preset SRAMs in the middle of the band carry M5 straps of their
own. M7 carries no supply strap at either level. The chip must feed the M9
straps from bumps of each rail on a pitch of 25 um or less over the whole
block, because the block's IR figures assume that pitch, each bump feeding
the M9 straps of its net below it. The VSS bumps lie half a pitch off the
VDD bumps in both directions.

6.2 Power
---------

The power of the block is listed below for each mode and corner at the
activity of the testbench's workload, in which every channel plays
back-to-back records at full lane rate.

=====  ======  ============================  ============================  ==================
Mode   Corner  bseq_top, all included        Each partition                Source
=====  ======  ============================  ============================  ==================
func   TT      247.4 mW (1.0: 247.2 mW)          20.6 mW                       Run 37
func   SS      Not measured                  Not measured                  --
func   FF      Not measured                  Not measured                  --
shift  any     Not measured                  Not measured                  --
=====  ======  ============================  ============================  ==================

The top's figure holds the four partitions and 80 mW of SRAM power, which
is an estimate (section 10).

6.3 IR drop
-----------

The static IR drop is limited to 3% of the supply per rail, counted from
the bumps. The drops of the two levels add for a partition's cells, so the
limit is split into 0.6% inside a partition and 2.4% at the top. Any drop
in the package and bumps comes on top of these. The measured drops are
listed below.

=========  =====  ====================  ====================  =========================
Level      Limit  VDD                   VSS                   Source
=========  =====  ====================  ====================  =========================
bseq_part  0.6%   0.36% (2.6 mV)        0.35% (2.5 mV)        Run 32, over its M6 pins
bseq_top   2.4%   1.88% (13.2 mV)       1.71% (12.0 mV)       Run 32, bumps every 25 um
=========  =====  ====================  ====================  =========================

The top's analysis draws each partition's current at the partition's
centre on each of its supply pins, and each SRAM's at its centre, so the
worst points of the top lie at the centre of a partition or of a preset
SRAM. The two shares add to 2.24% against the specification's 3%.

7 Resets
========

The chip's reset controller must follow the rules below (Marquee-BSEQ
Interface Specification, section 9).

* Each reset is held low for at least its minimum length, with all clocks
  running. The lengths are listed in the table below.
* Assertion may be asynchronous, and release need not be aligned to any
  clock, because the block synchronizes every reset itself.
* The resets may be applied alone or together and in any order. A lane
  reset alone leaves the core and the other lanes running.
* After release the host must wait for the deskew to lock (STATUS bit 4)
  before it sends packets that must take effect. Until then it must put no
  word equal to MARKER_WORD in a payload position, because a searching
  deframer takes such a word for a marker, which can delay its lock by a
  metaframe or lock it at the wrong position. Register reads that poll
  STATUS carry no such word.

The minimum lengths are listed below. Their derivation is given in the
Marquee-BSEQ Design Specification, section 4.2.

============  ===================  ==================================================
Reset         Minimum low time     Clears
============  ===================  ==================================================
core_rst_n    64 core_clk cycles   Every core register, both sides of every elastic
                                   buffer and the deskew lock
lane_rst_nN   16 lane_clkN cycles  Lane N's deframer, both sides of its elastic
                                   buffer and the deskew lock
============  ===================  ==================================================

reply_valid falls as soon as core_rst_n is asserted, without a clock edge,
and every dac_sample is zero from the 16th core cycle of a core reset.

8 Lanes, reply port and playback
================================

The lane interface works only under the conditions below. The block checks
some of them and reports a violation in the ERROR register.

* All four lane clocks have the same average rate, which holds when they
  come from one host transmitter. Otherwise an elastic buffer overflows at
  regular intervals (OVERFLOW).
* The skew between lanes at the block pins is at most 8 words. With more
  the deskew does not lock (SKEW).
* The four lanes carry their markers in the same metaframe position, every
  64 words. A slip after lock drops the lock (LOCK_LOST).
* Between packets the host sends the idle word in every payload position.

The host must keep at most 32 reply words outstanding. A readback that
finds too little free space in the 32-word reply FIFO is dropped whole and
sets REPLY_DROP. While reply_valid is high and reply_ready low, reply_data
holds its value.

Playback must keep to the envelope bandwidth rule of the Interface
Specification, section 6.4. A gate with step ``s`` needs ``2**-s`` words in
every 8 cycles, counted from 40 cycles before its start to its last sample,
and the gates of one partition may need at most 6. Six step-0 gates in one
partition therefore play while the host writes envelope words, and with a
seventh the youngest gate ends early with UNDERRUN. In releases 1.0 to 1.2
a gate that cuts a playing gate must use step 1 or more. Release 1.3 lifts
that rule (section 13.1). Release 1.0 fetched continuation
words only from three cycles before a start and could underrun on bursts of
starts within the rule (``runs/bursts.rst``). Release 1.1 fetches them
during the look-ahead.

9 Scan
======

With scan_en high all five clocks run at 100 MHz and the flops form 36
chains. A chain never mixes clocks, so the tester may run the five clocks
without any phase relation. The reset synchronizers are the only flops
outside the chains. In functional use scan_en must be tied low. The chains
are listed below, as traced through the final netlists of release 1.1 in
run 37 (62,777 scan flops, 28 more than 1.0).

==========================  ===========  ======  =======
Chains                      Clock        Length  Inverts
==========================  ===========  ======  =======
8N (N = 0 to 3)             lane_clkN    646     No
8N+1, 8N+3, 8N+5            core_clk     1,628   No
8N+2, 8N+4, 8N+6, 8N+7      core_clk     1,629   Yes
32                          core_clk     3,641   Yes
33                          core_clk     3,645   Yes
34                          core_clk     3,658   No
35                          core_clk     3,649   Yes
==========================  ===========  ======  =======

Chain k runs from scan_in[k] to scan_out[k]. Chains 8N to 8N+7 lie in
partition N and chains 32 to 35 in the top's band. The ASAP7 scan flops
have only an inverted output, so a chain may invert. The pattern generator
must take the length and polarity of each chain from the final netlist,
since both can change whenever the layout is rebuilt.

10 Estimates
============

The figures listed below rest on estimates or abstracts rather than on
characterized views.

==============================  ===================================================  ========================
Item                            Basis                                                Affects
==============================  ===================================================  ========================
SRAM timing                     Liberty at the typical corner only (0.7 V, 25 C),    Paths to and from the
                                derated by 10% at every corner                       SRAMs at SS and FF
SRAM power                      5 mW per 256x64, 9 mW per 256x128 and 2 mW per       Power and IR drop
                                64x28, 80 mW in all
Timing models                   Abstracts of the routed levels. Exceptions given     Chip timing at the
                                with -through or -to are left out, so a model may    block's ports
                                be tighter than the block
LEF abstracts                   Obstructions cover every used layer whole            Chip routing near the
                                                                                     block
Insertion in section 4.2        The models' tree delays at the smallest input slew   Chip clock balancing
Parasitics                      One set of extraction rules for every corner         Timing at SS and FF
==============================  ===================================================  ========================

The chip should time the block again and repeat its IR analysis once
characterized memory views are available.

11 Open items
=============

Nothing of the specification's targets is open at either level of
releases 1.0 to 1.3 (section 1, section 13 and the release records). The
items below are known limits of the
design or of its verification that the chip team should know of.

==================================  ==================================================  ==========================
Item                                Behaviour                                           Source
==================================  ==================================================  ==========================
OVERFLOW after a refused word       The flag stays set until the lanes that refused a   Interface Specification,
                                    word, or the core, are reset                        section 2.3
Elastic buffer depth                At 8 words of skew the buffer absorbs 1.28 word     Design Specification,
                                    periods (2,055 ps) of phase wander at the 600 ps    section 5.3
                                    bounds of the Gray buses, and about 1.9 at the
                                    delays of the routed partitions
Cutting gates at step 0             In releases 1.0 to 1.2 a start that cuts a playing  Interface Specification,
                                    gate whose words are still being fetched can miss   section 6.4
                                    its first word boundary at step 0, so a cutting
                                    gate must use step 1 or more. Release 1.3 lifts
                                    the rule (section 13.1)
Band of the 1.3 top                 65.0% against 62 +- 3 points, 15 um2 of cells       Section 13.3
                                    inside the tolerance
Spares of the 1.3 top               The fetch budget of 1.2 is spent and the reach is   Section 13.4
                                    41.3 um against 30 um
Hold buffers of the top             4,028, most of them padding on ends that already    runs/top_hold.rst
                                    met the hold margin
Surviving mutants                   Five misses and two equivalent mutants, each with   runs/mutants.rst
                                    its reason
==================================  ==================================================  ==========================

12 Spare cells and metal-only changes
=====================================

Release 1.2 delivers both levels with spare cells (``bseq_part-spare`` and
``bseq_top-spare``), placed into free sites of the layouts of releases 1.0
and 1.1 (Design Specification, section 11). No released cell moved, and the
ports, pins, pin order, outline and clock trees are those of the releases,
with the spare flops as new sinks. The spares are counted apart from the
design's cells in every table.

12.1 Spare list
---------------

``make handoff`` writes each level's list to
``report/<level>.spares.csv`` with the spare report beside it
(``report/<level>.spares.rpt``). The columns are listed below.

==============  ==============================================================
Column          Content
==============  ==============================================================
name            Instance name, ``spare_<cluster>_<cell>_<k>``
cell            Master, LVT
x, y            Origin of the cell in um, with its orientation
cluster         Cluster name: ``cNNN`` general, ``fNKK`` fetch cluster K of
                ``u_fetch[N]``
clock           Clock port of a spare flop's leaf
leaf            Clock leaf net of a spare flop
chain           Scan chain (scan_in bit) and position of a spare flop
state           Release 1.3 alone: ``free``, or ``taken`` where the change took
                the spare's site. A taken spare keeps its row of 1.2
==============  ==============================================================

The spare flops join the scan chains of their clock, which stay 36. The
flops that each chain gains are listed below, in every copy of the
partition alike.

=================  ==========  ====================
Chains             Clock       Spare flops gained
=================  ==========  ====================
8N                 lane_clkN   2
8N+1 to 8N+7       core_clk    3, 4, 3, 6, 8, 7, 11
32 to 35           core_clk    9, 46, 65, 46
=================  ==========  ====================

Every spare input is tied low through a TIELO of its own cluster, and every
output but a spare flop's QN is open. A spare flop's QN already drives the
next flop's SI on its chain, so a flop taken by a change keeps the chain
whole, and its D input is cut from the tie and joined to the function. Each
cluster also holds a TIEHI with its output open, as a constant 1.

12.2 Procedure
--------------

A change after tape-out is made on the final database of release 1.2, and
no base layer changes. The steps are listed below, each a make target of
``mk/metal.mk`` for a patch in ``rehearsal/``.

1. Write the change as an RTL patch over the 1.1 sources with its testbench
   case, and pass the bench.
2. Synthesize the patched RTL from the spare mix alone
   (``flow/lib/spare_synth.tcl``).
3. Compare its cones with the 1.2 netlist without its spares
   (``scripts/metal_cones.py``), keeping an old cone wherever one spare can
   join it to the change, and map each new gate and flop onto the nearest
   free spare of its type and clock within 1.5 times the level's reach, 30
   um in a partition and 45 um at the top (``scripts/spare_edits.py``).
   Where none is free in reach, a cell mapped earlier moves on to another
   spare in its own reach to free one. A cone that the spares in reach
   cannot build stops here with the missing cell types.
4. Apply the edit list to the 1.2 final database (``flow/lib/metal_edit.tcl``),
   which fails if any cell would be created, removed, moved or resized.
5. Route the changed nets with every other wire held as fixed metal, and
   splice their wiring into the database (``flow/lib/held_route.tcl``,
   ``scripts/splice_routes.py``).
6. Extract, write GDS and views, and sign off with a configuration whose
   ``[frozen]`` table keeps the base layers, ports, pins, pin order and
   outline. Equivalence is proved against the patched RTL.

The flow was rehearsed at both levels on a small change that takes
combinational spares and a spare flop (``runs/metal_eco.rst``). A spare
stage with the wiring between clusters costs 75 to 108 ps at the top, so a
change fits only where it adds about five gate stages or fewer between
flops. The step-0 cut change needed nine to fifteen in three forms and
missed setup by 561 to 837 ps on placement estimates
(``runs/cut_metal.rst``).

13 Release 1.3
==============

Release 1.3 delivers the top with the step-0 cut of the envelope fetch
(``bseq_top-cut``) and the partition of release 1.2 (``bseq_part-spare``),
which is unchanged. The fetch serves the started gates in the order of
their need and takes back the credits of a cut gate's words (Design
Specification, section 6). The ports, pins, pin order and outline are
those of release 1.2, as sign-off's frozen check found in run 121, and
the top gains 863 flops in its four fetches and the dispatch. The run
numbers refer to the Implementation runs, and the layout figures are those
of Step-0 cut ECO of the 1.2 top (1.3), section 13.

13.1 Cutting gates
------------------

In release 1.3 a start may cut a playing gate at any step, step 0
included, while the partition keeps to the bandwidth rule of section 8
(Marquee-BSEQ Interface Specification, section 6.4). The cutting gate
counts in the rule beside the gate it cuts, whose last sample is the one
before the cut. Within the rule and with host traffic in every host slot, a
cut at step 0 loses no word. Releases 1.0 to 1.2 keep the rule that a
cutting gate must use step 1 or more, so the host must apply the rule of
the release that it drives. The step-0 cut is the one change of release 1.3
seen at the ports.

13.2 Change against release 1.2
-------------------------------

Release 1.3 is an all-layer change of the 1.2 top. It was placed and routed
on the final database of the 1.2 top, and every layer of the top may differ
from 1.2, the base layers included. All logic in the fan-in of the top's
registers (32,432 cells) and 4,292 scan flops of the fetch were placed again
with the change. The clock tree, the other flops, the partitions and the
SRAMs stayed in place, and 29 clock leaves were split by copies of their
buffer. The partition's layout, views and GDS are those of 1.2.

The changes against the final layout of the 1.2 top are listed below, fill
left out (run 121, Step-0 cut ECO of the 1.2 top (1.3), section 13.4).

==========================  =========
Figure                      Count
==========================  =========
Cells added                 11,835
Cells removed               7,915
Cells resized               3,210
Cells moved                 33,312
Nets laid again             58,979
==========================  =========

The cells removed include the 5,199 spares that the change took (section
13.4), and the nets laid again include 11,826 new nets. The change altered
1,543 of the 18,568 register ends that it compared, copied 8,432 gates and
added 863 flops. The gate-level netlist was proved equivalent to the RTL
of 1.3 in run 121.

13.3 Timing and utilization
---------------------------

The figures of the 1.3 top are listed below. Sign-off times the top with
the partition's Liberty model, and the flat check times all four placed
partitions (section 4). Slacks and delays are in ps.

===============================  ============  ============  ==========
Figure                           SS            FF            Source
===============================  ============  ============  ==========
Setup slack, sign-off            +23.1         --            Run 121
Hold slack, sign-off             --            +4.6          Run 121
Setup slack, flat                +14.5         --            Run 122
Hold slack, flat                 +25.6         +6.4          Run 122
core_clk insertion               507.4         --            Run 122
core_clk skew                    91.1          62.5          Run 122
lane_clkN insertion / skew       191.0 / 6.7   --            Run 122
wr_gray delay / spread           84.8 / 16.8   43.1 / 6.6    Run 127
rd_gray delay / spread           77.2 / 13.4   39.4 / 4.8    Run 127
===============================  ============  ============  ==========

The limits are those of section 4.1. The Gray figures are the worst over
the four partitions, and run 122 read the same at SS. The SLVT share is
17.4% at the top and 8.4% of the die. The band between the partitions is
at 65.0% against a target of 62% with a tolerance of 3 points (run 122),
and holds 8,871 um2 of cells against the 8,886.5 um2 that
the tolerance allows. With the spares it is 68.4% full. Sign-off's static
IR drop of the 1.3 top is 1.90% on VDD and 1.72% on VSS, and its workload
power 251.5 mW with the partitions included (run 128, estimates as in
section 6).

13.4 Spare cells
----------------

The change took the 5,199 logic spares of the 40 fetch clusters, whose
sites it used. The top keeps 2,279 spares, which are the 59 general
clusters in full and the fetch clusters' flops and ties. The 897 spares of
the partition are untouched. The spares of the top are listed below (run
127, ``report/bseq_top.spares.rpt`` of ``bseq_top-cut``).

==========  =======  =======  =======  =======  =======
Cell        In 1.2   Taken    Free     General  Fetch
==========  =======  =======  =======  =======  =======
INVx1       1,478    1,360    118      118      0
INVx4       99       40       59       59       0
BUFx2       59       0        59       59       0
BUFx4       59       0        59       59       0
NAND2x1     718      600      118      118      0
NOR2x1      798      680      118      118      0
AO21x1      419      360      59       59       0
OA21x2      579      520      59       59       0
AO22x1      899      840      59       59       0
OA22x2      379      320      59       59       0
XOR2x1      214      160      54       54       0
XNOR2x1     375      319      56       56       0
SDFHx1      166      0        166      46       120
TIEHIx1     99       0        99       59       40
TIELOx1     1,137    0        1,137    177      960
Total       7,478    5,199    2,279    1,159    1,120
==========  =======  =======  =======  =======  =======

The list of ``bseq_top-cut`` holds every spare of the 1.2 top with its
``state`` (section 12.1). The free spares are traced again in the 1.3
layout, where the flops that the change moved joined other chains, so a
spare flop's chain position can differ from its row of 1.2. No free spare
moved, and every one is still tied, open and on its chain.

A metal-only change of 1.3 starts from the final database of 1.3 and has
fewer spares at hand. The procedure of section 12.2 was not rehearsed on
it. Each ``u_fetch`` holds 4 to 16 logic spares of each type of its own
within 30 um of its channel-state registers, and 28 spare flops, where 1.2 stated a budget per type (Design Specification,
section 11.2). The farthest logic cell of the top, a hold buffer of the
change, lies 41.3 um from the centre of its nearest cluster, against the
reach of 30 um stated for 1.2.

13.5 Scan chains
----------------

The flops of 1.3 form the same 36 chains. The lengths differ from those of
section 9, because the partition holds its spare flops and the fetch's
moved flops joined the chains of their nearest flops that stayed. The
chains are listed below, as traced through the final netlists in run 122
(63,982 scan flops). Run 122 shifted a pattern through all of them over
4,433 cycles.

==========================  ===========  ======  =======
Chains                      Clock        Length  Inverts
==========================  ===========  ======  =======
8N (N = 0 to 3)             lane_clkN    648     No
8N+1, 8N+3                  core_clk     1,631   Yes
8N+2                        core_clk     1,633   Yes
8N+4                        core_clk     1,635   Yes
8N+5, 8N+6                  core_clk     1,636   No
8N+7                        core_clk     1,640   No
32                          core_clk     3,731   Yes
33                          core_clk     3,719   Yes
34                          core_clk     4,233   Yes
35                          core_clk     3,939   Yes
==========================  ===========  ======  =======

13.6 Hand-off and status
------------------------

``make handoff`` delivers ``bseq_top-cut`` with the files of section 2, and
``make handoff-check`` reads it back in every session that holds the top,
with the partition's models of 1.2 (run 127). Every session of the 1.3
top passed. The partition's models under the 1.3 top's netlist, SDC and
SPEF met setup by 17.6 ps and hold by 26.6 ps at SS, and setup by 149.3 ps
and hold by 6.3 ps at FF, and every abstract and SDC of the 1.3 top read
without a fault.

The 1.3 top passed sign-off whole in the working build (run 128) and in
one clean build of all four releases (run 129), with every project check,
and passed the release bars (run 130). In the clean build ``make handoff``
and ``make handoff-check`` delivered and read it back with the other
releases (run 131). Release 1.3 is commit
``892cfe8``.
