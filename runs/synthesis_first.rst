..
   ==========================================================================
   synthesis_first.rst -- first synthesis and the channel count
   ==========================================================================

==========================
First synthesis (runs 1-2)
==========================

Both levels were synthesized at the slow corner with LVT and SLVT cells,
5% late derate, registers kept by name and polarity, and DFFHQx4 and
DFFLQx4 barred because they have no scan twin. The top reads bseq_part as a
black box. Cells are counted from the netlist by ``scripts/cell_count.py``.
Buffers and tie cells are left out of the logic count, and the area is that
of the LEF outlines.

1 Cells per channel
===================

The partition was synthesized at three values of ``CHANNELS_PER_PART`` from
a copy of the package, with the RTL as it stood at run 1. The counts are
listed below.

===  ======  ==============  ===========
CPP  Cells   Registers       Area (um2)
===  ======  ==============  ===========
3    17,836  5,709           2,964.4
6    33,265  10,449          5,572.1
7    39,161  12,029          6,432.1
===  ======  ==============  ===========

One channel costs (39,161 - 17,836) / 4 = 5,331 cells, about 860 um2, and
the rest of the partition about 1,840 cells. The planned 68,000 cells would
take 12.4 channels, so 7, the largest value allowed, comes nearest. The
package was set to 7 after this run.

2 Both levels at CPP 7
======================

The counts of run 2 are listed below. The scan area counts every DFFHQN at
the size of its SDFH twin (0.0729 um2 more a flop), because the swap comes
before placement.

==================  ==========  ==========
Figure              bseq_part   bseq_top
==================  ==========  ==========
Cells               39,092      38,631
Logic cells         39,082      38,625
Registers           12,030      14,525
Cell area (um2)     6,455.9     6,709.9
Scan area (um2)     7,332.7     7,768.6
SRAM area (um2)     --          11,411.4
==================  ==========  ==========

SLVT stayed at 5 to 10% of the cells at synthesis on both levels. The
partition is 29,000 cells short of the planned 68,000 and the top is
6,600 over its planned 32,000. Synthesis met core_clk on the partition
with 2 ps to spare. On the top it missed by 6 ps at the reply port, which
placement then closed.
