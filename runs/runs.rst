..
   ==========================================================================
   runs.rst -- implementation runs of bseq_part and bseq_top
   ==========================================================================

======================
Implementation runs
======================

Both levels are built by ``make ci-flow`` from synthesis through placement.
Every run below used the slow corner (SS) with LVT and SLVT cells, 5% OCV,
the SDC's setup uncertainty and ideal clocks, on 8 threads. Slacks are the
worst of each clock's path group, in ps.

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
===  =========  ==========  =============================================  ===================================  ==========================

2 Pictures
==========

``bseq_part.png`` and ``bseq_top.png`` show the placed levels of run 9,
with the supply straps hidden.
