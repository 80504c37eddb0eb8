..
   ==========================================================================
   release.rst -- release 1.0, runs 32 and 33
   ==========================================================================

============================
Release 1.0, runs 32 and 33
============================

Release 1.0 is commit ``e69bc35``. It holds the read pointer of review
finding R25, the top grid without supply straps on M7 (``top_ir.rst``,
section 4) and the top clock stage with the SRAM clocks three levels above
their nearest leaf (``top_hold.rst``, section 5). Both runs below were
made in one clean clone of that commit, with an empty ``build/``.

1 Clean sign-off (run 32)
=========================

``make signoff SIGNOFF_FLAGS=--record`` built both levels to GDS, signed
off the partition and then the top, and ran the project's checks. It took
31 minutes on 8 threads and exited 0. Its figures were written to
``runs/signoff.csv``, so its record check had nothing to compare (N/A).

.. code-block:: text

   SIGNOFF PASS bseq_part: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bseq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   checks: PASS

The main figures are listed below, in ps where no unit is given.

===================================  ====================  ====================
Figure                               bseq_part             bseq_top
===================================  ====================  ====================
Setup, SS / TT / FF                  +18.5 / +202.4 /      +10.6 / +99.2 /
                                     +261.4                +138.6
Hold, SS / TT / FF                   +25.3 / +12.4 / +6.5  +25.4 / +14.7 / +8.5
IR drop, VDD / VSS                   0.36% / 0.35%         1.88% / 1.71%
Power, workload, TT                  20.6 mW               247.2 mW
Coverage, lines / branches           335/335, 88/88        1,290/1,290, 373/373
Mutants, drawn / control             28 of 30, 18 of 20    29 of 30, 18 of 20
Cells placed                         48,938                52,214
Hold buffers                         2,190                 3,834
DRC, LVS, levels                     pass, pass, --        pass, pass, pass
===================================  ====================  ====================

The worst setup path of the top runs from the deskew's count register to
its skid buffer read (``u_deskew.count_q[6]`` to ``u_deskew.skid_read[9]``).
The project's checks gave:

====================================  ===========================================
Check                                 Result
====================================  ===========================================
Flat timing, all levels               setup +4.3 (func, SS), hold +6.7 (FF)
core_clk insertion / skew             503.3 / 90.8 at SS, 315.1 / 62.4 at FF
lane_clkN insertion / skew            190.9 / 6.6 at SS, 117.1 / 9.2 at FF
Gray write pointer, delay / spread    84.9 / 17.6 at SS, 43.1 / 7.0 at FF
Gray read pointer, delay / spread     77.2 / 13.5 at SS, 39.4 / 4.9 at FF
Storage-to-head path                  291.1 at SS
Utilization at placement              partition 69.8%, band 62.4%
SLVT share of the die                 6.4%
Four-state reset, RTL and netlists    pass
Scan shift, 36 chains                 pass, 62,749 flops
====================================  ===========================================

2 Hand-off and release bars (run 33)
====================================

``make handoff`` and ``make handoff-check`` then ran in the same clone
(``handoff.rst``), and both passed. ``signoff run signoff/NAME.toml
--release`` ran at each level with its own ``--out``:

.. code-block:: text

   signoff run signoff/bseq_part.toml --release --out build/release/bseq_part
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS bseq_part: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

   signoff run signoff/bseq_top.toml --release --out build/release/bseq_top
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS bseq_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both levels pass the release bars, with nothing open, and each level's
figures lie within 2% of those that run 32 recorded.

3 README against the release
============================

The figures of the README's table were taken from run 32 and agree with
it. The release runs of run 33 gave every figure of run 32 again at both
levels, the bench's simulation time aside, so no figure of the README
differs from the release.

4 Not run
=========

The release run was not repeated on another machine. The flow's
determinism was seen only between builds on this machine: the figures of
runs 31 and 32 agree wherever their layouts agree.
