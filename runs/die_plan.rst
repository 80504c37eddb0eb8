..
   ==========================================================================
   die_plan.rst -- derivation of the die from the first synthesis
   ==========================================================================

=====================
Die plan (run 3)
=====================

The die is square. From north to south it stacks part0, an 8 um channel,
part1, the top's band, part2, an 8 um channel and part3. Partitions 0 and 1
stand R0 and 2 and 3 MX, so every inner edge faces the band. An 8 um strip
of rows on the west and east core edges, 2 um clear of the partitions,
holds the top's port buffers. The derivation below is coded in
``flow/lib/die_plan.tcl`` and read by both floorplan scripts.

1 Inputs
========

The inputs of the derivation are listed below. Cell areas are the scan
areas of run 2.

=========================  ==========  ==================================================
Input                      Value       Basis
=========================  ==========  ==================================================
Partition cell area        7,332.7     um2, run 2
Top cell area              7,768.6     um2, run 2
SRAM area                  11,411.4    um2, 8 x 16.72 x 42.0 + 4 x 16.72 x 84.0 + 2 x 14.63 x 6.0
Partition utilization      68%         Of the partition core
Band utilization           62%         Top cells and SRAMs over the band
Strip and clearance        8.0, 2.0    um, on the site grid (148 and 37 sites)
Channel                    8.0         um, on the row grid (30 rows, 8.10 um)
Die to core, top           2.70        um (10 rows)
Die to core, partition     1.08        um (4 rows)
=========================  ==========  ==================================================

2 Derivation
============

For a top core side ``S``, the partition outline is ``S - 2 x (7.992 +
1.998) = S - 19.98`` wide, and its core is 2.16 um narrower. The core
height is the partition area over 68% of that width, rounded up to an even
number of 0.27 um rows, so that the MX copies keep the top's row and rail
pattern. The band takes what remains of the square, ``S - 4 x H - 2 x
8.10``, where ``H`` is the partition's outline height. ``S`` is found by
bisection where the band reaches 62%, and then rounded up to the row grid.

At ``S`` = 292.14 um the figures are as follows.

* Partition core 270.00 um wide, 7,332.7 / (0.68 x 270.00) = 39.94 um high,
  rounded to 148 rows (39.96 um). The outline is 272.16 x 42.12 um.
* Band 292.14 - 4 x 42.12 - 2 x 8.10 = 107.46 um high. Its utilization is
  (7,768.6 + 11,411.4) / (292.14 x 107.46) = 61.1%.
* Die 292.14 + 2 x 2.70 = 297.54 um square.

3 Result
========

The placed outline of every part of the die is listed below, in um, with
lower left corners in die coordinates.

===================  ================  ==================  ===========
Item                 Lower left        Size                Orientation
===================  ================  ==================  ===========
Die                  0, 0              297.54 x 297.54     --
Top core             2.70, 2.70        292.14 x 292.14     --
u_part0              12.69, 252.72     272.16 x 42.12      R0
u_part1              12.69, 202.50     272.16 x 42.12      R0
Band                 2.70, 95.04       292.14 x 107.46     --
u_part2              12.69, 52.92      272.16 x 42.12      MX
u_part3              12.69, 2.70       272.16 x 42.12      MX
West strip           2.70, 2.70        7.99 x 292.14       --
East strip           286.85, 2.70      7.99 x 292.14       --
===================  ================  ==================  ===========

Every macro has a 2 um halo, which also cuts the top's rows, so 4.1 um of
rows remain in each channel. Well taps (TAPCELL_ASAP7_75t_R) are placed at
the kit's distance of 25 um in every row of both levels.

4 SRAM band
===========

Every fakeram has its pins on its west edge in R0. The SRAMs therefore
stand in pairs, MY then R0, with the pins facing a 12 um logic channel.
All but the presets are centred in the band, 11.6 um from its south edge.
The pairs are listed below from west to east.

=========================  ===============================  ===========  ===========
Pair                       Instances                        West edge    Width (um)
=========================  ===============================  ===========  ===========
Envelope A                 u_fetch[0], u_fetch[1]           28.62        45.44
Gate table, page 0         u_table_bank[0..3], two high     82.67        45.44
Presets                    u_detune_presets, u_phase        136.78       41.26
Gate table, page 1         u_table_bank[4..7], two high     186.68       45.44
Envelope B                 u_fetch[2], u_fetch[3]           240.79       45.44
=========================  ===============================  ===========  ===========

The 69.1 um of band width that the pairs leave is shared in the ratio
3:1:1:1:1:1. The west end gets 25.9 um for deskew, decode, csr and reply
beside the eb\_ pins and the reply port, and the other gaps 8.6 um each.
The gate table and presets sit in the middle with the sequencer.

5 Pins
======

Partition pins lie on M4 at the west (lane\_) and east (dac_sample) edges,
and on M5 at the inner edge for all other groups. core_clk is at the middle
of the inner edge. Top ports lie on M4: lane ports on the west edge level
with their partition, dac_sampleN on the east edge level with partition N,
and sysref, reply\_, core_clk, core_rst_n and scan\_ on the west edge of the
band.

6 Layers and supply
===================

The partition routes on M2 to M6, and its M6 straps (0.288 um, 5.4 um
pitch) are its supply pins. The top routes signals on M2 to M7. Its supply
runs on M8 and M9 straps of 1.6 um at a 10 um pitch, with the M9 straps as
pins. The M9 straps are joined to the partitions' M6 straps and to the top's
own M6 straps by via stacks with a cut pitch of 0.114 um. The SRAMs' M4
supply pins meet the top's M5 straps.
