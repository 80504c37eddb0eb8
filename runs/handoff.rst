..
   ==========================================================================
   handoff.rst -- hand-off views of release 1.0
   ==========================================================================

==================================
Hand-off views of release 1.0
==================================

``make handoff`` collected the views of both levels under
``build/handoff/<level>/`` from the final databases of run 32, the clean
``make signoff`` of release 1.0 (commit ``e69bc35``, ``release.rst``), in
the same clone. ``make handoff-check`` then read them back as a chip team
would. Both passed. Neither starts a stage of the flow. Slacks and delays
are in ps. The first hand-off, on the layouts of run 23, is described where
it differs.

1 Views
=======

The views of each level are listed below. The GDS, SPEF, LEF, Liberty and
SDC are copies of the flow's own files, and the two netlists are written
from the final database by ``scripts/write_netlist.tcl``.

===========================  ===========  ===========  ====================================
File                         bseq_part    bseq_top     Written by
===========================  ===========  ===========  ====================================
``gds/<level>.gds``          63 MB        170 MB       GDS merge of the final stage
``lef/<level>.lef``          76 kB        114 kB       Views stage, abstract
``lib/<level>_<c>.lib``      1.3 MB       1.8 MB       Views stage, one session a corner
``spef/<level>_<c>.spef``    44 MB        91 MB        Final stage, extraction
``sdc/<level>.<mode>.sdc``   0.19 MB      0.16 MB      Views stage, one session a mode
``netlist/<level>.v``        6.1 MB       7.2 MB       Logic netlist, physical cells left out
``netlist/<level>.pg.v``     7.7 MB       9.6 MB       Supply netlist, fillers left out
``report/<level>.gray.rpt``  4 kB         16 kB        ``scripts/check_gray.py``
``manifest.sha256``          13 lines     13 lines     Checksums of the files above
===========================  ===========  ===========  ====================================

The kit has one set of extraction rules, so the three SPEF files of a
level hold the same values.

2 Gray-bus reports
==================

The partition's report comes from a timing session of the routed
partition alone, with its own netlist, SPEF and SDC. The top's report
comes from the flat sessions of ``make checks``, which hold all four
placed partitions. Both look for two pointer buses in every buffer. The
buses read as listed below, worst over the four partitions for the top.

=======================  =============  =============  =============  =============
Bus                      Alone, SS      Alone, FF      Flat, SS       Flat, FF
=======================  =============  =============  =============  =============
wr_gray delay / spread   84.9 / 17.6    43.1 / 7.0     84.9 / 17.6    43.1 / 7.0
rd_gray delay / spread   77.2 / 13.5    39.4 / 4.9     77.2 / 13.5    39.4 / 4.9
head delay / spread      291.1 / 129.8  151.9 / 65.3   291.1 / 129.9  152.0 / 65.2
=======================  =============  =============  =============  =============

The limits are 600 ps of delay and 200 ps of spread. On the layouts of run
23, which had no read pointer, both reports failed on it as missing, which
was the check's bad input on a real database:

.. code-block:: text

   check_gray: FAIL SS bseq_part rd_gray: missing, no launch flop matches *.rd_gray*/CLK

A report completed with the write pointer's rows copied as read pointer
rows passes, and one without the read pointer of u_part1 fails (``make
check-cases``, cases ``gray-complete`` and ``gray-missing``).

3 Read-back checks
==================

Every session of ``make handoff-check`` passed. The figures are listed
below.

==========================  ==========================================  ===========  ===========
Session                     What is read                                Setup        Hold
==========================  ==========================================  ===========  ===========
handoff-timing-part-ss      Partition Liberty under the top's netlist,  +4.9         +25.9
                            SDC and SPEF, open STA
handoff-timing-part-tt      Same, TT                                    +109.1       +14.8
handoff-timing-part-ff      Same, FF                                    +145.1       +8.8
handoff-timing-top-ss       Top Liberty in a stand-in chip              +57.6        +121.4
handoff-timing-top-tt       Same, TT                                    +89.5        +113.2
handoff-timing-top-ff       Same, FF                                    +94.0        +94.9
handoff-layout-part         Partition LEF and Liberty under the top's   --           --
                            netlist, layout session
handoff-layout-top          Top LEF and Liberty under the stand-in      --           --
handoff-sdc-<level>-<mode>  Each mode's SDC on the level's own          --           --
                            netlist, four sessions, no warning allowed
==========================  ==========================================  ===========  ===========

The partition's sessions read +4.9 of setup at SS, near the flat session's
+4.3, against +10.6 in sign-off of the top, which times the partition by
its Liberty model. Hold at FF reads +8.8 against +8.5 in sign-off. The
layout sessions found the partition at 278.100 x 44.280 um with 489 pins
and the top at 303.480 x 303.480 um with 696 pins, every pin with a shape
and every netlist connection on a LEF pin. The only warnings were 20 of
the kit's own Liberty files (``timing group from output port``), which the
check counts and lets pass.

The stand-in chip holds the top alone, and its ports are the top's. It
takes the top's port budgets, and moves each budget that counts from the
mean clock arrival at the registers by the model's insertion (426.3 ps of
core_clk at SS), so that the chip's clocks can stay at the pins. Its worst
setup is +57.6 at SS, where sign-off of the top reads +10.6 inside the
block. That difference was not traced, and the stand-in's slacks are not
sign-off figures.

4 Bad inputs
============

Each check fails on its bad input, as listed below. ``make
handoff-cases`` repeats them. They were run on the views of run 23 and not
again on those of the release.

======================  =============================================  ================================================
Check                   Bad input                                      Message
======================  =============================================  ================================================
handoff-sdc-part-func   Partition SDC, wr_gray[0] renamed              Warning 363: ... pin 'u_buffer.wr_grey[0]...'
                                                                       not found
handoff-layout-part     Partition LEF without eb_pop                   instance u_part0: the cell has no pin eb_pop
handoff-timing-part-ss  Partition Liberty without eb_pop               instance u_part0 port eb_pop not found
handoff-fresh-part      Views key of another final database            the views of bseq_part do not belong to its
                                                                       final database
check-gray              Layouts of run 23 (no read pointer)            FAIL SS u_part0 rd_gray: missing
======================  =============================================  ================================================

5 Scan chains
=============

The chains of the release were traced through the final netlists by the
scan shift check of ``make checks`` in run 32, and a pattern shifted
through all 36 of them arrived intact. All 62,749 scan flops lie on a
chain. The lengths are listed in the Marquee-BSEQ Integration Notes,
section 9.

6 Not run
=========

The supply netlist was not compared with the GDS in an LVS run of its
own; sign-off's LVS of run 32 compared its own netlist with the GDS. The
logic netlist was not simulated beyond the sign-off gate-level runs. The
Liberty models were read only in the functional mode, in which they are
written, and no shift-mode timing was run through them. The partition's
own SPEF was read by its Gray sessions from the final folder, not from
the hand-off copy.
