..
   ==========================================================================
   spares.rst -- spare cells in the released layouts, runs 41 to 44
   ==========================================================================

===================================================
Spare cells in the released layouts (runs 41 to 44)
===================================================

Release 1.2 adds spare cells to the partition of release 1.0 and to the top
of release 1.1 as an ECO on their final databases, to the plan of the
Design Specification, section 11. Run 41 is ``make spare-part spare-top``
with the spare reports, on 8 threads. Runs 42 to 44 are the sign-off runs
of ``signoff/bseq_part_spare.toml`` and ``signoff/bseq_top_spare.toml``,
each with ``--record``, on the same build. Slacks are in ps.

1 Stages
========

Each level goes through the stages below. The partition's views are
written before the top's stages, which read them.

=================  ================================  ===========  ==========  =======================================
Stage              Script                            bseq_part,   bseq_top,   Work
                                                     s            s
=================  ================================  ===========  ==========  =======================================
Plan               ``scripts/spare_plan.py``         5            13          clusters on the released DEF
Edit               ``flow/lib/spare_edit.tcl``       16           65          spares placed, flops joined, ties, fill
Held routing       ``flow/lib/held_route.tcl``       7            9           changed nets only, every other wire held
Splice             ``scripts/splice_routes.py``      < 5          < 10        routed nets into the edit DEF
Final              ``flow/lib/spare_final.tcl``      10           10          database, SPEF, netlist, reports
GDS                ``scripts/gds_merge.py``          17           67          the release's merge
Views              ``flow/lib/spare_views.tcl``      11           14          one session a corner and mode
=================  ================================  ===========  ==========  =======================================

2 Placement
===========

The edit stage takes the fill out, creates each cluster's cells at its
centre and legalizes them with every released cell locked, each spare
keeping one free site on either side. The first runs showed what the held
wiring asks of a site. In the partition the router found no access point
for 2 spare pins, and once it could reach them, it left 69 violations, 51
of them M2 shorts between released wires and the M2 shapes inside SDFHx1,
XOR2x1 and XNOR2x1, and end-of-line faults between tie wires and released
line ends (``tools/log_excerpts.rst``, section 10). The stage now moves a spare, behind a placement blockage over its
site, until each of its M1 pins has an M2 track free of released M2 and V1
shapes and its own M2 and V1 shapes clear them. At the top the last 18
violations lay between two tie nets of one cluster, where one cell's pins
were split between two ties, so the ties are now assigned by place in whole
cells. The final counts are listed below.

================================  ===========  ===========
Figure                            bseq_part    bseq_top
================================  ===========  ===========
Clusters, general and fetch       45, 0        59, 40
Spares planned                    900          7,500
Left out for want of a clear      3            12
site
Spare flops left out, over 15 um  0            10
from a leaf
Spares placed                     897          7,478
Rounds of moves                   10           10
Release fillers kept              112,374      346,746
Release fillers taken out         3,675        28,527
================================  ===========  ===========

A first top with flops in every general cluster passed sign-off (run 43),
but its clock slew rose from 27.1 ps (release 1.1) to 57.2 ps at TT,
against a limit of 60.
Ten side-strip clusters by the die edge had their flop on a leaf 42 to
117 um away (``build/spare/bseq_top/edit/spare_flops.rpt``), so a spare
flop farther than 15 um from every scan flop of its clock is now left out.

3 Routing with held wires
=========================

The router lays again the neighbours of any net it routes, and neither
FIXED wires nor dont_touch stop it (``runs/top_eco.rst``, 1,577 nets). The
held routing therefore runs in a session of its own on the edit stage's
DEF: every routed net that the insertion did not change becomes a special
net whose shapes are special wires, so the router routes the changed nets
alone. Where a held line end still shuts in a new wire after the first
pass, that net is let go and laid again, and the stage lists it in
``released.txt``. The routed nets are spliced back into the edit DEF by
``scripts/splice_routes.py``, which checks that every other net kept its
wiring. It was seen to fail on a list that named a net the DEF lacks. The counts against the released DEFs, from
``scripts/eco_figures.py`` with fill left out, are listed below beside the
goals.

==============  ===========  ===========  ===========  ===========
Figure          bseq_part    Goal         bseq_top     Goal
==============  ===========  ===========  ===========  ===========
cells_added     897          900          7,478        7,500
cells_removed   0            0            0            0
cells_resized   0            0            0            0
cells_moved     0            0            0            0
nets_rerouted   284          330          1,458        1,900
of them new     157                       1,142
held nets let   2                         4
go
==============  ===========  ===========  ===========  ===========

Sign-off's frozen check counts cells_added without the ties that drive no
net and without the TIEHI cells, 830 in the partition (run 42). Its
placement item passed with the release's fill taken out under the spares
and laid again beside them, so it does not count fill.

4 Spare report
==============

``make spare-report-part spare-report-top`` checks every spare's ties,
outputs, clock, scan enable and chain, the reach after placement and the
fetch budget, and writes the spare list of the hand-off. Its headline
figures are listed below.

================================  ===========  ===========
Figure                            bseq_part    bseq_top
================================  ===========  ===========
Logic cells                       48,938       53,787
Standard-cell area, um2           8,409.1      9,138.9
Spare cells                       897          7,478
Spare area, um2                   91.8         702.8
Spare share                       1.09%        7.69%
Of it in general clusters         1.09%        1.26%
Spare flops, all on a chain       44           166
Reach, um                         20           30
Reach after placement, um         17.7         29.6
Tie nets, most loads              113, 16      976, 16
================================  ===========  ===========

Every ``u_fetch`` instance holds at least its budget of each type within
30 um of its channel-state registers (``build/spare/bseq_top/final/spares.rpt``).
The spare flops of the partition are 42 on core_clk and 2 on lane_clk,
which took the two clusters nearest the lane clock's leaves. The pictures
``runs/bseq_part_spare.png`` and ``runs/bseq_top_spare.png`` show the
spares filled in white and the rehearsal's taken spares in red. In the
partition the 45 clusters lie in three rows along the core. At the top the
fetch clusters fill the upper half of the band between the gate-table
pairs, where the fetch logic lies, and the general clusters sit in the
channels and the side strips.

5 Not run, and weaknesses
=========================

At the top, 81 spares lie more than 30 um from their cluster's centre,
pushed out by the moves of section 2, and the reach to the general
clusters alone is 35.9 um, since the fetch clusters hold no buffers. The
reach is met to the nearest cluster of either kind.
