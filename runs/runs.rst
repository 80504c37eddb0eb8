..
   ==========================================================================
   runs.rst -- implementation runs of bseq_part and bseq_top
   ==========================================================================

======================
Implementation runs
======================

Both levels are built by ``make ci-flow`` from synthesis to GDS and their
hand-off views. Up to placement every run below used the slow corner (SS)
with LVT and SLVT cells, 5% OCV, the SDC's setup uncertainty and ideal
clocks, on 8 threads up to run 24 and on 4 from run 25, which gives the
same layouts. From the clock tree on, the flow repairs at SS and FF in one
session on propagated clocks. Slacks are the worst of each clock's
path group, in ps, and from run 11 on sign-off's worst over all modes and
corners where sign-off ran.

1 Run table
===========

The runs that decided something are listed below, oldest first.

===  =========  ==========  =============================================  ===================================  ==========================
Run  Level      Stage       Change                                         Result                               Record
===  =========  ==========  =============================================  ===================================  ==========================
1    part       synthesis   First synthesis, CPP 6, and a sweep of CPP     33,541 cells, 5,331 a channel        synthesis_first.rst
2    both       synthesis   CPP 7 in the package                           part 39,092, top 38,631 cells        synthesis_first.rst
3    both       floorplan   Die derived from run 2                         297.54 um square                     die_plan.rst
4    part       place       First placement (CPP 6 die)                    core_clk -272.0                      part_place.rst
5    part       place       Setup repair after legalization                core_clk -267.6                      part_place.rst
6    part       place       Constraints read after the scan swap           core_clk +25.4                       part_place.rst
7    top        place       First placement (CPP 6 die)                    core_clk -52.5, 15,715 buffers       top_place.rst
8    top        place       Crosstalk cures off                            core_clk -42.3, 3,009 buffers        top_place.rst
9    both       place       Die of run 3, RTL of the day                   part +30.8, top +23.1                placed_results.rst
10   both       check       Floorplan check on good and broken DEFs        passes, and fails on each fault      placed_results.rst
11   part       route       First back end, die of run 3                   hold -44.7, 792 V1.S.2 markers       part_route.rst
12   part       route       Scan_in buffers kept, shift hold, no FAx1      +16.2 / +4.1, drc clean              part_route.rst
13   both       floorplan   Die derived from the synthesis without FAx1    303.48 um square                     part_route.rst
14   top        cts         Trunk, then gated nets listed as tree roots    skew 362.5, core_clk -73.1           top_route.rst
15   top        route       Partitions by place_macro, banks a row apart   no router violation                  top_route.rst
16   top        route       Setup repair after hold, repair after routing  -25.5 before, +11.1 after            top_route.rst
17   both       cts         Chains ordered by clock leaf                   hold buffers -36% and -46%           part_route.rst, top_route.rst
18   both       sign-off    Whole sign-off of run 17                       top drc fails 3 rules of the grid    part_route.rst, top_route.rst
19   both       sign-off    Top via stacks two columns, SRAM cells empty   layout checks pass, bench open       part_route.rst, top_route.rst
20   both       sign-off    Same layouts, first run with a working bench   top IR drop 12.6%                    top_route.rst
21   top        floorplan   M8 straps at the M6 pitch, RTL of the day      no stack blocked, reply port -11.1   top_route.rst
22   both       sign-off    Bench and RTL of the day                       part PASS, top IR 7.25%              part_route.rst, top_route.rst
23   top        floorplan   M8 straps over the partitions, reply RTL       top IR 4.49%, all else passes        top_route.rst
24   top        sign-off    Bumps every 25 um a rail (power, ir only)      top IR 3.32%                         top_route.rst
25   top        cts         SRAM clocks four levels up, chains by tree     hold buffers 7,394 to 2,825          top_hold.rst
===  =========  ==========  =============================================  ===================================  ==========================

2 Pictures
==========

``bseq_part.png`` and ``bseq_top.png`` show the routed levels of runs 17
and 23, before fill, with the supply straps hidden.
