..
   ==========================================================================
   cut_metal.rst -- step-0 cuts as a metal-only change, runs 58 to 60
   ==========================================================================

==================================================
Step-0 cuts on the 1.2 spares (runs 58 to 60)
==================================================

Release 1.3 lets a start cut a playing gate at any step (Interface
Specification, section 6.4). The change takes back, at the fetch's start,
the credits of the words that the channel will discard or drop, and counts
their returns in a per-channel register ``stale`` so as to skip them. It
touches 28 channels in the four ``u_fetch`` instances of the top. Three
forms of it were mapped onto the spares of the 1.2 top by the metal-only
flow (``mk/metal.mk``, ``mk/cut.mk``) and read on placement estimates before
any routing. All three miss setup by more than 550 ps, so release 1.3 is
made as an all-layer change of the 1.2 top by the method of release 1.1.

1 Attempts
==========

Each attempt is ``make metal-cut-estimate CUT_ATTEMPT=N`` in the working
build on the final database of ``bseq_top-spare``: synthesis from the spare
mix, cone compare against the 1.2 netlist without its spares, mapping within
45 um of each gate's target (1.5 times the top's reach, as in the
rehearsals), the edit on the database, and timing of every path through a
taken spare with all nets estimated from placement. The three forms and the
mapping used are listed below.

=======  =================================================  =============================================
Attempt  RTL form and reason                                Mapping
=======  =================================================  =============================================
1        ``rehearsal/cut_metal_1.patch``, the form that     Nearest free spare of the gate's kind, gates
         was reviewed (section 3): 3-bit ``stale``, the     in the order of the cone copy
         send enters the sums
2        ``rehearsal/cut_metal_2.patch``: 4-bit ``stale``;  As 1, with larger spares standing in (AO22
         both outcomes of the send are formed first and     for AO21, OA22 for OA21, INVx4, NAND2 or NOR2
         kept as nets, because attempt 1's worst path ran   for INVx1) and the gates at the ends mapped
         nine spares deep after the arbiter's late send     first
3        ``rehearsal/cut_metal_3.patch``: the start         As 2, with every gate of a group joined by
         cycle's word keeps its credit, so ``stale`` no     new nets aimed at the group's centre
         longer waits for the send, because attempt 2
         copied 2,841 gates and its stages drove 12 fF
         of wire between clusters each
=======  =================================================  =============================================

Every attempt also reused layout nets wider than 16 leaves once ABC's
equivalence check proved them equal to the new nets (``--prove-wide`` of
``scripts/metal_cones.py``).

2 Results
=========

The edit lists and the placement estimates are listed below. Slacks are in
ps. The failing ends are counted among the 200 worst setup ends through
taken spares.

===================================  ==========  ==========  ==========
Figure                               Attempt 1   Attempt 2   Attempt 3
===================================  ==========  ==========  ==========
Ends changed                         140         168         168
Gates copied                         1,983       2,841       2,092
Flops added                          84          112         112
Layout nets reused (wide, by ABC)    327 (133)   340 (100)   314 (133)
Spares taken                         2,067       2,953       2,204
Larger spares standing in            --          131         40
Mean, largest distance to target um  6.4, 41.7   8.0, 45.0   13.0, 45.0
Worst setup, SS                      -560.9      -697.1      -836.9
Setup ends failing (of 200)          134         153         164
Worst hold, FF                       +17.8       +24.9       +23.8
Spare stages on the worst path       9           10          15
Mean delay and load of a stage       75 ps,      108 ps,     96 ps,
                                     9.7 fF      12.0 fF     10.0 fF
===================================  ==========  ==========  ==========

The spares taken by kind are listed below, against the free spares of the
1.2 top.

====================  ==========  ==========  ==========  ==========
Spare                 Free        Attempt 1   Attempt 2   Attempt 3
====================  ==========  ==========  ==========  ==========
AO21x1                419         321         369         348
AO22x1                899         311         637         430
INVx1                 1,478       441         590         508
NAND2x1               718         240         361         180
NOR2x1                798         258         356         242
OA21x2                579         203         289         202
OA22x2                379         5           38          1
SDFHx1                166         84          112         112
XNOR2x1               375         69          81          67
XOR2x1                214         135         120         114
====================  ==========  ==========  ==========  ==========

Attempt 1's worst path starts at ``words_left`` of ``u_fetch[3]``, runs
through the release's arbiter to the send (1,003 ps) and then through nine
spares to a ``stale`` flop, 561 ps late. Attempt 2 takes the send off the
deep sums, but its arithmetic on two 4-bit outcomes doubles the copy, and
the AO21 spares near ``u_fetch[2]`` and ``u_fetch[3]`` run out, so 131
larger spares stand in. Its worst path now starts at ``waiting_head`` and
runs through ten spares of the kept-words and stale sums. Attempt 3 has the
fewest gates of the two 4-bit forms, but a group of about 100 gates needs
more of some kinds than the clusters near its centre hold, so its gates
spread over up to six clusters and the worst path from ``stale`` through
the return test to ``credits`` crosses fifteen spares.

3 Cause
=======

A spare stage costs 75 to 108 ps on these paths, because an x1 spare drives
10 to 12 fF of wire between clusters. From a flop's clock pin at about
540 ps the data must arrive by about 1,150 ps, which leaves room for five
or six such stages. Each form of the change needs nine to fifteen: a 4-bit
count that adds the words taken back and subtracts a return, a 2-bit credit
count chosen by the start and the send, and the test of ``stale`` against
zero. A register between them would need a spare flop, and the 4-bit
``stale`` already takes 28 of the 30 spare flops of each fetch's clusters.
The three attempts changed the form, the kinds and the placement of the
spares, and none came within 500 ps, so no attempt was routed.

4 Not run
=========

No attempt was routed, extracted, signed off or simulated as a netlist, and
no layer figures exist. The edit lists were not proved equal to their RTL
forms. No picture of the taken spares was drawn.
