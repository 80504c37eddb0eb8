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

Release 1.6 delivers both levels with spare cells, ``bseq_part-spare`` and
``bseq_top-spare`` (section 12). The partition's layout is that of release
1.0, with the spares of release 1.2. The top is a new run on the RTL of
1.6, which carries the changes of releases 1.1, 1.3, 1.4 and 1.5 and its
own (section 13), in the floorplan, pins and pin order of release 1.0. The layout
figures of both levels are listed below. Cells are counted without fill,
tap cells, macros and spares, whose count and area stand apart.

===============================  ===========  ===========  ==========================
Figure                           bseq_part    bseq_top     Source
===============================  ===========  ===========  ==========================
Cells                            48,938       65,567       Runs 135, 158
Buffers                          4,206        8,682        Runs 135, 158
Hold buffers                     2,190        4,040        Runs 135, 158
Cell area (um2)                  8,409        10,611       Runs 135, 158
SLVT share of the cells          5.6%         14.0%        Runs 135, 158
Spare cells                      897          7,637        Runs 135, 158
Spare area (um2)                 91.8         716.5        Runs 135, 158
===============================  ===========  ===========  ==========================

The run numbers refer to the Implementation runs.

2 Hand-off files
================

``make handoff`` collects the views of both levels from the final
databases into ``build/handoff/<level>/``, where ``<level>`` is
``bseq_part-spare`` or ``bseq_top-spare``. It starts no stage of the flow
and refuses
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
``report/<level>.spares.csv``   Spare cells (section 12.1), with the spare report beside it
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
core_clk        650 / 120  532.5        107.5        334.3        70.9         Run 158, flat
lane_clkN       380 / 60   192.6        6.7          118.0        9.2          Run 158, flat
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
wr_gray          84.8         16.8         43.1         6.6          Run 158, flat
rd_gray          77.2         13.4         39.4         4.8          Run 158, flat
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
core_clk            434.3 to 508.2  327.4 to 385.9  267.4 to 316.8
lane_clk0..3        159.5 to 175.8  118.3 to 133.0  95.1 to 108.8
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
func   TT      251.4 mW                      20.7 mW                       Run 158
func   SS      Not measured                  Not measured                  --
func   FF      Not measured                  Not measured                  --
shift  any     Not measured                  Not measured                  --
=====  ======  ============================  ============================  ==================

The top's figure holds the four partitions and the 14 SRAMs, 220.0 mW
together, which rest on their timing and power models and are estimates
(section 10).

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
bseq_part  0.6%   0.36% (2.6 mV)        0.35% (2.5 mV)        Run 158, over its M6 pins
bseq_top   2.4%   1.88% (13.2 mV)       1.71% (12.0 mV)       Run 158, bumps every 25 um
=========  =====  ====================  ====================  =========================

The top's analysis draws each partition's current at the partition's
centre on each of its supply pins, and each SRAM's at its centre, so the
worst points of the top lie at the centre of a partition or of a preset
SRAM. The two shares add to 2.25% against the specification's 3%.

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
holds its value. An ENV_READ that meets waiting requests of its partition,
and leaves one waiting when it reads the envelope RAM, holds its reply and
every reply behind it until no request of that partition waits (Interface
Specification, sections 3.2 and 7). A host that mixes ENV_READs with
envelope writes at the bandwidth rule's limit therefore receives its
replies in bursts, and a register readback sent among them waits for them
too. No later request holds an earlier reply.

Playback must keep to the envelope bandwidth rule of the Interface
Specification, section 6.4. A gate with step ``s`` needs ``2**-s`` words in
every 8 cycles, counted from 40 cycles before its start to its last sample,
and the gates of one partition may need at most 6. Six step-0 gates in one
partition therefore play while the host writes envelope words, and with a
seventh the youngest gate ends early with UNDERRUN. In releases 1.0 to 1.2
a gate that cuts a playing gate must use step 1 or more. Releases 1.3 to
1.6 lift that rule (section 13.1). Release 1.0 fetched continuation
words only from three cycles before a start and could underrun on bursts of
starts within the rule (``runs/bursts.rst``). Release 1.1 fetches them
during the look-ahead.

9 Scan
======

With scan_en high all five clocks run at 100 MHz and the flops form 36
chains. A chain never mixes clocks, so the tester may run the five clocks
without any phase relation. The reset synchronizers are the only flops
outside the chains. In functional use scan_en must be tied low. The chains
are listed below, as traced through the final netlists of the levels with
spares in run 158.

==========================  ===========  ======  =======
Chains                      Clock        Length  Inverts
==========================  ===========  ======  =======
8N (N = 0 to 3)             lane_clkN    648     No
8N+1, 8N+3                  core_clk     1,631   Yes
8N+2                        core_clk     1,633   Yes
8N+4                        core_clk     1,635   Yes
8N+5, 8N+6                  core_clk     1,636   No
8N+7                        core_clk     1,640   No
32                          core_clk     3,974   No
33                          core_clk     3,974   No
34                          core_clk     3,980   No
35                          core_clk     3,985   Yes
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
release 1.6 (section 1, section 13 and the release records). The items
below are known limits of the design or of its verification that the chip
team should know of.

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
                                    gate must use step 1 or more. Releases 1.3 to
                                    1.6 lift the rule (section 13.1)
Replies beside envelope traffic     An ENV_READ that meets waiting requests of its      Interface Specification,
                                    partition holds its reply, and every later reply,   section 7,
                                    until that partition's queue is empty. No document  runs/release_1_6.rst
                                    bounds that time, and in the model's room streams
                                    a stretch lasts at most 115 cycles. At the
                                    bandwidth rule's limit a host that alternates
                                    ENV_READs and rewrites within 28 reply words sends
                                    60 pairs in 599 core cycles (573 in release 1.5,
                                    423 in 1.4)
Hold buffers of the top             4,040, most of them padding on ends that already    runs/top_hold.rst
                                    met the hold margin
Surviving mutants                   Five misses and two equivalent mutants, each with   runs/mutants.rst
                                    its reason
==================================  ==================================================  ==========================

12 Spare cells and metal-only changes
=====================================

Both levels carry spare cells, placed into free sites of the final layouts
of their runs (Design Specification, section 11). No cell of the run moved,
and the ports, pins, pin order, outline and clock trees are those of the
run, with the spare flops as new sinks. The spares are counted apart from
the design's cells in every table.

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
==============  ==============================================================

The spare flops join the scan chains of their clock, which stay 36. The
flops that each chain gains are listed below, in every copy of the
partition alike.

=================  ==========  ====================
Chains             Clock       Spare flops gained
=================  ==========  ====================
8N                 lane_clkN   2
8N+1 to 8N+7       core_clk    3, 4, 3, 6, 8, 7, 11
32 to 35           core_clk    43, 29, 48, 46
=================  ==========  ====================

Every spare input is tied low through a TIELO of its own cluster, and every
output but a spare flop's QN is open. A spare flop's QN already drives the
next flop's SI on its chain, so a flop taken by a change keeps the chain
whole, and its D input is cut from the tie and joined to the function. Each
cluster also holds a TIEHI with its output open, as a constant 1.

12.2 Procedure
--------------

A change after tape-out is made on the final database of the level with
spares, and no base layer changes. The steps are listed below, each a make target of
``mk/metal.mk`` for a patch in ``rehearsal/``.

1. Write the change as an RTL patch over the release's sources with its
   testbench case, and pass the bench.
2. Synthesize the patched RTL from the spare mix alone
   (``flow/lib/spare_synth.tcl``).
3. Compare its cones with the release's netlist without its spares
   (``scripts/metal_cones.py``), keeping an old cone wherever one spare can
   join it to the change, and map each new gate and flop onto the nearest
   free spare of its type and clock within 1.5 times the level's reach, 30
   um in a partition and 45 um at the top (``scripts/spare_edits.py``).
   Where none is free in reach, a cell mapped earlier moves on to another
   spare in its own reach to free one. A cone that the spares in reach
   cannot build stops here with the missing cell types.
4. Apply the edit list to the final database (``flow/lib/metal_edit.tcl``),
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

13 Release 1.6
==============

Release 1.6 delivers both levels with spares (``bseq_part-spare`` and
``bseq_top-spare``). The top is a new run of the flow on the RTL of 1.6,
which holds the envelope prefetch of release 1.1, the step-0 cut of
release 1.3, the TT and FF views of release 1.4, the host queue of 1.5 and
its reply hold of 1.6, and the partition is that of releases 1.0 and 1.2.
The notes of each earlier release are those at its commit: 1.0 at
``e69bc35``, 1.1 at ``1d9d9ef``, 1.2 at ``f5fbed4``, 1.3 at ``892cfe8``,
1.4 at ``fb1349f`` and 1.5 at ``fc7161c``. The run numbers refer to the
Implementation runs.

13.1 Changes seen at the ports
------------------------------

A start may cut a playing gate at any step, step 0 included, while the
partition keeps to the bandwidth rule of section 8 (Marquee-BSEQ Interface
Specification, section 6.4), as in releases 1.3 to 1.5. Releases 1.0 to
1.2 keep the rule that a cutting gate must use step 1 or more, so the host
must apply the rule of the release that it drives.

No envelope write is dropped at the lane rate for any mix of ENV_WRITEs
and ENV_READs, as long as the host keeps at most 32 reply words
outstanding (Marquee-BSEQ Interface Specification, section 3.2), and a
readback's first reply word keeps its bound whatever requests follow it.
An ENV_READ that meets waiting requests of its partition can hold its
reply and the replies behind it until that partition's queue is empty
(section 8). Releases 1.0 to 1.3 can drop writes with ENV_QUEUE when
ENV_READs come between ENV_WRITEs at the bandwidth rule's limit, release
1.4 when an ENV_WRITE of a word comes before the first reply word of a
readback of that word, and release 1.5 when a word is read back two or
three times before its rewrite and the host sends readbacks whenever it
has reply room. Release 1.5 also holds every reply while any ENV_READ
waits for its RAM.

The TT and FF timing models of the top time the partitions with the
partition's models of their own corner. Those of releases 1.0 to 1.3 timed
them at SS in every corner, so their insertion and clock-to-output figures
at TT and FF are tens of ps late.

13.2 Timing and utilization
---------------------------

The figures of the 1.6 top with spares are listed below. Sign-off times
the top with the partition's Liberty model, and the flat check times all
four placed partitions (section 4). Slacks and delays are in ps.

===============================  ============  ============  ==========
Figure                           SS            FF            Source
===============================  ============  ============  ==========
Setup slack, sign-off            +12.3         --            Run 158
Hold slack, sign-off             --            +7.9          Run 158
Setup slack, flat                +14.8         --            Run 158
Hold slack, flat                 +25.6         +6.7          Run 158
core_clk insertion               532.5         334.3         Run 158
core_clk skew                    107.5         70.9          Run 158
lane_clkN insertion / skew       192.6 / 6.7   118.0 / 9.2   Run 158
===============================  ============  ============  ==========

The limits are those of section 4.1. The core_clk skew of the new top run is
107.5 ps at SS, within the 120 ps limit but 39 ps above that of release 1.5
(68.4), and the tree's latest sink is an entry of the reply FIFO. The SLVT
share is 12.5% at the top and 7.4% of the die. The band between the
partitions holds 64.9% of its area in cells at placement, against 62% with a
tolerance of 3 points, and 68.7% with the spares in the final layout.

13.3 Hand-off and status
------------------------

``make handoff`` delivers ``bseq_part-spare`` and ``bseq_top-spare`` with
their spare lists, and ``make handoff-check`` reads them back (run 159).
Sign-off passed on both levels with spares and on both without, in one
clean ``make signoff`` (run 158). The metal-only rehearsals were last
signed off on the levels of release 1.4 (run 141), and their edit lists
are written on the levels of 1.6 in CI.
