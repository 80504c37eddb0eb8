..
   ==========================================================================
   cut_bench.rst -- step-0 cut bench of release 1.3, runs 62 to 64
   ==========================================================================

=========================================
Step-0 cut bench of release 1.3 (62-64)
=========================================

Release 1.3 lets a step-0 gate cut a playing gate. At its start the
envelope fetch takes back the credits of the words that the channel will
discard or drop, counts every word whose return is still due (``due``, 4
bits), and skips returns while more are due than the credits in use
(``stale``). A start with no word fetched ahead becomes the oldest gate of
its partition until its first continuation word is read
(``eco/step0_cut.patch``; Design Specification, section 6). The bench patch
of release 1.3 (``eco/bench_step0_cut.patch``) adds ten cases to the run
``limits`` and the credit checks of ``tb/credit_checks.sv``. Run 62 is
``make cut-bench cut-bench-checks`` in the working build, run 63 the
sign-off command on the bench, coverage and mutants, and run 64 a set of
hand mutants of the new logic.

1 Checks
========

A first form of the patch asserted the bounds of ``due`` in the RTL. The
run ``reset_all`` starts from random register contents, before any reset,
and failed those assertions on them in a trial of CI, so the checks stay in
the bench, which judges only from the eighth cycle after reset.

``tb/credit_checks.sv`` binds checks to every ``channel`` and every
``envelope_fetch``. Both sides sample a cycle at the rising edge that ends
it, and the fetch side judges them at the falling edge after it, from the
eighth cycle after both sides have left reset. A word is kept when it
carries the tag of the gate whose words the fetch sends. The checks are
listed below.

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
Early read          The read that the age order takes from the ready channels
                    differs from the urgent channel's own send
Binding             A channel of a partition has no checks bound
==================  ==================================================================

Each was seen to fail on a broken copy of an earlier form of the patch (a
3-bit count, credits at a start that ignore the kept words, one return too
many at each start, a channel that keeps dead words, an unbound channel, a
limit of 3), and the early-read check on the two mutants of section 4 that
change no sample, none of them committed. Sign-off's bench may not reach into
the design (``signoff help function``), so the bound checks are not in
``designs/bseq_top_cut.json``. ``make cut-bench-checks`` runs all twelve runs
of the 1.3 bench with them on the patched RTL and fails on a run that does
not pass or whose simulator reports a failed assertion. In run 62 all
twelve passed.

2 Cases
=======

The cases of ``limits`` and their results in run 62 are listed below. The
1.2 copy holds the 1.1 patches and the 1.3 bench without the credit checks,
and both copies run with ``+open``. A failure count is the number of errors
the case reported.

======================  ==========================================  ===========  ===========
Case                    Schedule                                    1.2 RTL      1.3 RTL
======================  ==========================================  ===========  ===========
limits_cut_step0        A 3-word step-0 gate cuts an 8-word step-0  FAIL (44),   PASS
                        gate 20 to 35 cycles after its start, on    UNDERRUN
                        every channel of partition 1
limits_cut_of_cut       Step-0 cut of a step-0 cut, starts 1, 2,    FAIL (38)    PASS
                        3, 4, 5, 6 and 8 cycles apart, 4 phases
limits_cut_at_rule      Six step-0 gates counted in each            FAIL (92)    PASS
                        partition, 1 to 3 cuts among them, 32 cuts
limits_cut_host         112 step-0 cuts in two partitions with      FAIL (86)    PASS
                        envelope writes and readbacks
limits_cut_reset        Core reset at 24 points from 9 cycles       FAIL (28)    PASS
                        before a cut to 14 after, then the cuts
limits_cut_ahead        Heads fetched ahead cutting and cut, 8      FAIL (62)    PASS
                        words, 16 phases
limits_cut_short        A one-word gate cuts a gate still being     PASS         PASS
                        read, and the next command is fetched
                        ahead while the cut is urgent
limits_cut_late         Start-now records cutting a step-0 gate 2   FAIL (23)    PASS
                        to 5 cycles apart (review R29)
limits_cut_rule_host    limits_cut_at_rule with host reads and      FAIL (80)    PASS
                        writes in every partition (review R28)
limits_tag_alias_cut    Cuts whose tag repeats a live command       FAIL (74)    FAIL (71),
                        after QUEUE_DROPs, 12 cuts (review R27),                 open
                        only with +open
======================  ==========================================  ===========  ===========

The other seven tests of ``limits`` pass on both copies.
``limits_cut_short`` is allowed by the 1.2 rule and passes there too.
``limits_tag_alias_cut`` shows the limit of the Interface Specification,
section 8, note 1: the cutting gates play words of the cut gates in both
releases, and in 1.3 7 of the 12 also lose a word of their own to a full
FIFO. It is left out of sign-off's runs and kept in ``make cut-bench``,
which fails when it passes, when ``limits_cut_step0`` shows no UNDERRUN on
1.2, when a step-0 case passes on 1.2 or when any other case fails on 1.3.
Before the age order of R28, ``limits_cut_rule_host`` failed on the 1.3 RTL
in 4 of its 32 cuts, each time at the cutting gate's first word boundary.

3 Largest stale
===============

The largest ``stale`` of each run of ``make cut-bench-checks`` (run 62) is
listed below.

==============  =============
Run             Largest stale
==============  =============
workload        1
gates           2
pages           1
limits          5
other eight     0
==============  =============

The value 5 comes from ``limits_cut_late``, whose starts are closer than the
20-cycle spacing. The 4-bit count leaves 10 over it.

4 Sign-off, coverage and mutants
================================

Run 63 is ``signoff run signoff/bseq_top_cut.toml --only
lock,design,bench,coverage,mutants -j 4 --out build/so_cut_bench`` on the
patch with the age order, before ``limits_cut_short`` was added. Its results
are listed below.

=========  ====================================================================
Check      Result
=========  ====================================================================
lock       PASS
design     PASS, 14 of 14
bench      PASS, 19 of 19 (twelve runs); start latency 16 on every channel,
           1 record per cycle
coverage   PASS, 7 of 7
mutants    PASS, 2 of 2; survivors 0 (the sequencer's ``host_op``), 91 (an
           empty frame mask to partition 2) and 98 (the far count of the
           deskew for lane 2), those of ``runs/mutants.rst``
=========  ====================================================================

The draw held no mutant in the new logic. Run 64 made fifteen by hand, one
stuck or changed term each in a scratch copy, and ran ``limits`` without the
credit checks, so that only the samples and ERROR could catch them, and
with them where the samples did not. They are listed below.

===================================================  ==============================================
Mutant                                               Caught by
===================================================  ==============================================
``kept`` 0                                           limits_cut_phases, limits_cut_step0
``kept`` bit 0 stuck at 0                            limits_cut_ahead
``stale`` taken as ``due``                           limits_cut_phases, limits_cut_step0
A return counted whatever ``stale`` is               limits_cut_phases, limits_cut_step0
``due`` keeps a word whose return came               limits_cut_phases, limits_cut_step0
``due`` misses a word sent                           limits_cut_phases, limits_cut_step0
Credits at a start ignore ``kept``                   limits_cut_phases, limits_cut_step0
Credits ignore returns while no start                limits_cut_phases, limits_cut_step0
A send keeps its credit                              limits_cut_phases, limits_cut_step0
No start is made the oldest                          limits_cut_rule_host
Every start is made the oldest                       limits_youngest_lost
Urgency ends only at a fetch ahead                   limits_cut_rule_host
Urgency never ends                                   early-read check
Urgency outlives a fetch ahead                       early-read check, in limits_cut_short
A start-cycle send for the old gate spends a credit  none, listed below
===================================================  ==============================================

The last mutant takes one credit at a start in which the fetch sends a word
of the ending gate, so the new gate has one credit until that word's return
comes back about seven cycles later. Its second continuation word is due at
its sixteenth cycle at step 0 and is then still read in time, so the
mutant changes no sample or flag that the specification defines. It
survives and is listed. ``Urgency never ends`` and ``Urgency outlives a
fetch ahead`` change no sample either, and only the early-read check of the
bound credit checks catches them, which sign-off's runs cannot bind.

5 Not run
=========

Gatesim was not run here. A netlist has no fetch module, so the bound
checks cannot run on one. The review's cycle model and its random stress
were run on the release patch outside the repository; their figures are
not part of this record.
