..
   ==========================================================================
   handoff.rst -- hand-off views of the run 23 layouts
   ==========================================================================

==============================
Hand-off views of run 23
==============================

``make handoff`` collects the views of both levels under
``build/handoff/<level>/`` from the final databases of run 23 (partition
of run 17, top of run 23, ``top_route.rst``). ``make handoff-check`` then
reads them back as a chip team would. Both were run with 4 threads on the
built levels. Neither starts a stage of the flow, so the stage keys, which
were written with 8 threads, stayed as they were. Slacks and delays are in
ps.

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
placed partitions. Both now look for two pointer buses in every buffer,
and both fail, because the layouts of run 23 have no read pointer.

.. code-block:: text

   check_gray: FAIL SS bseq_part rd_gray: missing, no launch flop matches *.rd_gray*/CLK
   check_gray: FAIL FF bseq_part rd_gray: missing, no launch flop matches *.rd_gray*/CLK
   check_gray: FAIL SS u_part0 rd_gray: missing, no launch flop matches *.rd_gray*/CLK
   ...
   handoff: FAIL handoff-gray-part handoff-gray-top

That failure is the check's bad input on the real database. The buses
that are present read as listed below, worst over the four partitions for
the top.

=======================  =============  =============  =============  =============
Bus                      Alone, SS      Alone, FF      Flat, SS       Flat, FF
=======================  =============  =============  =============  =============
wr_gray delay / spread   83.5 / 15.0    42.5 / 5.9     83.5 / 15.1    42.5 / 5.9
rd_gray delay / spread   missing        missing        missing        missing
head delay / spread      318.0 / 172.6  167.0 / 89.6   318.0 / 172.7  167.0 / 89.6
=======================  =============  =============  =============  =============

The limits are 600 ps of delay and 200 ps of spread. A report completed
with the write pointer's rows copied as read pointer rows passes, and one
without the read pointer of u_part1 fails (``make check-cases``, cases
``gray-complete`` and ``gray-missing``).

3 Read-back checks
==================

Every session of ``make handoff-check`` passed. The figures are listed
below.

==========================  ==========================================  ===========  ===========
Session                     What is read                                Setup        Hold
==========================  ==========================================  ===========  ===========
handoff-timing-part-ss      Partition Liberty under the top's netlist,  +7.8         +27.8
                            SDC and SPEF, open STA
handoff-timing-part-tt      Same, TT                                    +105.8       +16.0
handoff-timing-part-ff      Same, FF                                    +148.4       +8.3
handoff-timing-top-ss       Top Liberty in a stand-in chip              +51.6        +128.8
handoff-timing-top-tt       Same, TT                                    +104.0       +120.3
handoff-timing-top-ff       Same, FF                                    +118.2       +102.2
handoff-layout-part         Partition LEF and Liberty under the top's   --           --
                            netlist, layout session
handoff-layout-top          Top LEF and Liberty under the stand-in      --           --
handoff-sdc-<level>-<mode>  Each mode's SDC on the level's own          --           --
                            netlist, four sessions, no warning allowed
==========================  ==========================================  ===========  ===========

The partition's sessions read the same setup slack as the flat session
(+7.8 at SS), 3.4 ps under sign-off of the top (+11.2), and the same hold
at FF within 0.3 ps (+8.0). The layout
sessions found the partition at 278.100 x 44.280 um with 489 pins and the
top at 303.480 x 303.480 um with 696 pins, every pin with a shape and
every netlist connection on a LEF pin. The only warnings were 20 of the
kit's own Liberty files (``timing group from output port``), which the
check counts and lets pass.

The stand-in chip holds the top alone, and its ports are the top's. It
takes the top's port budgets, and moves each budget that counts from the
mean clock arrival at the registers by the model's insertion, so that the
chip's clocks can stay at the pins. Its worst setup path is reply_ready at
+51.6, where sign-off of the top reads +11.2. That difference was not
traced, and the stand-in's slacks are not sign-off figures.

4 Bad inputs
============

Each check fails on its bad input, as listed below. ``make
handoff-cases`` repeats them.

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

The chains were traced through the final netlists by
``scripts/scan_chains.py``, without the shift simulation. All 36 chains
and all 62,677 scan flops were found. The lengths are listed below.

==========================  ==========  =======  ========
Chains                      Clock       Length   Inverts
==========================  ==========  =======  ========
8N                          lane_clkN   635      yes
8N+1, 8N+3, 8N+5            core_clk    1,627    yes
8N+2, 8N+4, 8N+6, 8N+7      core_clk    1,628    no
32, 33, 34                  core_clk    3,641    yes
35                          core_clk    3,642    no
==========================  ==========  =======  ========

6 Not run
=========

The GDS was not checked again beyond sign-off of run 23, and the supply
netlist was not compared with it in an LVS run. The logic netlist was not
simulated. The Liberty models were read only in the functional mode, in
which they are written, and no shift-mode timing was run through them.
The partition's own SPEF was read by its Gray sessions from the final
folder, not from the hand-off copy. Of ``make checks``, only the sessions
that the new Gray measurement touches were run again. ``check-flat-timing``
and ``check-clocks`` pass with the figures of run 23 (core_clk 508.4 ps
of insertion and 77.3 ps of skew at SS), ``check-gray`` fails as above,
and ``make check-cases`` passes. Utilization, SLVT, reset and scan shift
were not run again.
