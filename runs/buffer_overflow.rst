..
   ==========================================================================
   buffer_overflow.rst -- read pointer into lane_clk, refused words
   ==========================================================================

======================================
Elastic buffer overflow (runs 25-26)
======================================

1 Cause
=======

The elastic buffer carried only its write pointer into core_clk. Its writer
never saw the read pointer and overwrote the oldest entry when the buffer was
full, and the core side skipped to the write pointer once the count passed
16. New bench cases stop lane 1's clock for 40 lane cycles just before a
marker, with a TIME_LOAD write in the beat before the marker and a SCRATCH
write after it, while the other three lanes run on. On the previous
``rtl/elastic_buffer.sv`` (run 25) those lanes overwrote the held entries,
and neither write arrived. Each of the nine new cases failed, for example:

::

   4494000 ERROR [lanes_overflow_phase0] lanes shifted by 0 ps: TIME_LOAD written before the marker: register b reads 00000000, expected 7100afc4 under mask ffffffff
   4512000 ERROR [lanes_overflow_phase0] lanes shifted by 0 ps: SCRATCH written after the marker: register 9 reads 00000000, expected 7200fe85 under mask ffffffff

2 Fix
=====

The read pointer is registered as ``rd_gray`` in core_clk and crosses into
lane_clk through ``u_rd_gray_sync``. A word that arrives while the lane side
counts 16 entries is refused and sets ``overflow_flag``, which only a reset of
the lane side clears. The flag reaches core_clk through ``u_overflow_sync``
and drives stat_overflow as a level, so OVERFLOW is set again after every
clear until the lanes that overflowed, or the core, are reset. The core side
no longer checks for an overrun, because the count can no longer pass 16.
The depth derivation is in section 5.3 of the Design Specification.

With the new RTL the two 9-word cases of the skew run first showed
``ERROR shows SKEW OVERFLOW, expected SKEW``. The lane that waits longest
holds its marker while the others drain, and its writer refuses a word
behind the marker before the pops after the discard come back. These cases
now accept OVERFLOW beside SKEW, as section 5.3 allows outside the skew
budget. The 8-word cases see no OVERFLOW.

3 Results
=========

Run 26 is the bench and the synthesis of the partition on the new RTL. The
bench figures are from ``signoff run signoff/bseq_top.toml --only
lock,design,bench,coverage`` and ``signoff run signoff/bseq_part.toml --only
design,bench,coverage``, and the synthesis from ``make part-synth`` on 4
threads. The figures before and after the fix are listed below.

==========================================  ==============  ==============
Figure                                      Run 25          Run 26
==========================================  ==============  ==============
New overflow cases passing                  0 of 9          9 of 9
Bench runs passing                          8 of 11         11 of 11
Line and branch coverage, both levels       --              100% / 100%
Partition cells at synthesis                43,751          44,112
Partition registers                         12,030          12,048
Partition scan area (um2)                   7,837.5         7,863.5
==========================================  ==============  ==============

The 18 new registers are the five of rd_gray, the ten of u_rd_gray_sync,
overflow_flag and the two of u_overflow_sync. At the 7,863.5 um2 scan area
the partition rows would be 67.6% full instead of 67.4%, inside the 68%
(+-3) target, so the outline stands. All runs of the top's bench together
took 12.8 to 14.3 s of simulation in two sign-off runs, against the 40 s
that the bench may take. Run 25
is the new bench on the previous elastic_buffer.sv, built with the options
of the sign-off command's bench, where the lanes, reset_lane and reset_core
runs failed. The partition figures of run 25 are a synthesis of the commit
before the fix.

4 Not run
=========

No layout was built with the fix. The sign-off groups rtl, crossings and
sdc need the final DEF and could not run. The Gray-bus report, the flat
timing script and the mutants, gatesim and equivalence checks were not
run, and the Gray-bus report and the flat timing script do not yet name the
rd_gray bus.
