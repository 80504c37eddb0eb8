..
   ==========================================================================
   metal_eco.rst -- metal-only changes rehearsed on the spares, runs 45 to 53
   ==========================================================================

=====================================================
Metal-only changes on the spares (runs 45 to 53)
=====================================================

The metal-only flow of ``mk/metal.mk`` was rehearsed at each level on the
final databases of release 1.2 (``runs/spares.rst``), on a small change
that is not released. Run 45 maps the candidate fix of the step-0 cut limit
onto the top's spares, with no layout. Run 46 is ``make metal-part`` and
``make metal-top`` in the working build, and run 48 is
``make signoff-rehearsal`` in the clean clone of the release run, which
builds both again and signs off ``signoff/bseq_part_metal.toml`` and
``signoff/bseq_top_metal.toml``, whose ``[frozen]`` tables keep the base
layers, ports, pins, pin order and outline of release 1.2. Slacks are in
ps.

1 Changes
=========

Both changes are patches in ``rehearsal/`` over the 1.1 sources, each with
its testbench case (``runs/rehearsal_rtl.rst``). They are listed below.

==========  ===============================  ==================================================  ====================
Level       Patch                            Change                                              Flops
==========  ===============================  ==================================================  ====================
bseq_part   ``rehearsal/bseq_part.patch``    A locked lane whose buffer stays empty for a        3 on core_clk, no
                                             period of timebase bit 7 is reported as stopped     reset
                                             through stat_lock
bseq_top    ``rehearsal/bseq_top.patch``     An ARM written while a page is armed sets           1 on core_clk, no
                                             PAGE_WRITE a cycle later                            reset
==========  ===============================  ==================================================  ====================

A first top change put the dropped ARM into a new ERROR bit 16. The spare
synthesis rebuilt the bit's select in each of the eight reply lanes, 245
gates in all, of which 146 found no spare within 45 um of their place
around ``u_csr``. The cone compare of the 1.1 ECO also missed three of the
eight lanes, since random patterns rarely make the read address equal
REG_ERROR. ``scripts/metal_cones.py`` therefore counts every end that a new
flop reaches as changed. The change was then moved onto the existing
PAGE_WRITE bit, whose sticky flop alone changes.

2 Cone compare and mapping
==========================

``scripts/metal_cones.py`` runs the cone compare of the 1.1 ECO against the
1.2 netlist with its spares left out (``scripts/drop_spares.py``). Where a
changed end's new function is its old net joined to one new net, or to the
product of a new flop and a register of its cone, the old cone stays and
one spare joins them. The top's PAGE_WRITE flop took a single AO21x1 (old
next state OR the new flop AND NOT reset) in place of a 7-level copy of its
cone, whose path through spares 25 um apart missed setup by 728 ps. A
synchronous reset on the new flop first pulled the reset from the end of a
released inverter chain across 20 um of wire (-13.6 ps), so the flop has no
reset of its own: its only input, the registered ARM request, is low
throughout a reset. ``scripts/spare_edits.py`` maps each gate onto the
nearest free spare of its type, and each flop onto the nearest spare flop
of its clock, within 1.5 times the level's reach (30 um in the partition,
45 um at the top), and joins a spare input to the nearest net of the same
polarity in a released buffer and inverter tree. The edit lists are listed
below.

================================  ===============  ===============
Figure                            bseq_part        bseq_top
================================  ===============  ===============
Ends changed                      4                2
Ends joined by one gate           1                1
Gates copied                      14               4
Flops added                       3                1
Spares taken                      17               5
Largest distance to target, um    24.5             19.9
Nets created                      14               4
Pins joined or cut                48               13
================================  ===============  ===============

3 Metal-only stage
==================

``flow/lib/metal_edit.tcl`` applies the edit list to the 1.2 final
database and fails if any cell was created, removed, resized or moved. The
changed nets are routed with every other wire held (``runs/spares.rst``,
section 3), and the final stage writes the database, SPEF, netlist, GDS and
the worst paths through the taken spares. The figures against the 1.2 DEFs
are listed below.

================================  ===============  ===============
Figure                            bseq_part        bseq_top
================================  ===============  ===============
Cells added, removed, resized,    0                0
moved
Nets rerouted                     36               12
Of them new                       14               4
Held nets let go                  0                0
Layers of the rerouted nets       M1 to M6         M1 to M7
Setup through taken spares, SS    +203.2           +194.0
Hold through taken spares, FF     +19.2            +17.1
================================  ===============  ===============

Run 48 built both rehearsals again in the clean clone of the release run
and signed them off. Both passed with the base layers, ports, pins, pin
order and outline frozen (0 changes), no cell added, removed, resized or
moved, 37 and 12 nets laid again, and every register proved equal to the
patched synthesis (``runs/release_1_2.rst``, section 2).

A first edit list of the partition, before the one-gate joins, took 18
spares, and its sign-off in the working build passed with the base layers
frozen (28 checks passed, run 46). The M1 shapes are the router's pin
patches on the spares' M1 pins. Each
level keeps one net with only a driver, the output of the released logic
whose end moved onto the spare that replaces it, or a tie net whose loads
all went to the change. Neither needs wiring.

4 Step-0 cut candidate
======================

Run 45 is ``make metal-step0-edits`` on the 1.2 top, which maps the
candidate fix of ``rehearsal/step0_cut.patch`` (``runs/step0_cut.rst``):
2,125 gates and 56 flops over 112 changed ends. Within the top's reach of
30 um the spares do not cover it, and the mapping stops with the shortfall
below. With the metal flow's distance of 45 um
(``STEP0_REACH=45``), every cell maps, the farthest 35.8 um from its place.

.. code-block:: text

   Cells without a spare within reach
     NOR2x1_ASAP7_75t_L                            1  largest distance needed 30.99 um
     OA21x2_ASAP7_75t_L                            1  largest distance needed 35.80 um
     OA22x2_ASAP7_75t_L                            1  largest distance needed 35.23 um
     SDFHx1_ASAP7_75t_L on core_clk                2  largest distance needed 33.16 um
     XOR2x1_ASAP7_75t_L                            1  largest distance needed 30.06 um
   spare_edits: 6 of 2181 cells have no spare within 30 um, no edit list written

The fetch clusters hold more than twice the candidate's count of every type
per instance, so the shortfall is one of place. The mapping of run 45 took
the nearest free spare for each cell in turn, and the targets of the last
cells of ``u_fetch[0]`` lay beside the ones taken first.

Two faults of that mapping were then found and mended in
``scripts/spare_edits.py``:

- A target is the centre of the placed cells that share a net with the new
  cell, and the nets were summed in the order of Python's string hashing,
  which changes from run to run. Two runs of the script of run 45 on the
  same cones at 45 um wrote different step-0 edit lists. The nets are now
  summed in sorted order, and three runs under different hash seeds wrote
  the same list. The rehearsal lists of both levels came out the same under
  three seeds before and after the change, equal to those of runs 46 and 48,
  so those runs stand. ``scripts/metal_cones.py`` wrote the same cones under
  two seeds at the partition and at the step-0 candidate.
- A cell whose free spares all lay beyond the reach was given up, although
  a spare in its reach was held by a cell that could take another. Such a
  cell now takes a held spare, whose cell moves on to another spare within
  its own reach, and so on to a free one: an augmenting path of the matching
  between cells and the spares in reach of their targets, searched breadth
  first so that the fewest cells move. With the targets fixed, a cell is
  left without a spare only when no assignment in reach serves it and all
  the cells mapped before it. Cells that find a free spare in reach map as
  before, so the rehearsal lists do not change. The case
  ``tests/cases/spare_edits/moved_on`` fails with the mapping of run 45 and
  passes with this one.

Run 53 is ``make metal-step0-edits`` with the mended mapping in the working
build, at the top's reach and just above it. At 30 um one cell of
``u_fetch[0]`` is still short: a NOR2 that joins logic at y = 201 um with
logic at y = 251 um, whose target lies midway, 27.1 um from the nearest
spare of any type and 30.6 um from the nearest NOR2. At 31 um every cell
maps, four of them moved on to free a spare; at 45 um the list is that of
run 45 (every cell finds a free spare, none moves).

.. code-block:: text

   STEP0_REACH=30
   Cells without a spare within reach
     NOR2x1_ASAP7_75t_L                            1  largest distance needed 30.99 um
   spare_edits: 1 of 2181 cells have no spare within 30 um, no edit list written

   STEP0_REACH=31
   Largest distance      30.99 um
   Mean distance          4.86 um
   Reach                 31.00 um
   Moved to free one         4
   spare_edits: 2181 spares taken for 2181 cells, largest distance 30.99 um, 2125 nets, 7214 pins joined, 56 ends moved

   STEP0_REACH=45
   Largest distance      35.80 um
   Mean distance          4.84 um
   Reach                 45.00 um
   Moved to free one         0

So the spares in reach of the top (30 um) cover the candidate but for one
gate, which needs 31 um; the metal flow's distance of 45 um covers it whole.
The stage now keys on the reach, so that a mapping at another reach runs
again; before, ``STEP0_REACH`` was read only when its inputs had changed.

5 Not run
=========

No gate-level simulation of the rehearsals was run beyond sign-off's. The
mapping finds an assignment in reach whenever one exists for the targets it
has, but does not look for the one with the least total distance, and each
target follows the spares taken by the cells mapped before it, so another
order of the cells could give other targets.
