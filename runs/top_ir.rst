..
   ==========================================================================
   top_ir.rst -- static IR drop of the top, runs 27 to 32
   ==========================================================================

=====================================
Top static IR drop, runs 27 to 32
=====================================

Run 24 left the top at 3.32% on VDD and 3.30% on VSS against its 2.4%
share of the specification's 3% drop, with bumps every 25 um a rail. Runs
27 to 32 change only the top's grid in ``flow/lib/power.tcl``. The bumps
stay at 25 um a rail (``scripts/bump_sources.py``) and the workload's
activity is the same, so the top draws about 247 mW in every run.

1 Cause
=======

The voltage map of run 24 put the worst points at the detune and phase
preset SRAMs (fakeram7_64x28, 14.63 x 6 um, 6.1 mW each) and at the centre
of every partition (681.8 mV, 2.6%). An analysis session of the run-23
layout with OpenROAD's own power-grid solver, fed from the same bump points
and the same instance powers as sign-off, gave 3.31% against sign-off's
3.32%, so its wire currents could be read:

- The solver draws a hard block's whole current at the centre of the block
  on each of its supply pins. In a partition, the eight VDD M6 pins
  (0.288 um wide, 276 um long) each took 3.7 mA at x = 151.8 um. The
  nearest stack to M9 stood 2.1 um away and carried 2.9 mA of it, so 8 mV
  of the partition's 18 mV lay in those 2 um of M6.
- Setting layers to no resistance one group at a time put 2.3 mV of the
  partition's drop in M9, 4.4 mV in M8 and V8 and 2.8 mV in M7 and V7.
- A preset SRAM takes its current at its centre on eight M4 pins. The core
  grid reaches them only through three 0.12 um M5 straps, 1.2 um or more
  from the centre, and two M6 straps on its edges. The M9 strap over the
  detune SRAM lies under no bump, so its current also ran along M8.

The partition's LEF offers eight VDD and eight VSS M6 pins across its
whole width. Run 24 landed on them only where an M9 strap crossed, 28
times a pin.

2 Attempts
==========

Each attempt was judged with ``signoff run signoff/bseq_top.toml --only
power,ir`` and an ``--out`` of its own. Runs 27 and 28 re-made the grid of
the run-23 layout in place (its signal wiring kept) and gave sign-off that
DEF. Run 29 is the flow's own layout of the new grid, with the RTL of the
day (read pointer into lane_clk).

===  ====================================================  ==========  ==========  ==========  ==========  ===========
Run  Change                                                VDD worst   VSS worst   Presets     Partitions  Band cells
===  ====================================================  ==========  ==========  ==========  ==========  ===========
24   none (run-23 grid, bumps every 25 um a rail)          3.32%       3.30%       23.2 mV     18.2 mV     12.5 mV
27   M7 straps every 10.8 um over the partitions, a pair   3.32%       3.30%       23.2 mV     11.7 mV     12.5 mV
     on their centre line, joined to M6 and M8
28   run 27 and a grid of their own over the preset        2.05%       1.71%       14.3 mV     11.7 mV     12.5 mV
     SRAMs: 0.408 um M5 every 1.2 um, M7, M8 pair
29   run 28 and 3 um M9 straps in place of 1.6 um          1.70%       1.48%       9.6 mV      11.9 mV     8.2 mV
32   final grid: no M7 straps, M9 1.5 um every 5 um a net   1.88%       1.71%       10.7 mV     13.2 mV     8.4 mV
===  ====================================================  ==========  ==========  ==========  ==========  ===========

Run 32 is the clean sign-off of the final grid of section 4. The columns after the two worst figures give the worst drop on VDD of each
kind of instance, in mV on 0.7 V (2.4% is 16.8 mV). Run 27 brought the
partitions under the limit and left the presets as they were. Run 28
brought the presets from 23.2 to 14.3 mV. In run 29 the partitions are the
worst point again, at 11.9 mV, and every other point reads less.

.. code-block:: text

   run 24  fail drop/VDD: 3.3157 % (at most 2.4), 23.2 mV at u_sequencer.u_detune_presets.u_macro (147.823, 151.92)
   run 28  pass drop/VDD: 2.0493 % (at most 2.4), 14.3 mV at u_sequencer.u_detune_presets.u_macro (147.823, 151.92)
   run 29  pass drop/VDD: 1.6954 % (at most 2.4), 11.9 mV at u_part0 (151.776, 277.389)
   run 29  pass drop/VSS: 1.4777 % (at most 2.4), 10.3 mV at u_part3 (151.77, 26.523)

The partition's own drop in the sign-off run of the same RTL is 0.36% on
VDD and 0.35% on VSS (limit 0.6%), so the two shares add to 2.06% against
the specification's 3%.

3 Without supply straps on M7
=============================

The grid of run 29 put supply straps on M7, which the specification keeps
for the top's signals (layers: partitions M1 to M6, top to M7, M8 and M9
for power). The floorplan check of CI failed on it:

.. code-block:: text

   check_floorplan: bseq_top: FAIL top supply wires on M7, which is kept for signals

Two ways to land on the partitions' M6 pins without M7 straps were tried
in the analysis session of section 1 on the run-31 layout:

- M8 straps of 0.48 um over each M6 pin, joined to it along its length,
  read 0.75% at the partitions. pdngen draws each such join as one via of
  the pin's full length, whose M7 enclosure is a 276 um bar across the
  partition on every pin, and those bars close M7 to the top's routing
  over u_part1 and u_part2. The idea was dropped.
- M9 straps of 1.5 um every 5 um for each net, in place of 3 um every
  10 um, with the same metal per net. Each M6 pin then gets a stack every
  5 um, and the centre of each partition lies 1.25 um from a VSS and a
  VDD strap. This read 1.87% on VDD and 1.70% on VSS, against 2.44% and
  2.52% for the grid of run 29 with its M7 straps taken out. It is the
  final grid.

The preset SRAMs keep their own M5 straps. Without M7 they reach M8 and M9
only through the core's M6 straps on their edges, which the session put at
14.4 mV on VDD and 15.0 mV on VSS. The bump sources were written again by
``scripts/bump_sources.py`` at the same 25 um pitch, since more straps now
lie under each pad.

4 Final grid
============

- M9 straps of 1.5 um every 5 um for each net (1.6 um every 10 um in run
  24), on the same bump pads.
- Partitions: their own M8 straps midway between the M6 pairs, and stacks
  from M6 to M9 at every crossing, as in run 24.
- Preset SRAMs: a macro grid of 0.408 um M5 straps every 1.2 um, one pair
  on the centre line, 0.5 um clear of both edges because the signal pins
  lie on one of them, joined to the M4 pins and the core's M6. The halo
  is 0.5 um in x and none in y, so the rows above and below keep their
  rail vias.
- No supply strap on M7.

Run 32, the clean sign-off of the release, judges it:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 704 s
           pass drop/VDD: 1.8837 % (at most 2.4), 13.2 mV at u_part1 (151.776, 225.021)
           pass drop/VSS: 1.7076 % (at most 2.4), 12 mV at u_part0 (151.77, 277.005)
   figures: power_mw=247.19

With the partition's own 0.36%, the two shares add to 2.24% against the
specification's 3%.

5 Pictures
==========

``bseq_top_ir_before.png`` (run 24) and ``bseq_top_ir_after.png`` (run 32)
show the worst VDD drop in each square micron on one colour scale, from
0 (blue) to 3.5% (red), drawn by ``scripts/ir_map.py`` from sign-off's
voltage file. The twelve worst instances are drawn as squares, since a
block's drop is one point at its centre.

6 Not checked
=============

Runs 27 and 28 were judged on the IR check alone. Their grids were never
routed with the signal wiring, and DRC was not run on them. The routing
and DRC of the new grid are judged in the whole sign-off of the final
layout. The analysis session of section 1 ran outside the flow and is not
part of the repository.
