..
   ==========================================================================
   release_1_1.rst -- release 1.1, runs 37 to 39
   ==========================================================================

=================================
Release 1.1, runs 37 to 39
=================================

Release 1.1 is commit ``1d9d9ef``. It is release 1.0 (``e69bc35``) with
the ECO of review finding R26: ``eco/envelope_prefetch.patch`` on the
envelope fetch of the top, ``eco/bench_bursts.patch`` on the testbench, and
the ECO stages that apply the change to the routed top of 1.0
(``top_eco.rst``). The partition is unchanged. All runs below were made in
one clean clone of that commit, with an empty ``build/`` and an empty
``HOME``.

1 Clean sign-off (run 37)
=========================

``make signoff SIGNOFF_FLAGS=--record`` built both levels of 1.0 to GDS,
signed off the partition and the top, ran the project's checks, then built
the ECO on the routed top, signed it off and ran the checks on it. It took
58 minutes on 8 threads and exited 0. Its figures were written to
``runs/signoff.csv``. The rows of ``bseq_part`` and ``bseq_top`` came out
equal to those of run 32.

.. code-block:: text

   SIGNOFF PASS bseq_part: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bseq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   checks: PASS
   SIGNOFF PASS bseq_top-eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   checks-eco: PASS

The main figures of the two tops are listed below, in ps where no unit is
given. Those of the partition equal run 32 (``release.rst``).

===================================  ====================  ====================
Figure                               bseq_top (1.0)        bseq_top-eco (1.1)
===================================  ====================  ====================
Setup, SS / TT / FF                  +10.6 / +99.2 /       +12.0 / +99.6 /
                                     +138.6                +138.8
Hold, SS / TT / FF                   +25.4 / +14.7 / +8.5  +25.2 / +14.7 / +8.4
IR drop, VDD / VSS                   1.88% / 1.71%         1.88% / 1.71%
Power, workload, TT                  247.2 mW              247.4 mW
Coverage, lines / branches           1,290/1,290, 373/373  1,299/1,299, 376/376
Mutants, drawn / control             29 of 30, 18 of 20    29 of 30, 18 of 20
Cells placed                         52,214                53,787
Hold buffers                         3,834                 4,028
ECO goals (added, removed,           --                    4,160, 2,587, 0, 0,
resized, moved, rerouted)                                  10,872
Frozen (ports, pins, order,          --                    0 changes, 28 new
outline, clock tree)                                       flops excepted
DRC, LVS, levels                     pass, pass, pass      pass, pass, pass
===================================  ====================  ====================

The ECO's survivors are the release's known ones: mutants 0 and 91,
equivalent, and 98 (``mutants.rst``). Its control draw first also held a
FIFO-valid mutant of ``u_part3`` channel 1 (95), which the lost-gate cases
of ``tests/cases/bursts/lost.txt`` now catch. The project's checks gave:

====================================  =====================  =====================
Check                                 Release 1.0            Release 1.1
====================================  =====================  =====================
Flat setup / hold, all levels         +4.3 SS / +6.7 FF      +6.3 SS / +6.7 FF
core_clk insertion / skew, SS         503.3 / 90.8           504.1 / 90.8
core_clk insertion / skew, FF         315.1 / 62.4           315.6 / 62.4
lane_clkN insertion / skew, SS        191.0 / 6.6            191.0 / 6.6
Gray write / read pointer, SS         84.9/17.6, 77.2/13.5   84.9/17.6, 77.2/13.5
Storage-to-head path, SS              291.1                  291.1
Utilization, partition / band         69.8% / 62.4%          69.8% / 62.9%
SLVT share, die                       6.4%                   6.9%
Scan flops, chains                    62,749, 36 whole       62,777, 36 whole
Reset X-check, RTL and netlist        pass                   pass
====================================  =====================  =====================

The band of release 1.1 is judged on the 1.0 placement plus the 138.2 um2
of cells that the ECO adds.

2 Release bars and hand-off (run 38)
====================================

``signoff run signoff/bseq_top_eco.toml --release --out
build/release/bseq_top-eco`` took 15 minutes and passed, its record check
comparing the run's figures with those that run 37 had just written.

.. code-block:: text

   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS bseq_top-eco: 31 passed; not applicable: antenna, rebuilt, faults

``make handoff`` and ``make handoff-check`` ran beside it and passed. The
hand-off of 1.1 is ``build/handoff/bseq_top-eco`` with the partition's
views of 1.0. Read back under the ECO top's netlist, the partition's
timing model gave setup +6.7 and hold +25.7 at SS, and +143.8 and +8.8 at
FF. The top's own model, LEF and both SDC files read back cleanly.

3 Partition mutants with the patched bench (run 39)
===================================================

``make eco-part-mutants`` ran the partition's bench, coverage and mutant
checks with the patched testbench: 28 of 30 drawn and 20 of 20 control
mutants caught, 100% of lines and branches. Mutants 94 and 104 of the
release's list are caught, 5 and 28 survive (``mutants.rst``, section 7).

4 Not run
=========

The release bars of ``bseq_part`` and ``bseq_top`` were not run again,
since neither changed after run 33. LVS of the supply netlists of their
own, simulation of the logic netlists and shift-mode timing through the
Liberty models were not run, as in 1.0. A trial of ``.ci/run`` on a clean
clone of the release commit with an empty ``HOME`` passed in 27 minutes.
