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

![Routed top level](runs/bseq_top.png)

## Status

The partition is signed off (SIGNOFF PASS). The top is **not signed off**:
every check passes but its static IR drop, 3.32% against 2.4% with bumps
every 25 um a rail, which stands in `signoff/pending` with its cause. The
project's own checks pass (`make checks`). The design documents are in
`doc/`, the runs that decided something in `runs/`. The figures below come from the layouts of commit
`e7e4eb9` (sign-off runs 22 and 23 in `runs/runs.rst`) and from `make checks`
on them.

The RTL is frozen at commit `6235fb0`. From there on, an RTL change needs a
reason from a report, a review or a failing test, and is recorded with it.
Review finding R25 (Marquee-BSEQ Design Review) changed `rtl/elastic_buffer.sv`
after the freeze. The read pointer now crosses back into lane_clk, and a
full buffer refuses a lane word instead of overwriting an unread entry. The
layouts and sign-off figures below predate that change.
The die outline of 303.48 x 303.48 um (partitions 278.10 x 44.28 um, band
298.08 x 104.76 um of core) follows from the utilization targets and is
fixed with the RTL.

The targets of the specification and the measured results are listed below.

| Target                                   | Limit               | Measured                              | Source                         |
|------------------------------------------|---------------------|---------------------------------------|--------------------------------|
| Sign-off, partition                      | SIGNOFF PASS        | SIGNOFF PASS                          | runs/part_route.rst            |
| Sign-off, top                            | SIGNOFF PASS        | SIGNOFF OPEN (IR drop)                | runs/top_route.rst             |
| Setup, partition, SS, both modes         | >= 0                | +24.7 ps                              | sign-off, bseq_part            |
| Hold, partition, FF, both modes          | >= 0                | +7.4 ps                               | sign-off, bseq_part            |
| Setup, top, SS, both modes               | >= 0                | +11.2 ps                              | sign-off, bseq_top             |
| Hold, top, FF, both modes                | >= 0                | +8.0 ps                               | sign-off, bseq_top             |
| Flat setup / hold across all levels      | >= 0                | +7.8 ps (SS) / +6.9 ps (shift, SS)    | make checks                    |
| core_clk insertion / skew, all levels    | 650 / 120 ps        | 508.4 / 77.3 ps (SS)                  | make checks                    |
| lane_clk insertion / skew                | 380 / 60 ps         | 173.8 / 7.2 ps (SS)                   | make checks                    |
| Gray bus delay / bit spread              | 600 / 200 ps        | 83.5 / 15.1 ps (SS)                   | make checks                    |
| Storage-to-head delay                    | 600 ps              | 318.0 ps (SS)                         | make checks                    |
| Static IR drop, partition                | 0.6%                | 0.37%                                 | sign-off, bseq_part            |
| Static IR drop, top                      | 2.4%                | 3.32% (VDD), open                     | runs/top_route.rst (run 24)    |
| SLVT share, die                          | <= 35%              | 7.5%                                  | make checks                    |
| Starting utilization, partition / band   | 68% / 62% (+-3)     | 69.6% / 62.7%                         | make checks                    |
| Records per core cycle                   | >= 1.0              | 1.0                                   | bench, +test=workload          |
| Gate start to first DAC sample           | <= 22, equal        | 16 on every channel                   | bench, +test=workload          |
| Line / branch coverage                   | 90% / 90%           | 100% / 100% (both levels)             | sign-off coverage              |
| Mutants caught, drawn / control          | 26 of 30 / 14 of 20 | 29 / 18 (top), 28 / 18 (partition)    | runs/mutants.rst               |

## Layout of the repository

| Folder          | Content                                                                 |
|-----------------|-------------------------------------------------------------------------|
| `rtl/`          | SystemVerilog of both levels, one module per file                       |
| `tb/`           | Self-checking testbench of the top level and the own simulations        |
| `model/`        | Python reference model and its tests                                    |
| `sim/`          | Simulation models of the SRAM macros and of the clock-gate cell         |
| `constraints/`  | SDC per level and mode (`func`, `shift`)                                |
| `flow/`         | Tcl flow library and each level's setup, floorplan, clock and ECO files |
| `tools/`        | Tool commands, the synthesis script and the tool notes                  |
| `signoff/`      | Sign-off configurations, locked limits and the list of open items       |
| `scripts/`      | Python checks and helpers of the flow                                   |
| `mk/`           | Make rules of CI, the project's own checks and sign-off                 |
| `doc/`          | Specification, interface, design review and integration notes           |
| `runs/`         | Run table, run records, sign-off excerpts and layout pictures           |

## Building and testing

The project needs the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD, Yosys, Verilator, KLayout's Python module
(`$PYTHON_EXE`), Python 3.11 with pytest, and the installed sign-off command
`signoff`. The synthesis, layout, simulation and equivalence tools, their
versions and the step each one runs are listed in `tools/README.rst`.

The test command, which CI runs from `.ci/run`, is:

```
make ci
```

It runs the model's tests, the testbench with coverage and mutants through
`signoff run --only lock,design,bench,coverage,mutants`, the flow of both
levels to GDS with its stage checks and the floorplan check, a check for
router markers, unrouted nets and negative slack, the equivalence proof of
each level's last netlist, and `signoff run --early` on each placed DEF.

`make part` and `make top` build one level. Every stage restarts only when
the content of its inputs changes. `make signoff` builds both levels to GDS,
runs the sign-off command on the partition and then on the top, and runs
the project's own checks (`make checks`): flat timing, clock insertion and
skew, the Gray-bus report, utilization, SLVT share, the four-state reset
simulation and the scan shift simulation.
