# Marquee-BSEQ

Marquee-BSEQ is the individual-addressing beam sequencer of a trapped-ion
controller, implemented in ASAP7. The host streams gate schedules and
configuration as packets over four bonded 20 Gb/s lanes, each on its own
recovered 625 MHz clock. The block decodes the packets, keeps the schedule in
a two-page gate table, plays up to one gate record per 1.475 GHz core cycle,
and sends one signed 16-bit sample per cycle to the DAC of each of its 28 ion
channels. It is built as two levels. The partition `bseq_part` (seven
channels, the lane deframer and the elastic buffer) is hardened once and
placed four times. The top `bseq_top` holds the deskew, packet decode,
registers, reply port, sequencer, dispatch, envelope fetch and all 14 SRAMs
in a band across the middle of the 303.48 um square die.

![Routed top level](runs/bseq_top_small.png)

## Status

Release 1.3, commit `892cfe8`, lets a start cut a playing gate at any step
within the bandwidth rule. It is an all-layer ECO of the 1.2 top on the 1.2
partition, signed off with every release before it from one clean `make
signoff` (section Release 1.3 below).

Release 1.2 hands both levels over with spare cells and a rehearsed
metal-only ECO flow. It adds 897 spares to the partition of release 1.0 and
7,478 to the top of release 1.1 in free sites, moving, resizing or removing
no released cell (`runs/spares.rst`). Release 1.2 is commit `f5fbed4`. One
`make signoff` from a clean clone of it, with an empty `build/`, rebuilt
releases 1.0, 1.1 and 1.2 and gave SIGNOFF PASS for `bseq_part`,
`bseq_top`, `bseq_top-eco`, `bseq_part-spare` and `bseq_top-spare`, and the
checks of all three releases passed (run 54). In that clone,
`signoff run --release` passed on both 1.2 configurations (run 55), and
`make handoff` and `make handoff-check` passed (run 56). The metal-only
rehearsals passed sign-off with their base layers frozen (run 48,
`runs/release_1_2.rst`), and again with the scripts of the work toward 1.3
(run 111). Release 1.0 is commit `e69bc35` and release 1.1
is commit `1d9d9ef`.
Nothing stands in `signoff/pending`.

### Release 1.3

Release 1.3 is to lift the rule that a gate cutting a playing gate uses
step 1 or more (Marquee-BSEQ Interface Specification, section 6.4). Its
change of the top's envelope fetch (`eco/step0_cut.patch`) takes back the
credits of a cut gate's words and serves the started gates in the order of
their need, with the age order kept over the bandwidth rule. The need is
counted in ticks of an eighth of each gate's word period and compared in
steps of two cycles (Marquee-BSEQ Design Specification, section 6), which
makes the fetch 235 um2 larger than in 1.1, where a count in cycles took
439 um2 (`make fetch-area`, run 112) and missed the band's utilization. The
specification, four reviews (Design Review, sections 6 to 6.3), the bench
(`runs/cut_bench.rst`) and a cycle model of the fetch (`model/fetch_cycle`,
`runs/fetch_cycle.rst`) are in. The last review ran the fetch against the
channel RTL and found that a word meets its need a cycle later than the
count assumed, and that start-now first words could starve a cut. Both are
fixed: with the channel's FIFO timing the model loses no word within the
rule in 35,200 schedules and never reads the count over the cycles left,
over the rule only the youngest gate loses words (run 126), and the bench
cases of both findings fail on 1.2 and pass (run 123). One review finding
stays open as a stated limit (tag repeats after 13 QUEUE_DROPs, Interface
Specification, section 8), and a burst of records that reach the dispatch
less than 40 cycles ahead of their start can cost a step-0 gate a word in
every release (Interface Specification, section 6.4).

The change did not fit the 1.2 spares (runs 58 to 60, `runs/cut_metal.rst`).
It is made as an all-layer ECO of the 1.2 top (`runs/cut_eco.rst`): the
changed cones (8,432 gates and 863 flops) are copied into the 1.2 top, and
the fetch's flops and all logic in the fan-in of the top's registers are
placed with them, while the clock tree, the other flops, the partition and
the SRAMs stay. Every end that the cone compare keeps as unchanged is
proved so. On the build of run 121, `make signoff-cut` gave SIGNOFF PASS
for `bseq_top-cut` after the partition's run of 1.2, with setup at SS
+23.1 ps, hold at FF +4.6 ps, 1.90% IR drop and 251.5 mW, and every project
check passed, with the band at 65.0% (run 128). `make handoff` delivers
the 1.3 top with the 1.2 partition and marks the 5,199 spares that 1.3 took
(run 127, Integration Notes, section 13). One `make signoff` from a clean
clone of commit `892cfe8` with an empty `build/` built releases 1.0 to 1.3
and gave SIGNOFF PASS for all six configurations, with every check of each
release passing and every recorded figure repeated (run 129). In that
clone `signoff run --release` passed on `bseq_top-cut` (run 130) and `make
handoff` and `make handoff-check` delivered and read back the four
releases (run 131). Release 1.3 is commit
`892cfe8`, and the metal-only rehearsals passed sign-off again there (run
132). GDS merges repeat
byte for byte and are keyed on content, for every release
(`runs/gds_repeat.rst`).

### Changes from 1.1

- Spare clusters of LVT cells (inverters and buffers in two strengths,
  NAND2, NOR2, AO21, OA21, AO22, OA22, XOR2, XNOR2 and scan flops, with
  tie cells) cover about 1% of each level's cell area, every logic cell
  within 20 um (partition) or 30 um (top) of one. Ten fetch clusters per
  `u_fetch` hold twice the cells of a candidate fix of the step-0 cut limit
  (Marquee-BSEQ Design Specification, section 11).
- Spare flops sit on the nearest ungated leaf of core_clk or lane_clk and
  in the chain of their nearest scan flop. The 36 chains stay, each a few
  flops longer (Integration Notes, section 12).
- The changed nets were routed with every other wire held, so 284 and
  1,458 nets were laid again, 6 of them released nets that the router let
  go.
- A metal-only flow (`mk/metal.mk`) maps an RTL patch onto the spares and
  rewires them without touching a base layer. It was rehearsed at both
  levels on a small change with a spare flop (`runs/metal_eco.rst`). The
  candidate fix of the step-0 cut limit maps onto the top's spares within
  31 um; within the top's reach of 30 um one NOR2 of its 2,181 cells is
  short (run 53).
- The spare-cell list and the metal-only procedure are in the hand-off and
  in the Integration Notes, section 12.
- Releases 1.0 and 1.1 are unchanged, and `make signoff` still builds and
  signs them off first.

The targets of the specification and the measured results are listed below.
Run numbers refer to `runs/runs.rst`. Runs 47 and 54 are clean
`make signoff` runs of all three releases, which repeated every figure of
releases 1.0 and 1.1, and run 54 every figure of run 47; runs 49, 50 and 54
give the checks of release 1.2 (`runs/release_1_2.rst`). The column of
release 1.3 comes from run 128 in the working build (`runs/cut_eco.rst`),
and run 129, the clean `make signoff` of the four releases, repeated it.
Cells and utilization leave the spares out, whose count and area stand in
their own row.

| Target                                 | Limit           | Release 1.0 (run 32)         | Release 1.1 (run 37)                | Release 1.2 (runs 47, 49, 54)    | Release 1.3 (runs 128, 129)      | Source of 1.2 and 1.3        |
|----------------------------------------|-----------------|------------------------------|-------------------------------------|----------------------------------|----------------------------------|------------------------------|
| Sign-off, partition                    | SIGNOFF PASS    | SIGNOFF PASS                 | SIGNOFF PASS (unchanged)            | SIGNOFF PASS (`bseq_part-spare`) | SIGNOFF PASS (`bseq_part-spare`) | sign-off                     |
| Sign-off, top                          | SIGNOFF PASS    | SIGNOFF PASS                 | SIGNOFF PASS (`bseq_top-eco`)       | SIGNOFF PASS (`bseq_top-spare`)  | SIGNOFF PASS (`bseq_top-cut`)    | sign-off                     |
| Setup, partition, SS, both modes       | >= 0            | +18.5 ps                     | +18.5 ps                            | +18.5 ps                         | +18.5 ps                         | sign-off                     |
| Hold, partition, FF, both modes        | >= 0            | +6.5 ps                      | +6.5 ps                             | +6.6 ps                          | +6.6 ps                          | sign-off                     |
| Setup, top, SS, both modes             | >= 0            | +10.6 ps                     | +12.0 ps                            | +13.1 ps                         | +23.1 ps                         | sign-off                     |
| Hold, top, FF, both modes              | >= 0            | +8.5 ps                      | +8.4 ps                             | +6.9 ps                          | +4.6 ps                          | sign-off                     |
| Flat setup / hold across all levels    | >= 0            | +4.3 ps (SS) / +6.7 ps (FF)  | +6.3 ps (SS) / +6.7 ps (FF)         | +7.3 ps (SS) / +6.7 ps (FF)      | +14.5 ps (SS) / +6.4 ps (FF)     | make checks-spare, -cut      |
| core_clk insertion / skew, all levels  | 650 / 120 ps    | 503.3 / 90.8 ps (SS)         | 504.1 / 90.8 ps (SS)                | 505.3 / 90.8 ps (SS)             | 507.4 / 91.1 ps (SS)             | make checks-spare, -cut      |
| lane_clk insertion / skew              | 380 / 60 ps     | 190.9 / 6.6 ps (SS)          | 191.0 / 6.6 ps (SS)                 | 191.0 / 6.7 ps (SS)              | 191.0 / 6.7 ps (SS)              | make checks-spare, -cut      |
| Gray bus delay / bit spread, write     | 600 / 200 ps    | 84.9 / 17.6 ps (SS)          | 84.9 / 17.6 ps (SS)                 | 84.8 / 16.8 ps (SS)              | 84.8 / 16.8 ps (SS)              | make checks-spare, -cut      |
| Gray bus delay / bit spread, read      | 600 / 200 ps    | 77.2 / 13.5 ps (SS)          | 77.2 / 13.5 ps (SS)                 | 77.2 / 13.4 ps (SS)              | 77.2 / 13.4 ps (SS)              | make checks-spare, -cut      |
| Storage-to-head delay                  | 600 ps          | 291.1 ps (SS)                | 291.1 ps (SS)                       | 291.1 ps (SS)                    | 291.1 ps (SS)                    | make checks-spare, -cut      |
| Static IR drop, partition (estimate)   | 0.6%            | 0.36%                        | 0.36%                               | 0.36%                            | 0.36%                            | sign-off                     |
| Static IR drop, top (estimate)         | 2.4%            | 1.88% (VDD), 1.71% (VSS)     | 1.88% (VDD), 1.71% (VSS)            | 1.90% (VDD), 1.72% (VSS)         | 1.90% (VDD), 1.72% (VSS)         | sign-off                     |
| Power, workload, TT (estimate)         | none            | 247.2 mW (top, all included) | 247.4 mW (top, all included)        | 248.3 mW (top, all included)     | 251.5 mW (top, all included)     | sign-off                     |
| SLVT share, die                        | <= 35%          | 6.4%                         | 6.9%                                | 6.6%                             | 8.4%                             | make checks-spare, -cut      |
| Starting utilization, partition / band | 68% / 62% (+-3) | 69.8% / 62.4%                | 69.8% / 62.9%                       | 69.8% / 62.9%                    | 69.8% / 65.0%                    | make checks-spare, -cut      |
| Spare cells, partition / top           | none            | none                         | none                                | 897 / 7,478 (91.8 / 702.8 um2)   | 897 / 2,279 (91.8 / 202.6 um2)   | spare report of each level   |
| Records per core cycle                 | >= 1.0          | 1.0                          | 1.0                                 | 1.0                              | 1.0                              | bench +test=workload         |
| Gate start to first DAC sample         | <= 22, equal    | 16 on every channel          | 16 on every channel                 | 16 on every channel              | 16 on every channel              | bench +test=workload         |
| Line / branch coverage                 | 90% / 90%       | 100% / 100% (both levels)    | 100% / 100% (both levels)           | 100% / 100% (both levels)        | 100% / 99.76% (top)              | sign-off                     |
| Mutants caught, drawn / control, top   | 85% / 70%       | 29 of 30 / 18 of 20          | 29 of 30 / 18 of 20                 | 29 of 30 / 18 of 20              | 29 of 30 / 18 of 20              | sign-off                     |
| Mutants caught, drawn / control, part  | 85% / 70%       | 28 of 30 / 18 of 20          | 28 of 30 / 20 of 20 (patched bench) | 28 of 30 / 18 of 20              | 28 of 30 / 18 of 20              | sign-off                     |

The utilization of the band in releases 1.1 and 1.2 is judged on the 1.0
placement plus the cell area that the ECO adds, as `make checks-eco` and
`make checks-spare` report. With the spares, the final layouts fill 73.4%
of the partition and 66.3% of the band.

The IR drop and power figures, and every path to or from an SRAM, rest on
the SRAMs' typical-only Liberty views, and the top's figures on the
partition's abstract and timing views. They are estimates in the sense of
the Marquee-BSEQ Integration Notes, section 10. The surviving mutants and
the known weaknesses of the design are written up in `runs/mutants.rst`.

The RTL was frozen at commit `6235fb0`. Review finding R25 (Marquee-BSEQ
Design Review) changed `rtl/elastic_buffer.sv` after the freeze: the read
pointer now crosses back into lane_clk, and a buffer that looks full
refuses a lane word instead of overwriting an unread entry. The die outline
of 303.48 x 303.48 um (partitions 278.10 x 44.28 um, band 298.08 x 104.76
um of core) follows from the utilization targets and is fixed with the RTL.

## Layout of the repository

| Folder          | Content                                                                 |
|-----------------|-------------------------------------------------------------------------|
| `rtl/`          | SystemVerilog of both levels, one module per file                       |
| `tb/`           | Self-checking testbench of the top level and the own simulations        |
| `model/`        | Python reference model, fetch cycle model and their tests               |
| `sim/`          | Simulation models of the SRAM macros and of the clock-gate cell         |
| `constraints/`  | SDC per level and mode (`func`, `shift`)                                |
| `flow/`         | Tcl flow library and each level's setup, floorplan, clock and ECO files |
| `tools/`        | Tool commands, the synthesis script and the tool notes                  |
| `signoff/`      | Sign-off configurations, locked limits and the list of open items       |
| `scripts/`      | Python checks and helpers of the flow                                   |
| `mk/`           | Make rules of CI, the project's own checks, sign-off and hand-off       |
| `doc/`          | Specification, interface, design review and integration notes           |
| `runs/`         | Run table, run records, sign-off excerpts and layout pictures           |

## Building and testing

The project needs the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD, Yosys, Verilator, KLayout's Python module
(`$PYTHON_EXE`), Python 3.11 with pytest and NumPy, and the installed
sign-off command `signoff`, which judges every level. The synthesis, layout,
simulation and equivalence tools, their versions and the step each one runs
are listed in `tools/README.rst`.

The test command, which CI runs from `.ci/run`, is:

```
make ci
```

It runs the model's tests, the testbench with coverage and mutants through
`signoff run --only lock,design,bench,coverage,mutants`, the flow of both
levels to GDS with its stage checks and the floorplan check, a check for
router markers, unrouted nets and negative slack, the equivalence proof of
each level's last netlist, and `signoff run --early` on each placed DEF.
The ECO of the top for release 1.1 is tested in the same run. Its patched
copy under `build/eco/src` gets the testbench with coverage and mutants,
its stages run on the release's final database up to the ECO's final
database, which the route check reads, and `make equiv-top-eco` proves its
final netlist against the patched RTL. The spares of release 1.2 are
inserted into both levels through the held routing, each level gets the
route check and its proof (`make equiv-part-spare equiv-top-spare`), the
edit lists of both rehearsals are written, and the spare report and the
spare mapping are run on their bad inputs. For the work toward 1.3, the
patched copy under `build/cut_eco/src` gets the testbench with coverage and
mutants, `make cut-bench` runs the step-0 cases on the 1.2 and the patched
RTL and `make cut-bench-checks` the twelve runs with the credit checks,
`make fetch-cycle-cases` shows that the fetch cycle model
(`model/fetch_cycle`) catches 34 mutants of the release RTL and three of
the held-credit form, keeps one release mutant as a listed miss, finds both
forms as patched clean and finds that over the bandwidth rule the release
form loses only the youngest gate's words, the ECO runs to its final
database, which the route check reads, `make equiv-top-cut` proves the
patched RTL against its synthesis and that against the ECO's final
database, `make eco-cones-case` shows the cone compare refuting and copying
an end that differs on none of its patterns, the third metal-only attempt
is mapped again, and `make gds-repeat` merges one DEF twice and compares
the bytes.

`make part` and `make top` build one level. Every stage restarts only when
the content of its inputs changes. `make signoff` builds both levels to GDS,
runs the sign-off command on the partition and then on the top, and runs
the project's own checks (`make checks`): flat timing, clock insertion and
skew, the Gray-bus report, utilization, SLVT share, the four-state reset
simulation and the scan shift simulation. `make signoff SIGNOFF_FLAGS=--record`
also writes the run's figures to `runs/signoff.csv`. `make signoff` then
builds the ECO of the top (`make eco-top`), signs it off with
`signoff/bseq_top_eco.toml` against the partition of release 1.0 and runs
the same checks on it (`make checks-eco`, reports in `build/eco/checks`).
Then `make signoff-spare` inserts the spares (`make spare-part
spare-top`), signs off `signoff/bseq_part_spare.toml` and
`signoff/bseq_top_spare.toml` and runs the checks on both levels with
spares (`make checks-spare`, reports in `build/spare/checks`). Last,
`make signoff-cut` builds release 1.3 as an ECO of the 1.2 top (`make
cut-eco`), signs off `signoff/bseq_top_cut.toml` against the 1.2 partition
and runs the checks on it (`make checks-cut`, reports in
`build/cut_eco/checks`). Each release has its own target: the figures of
1.0 come from `make part top`, the sign-off of both levels and `make
checks`, those of 1.1 from `make signoff-eco`, those of 1.2 from `make
signoff-spare` and those of 1.3 from `make signoff-cut`, and `make signoff`
runs the four in that order. `make signoff-rehearsal` builds
and signs off the metal-only rehearsals, which are not released.
`make handoff` then collects the views of both levels under
`build/handoff/` (listed in the Marquee-BSEQ Integration Notes, section
2), with the ECO's top in `build/handoff/bseq_top-eco`, the levels of
release 1.2 with their spare lists in `build/handoff/bseq_part-spare` and
`build/handoff/bseq_top-spare`, and the top of release 1.3 in
`build/handoff/bseq_top-cut` with the 1.2 spare list marked where the
change took a spare, and `make handoff-check` reads them back as a chip
team would.
