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
clocks, on 8 threads. From the clock tree on, the flow repairs at SS and FF
in one session on propagated clocks.

1 Run table
===========

The runs that decided something are listed below, oldest first, in two
tables keyed by the run number. A run that built or judged both levels has
a row for each level where their figures differ, and a run that made two
attempts has a row for each.

1.1 Figures
-----------

The figures of each run are listed below. Slacks are in ps and are the
worst over all clocks, followed by the corner where the record names it.
Wherever the record names the worst clock, it is core_clk. Setup and hold
are sign-off's worst over both modes and all corners for the partition in
runs 11 to 17 and for the top in run 23. At synthesis and placement they
are the stage's own timing at SS, and in every other row they are the
flow's own after the last stage that ran. TNS is that of the worst clock,
and 0 wherever setup is met. Overflow is that of global routing. Router is
the count of violations left by detailed routing, and DRC the count of
sign-off's drc markers outside the rules that the kit's own cells break
too, or pass where the record gives the verdict alone. Area is the cell
area in um2 at the stage reached, macros and partitions not counted, or
the utilization of the core where a percentage is given. A dash marks a
figure that the run did not measure or that its record does not give.

===  =====  =============  =========  =========  =========  ========  ======  =====  =======
Run  Level  Stage reached  Setup WNS  TNS        Hold WNS   Overflow  Router  DRC    Area
===  =====  =============  =========  =========  =========  ========  ======  =====  =======
1    part   synthesis      --         --         --         --        --      --     5,572.1
2    part   synthesis      +2 SS      --         --         --        --      --     6,455.9
2    top    synthesis      -6 SS      --         --         --        --      --     6,709.9
3    both   floorplan      --         --         --         --        --      --     --
4    part   place          -272.0 SS  -33,523.4  --         --        --      --     --
5    part   place          -267.6 SS  -28,899.1  --         --        --      --     --
6    part   place          +25.4 SS   0          --         --        --      --     --
7    top    place          -52.5 SS   -1,597.7   --         --        --      --     --
8    top    place          -42.3 SS   -1,137.1   --         --        --      --     --
9    part   place          +30.8 SS   0          --         0         --      --     7,554.6
9    top    place          +23.1 SS   0          --         0         --      --     8,460.8
10   both   check          --         --         --         --        --      --     --
11   part   sign-off       +33.8      0          -44.7 SS   --        0       792    74.5%
12   part   sign-off       +16.2      0          +4.1       --        --      pass   78.5%
13   part   sign-off       +21.7      0          +4.1       --        --      pass   74.0%
13   top    floorplan      --         --         --         --        --      --     --
14   top    cts            -73.1      --         -332.6     --        --      --     --
14   top    cts            +4.0       0          +5.4       --        --      --     --
15   top    route          +16.9      0          +5.4       --        0       --     --
16   top    route          -25.5      -137.5     +7.7       --        0       --     --
16   top    global route   +14.5      0          +2.5       --        --      --     --
17   part   sign-off       +24.7 SS   0          +7.4 FF    --        0       0      8,406
17   top    route          +11.1      0          +8.3       --        0       --     --
18   part   sign-off       --         --         --         --        --      pass   --
18   top    sign-off       --         --         --         --        --      4,023  --
19   part   sign-off       --         --         --         --        --      pass   --
19   top    sign-off       +2.0       0          +7.9       --        0       pass   --
20   part   sign-off       --         --         --         --        --      pass   --
20   top    sign-off       --         --         --         --        --      --     --
21   part   sign-off       --         --         --         --        --      --     --
21   top    route          -11.1      -160.7     --         --        --      --     --
22   part   sign-off       --         --         --         --        --      pass   --
22   top    cts            -23.4      --         --         --        --      --     --
22   top    sign-off       --         --         --         --        --      --     --
23   top    sign-off       +11.2 SS   0          +8.0 FF    --        0       pass   9,369
24   top    sign-off       --         --         --         --        --      --     --
25   part   synthesis      --         --         --         --        --      --     7,837.5
25   top    bench          --         --         --         --        --      --     --
26   part   synthesis      --         --         --         --        --      --     7,863.5
26   top    bench          --         --         --         --        --      --     --
27   top    sign-off       --         --         --         --        --      --     --
28   top    sign-off       --         --         --         --        --      --     --
29   part   sign-off       +18.5 SS   0          +6.5       --        0       pass   8,409.1
29   top    route          +23.2      0          +8.2       --        0       --     --
30   top    sign-off       +7.8 SS    0          +7.6 FF    --        --      --     8,980.5
31   part   sign-off       +18.5 SS   0          +6.5 FF    --        0       pass   8,409.1
31   top    sign-off       +28.9 SS   0          +7.2 FF    --        0       pass   9,067.0
32   part   sign-off       +18.5 SS   0          +6.5 FF    --        0       pass   8,409.1
32   top    sign-off       +10.6 SS   0          +8.5 FF    --        0       pass   9,000.0
33   both   release        --         --         --         --        --      --     --
36   top    ECO route      +6.3       0          +8.8       0         0       --     9,138.9
37   top    sign-off ECO   +12.0 SS   0          +8.4 FF    --        0       pass   9,138.9
41   part   spare route    +14.8      0          +6.7       --        0       --     8,409.1
41   top    spare route    +7.3       0          +7.4       --        0       --     9,138.9
42   part   sign-off       +18.5 SS   0          +6.6 FF    --        0       pass   8,409.1
43   top    sign-off       +13.1 SS   0          +6.9 FF    --        0       pass   9,138.9
44   top    sign-off       +13.1 SS   0          +6.9 FF    --        0       pass   9,138.9
46   part   metal route    +203.2     --         +19.2      --        0       --     --
46   top    metal route    +194.0     --         +17.1      --        0       --     --
47   part   sign-off       +18.5 SS   0          +6.6 FF    --        0       pass   8,409.1
47   top    sign-off       +13.1 SS   0          +6.9 FF    --        0       pass   9,138.9
===  =====  =============  =========  =========  =========  ========  ======  =====  =======

The areas from run 41 on leave the spare cells out, whose area stands in
``spares.rst``. The area of run 1 is that of the sweep at CPP 6. Runs 25 and 26 give the
scan area of synthesis, which counts every flop at the size of its scan
twin. The partition rows of runs 18 to 20 are sign-off runs on the layout
of run 17, so its timing and area are those of row 17. The top's DRC of
run 18 adds 384 markers of M4.S.2, 336 of M7.W.2 and 3,303 of V6.S.1-2-3.
Runs 24, 27 and 28 ran sign-off's power and IR checks alone. The top row
of run 29 gives the flow's own slack after routing, judged by sign-off on
power and IR alone, and its partition row the whole sign-off of the
partition, which failed only its record of the exception count. Run 30
ran sign-off's slack, electrical and clock checks alone. Run 36 gives
the flow's figures of the ECO layout, and its overflow is that of the
incremental global routes; run 37 signed that layout off whole.

1.2 Changes and records
-----------------------

The change of each run, its other results and its record are listed below.
IR is the worst static drop at sign-off, against 2.4% for the top and 0.6%
for the partition.

===  =====  ==================================================  ====================================  =======================
Run  Level  Change                                              Result                                Record
===  =====  ==================================================  ====================================  =======================
1    part   First synthesis at CPP 6, sweep of CPP 3, 6 and 7   5,331 cells a channel                 synthesis_first.rst
2    part   CPP 7 in the package                                39,092 cells                          synthesis_first.rst
2    top    CPP 7 in the package                                38,631 cells                          synthesis_first.rst
3    both   Die derived from run 2                              297.54 um square                      die_plan.rst
4    part   First placement, outline of the CPP 6 die           531 ends fail                         part_place.rst
5    part   Setup repair after legalization                     439 ends fail                         part_place.rst
6    part   Constraints read after the scan swap                every end met                         part_place.rst
7    top    First placement, CPP 6 die                          15,715 buffers                        top_place.rst
8    top    Crosstalk cures off                                 3,009 buffers                         top_place.rst
9    part   Die of run 3, RTL of the day                        70.3% of the core                     placed_results.rst
9    top    Die of run 3, RTL of the day                        band 62.5%                            placed_results.rst
10   both   Floorplan check on good and broken DEFs             passes, and fails on each fault       placed_results.rst
11   part   First back end, die of run 3                        3 sign-off checks fail                part_route.rst
12   part   Scan_in buffers kept, shift hold repair, FAx1       sign-off passes                       part_route.rst
            barred
13   part   Back end on the new die                             sign-off passes                       part_route.rst
13   top    Die derived again, synthesis without FAx1           303.48 um square                      part_route.rst
14   top    Gated nets listed as tree roots                     skew 362.5 ps                         top_route.rst
14   top    Tree from the port, trunk kept                      skew 89 ps                            top_route.rst
15   top    Partitions by place_macro, banks a row apart        no router violation                   top_route.rst
16   top    Die of run 13, hold margin 5 ps                     reply port misses after routing       top_route.rst
16   top    Setup repair after hold, hold margin 2 ps           13,497 hold buffers                   top_route.rst
17   part   Chains ordered by clock leaf                        1,368 hold buffers, sign-off passes   part_route.rst
17   top    Chains ordered by clock leaf, repair after          7,330 hold buffers                    top_route.rst
            routing
18   part   Whole sign-off of run 17                            19 pass, 7 bench checks in error      part_route.rst
18   top    Whole sign-off of run 17                            drc fails 3 rules of the grid         top_route.rst
19   part   Same layout, GDS merged anew                        19 checks pass, 7 bench checks open   part_route.rst
19   top    Via stacks two columns wide, SRAM cells empty       20 checks pass, drc included          top_route.rst
20   part   Same layout, rebuilt from the same scripts          20 checks pass, 6 bench checks open   part_route.rst
20   top    Same layout, first run with a working bench         IR 12.57%, 165 mW                     top_route.rst
21   part   Bench of the day                                    test=skew fails                       part_route.rst
21   top    M8 straps at 10.8 um, lane reset synchronizers      no stack blocked, reply port misses   top_route.rst
22   part   Bench and RTL of the day                            SIGNOFF PASS, IR 0.37%                part_route.rst,
                                                                                                      mutants.rst
22   top    One more clock buffer before reply_data             miss grows, buffer taken out          top_route.rst
22   top    Bench and RTL of the day                            IR 7.25%                              top_route.rst,
                                                                                                      mutants.rst
23   top    M8 straps over the partitions, reply RTL            IR 4.49%, all else passes             top_route.rst,
                                                                                                      checks.rst,
                                                                                                      handoff.rst,
                                                                                                      mutants.rst
24   top    Bumps every 25 um a rail                            IR 3.32%                              top_route.rst,
                                                                                                      top_ir.rst
25   part   Synthesis of the previous buffer RTL                43,751 cells                          buffer_overflow.rst
25   top    Overflow cases on the previous buffer RTL           9 new cases fail, held writes lost    buffer_overflow.rst
26   part   Read pointer into lane_clk, refused words           44,112 cells (+361), bench passes     buffer_overflow.rst
26   top    Read pointer into lane_clk, refused words           11 of 11 bench runs pass              buffer_overflow.rst
27   top    M7 straps over the partitions                       IR 3.32%, partitions 11.7 mV          top_ir.rst
28   top    Own grid over the preset SRAMs                      IR 2.05%                              top_ir.rst
29   part   Sign-off of the read pointer RTL                    IR 0.36%                              top_ir.rst
29   top    3 um M9 straps, layout with the read pointer RTL    IR 1.70%                              top_ir.rst
30   top    SRAM clocks four levels up, scan chains by tree     hold buffers 7,394 to 2,825           top_hold.rst
31   part   Whole sign-off, read pointer RTL                    PASS                                  closure.rst
31   top    SRAM clocks three levels up, whole sign-off         levels fails, skew 95.7 ps            closure.rst, top_hold.rst
32   both   Clean make signoff of release 1.0, grid without M7  PASS at both levels, checks pass      release.rst, top_ir.rst
33   both   make handoff, handoff-check, --release              see release.rst                       release.rst, handoff.rst
34   top    ECO bench cases on 1.0 and on the patched RTL        1.0 fails 10 of 42, patched passes    bursts.rst
35   part   Partition mutants with the patched bench            28 of 30, 20 of 20                    mutants.rst
36   top    Envelope prefetch ECO on the release layout         4,160 cells added, 0 router markers   top_eco.rst
37   both   Clean make signoff of release 1.1, ECO included     PASS at three configurations          release_1_1.rst,
                                                                                                      top_eco.rst
38   top    ECO --release, make handoff, handoff-check          PASS                                  release_1_1.rst
39   part   Partition mutants with the patched bench, clean     28 of 30, 20 of 20                    release_1_1.rst,
                                                                                                      mutants.rst
40   top    Repair buffers of run 36 by the paths they serve    389 of 684 on paths of the patch      top_eco.rst
41   both   Spare insertion with held routing                   897 and 7,478 spares, none moved      spares.rst
42   part   Sign-off with spares                                PASS                                  spares.rst
43   top    Sign-off with spares, flops in every cluster        PASS, clock slew 57.2 ps              spares.rst
44   top    Sign-off with spares, far flops left out            levels fails on a re-merged GDS       spares.rst
45   top    Step-0 cut candidate mapped onto the spares         6 of 2,181 cells short at 30 um       metal_eco.rst
46   both   Metal-only rehearsals on the spares                 0 cells changed, 36 and 12 nets       metal_eco.rst
47   both   Clean make signoff of releases 1.0, 1.1 and 1.2     PASS at five configurations, flat     release_1_2.rst
                                                                timing check of 1.2 fails
48   both   Clean sign-off of the metal-only rehearsals         PASS at both, base layers frozen      release_1_2.rst,
                                                                                                      metal_eco.rst
49   both   make checks-spare, unloaded drivers counted apart   PASS                                  release_1_2.rst
50   both   make checks-spare in the clean clone of run 47      PASS                                  release_1_2.rst
51   both   make handoff, handoff-check with release 1.2        PASS                                  release_1_2.rst
52   both   --release on bseq_part-spare and bseq_top-spare     PASS at both                          release_1_2.rst
53   top    Step-0 candidate, mapping by augmenting paths       1 of 2,181 short at 30 um, all at 31  metal_eco.rst
54   both   Clean make signoff of 1.0, 1.1 and 1.2 at f5fbed4   PASS at five configurations, checks   release_1_2.rst
                                                                pass
55   both   --release on bseq_part-spare and bseq_top-spare     PASS at both                          release_1_2.rst
56   both   make handoff, handoff-check in the clean clone      PASS                                  release_1_2.rst
57   both   drc on three more window draws of each 1.2 level    PASS, no marker judged                release_1_2.rst
58   top    Step-0 cuts on spares, reviewed form                -560.9 ps setup on estimates          cut_metal.rst
59   top    Step-0 cuts on spares, send selects, stand-ins      -697.1 ps setup on estimates          cut_metal.rst
60   top    Step-0 cuts on spares, fewer gates, one place       -836.9 ps setup on estimates          cut_metal.rst
61   both   GDS merged twice, top's levels check on a re-merge  Same bytes, levels PASS               gds_repeat.rst
62   top    make cut-bench, cut-bench-checks on the 1.3 patch   PASS, one open case, stale at most 5  cut_bench.rst
63   top    Sign-off bench, coverage, mutants of 1.3            PASS, survivors 0, 91, 98             cut_bench.rst
64   top    Hand mutants of the 1.3 credit and age logic        14 of 15 caught                       cut_bench.rst
65   top    1.3 as an ECO of the 1.2 top, slack and electrical  FAIL, setup SS -98.7 ps               cut_eco.rst
66   top    1.3 ECO, age order selected last                    -459.2 ps setup at the final stage    cut_eco.rst
67   top    checks-cut and equiv-top-cut on the 1.3 ECO         Flat setup -108.8 ps, rest PASS       cut_eco.rst
68   top    1.3 ECO with a held credit (cut_eco_held.patch)     -61.1 ps setup at the final stage     cut_eco.rst
69   top    make cut-bench, cut-bench-checks, held credit       PASS, one open case, stale at most 4  cut_bench.rst
70   top    Sign-off bench, coverage, mutants, held credit      PASS, survivors 0, 91, 98             cut_bench.rst
71   top    Hand mutants of the held credit and its urgency     15 of 16 caught, 1 equivalent         cut_bench.rst
72   top    Open cases of review findings H1 to H4              UNDERRUN on both RTLs, checks PASS    cut_bench.rst
73   top    Fetch cycle model of both 1.3 forms and its cases   209 of 800 runs underrun at 6.0 on    fetch_cycle.rst
            (make fetch-cycle, fetch-cycle-cases)               release, 0 on need, 5 of 5 mutants
                                                                caught
74   top    1.3 ECO, held credit, cones rebuilt, fetch spares   +5.6 ps setup at the final stage      cut_eco.rst
            given up
75   top    Sign-off slack and electrical on run 74             PASS, setup SS +15.6 ps, hold +7.0    cut_eco.rst
76   top    checks-cut on run 74                                PASS, flat setup +5.6 ps              cut_eco.rst
77   top    equiv-top-cut on run 74                             EQUIVALENT                            cut_eco.rst
78   top    make cut-bench, cut-bench-checks, need order        PASS with limits_over_rule and        cut_bench.rst
                                                                limits_youngest_lost as misses,
                                                                review cases pass, stale at most 5
79   top    Sign-off bench, coverage, mutants, need order       FAIL, bench 18 of 19 (the two         cut_bench.rst
                                                                misses), no coverage or mutants
80   top    Hand mutants of slack, need order and pressed       21 of 21 caught                       cut_bench.rst
81   top    Fetch cycle model of the need-order release, with   0 of 1,600 runs underrun on release,  fetch_cycle.rst
            the channel's need timing, three forms              459 underruns on held, 15 of 15
                                                                mutants caught
82   top    1.3 ECO of the need order, fetch logic placed with  -96.5 ps setup at the final stage;    cut_eco.rst
            the change, nine forms                              +13.3 for the first form
83   top    equiv-top-cut on run 82                             RTL EQUIVALENT, layout INCONCLUSIVE   cut_eco.rst
84   top    Sign-off gatesim on run 82                          PASS, 24 of 24                        cut_eco.rst
85   top    make cut-bench, cut-bench-checks, late gates and    PASS, limits_over_rule and            cut_bench.rst
            overload switch                                     limits_youngest_lost off the misses,
                                                                stale at most 5
86   top    Sign-off bench, coverage, mutants, overload switch  PASS, lines 100%, branches 99.75%,    cut_bench.rst
                                                                survivors 0, 22, 91, 98, 104
87   top    Hand mutants of the late mark and overload switch   13 of 13 caught, 3 only after the     cut_bench.rst
                                                                switch cases were added
88   top    Fetch cycle model with the late marks and the       Over the rule only the youngest gate  fetch_cycle.rst
            overload of the release, runs over the rule         ends early in 200 of 200 runs on
                                                                release and held, in 0 on need, 24
                                                                of 24 release mutants caught, one
                                                                underrun with step-3 gates
89   top    Fetch cycle model of the release after the review   0 of 2,800 runs underrun on release   fetch_cycle.rst
            of the need order, short-lead, burst and step-7     with the three new kinds, 28 of 29
            kinds                                               mutants caught, 1 listed miss
90   top    make cut-bench, cut-bench-checks, need order after  PASS, four new cases, stale at most   cut_bench.rst
            its review (12-bit slack, wait, urgent first        4, smallest first-word lead 11
            words, registered weights)
91   top    Sign-off bench, coverage, mutants, need order       PASS, lines 100%, branches 99.51%,    cut_bench.rst
            after its review, again with limits_first_words     mutants 29 of 30, control 18 of 20,
                                                                survivors 0, 91, 99
92   top    Hand mutants of the slack, view, wait, urgent mark  17 of 18 caught, urgent window of 3   cut_bench.rst
            and weights, survivors 22, 104, 106 by hand         cycles survives
93   top    Sign-off equiv and rtl on run 82                    FAIL, 19 of 16,046 registers differ   cut_eco.rst
94   top    1.3 ECO with layout settings: area priced at 20 %,  -131.3 ps setup at route, against     cut_eco.rst
            reachable ends closed, high effort (trial)          -96.5 without; not kept
95   top    1.3 ECO of the need order, every unchanged end      19 ends refuted and copied;           cut_eco.rst
            proved (--prove-ends)                               -166.0 ps setup at the final stage,
                                                                783 ends
96   top    Routed repair of run 95 with late nets laid again   -166.0 ps, unchanged; not kept        cut_eco.rst
            on faster layers (trial)
97   top    equiv-top-cut on run 95                             RTL and layout EQUIVALENT             cut_eco.rst
98   top    Sign-off equiv and rtl on run 95                    PASS, 6 of 6 items each               cut_eco.rst
99   top    1.3 ECO of three forms with registered terms,       -148.4 to -171.2 ps at the final      cut_eco.rst
            each proved equal to the release form (trials)      stage; not kept
100  top    1.3 ECO with all logic placed with the change,      -98.8 to -236.4 ps at route; not      cut_eco.rst
            four forms (trials)                                 kept
101  top    1.3 ECO with the fetch's flops placed with the      +9.0 ps setup at route, 0 ends; skew  cut_eco.rst
            change on their nearest stayed flop's leaf          and chain slews broken
102  top    Same, leaves within reach or with room, chains      +17.3 ps setup at the final stage,    cut_eco.rst
            rejoined, loaded leaves split                       no slew or load violation
103  top    Sign-off slack and electrical on run 102            FAIL, hold -17.8 ps at FF on 3 scan   cut_eco.rst
                                                                inputs behind spare flops
104  top    Run 102 with those flops in place, sign-off slack   PASS, setup SS +14.7 ps, hold +2.8    cut_eco.rst
            and electrical                                      ps
105  top    Sign-off frozen, goals, equiv, rtl on run 104       equiv, rtl PASS; frozen FAIL, 106     cut_eco.rst
                                                                release registers on split leaves
106  top    equiv-top-cut on run 104                            RTL and layout EQUIVALENT             cut_eco.rst
107  top    1.3 ECO with splits of new and moved flops alone,   PASS, setup SS +20.6 ps, hold +2.0    cut_eco.rst
            sign-off slack, electrical, frozen                  ps
108  top    make signoff-cut on run 107                         29 checks PASS, levels and record     cut_eco.rst
                                                                FAIL; checks-cut: band utilization
                                                                68.1% FAIL, all others PASS
109  both   Sign-off of bseq_part-spare, then of bseq_top-cut   SIGNOFF PASS on both                  cut_eco.rst
            with --record, on run 107
110  top    1.1 ECO rebuilt with the scripts of 7a01852         Final DEF and netlist byte for byte   cut_eco.rst
111  both   make signoff-rehearsal at 9a542dd                   SIGNOFF PASS on both rehearsals       release_1_2.rst
112  top    make fetch-area: the fetch alone, 1.1 and each      Release form +235.0 um2, 12-bit form  cut_eco.rst
            1.3 form, scan flops counted                        +439.3 um2, held form +63.0 um2
113  top    Fetch cycle model of the 1.3 release counted in     No release underrun in 35,200 runs,   fetch_cycle.rst
            ticks, the 12-bit form as FORM=slack, kind full     36 of 37 mutants caught, 1 listed
                                                                miss, count one cycle above the
                                                                cycles left above step 0
114  top    make cut-bench, cut-bench-checks, need order        PASS, two new cases, four listed      cut_bench.rst
            counted in ticks (5-bit slack, order in 2-cycle     misses of the unreset word_step in
            steps, need bits)                                   four-state runs, count one cycle
                                                                over the need at steps 1 and 2
115  top    Sign-off bench, coverage, mutants, need order       PASS, lines 100%, branches 99.76%,    cut_bench.rst
            counted in ticks                                    mutants 29 of 30, control 18 of 20,
                                                                survivors 1, 91, 100
116  top    Hand mutants of the tick count, views, order        12 of 12 caught, 2 only after the     cut_bench.rst
            register, late mark and need bits                   cases of steps.txt were added
117  top    ECO trials of smaller need orders, with and         Band 65.4% with tap buffers, 65.0%    cut_eco.rst
            without tap buffers                                 and 64.8% without
118  top    Release build of db734de, sign-off slack,           Slack and frozen PASS, electrical     cut_eco.rst
            electrical, frozen                                  FAIL: 98 pins over the slew limit
                                                                on a release net with 89 new loads
119  top    Trials: design repair again, then release nets      99 pins over, then none; band 64.8%;  cut_eco.rst
            loaded by the copies left to the repairs            1.1 ECO rebuilt byte for byte
120  top    Release build of d2aa6ce, sign-off slack,           PASS; setup SS +5.8 ps, hold FF +2.5  cut_eco.rst
            electrical, frozen; both proofs                     ps; both EQUIVALENT; band 64.8%
121  top    Release build of 3e299bf (word_step reset), the     PASS; setup SS +23.1 ps, hold FF      cut_eco.rst
            same checks and proofs                              +4.6 ps; both EQUIVALENT; band 65.0%
122  top    make checks-cut on run 121                          PASS, every check; flat setup +14.5   cut_eco.rst
                                                                ps, hold +6.4 ps FF
123  top    make cut-bench, cut-bench-checks, credit checks on  PASS, no listed misses; L3 case       cut_bench.rst
            the start counts, need and urgency of 3e299bf       fails on the reviewed form and 1.2,
                                                                L1 case on 1.2 only
124  top    Sign-off bench, coverage, mutants, need order       PASS, lines 100%, branches 99.76%,    cut_bench.rst
            with the fixes of 3e299bf                           mutants 29 of 30, control 18 of 20,
                                                                survivors 1, 91, 100
125  top    Hand mutants of the start count and the start-now   2 of 2 caught                         cut_bench.rst
            urgent mark
126  top    Fetch cycle model with the channel's FIFO timing    No release underrun or bound fault    fetch_cycle.rst
            of channel.sv, release 1.3 at 3e299bf, bound to     in 35,200 runs, 37 of 38 mutants
            the last read at N - 6, reviewed form as            caught, 1 listed miss; reviewed form
            FORM=tick                                           1 underrun in 3,200 runs
127  both   make handoff, handoff-check with release 1.3        FAIL on the 1.2 top alone, its GDS    handoff.rst
            (bseq_top-cut, marked spare list) beside 1.0 to     without a key; 1.3 top delivered,
            1.2                                                 12 of 12 sessions pass
128  top    make signoff-cut SIGNOFF_FLAGS=--record at          SIGNOFF PASS, 30 checks; every check  cut_eco.rst
            6ec60b7, on the build of run 121                    of make checks-cut passes
129  both   Clean make signoff SIGNOFF_FLAGS=--record of        SIGNOFF PASS on all six               cut_eco.rst
            releases 1.0 to 1.3 at 892cfe8                      configurations, every check passes,
                                                                runs/signoff.csv repeated
130  top    signoff run --release on bseq_top-cut in the        SIGNOFF PASS, 31 checks, record 19    cut_eco.rst
            clone of run 129                                    of 19
131  both   make handoff, handoff-check in the clone of run     PASS, four releases delivered and     cut_eco.rst
            129                                                 read back, 5,199 spares marked taken
132  both   make signoff-rehearsal in the clone of run 129      SIGNOFF PASS on both rehearsals       cut_eco.rst
133  top    ECO of the 1.3 top for the host queue of 1.4,       band +72 to +97 um2 against 15 left,  release_1_4.rst
            three settings of the cells placed anew             setup -365 to +9.4
134  top    Placement of the RTL of 1.4, new run                band 64.4%                            release_1_4.rst
135  both   New run of 1.4 with spares, the checks of both      setup +10.2, hold +8.0, 7,549 top     release_1_4.rst
            trees and the proofs                                spares, every check passes
136  top    Lane resets checked as synchronisers into core_clk  crossings PASS on five                release_1_4.rst
                                                                configurations
137  both   make signoff SIGNOFF_FLAGS=--record on the build    SIGNOFF PASS on all four              release_1_4.rst
            of run 135                                          configurations, every check passes
138  both   Clean make signoff SIGNOFF_FLAGS=--record of        SIGNOFF PASS on all four, every       release_1_4.rst
            release 1.4 at fb1349f                              check passes, runs/signoff.csv
                                                                repeated
139  both   make handoff, handoff-check in the clone of run     PASS, release 1.4 delivered and read  release_1_4.rst
            138                                                 back
140  both   .ci/run in a clean clone of fb1349f                 PASS in 1,690 s                       release_1_4.rst
141  both   make signoff-rehearsal on the build of run 135      SIGNOFF PASS on both rehearsals       release_1_4.rst
                                                                after one exclusion went
142  top    signoff run --release on bseq_top-spare in the      SIGNOFF PASS, 31 checks, record 19    release_1_4.rst
            clone of run 138                                    of 19
143  top    New run of the RTL of 1.5 in the floorplan of 1.0   band 64.4%, setup +0.4 at final;      release_1_5.rst
                                                                reply logic placed 100 um east
144  top    Reply pause registered at the reply port            setup -29.5 on reply_ready            release_1_5.rst
145  top    reply_ready picks between register-made values      final -2.7; sign-off -3.1 (beat       release_1_5.rst
                                                                gate), shift hold -5.6
146  top    Placement density 0.68; a region for the reply      reply not held west, groute -89.8;    release_1_5.rst
            logic, both judged at global route                  band 61.3%, both left
147  both   Routed close of the top: setup to 3 ps, shift       final +0.1; sign-off -1.05, shift     release_1_5.rst
            hold; the partition routes byte for byte as 1.4     hold passes
148  top    Clock gates that miss the margin take SLVT          final +3.5 setup, +8.7 hold           release_1_5.rst
149  top    Core reset mend of review finding H1, new run       final -43.4 on the deskew beat gate,  release_1_5.rst
                                                                whose clock sits near the root
150  top    Deskew beat register loads by enable, no clock      final +8.0 setup, +9.1 hold;          release_1_5.rst
            gate                                                sign-off timing PASS
151  both   make signoff SIGNOFF_FLAGS=--record on the build    SIGNOFF PASS on all four, checks and  release_1_5.rst
            of run 150, then make handoff, handoff-check        checks-spare pass, hand-off PASS
152  both   .ci/run in a clean clone of fc7161c                 PASS in 1,738 s                       release_1_5.rst
153  top    signoff run --release on bseq_top-spare in the      SIGNOFF PASS, 31 checks, record 19    release_1_5.rst
            build of run 151                                    of 19
154  both   Clean make signoff SIGNOFF_FLAGS=--record of        PASS on bseq_part, bseq_top and       release_1_5.rst
            67aa02b                                             bseq_part-spare, figures of run 151
                                                                but run times; not finished at the
                                                                end of the record
155  top    New run of the RTL of 1.6 (reply hold) in the       band 64.9%; groute +17.5, final       release_1_6.rst
            working build                                       +15.9 setup, +9.2 hold; sign-off
                                                                slack, clocks, electrical PASS
156  top    Sign-off's bench, coverage and mutants on the RTL   PASS; lines 99.87%, branches 99.55%,  release_1_6.rst
            of 4fbee21                                          mutants 29 of 30, 18 of 20
157  both   make queue-bench, queue-reset-bench, the model's    PASS; 1.3 to 1.5 lose writes, 1.5     release_1_6.rst
            searches and host-queue-reach at 4fbee21            misses the bound; no loss at the
                                                                fixed point, 1,081,363 states
158  both   Clean make signoff SIGNOFF_FLAGS=--record of        SIGNOFF PASS on all four, checks and  release_1_6.rst
            4fbee21                                             checks-spare pass, 129.5 minutes
159  both   make handoff, handoff-check and signoff run         PASS; SIGNOFF PASS, 31 checks         release_1_6.rst
            --release on bseq_top-spare, clone of run 158  
160  both   .ci/run in a clean clone of d55ad60, beside run     PASS in 3,519 s                       release_1_6.rst
            158
161  both   .ci/run in a clean clone of e68b0b5                 PASS in 2,610 s                       release_1_6.rst
===  =====  ==================================================  ====================================  =======================

2 Pictures
==========

The pictures in this folder are listed below. The layouts are drawn before
fill, with the supply straps hidden. The IR maps show the worst VDD drop in
each square micron on one colour scale, from 0 (blue) to 3.5% (red), and
are drawn by ``scripts/ir_map.py`` from sign-off's voltage file.

==========================  ===  ======================================
File                        Run  Content
==========================  ===  ======================================
``bseq_part.png``           31   Routed partition
``bseq_top.png``            158  Routed top of release 1.6
``bseq_top_small.png``      158  Routed top of release 1.6, small, for
                                 the README
``bseq_top_ir_before.png``  24   Top IR drop with the grid of run 23
``bseq_top_ir_after.png``   32   Top IR drop with the final grid
``bseq_top_eco.png``        36   Routed ECO top, added cells in white
``bseq_part_spare.png``     41   Partition with spares in white, the
                                 rehearsal's taken spares in red
``bseq_top_spare.png``      41   Top with spares in white, the
                                 rehearsal's taken spares in red
``bseq_top_cut.png``        107  Routed 1.3 ECO top, need order, added
                                 cells in white
==========================  ===  ======================================
