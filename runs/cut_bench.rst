..
   ==========================================================================
   cut_bench.rst -- step-0 cut bench of release 1.3, checks and figures
   ==========================================================================

===================================
Step-0 cut bench of release 1.3
===================================

Release 1.3 lets a step-0 gate cut a playing gate. The envelope fetch takes
back at its start the credits of the words that the channel will discard or
drop, and skips their returns while ``stale`` is nonzero
(``eco/step0_cut.patch``). The bench patch of release 1.3
(``eco/bench_step0_cut.patch``) now binds credit checks into the fetch and
the channel and adds eight cases to the run ``limits``. Five of them follow
the change itself and three follow the review of Design Review, section 6,
two of which fail on the 1.3 RTL. ``make cut-bench`` runs ``limits``
on a copy of the 1.2 RTL and on the patched copy, with the simulator on 4
threads, and sign-off ran the twelve runs in Verilator.

1 Credit checks
===============

``tb/credit_checks.sv`` is bound to every ``channel`` and every
``envelope_fetch``. Both sides sample a cycle at the rising edge that ends
it, the channel its FIFO, its input word and its returns, and the fetch its
credits, ``stale`` and read stages. The fetch side judges them at the
falling edge after it, from the eighth cycle after both sides have left
reset. A word on its way is one in the fetch's three read stages, at its
output register or at the channel's input. A word is kept when it carries
the tag of the gate whose words the fetch sends (``word_tag``), since the
channel discards or drops every other word before a word sent now arrives.
The checks are listed below.

==================  ==================================================================
Check               Fails when
==================  ==================================================================
Live drop           A word whose tag is live at the channel finds no free FIFO entry
Kept bound          Credits plus kept words queued or on their way exceed 2
Count               Credits plus every word queued or on its way plus every return
                    due (``credit_owed``, ``env_credit``, ``credit_q``) differ from
                    2 plus ``stale``
Stale range         That count asks ``stale`` for less than 0 or more than 15
Stale step          ``stale`` falls by more than one in a cycle, rises by more than
                    three, or rises outside the cycle after a start (a wrap)
Purge               A queued word without a live gate stays for a second cycle
Binding             A channel of a partition has no checks bound
==================  ==================================================================

Together the bound and the count define the limit that the change must
keep: the credits never exceed the FIFO entries left free by the kept words,
and ``stale`` holds exactly the returns due beyond the two credits. At idle
they force credits 2 and ``stale`` 0.

Each check was seen to fail on a broken copy of the 1.3 sources in the build
folder, none of them committed. The copies and the first failing tests of
``limits`` are listed below.

======================================================  ==================================================
Broken copy                                             Checks that failed
======================================================  ==================================================
Credits at a start ignore ``kept``                      Kept bound, count, stale range (below 0), stale
                                                        step (0 to 15), live drop, from limits_tag_reuse
``stale`` kept in 2 bits                                Count, stale step (2 to 0 at a start), kept
                                                        bound, live drop, in limits_cut_of_cut
Each start takes one return too many                    Count, stale range (below 0), stale step (13 to
                                                        0), live drop, from limits_tag_reuse
Channel keeps words that have no live gate              Purge, in limits_cut_phases
Channel side not bound                                  Binding, before the first test
Stale limit of the checks set to 3                      Stale range (past 3), in limits_cut_of_cut
======================================================  ==================================================

The sign-off design check counts both ``bind`` statements as places where the
bench reaches inside the design (``bench/inside``), so that check fails for
``bseq_top-cut``. The mutant runs read the RTL as Yosys writes it back,
flattened and without the fetch module, so the checks are not part of them.

2 Cases
=======

The new cases of ``limits`` and their results are listed below. The 1.2 copy
holds ``rtl/`` with the 1.1 patches and the tests of the 1.3 bench without
the credit checks, which read signals that only the 1.3 fetch has. Counts are
DAC samples that differ from the reference (``make cut-bench``).

======================  ==========================================  ==============================  ====================
Case                    Schedule                                    1.2 RTL                         1.3 RTL
======================  ==========================================  ==============================  ====================
limits_cut_of_cut       Step-0 cut of a step-0 cut, starts 1, 2,    FAIL, 104 samples, SPACING      PASS
                        3, 4, 5, 6 and 8 cycles apart, 4 phases     UNDERRUN
limits_cut_at_rule      Six step-0 gates counted in each            FAIL, 272 samples, UNDERRUN     PASS
                        partition, 1 to 3 cuts among them, 32 cuts
limits_cut_host         112 step-0 cuts in two partitions with      FAIL, 782 samples, UNDERRUN     PASS
                        envelope writes and readbacks
limits_cut_reset        Core reset at 24 points from 9 cycles       FAIL, 34 and 34 samples after   PASS
                        before a cut to 14 after, then the cuts     the two resets, UNDERRUN
                        again
limits_cut_ahead        16 heads fetched ahead cutting a step-1     FAIL, 170 samples, UNDERRUN     PASS
                        gate, 12 cut 20 to 31 cycles after start
limits_cut_late         Start-now records cutting a step-0 gate     FAIL, 21 samples, LATE SPACING  PASS
                        2 to 5 cycles apart (review R29)            UNDERRUN
limits_tag_alias_cut    Cuts whose tag aliases a live command       FAIL, 689 samples, UNDERRUN     FAIL, 73 samples,
                        after QUEUE_DROPs, 12 cuts (review R27)     (wrong words in 12 of 12)       UNDERRUN, 7 of 12
limits_cut_rule_host    limits_cut_at_rule with host reads and      FAIL, 306 samples, UNDERRUN     FAIL, 68 samples,
                        writes in every partition (review R28)                                      UNDERRUN, 4 of 32
======================  ==========================================  ==============================  ====================

``limits_cut_step0`` (the case of release 1.3's first bench patch) still
fails on the 1.2 RTL with UNDERRUN and 782 samples, and passes on the 1.3
RTL. The other seven tests of ``limits`` pass on both copies. On the 1.3 RTL
the live-drop and kept-bound checks also fail in ``limits_tag_alias_cut``, at
the words that the channel drops for a full FIFO. In
``limits_cut_rule_host`` the gate that underruns is in every round the
cutting gate, at its first word boundary, and the same schedule without host
traffic is ``limits_cut_at_rule``, which passes.

``limits_tag_alias_cut`` and ``limits_cut_rule_host`` are open cases. They
stay in ``limits`` and fail on the 1.3 RTL until R27 and R28 are fixed.
``make cut-bench`` lists them (``CUT_BENCH_OPEN``) and fails when either one
passes or when any other case fails on the 1.3 RTL. A run with
``+skip_open`` leaves them out.

``make cut-bench`` was seen to fail with the open list emptied, and with the
1.3 copy built from the 1.2 RTL, where every new case failed.

A scratch count over the 1.3 ``limits`` run found 118 words of a cut gate
that reached the channel in its start cycle (review R30). The channel took
112 of them into a free entry and purged them in the next cycle, and dropped
the other 6, and the purge check held.

3 Largest stale
===============

The largest ``stale`` of each run is printed as ``FIGURE stale_max``. The
values of the sign-off bench (``build/so_bench``) are listed below.

==============  =============  ===========================
Run             Largest stale  First in
==============  =============  ===========================
workload        1              workload
gates           2              gates_tag_offsets
frames          0
pages           1              pages_busy_playback
reply           0
lanes           0
skew            0
reset_lane      0
reset_core      0
reset_all       0
reset_transfer  0
limits          5              limits_cut_late
==============  =============  ===========================

Before the start-now case the largest value in ``limits`` was 4, in
``limits_cut_of_cut``. Four bits leave 10 counts over the largest value seen.

4 Sign-off runs
===============

The sign-off runs of ``signoff/bseq_top_cut.toml`` and their results are
listed below.

==========================================  ==========================================================
Command                                     Result
==========================================  ==========================================================
``--only design,bench``,                    design FAIL (``bench/inside``, the two binds), bench FAIL:
``--out build/so_bench``                    11 runs pass, limits fails in the two open cases;
                                            29.0 s of simulation against 40 s
``--only design,bench,coverage,mutants``    design and bench as above; coverage and mutants ERROR,
``-j 4 --out build/so_mut``                 because limits fails with no mutant on
==========================================  ==========================================================

The limits run simulates 136 us of its 150 us watchdog. The checks took
about 7% of the simulation time, measured on the runs gates, pages and
limits in a Verilator build without them. A first version that sampled in
the middle of each cycle took about 25% and brought the twelve runs to
34.1 s on their own and to 41 s beside a mutant run, which sign-off noted
as over 40 s.

5 Coverage and mutants
======================

Coverage and mutants cannot be judged by the configuration itself while
``limits`` fails. They were measured with a scratch copy of
``signoff/bseq_top_cut.toml`` in the build folder whose design file gives
``limits`` the plusarg ``+skip_open`` (``signoff run
build/scratch/skip/bseq_top_cut_skip.toml --only
design,bench,coverage,mutants -j 4 --out build/so_mut_skip3``). The figures
are listed below.

======================  =================  ========================================
Figure                  Bar                so_mut_skip3
======================  =================  ========================================
Lines                   90%                100% (1,316 of 1,316)
Branches                90%                100% (384 of 384)
Mutants, all modules    85% of 30          96.7% (29 of 30)
Mutants, control        70% of 20          90% (18 of 20)
======================  =================  ========================================

The bench passed all twelve runs in that configuration, in 31.5 s of
simulation. The three survivors are those of ``runs/mutants.rst``: 0 (the
sequencer's ``host_op``) and 91 (an empty frame mask to partition 2), which
are equivalent, and 98 (the far count of the deskew for lane 2), which the
specification leaves to the lane phases. Mutant 95 of this draw
(``fifo_valid[0]`` stuck at 1 in the channel's ``next_ready``) survived the
same run before ``limits_cut_ahead`` took eight-word heads
(``build/so_mut_skip``), and the new case catches it.

The draw held no mutant in the new logic (``stale``, ``kept``, ``returned``,
``credits_idle``, ``credits_sent``, ``stale_idle``, ``stale_sent``). Fourteen
mutants of that logic were therefore made by hand in scratch copies, one
stuck or inverted term each, and run on ``limits +skip_open`` without the
credit checks, so that only the samples and ERROR could catch them. Twelve
failed at first. A ``kept`` with bit 0 stuck at 0, and a start that ignores
the word read in its own cycle for a head fetched ahead, both give one
credit too many, which the FIFO absorbed because the head had only two
continuation words. ``limits_cut_ahead`` now gives that head eight words and
sixteen phases, and all fourteen fail ``limits``, with the credit checks
bound and without them. ``stale`` with bit 2 stuck at 0 fails only
``limits_cut_late``, the one case that takes ``stale`` past 3. The mutants
are listed below with the first tests that fail.

==========================================================  =================================
Mutant                                                      First failing tests
==========================================================  =================================
``kept`` 0 for a head fetched ahead                         limits_cut_phases, limits_cut_step0
``kept`` bit 0 stuck at 0                                   limits_cut_ahead
``returned`` regardless of ``stale``                        limits_cut_phases, limits_cut_step0
Credits at a start ignore ``kept``                          limits_cut_phases, limits_cut_step0
Credits of a send in the start cycle ignore ``ahead``       limits_cut_ahead
``stale`` at a start ignores ``credit_q``                   limits_cut_phases, limits_cut_step0
``stale`` at a start ignores the old gate's word sent then  limits_cut_phases, limits_cut_step0
``stale`` decrements at zero                                limits_cut_phases, limits_cut_step0
Credits ignore returns while idle                           limits_cut_phases, limits_cut_step0
Credits take a return on every send                         limits_cut_phases, limits_cut_step0
``stale`` never takes the sent outcome                      limits_cut_phases, limits_cut_step0
``stale`` bit 2 stuck at 0                                  limits_cut_late
``stale`` at a start ignores ``kept``                       limits_cut_phases, limits_cut_step0
Credits never take the sent outcome                         limits_cut_phases, limits_cut_step0
==========================================================  =================================

6 Not run
=========

The layout of release 1.3 was not built, and gatesim was not run. A
netlist has no fetch module, so the fetch side of the checks cannot be
bound there.
No row was added to ``signoff/pending`` for the design check or for the open
cases. The review's cycle model and its random stress were not run here.
R31 (the spare budget for 28 ``stale`` flops per instance) needs a synthesis
of the 1.3 patch from the spare mix, which was not run.
