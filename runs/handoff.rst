..
   ==========================================================================
   handoff.rst -- hand-off views of releases 1.0 and 1.3
   ==========================================================================

======================================
Hand-off views of releases 1.0 and 1.3
======================================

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

7 Release 1.3 beside releases 1.0 to 1.2 (run 127)
==================================================

Run 127 is ``make handoff THREADS=4`` and then ``make handoff-check
THREADS=4`` at commit ``5914039``, in a build folder whose layouts are
links to those of the working build and were not rebuilt. The 1.3 top is
the build of run 121, whose final DEF gives the figures of run 121 against
1.2 again. The flat sessions behind the Gray reports ran afresh in the
folder's own ``checks`` trees. ``make handoff`` took 404 s and ``make
handoff-check`` 665 s. Both failed, on the 1.2 top alone.

7.1 Results
-----------

The outcome of each release is listed below.

=======  ================================  ===================================  ================================
Release  Levels                            make handoff                         make handoff-check
=======  ================================  ===================================  ================================
1.0      ``bseq_part``, ``bseq_top``       Delivered                            14 of 14 sessions pass
1.1      ``bseq_top-eco``                  Delivered                            12 of 12 pass
1.2      ``bseq_part-spare``,              Partition delivered with its spare   2 of 14 pass, the partition's
         ``bseq_top-spare``                list. Top refused, GDS without a     SDC sessions. The 12 that read
                                           key, so it holds its Gray report     the top's views fail
                                           and spare list alone
1.3      ``bseq_top-cut``                  Delivered with its marked spare      12 of 12 pass
                                           list
=======  ================================  ===================================  ================================

The 1.2 top was refused before any file was copied:

.. code-block:: text

   handoff: the GDS of bseq_top-spare was not merged from its final DEF, run make spare-top-gds
   handoff: FAIL handoff-top(SPARE)
   handoff-check: FAIL handoff-timing-part-ss(SPARE) handoff-timing-top-ss(SPARE) ... handoff-sdc-top-shift(SPARE)

The working build holds no ``spare/bseq_top/keys/gds.key``. Its GDS of the
1.2 top was merged before the GDS rules were keyed on the DEF's content,
and was not merged again since, while the partition's was. The final
database of the 1.2 top matches its views key, so only the GDS lacks its
record. ``make spare-top-gds`` in the working build would write the key and
merge the GDS again. It was not run here, because it rebuilds a stage of a
linked layout. The sessions of 1.2 that hold the top therefore failed on
missing views, and the 1.2 top's own read-back stands at run 56 (Release
1.2, runs 47 to 57, section 6).

7.2 Read-back figures
---------------------

The figures of the timing sessions are listed below, setup and hold in ps.
Those of 1.0 repeat section 3. The 1.3 sessions time the
1.2 partition's models under the 1.3 top's netlist, SDC and SPEF, and the
1.3 top's models in the stand-in chip.

==========================  ==============  ==============  ==============
Session                     1.0             1.1             1.3
==========================  ==============  ==============  ==============
handoff-timing-part-ss      +4.9 / +25.9    +6.7 / +25.7    +17.6 / +26.6
handoff-timing-part-tt      +109.1 / +14.8  +108.6 / +14.8  +109.8 / +13.5
handoff-timing-part-ff      +145.1 / +8.8   +143.8 / +8.8   +149.3 / +6.3
handoff-timing-top-ss       +57.6 / +121.4  +57.4 / +121.4  +36.4 / +121.4
handoff-timing-top-tt       +89.5 / +113.2  +89.5 / +113.2  +89.8 / +113.2
handoff-timing-top-ff       +94.0 / +94.9   +94.0 / +94.9   +93.9 / +94.9
==========================  ==============  ==============  ==============

The 1.3 partition sessions read +17.6 of setup at SS, near the flat check's
+14.5 of run 122, and +6.3 of hold at FF, near its +6.4. The stand-in chip
moved the budgets by a core_clk insertion of 429.8 ps at SS, against
426.3 ps in 1.0. Its setup at SS fell to +36.4, which is not a sign-off
figure (section 3). The layout sessions found the top at 303.480 x 303.480
um with 696 pins, as in 1.0, and each SDC of the 1.3 top read on its
netlist without a warning. The only warnings were the 20 of the kit's
Liberty files.

The Gray report of ``bseq_top-cut`` passed, with the worst buses over the
four partitions listed below, in ps.

=======================  =============  =============
Bus                      Flat, SS       Flat, FF
=======================  =============  =============
wr_gray delay / spread   84.8 / 16.8    43.1 / 6.6
rd_gray delay / spread   77.2 / 13.4    39.4 / 4.8
head delay / spread      291.1 / 129.9  151.9 / 65.3
=======================  =============  =============

7.3 Spare list of the 1.3 top
-----------------------------

``scripts/spare_taken.py`` marks each spare of the 1.2 top's list as free
or taken from the 1.3 final DEF, traces the free spares again in it, and
fails on a spare of the DEF that the list lacks or gives another cell, and
on a free spare that is no longer tied, open, clocked or on a chain.

.. code-block:: text

   spare_taken: bseq_top: 7478 listed, 5199 taken, 2279 free, 0 moved
   spare_taken: pass

The counts per cell match Step-0 cut ECO of the 1.2 top (1.3), section
13.6. The 166 spare
flops are free and on a chain, and their chain positions differ from those
of 1.2 (``spare_f104_SDFHx1_1`` moved from position 715 to 994 of chain
34).

7.4 Bad inputs
--------------

``make handoff-cases CUT=1`` ran after run 127 on its views. Each case
failed as it must, the two spare lists included.

==================  ================================================  ================================================
Case                Bad input                                         Message
==================  ================================================  ================================================
unlisted-spare      1.2 list without ``spare_c000_INVx1_0``           spare_c000_INVx1_0 is a spare of the DEF but
                    (``tests/cases/handoff/unlisted_spare.sed``)      not of the list
other-cell          1.2 list giving ``spare_c000_BUFx2_0`` as BUFx4   spare_c000_BUFx2_0 is BUFx2_ASAP7_75t_L in the
                    (``tests/cases/handoff/other_cell.sed``)          DEF and BUFx4_ASAP7_75t_L in the list
handoff-fresh-top   Views key of the 1.3 top with another database    the views of bseq_top-cut do not belong to its
                                                                      final database
handoff-layout-top  1.3 top LEF without reply_valid                   the cell has no pin reply_valid
handoff-fresh       Views key of bseq_part-spare with another         the views of bseq_part-spare do not belong to
                    database                                          its final database
handoff-gds         GDS key of bseq_part-spare with another DEF       not merged from its final DEF
==================  ================================================  ================================================

The SDC, layout and timing cases of the partition also failed as they
must, on the 1.3 top's netlist. ``make handoff-cases`` and ``make
handoff-cases ECO=1`` ran again on the views of run 127, and each of their
cases failed as it must. The partition's key cases, which now read the
keys of the partition under test, caught the foreign keys of
``bseq_part`` as before.

7.5 Not run
-----------

The 1.2 top was not delivered in this run (section 7.1). The 1.3 supply
netlist was not compared with the GDS in an LVS run of its own, and the
1.3 models were read in the functional mode alone. The refusal of the 1.3
top now names its own stage (``make cut-eco-views``) since commit
``eb469b3``, which changes that message alone. The sessions of
``make handoff-check`` that started after that commit read it.
