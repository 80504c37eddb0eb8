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

Release 1.6, commit `4fbee21`, mends two faults of the envelope host
queue of release 1.5. At the lane rate 1.5 still dropped envelope writes
when the host read a word back two or three times before its rewrite and
got its reply room back while writes still waited, and its reply pause held
every earlier reply while any ENV_READ waited, a TABLE_READ's first word up
to 50 cycles. In 1.6 a readback that finds its partition's queue empty
takes the next host cycle ahead of later requests, and a readback that
meets waiting requests and leaves one waiting holds its reply until that
queue is empty, so that one stretch of waiting requests meets at most nine
readbacks and no later request delays an earlier reply (Marquee-BSEQ
Interface Specification, sections 3.2 and 7, and Design Specification,
section 3). Release 1.6 is a new run of the top on its own RTL, with spare
cells inserted into both levels as in release 1.2 (section Release 1.6
below). Later commits add the host queue model's search of every host
stream to `make ci` (`make host-queue-reach`) and change documents, records
and pictures, none of them an input of the layouts or of sign-off. Nothing
stands in `signoff/pending`.

The ECO flows of releases 1.1 and 1.3, their benches, the fetch cycle
model's patched forms, the fetch area forms and the metal-only attempts of
1.3 stay in the tree (`eco/`, `rehearsal/cut_*`, `mk/eco*.mk`, `mk/cut*.mk`,
`mk/fetch_*.mk`), outside the build and CI. They run at commit `892cfe8`,
release 1.3, which builds and signs off releases 1.0 to 1.3 from one `make
signoff`. Release 1.0 is commit `e69bc35`, 1.1 is `1d9d9ef`, 1.2 is
`f5fbed4`, 1.3 is `892cfe8`, 1.4 is `fb1349f` and 1.5 is `fc7161c`. The
patches of the host queue changes (`eco/host_queue.patch`,
`eco/host_queue_held.patch`, `eco/host_queue_room.patch`) make the RTL of
1.3, 1.4 and 1.5 for `make queue-bench`, and the metal-only rehearsals run
on the levels of 1.6.

### Release 1.6

Release 1.5 lifted its reply pause as soon as the last waiting readback had
read its RAM, while writes still waited behind it. A host given its room
back sent readbacks that met that backlog and held their rewrites, so the
backlog grew from one round of readbacks to the next until a write was
dropped. In 1.6 the reply pause is gone. A readback that meets a waiting
request of its fetch and leaves one waiting marks the reply FIFO entry of
its first word as held, and the entry is released once the fetch's queue
is empty, so the readbacks of one stretch give the host no room back until
the stretch has drained (`eco/host_queue_room.patch`). The room streams of
the fault (two and three readbacks per word, in every partition at the
bandwidth rule's limit) fail with ENV_QUEUE on 1.3, 1.4 and 1.5, a
readback followed at once by seven ENV_READs misses its first-word bound on
1.5 (up to 52.8 cycles against 29), and all of them pass on 1.6 (`make
queue-bench`). A first readback in entry 7 with seven later readbacks in
entries 0 to 6 keeps its bound only with the first-readback rule (`make
queue-reset-bench`). The host queue model loses no write on the room
streams, on the streams of 1.5 or in 48 searches, and loses writes without
the hold, without the decoder's place or without the head register. Its
breadth-first search of every host stream of one partition reaches a fixed
point with no write lost (`make host-queue-reach`, Design Specification,
section 3), which proves the model's rules; the RTL's match to them rests
on the bench.

The top closes with a routed repair stage of its own: setup once more to a
3 ps margin, a clock gate whose enable misses it moved to SLVT, and hold in
shift mode (`flow/lib/route.tcl`, `runs/release_1_5.rst`). The partition is
that of releases 1.0 to 1.5, byte for byte.

Release 1.5 (`runs/release_1_5.rst`) kept the envelope writes in four
places in front of each RAM, the oldest in the RAM wrapper's write data
register, with the readbacks that the oldest write waits for taking the
host cycle first (`eco/host_queue_held.patch`).

Release 1.4 (`runs/release_1_4.rst`) gave the writes a queue of their own
and made the TT and FF models of the top read the partition's model of
their own corner, which `scripts/check_view_corners.py` checks in every
views run (`make view-corner-cases`).

The targets of the specification and the measured results are listed
below. Run numbers refer to `runs/runs.rst`. The column of release 1.6
comes from run 158, one `make signoff SIGNOFF_FLAGS=--record` of commit
`4fbee21` in a clean clone with an empty `build/` and an empty `HOME`,
where every configuration passed and `make checks` and `make checks-spare`
passed; `make handoff`, `make handoff-check` and `signoff run --release` on
`bseq_top-spare` passed in the same clone (run 159), and CI's `.ci/run`
passed in a clean clone of the records' commit `e68b0b5` in 44 minutes (run 161,
`runs/release_1_6.rst`). The column of
1.5 comes from run 151 (`runs/release_1_5.rst`). Cells and utilization
leave the spares out, whose count and area stand in their own row.

| Target                                 | Limit           | Release 1.6 (run 158)            | Release 1.5 (run 151)            | Source                       |
|----------------------------------------|-----------------|----------------------------------|----------------------------------|------------------------------|
| Sign-off, partition                    | SIGNOFF PASS    | SIGNOFF PASS (`bseq_part-spare`) | SIGNOFF PASS (`bseq_part-spare`) | sign-off                     |
| Sign-off, top                          | SIGNOFF PASS    | SIGNOFF PASS (`bseq_top-spare`)  | SIGNOFF PASS (`bseq_top-spare`)  | sign-off                     |
| Setup, partition, SS, both modes       | >= 0            | +18.5 ps                         | +18.5 ps                         | sign-off                     |
| Hold, partition, FF, both modes        | >= 0            | +6.6 ps                          | +6.6 ps                          | sign-off                     |
| Setup, top, SS, both modes             | >= 0            | +12.3 ps                         | +10.4 ps                         | sign-off                     |
| Hold, top, FF, both modes              | >= 0            | +7.9 ps                          | +8.9 ps                          | sign-off                     |
| Flat setup / hold across all levels    | >= 0            | +14.8 ps (SS) / +6.7 ps (FF)     | +7.4 ps (SS) / +6.7 ps (FF)      | make checks-spare            |
| core_clk insertion / skew, all levels  | 650 / 120 ps    | 532.5 / 107.5 ps (SS)            | 545.4 / 68.4 ps (SS)             | make checks-spare            |
| lane_clk insertion / skew              | 380 / 60 ps     | 192.6 / 6.7 ps (SS)              | 192.4 / 6.7 ps (SS)              | make checks-spare            |
| Gray bus delay / bit spread, write     | 600 / 200 ps    | 84.8 / 16.8 ps (SS)              | 84.8 / 16.8 ps (SS)              | make checks-spare            |
| Gray bus delay / bit spread, read      | 600 / 200 ps    | 77.2 / 13.4 ps (SS)              | 77.2 / 13.4 ps (SS)              | make checks-spare            |
| Storage-to-head delay                  | 600 ps          | 291.1 ps (SS)                    | 291.1 ps (SS)                    | make checks-spare            |
| Static IR drop, partition (estimate)   | 0.6%            | 0.36%                            | 0.36%                            | sign-off                     |
| Static IR drop, top (estimate)         | 2.4%            | 1.88% (VDD), 1.71% (VSS)         | 1.89% (VDD), 1.71% (VSS)         | sign-off                     |
| Power, workload, TT (estimate)         | none            | 251.4 mW (top, all included)     | 252.0 mW (top, all included)     | sign-off                     |
| SLVT share, die                        | <= 35%          | 7.4%                             | 7.3%                             | make checks-spare            |
| Starting utilization, partition / band | 68% / 62% (+-3) | 69.8% / 64.9%                    | 69.8% / 64.3%                    | make checks-spare            |
| Spare cells, partition / top           | none            | 897 / 7,637 (91.8 / 716.5 um2)   | 897 / 7,638 (91.8 / 716.3 um2)   | spare report of each level   |
| Records per core cycle                 | >= 1.0          | 1.0                              | 1.0                              | bench +test=workload         |
| Gate start to first DAC sample         | <= 22, equal    | 16 on every channel              | 16 on every channel              | bench +test=workload         |
| Line / branch coverage                 | 90% / 90%       | 99.87% / 99.55% (top)            | 99.46% / 99.09% (top)            | sign-off                     |
| Mutants caught, drawn / control, top   | 85% / 70%       | 29 of 30 / 18 of 20              | 29 of 30 / 18 of 20              | sign-off                     |
| Mutants caught, drawn / control, part  | 85% / 70%       | 28 of 30 / 19 of 20              | 28 of 30 / 19 of 20              | sign-off                     |

Each band figure is judged on the placed DEF of its own run. With the
spares, the final layouts of 1.6 fill 73.4% of the partition and 68.7% of
the band. The band at placement is 0.1 point under its tolerance. The
core_clk skew of the new top run is 39 ps above that of 1.5, within its
limit. The bench's runs took 52 s together under sign-off (58.5 s in run
156), over the 40 s that sign-off notes as slowing its gate-level and
mutant runs. The uncovered points of the top are the merge of a write into
the older of two write entries and the age order's branch in scan mode.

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
| `eco/`          | Each release's change as a patch on the sources before it               |
| `rehearsal/`    | Patches of the metal-only rehearsals and of the earlier trial forms     |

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

It runs the model's tests, the generated tables' checks and the views
runs' corner cases (`make view-corner-cases`), the host queue model's
searches and their bad case (`make host-queue-search
host-queue-search-case`), its search of every host stream to a fixed
point after a queue of one write place is seen to lose
(`make host-queue-reach`), the testbench with coverage
and mutants through `signoff run --only lock,design,bench,coverage,mutants`,
every bench run with the credit checks bound into the fetch and the
channels (`make credit-checks`), the host queue cases on the RTL of 1.3,
1.4, 1.5 and 1.6 (`make queue-bench`), a core reset in a waiting write's
host cycle and a first readback ahead of seven later ones
(`make queue-reset-bench`), the flow of both levels to GDS with its stage
checks and the floorplan check, a check for router markers, unrouted nets
and negative slack, the equivalence proof of each level's last netlist,
and `signoff run --early` on each placed DEF. The spares are inserted into
both levels through the held routing, each level with spares gets the
route check and its proof (`make equiv-part-spare equiv-top-spare`), the
edit lists of both metal-only rehearsals are written, the spare report and
the spare mapping are run on their bad inputs, and `make gds-repeat`
merges one DEF twice and compares the bytes.

`make part` and `make top` build one level. Every stage restarts only when
the content of its inputs changes. `make signoff` builds both levels to
GDS, runs the sign-off command on the partition and then on the top, and
runs the project's own checks (`make checks`): flat timing, clock insertion
and skew, the Gray-bus report, utilization, SLVT share, the four-state
reset simulation and the scan shift simulation. It then inserts the spares
(`make spare-part spare-top`), signs off `signoff/bseq_part_spare.toml` and
`signoff/bseq_top_spare.toml` and runs the same checks on both levels with
spares (`make checks-spare`, reports in `build/spare/checks`). `make signoff
SIGNOFF_FLAGS=--record` also writes the run's figures to
`runs/signoff.csv`. `make signoff-rehearsal` builds and signs off the
metal-only rehearsals, which are not released. `make handoff` collects the
views of the release, both levels with spares and their spare lists, under
`build/handoff/bseq_part-spare` and `build/handoff/bseq_top-spare` (listed
in the Marquee-BSEQ Integration Notes, section 2), and `make
handoff-check` reads them back as a chip team would.
