# Marquee-BSEQ

Marquee-BSEQ is the individual-addressing beam sequencer of a trapped-ion
controller, implemented in ASAP7. The host streams gate schedules and
configuration as packets over four bonded 20 Gb/s lanes, each on its own
recovered 625 MHz clock. The block decodes the packets, keeps the schedule in
a two-page gate table, plays up to one gate record per 1.475 GHz core cycle,
and sends one signed 16-bit sample per cycle to the DAC of each of its 28 ion
channels. It is built as two levels: the partition `bseq_part` (seven
channels, the lane deframer and the elastic buffer) is hardened once and placed
four times, and the top `bseq_top` holds the deskew, packet decode, registers,
reply port, sequencer, dispatch, envelope fetch and all 14 SRAMs in a band
across the middle of the die.

![Placed top level](runs/bseq_top.png)

## Status

The RTL, reference model, testbench, constraints and the flow through
placement are in place at full size. Clock trees, routing, GDS and the
sign-off runs are not done yet, so the design is **not signed off**. The
figures below come from commit `HEAD` of this file's last change and the runs
named in the table.

The targets of the specification and the measured results are listed below.

| Target                                   | Limit              | Measured                     | Run                      |
|------------------------------------------|--------------------|------------------------------|--------------------------|
| Placed setup, core_clk, partition (SS)   | >= -34 ps          | +30.8 ps                     | runs/placed_results.rst  |
| Placed setup, core_clk, top (SS)         | >= -34 ps          | +23.1 ps                     | runs/placed_results.rst  |
| Placed setup, lane_clk (SS)              | >= -80 ps          | +422.3 ps (part), +432.9 ps (top) | runs/placed_results.rst |
| Partition utilization                    | 68%                | 70.3%                        | runs/placed_results.rst  |
| Band utilization                         | 62%                | 62.5%                        | runs/placed_results.rst  |
| SLVT share                               | <= 35%             | 9.9% (part), 9.0% (top)      | runs/placed_results.rst  |
| Records per core cycle                   | >= 1.0             | not measured yet             |                          |
| Gate start to first DAC sample           | <= 22 cycles, equal | 16 cycles by design         |                          |
| Setup and hold, both modes, routed       | clean              | not routed yet               |                          |
| core_clk insertion / skew                | 650 / 120 ps       | no clock tree yet            |                          |
| lane_clk insertion / skew                | 380 / 60 ps        | no clock tree yet            |                          |
| Gray bus delay / spread                  | 600 / 200 ps       | not routed yet               |                          |
| Static IR drop                           | 0.6% part, 2.4% top | not run yet                 |                          |

## Layout of the repository

| Folder          | Content                                                               |
|-----------------|-----------------------------------------------------------------------|
| `rtl/`          | SystemVerilog of both levels, one module per file                     |
| `tb/`           | Self-checking testbench of the top level                              |
| `model/`        | Python reference model and its tests                                  |
| `sim/`          | Simulation models of the SRAM macros and of the clock-gate cell       |
| `constraints/`  | SDC per level and mode (`func`, `shift`)                              |
| `flow/`         | Tcl flow library and each level's setup, floorplan, clock and ECO files |
| `tools/`        | Tool commands, the synthesis script and the tool notes (`tools/README.rst`) |
| `signoff/`      | Sign-off configurations, locked limits and the list of open items     |
| `scripts/`      | Python checks and helpers of the flow                                 |
| `doc/`          | Specification, interface, design review and integration notes         |
| `runs/`         | Run table, run records and layout pictures                            |

## Building and testing

The project needs the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD, Yosys, Verilator, Python 3.11 with pytest, and the
installed sign-off command `signoff`. The synthesis, layout, simulation and
equivalence tools and their versions are listed in `tools/README.rst`.

The test command, which CI runs from `.ci/run`, is:

```
make ci
```

It runs the model's tests, the testbench through `signoff run --only
lock,design,bench`, the flow of both levels through placement with its stage
checks and the floorplan check, and `signoff run --early` on each placed DEF.
`make part` and `make top` build one level. Every stage restarts only when
the content of its inputs changes.
