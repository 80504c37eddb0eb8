..
   ==========================================================================
   cut_bench.rst -- step-0 cut bench of release 1.3, three forms
   ==========================================================================

=======================================================
Step-0 cut bench of release 1.3 (62-64, 69-72, 78-80)
=======================================================

Release 1.3 lets a step-0 gate cut a playing gate. At its start the
envelope fetch takes back the credits of the words that the channel will
discard or drop, counts every word whose return is still due (``due``, 4
bits), and skips returns while more are due than the credits in use
(``stale``). In the first form a start with no word fetched ahead became
the oldest gate of its partition until its first continuation word was
read. The bench patch of release 1.3
(``eco/bench_step0_cut.patch``) adds ten cases to the run ``limits`` and
the credit checks of ``tb/credit_checks.sv``.

Runs 62 to 64 were made on the first form of the RTL patch, now
``rehearsal/cut_eco_age.patch``, in which the age order took the urgent
gate's first read (``read_first``) from the ready channels before the
arbiter settled. Run 62 is ``make cut-bench cut-bench-checks`` in the
working build, run 63 the sign-off command on the bench, coverage and
mutants, and run 64 a set of hand mutants of the new logic. Sections 1 to
5 are their record. The held-credit form, now
``rehearsal/cut_eco_held.patch``, has runs 69 to 71 in section 6. Section 7
records run 72, in which four open cases reproduce the losses that a design
review of the held-credit form found within the bandwidth rule. The release
patch now serves started gates in the order of their need, and runs 78 to
80 on that form are recorded in section 8.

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

6 Held-credit form
==================

In the held-credit form an unfetched start gets one credit, and the register
``held`` keeps the other back. The gate's first read (a send while
``urgent``) or a fetch ahead sets the one-cycle register ``served``, which in
the next cycle makes the gate the youngest, clears ``held`` and returns the
credit. ``stale`` is ``due`` less the credits in use, 2 less ``credits``
and less ``held``. The fetch has no ``read_first`` any more, so the bench
patch of runs 62 to 64 no longer compiled on it.

6.1 Checks
----------

The fetch side of ``tb/credit_checks.sv`` now binds ``ahead``,
``load_ahead``, ``held``, ``served`` and the age registers (``older``) in
place of ``read_first``. The live drop, stale range, stale step, purge and
binding checks of section 1 are unchanged, and the early-read check is gone
with its signal. The checks that the held credit changed or added are
listed below, each with a mutant of section 6.4 on which it was seen to
fail.

============  ===========================================================  ==============================
Check         Fails when                                                   Seen to fail on
============  ===========================================================  ==============================
Kept bound    Credits, the held credit and kept words queued or on their   Two credits at an unfetched
              way exceed 2                                                 start
Count         Credits plus ``held`` plus every word queued or on its way   ``stale`` ignores ``held``
              plus every return due differ from 2 plus ``stale``
Held bound    ``held`` is set beside more than one credit                  Two credits at an unfetched
                                                                           start
Urgent read   A gate reads a second word while ``urgent``, or reads        Urgency ends only at a fetch
              again in the cycle after its urgent read                     ahead, and held credit back
                                                                           at the read
Urgency       ``urgent`` or ``served`` is not what the cycle before gives  ``served`` ignores a fetch
              (set by an unfetched start, cleared by a read or a fetch     ahead
              ahead, which set ``served`` for one cycle), or ``urgent``
              is set without ``held``
Held return   After an unfetched start ``held`` is not set with one        ``held`` clears without its
              credit, or outside a start ``credits`` moves by other than   credit
              the send, a return counted while ``stale`` is 0 and the
              held credit in the cycle after ``served``, or ``held`` is
              set past that cycle or without ``urgent`` or ``served``
Age order     After a start or ``served`` the age registers differ from    ``served`` leaves the age
              the order in which an unfetched start is the oldest and      order
              every other start and ``served`` make the gate the
              youngest. Channels that move in one cycle go by that, then
              by index, and the others keep their order.
============  ===========================================================  ==============================

A report of each, from the mutants named in the table, is quoted below.

.. code-block:: text

   ERROR [limits_cut_phases] partition 3 channel 0: 3 credits (1 held) with 0 words of its gate queued and 0 on their way
   ERROR [limits_cut_phases] partition 3 channel 0: 2 credits (1 held), 0 words on their way, 1 queued and 1 returns due, stale 1, not 2
   ERROR [limits_cut_phases] partition 3 channel 0: 2 credits beside the held one
   ERROR [limits_cut_step0] partition 1 channel 0: read again in the cycle after its urgent read
   ERROR [limits_cut_short] partition 0 channel 0: urgent 0 and served 0 after urgent 1, start 0 (fetched ahead 0), read 0, fetch ahead 1
   ERROR [limits_cut_phases] partition 3 channel 0: held 0 with 0 credits, not 0 with 1, after held 1, served 1, start 0
   ERROR [limits_cut_phases] partition 3 channel 0 older than channel 1 after start 00, served 10, unfetched 00

6.2 Cases and credit checks (run 69)
------------------------------------

Run 69 is ``make cut-bench cut-bench-checks THREADS=8`` on the held-credit
form. Both pass. The 1.2 copy fails every step-0 case with the counts of
run 62, and ``limits_cut_step0`` shows UNDERRUN there. The results that
changed or matter are listed below.

======================  ===========  ===========  ===================
Case                    1.2 RTL      Run 62       Run 69
======================  ===========  ===========  ===================
limits_cut_step0        FAIL (44),   PASS         PASS
                        UNDERRUN
limits_cut_late         FAIL (23)    PASS         PASS
limits_cut_short        PASS         PASS         PASS
limits_tag_alias_cut    FAIL (74)    FAIL (71)    FAIL (75), open
Other 13 tests          7 PASS,      PASS         PASS
                        6 FAIL
======================  ===========  ===========  ===================

``limits_tag_alias_cut`` fails on the same samples as in run 62. The other
errors are cycles of the kept bound, and three of them come from the held
credit that the bound now counts (72 errors with a bound that leaves it
out). The twelve runs of ``make cut-bench-checks`` all pass with a
simulator exit of 0, and their largest ``stale`` is listed below.

==============  =============  =============
Run             Run 62         Run 69
==============  =============  =============
workload        1              1
gates           2              2
pages           1              1
limits          5              4
other eight     0              0
==============  =============  =============

In run 69 ``limits`` reaches 4 in both ``limits_cut_of_cut`` and
``limits_cut_late``, where run 62 reached 5 in ``limits_cut_late``. The
held credit lets a cutting gate read no second word before the cycle after
``served``, so fewer of its words are out when a start 2 to 5 cycles later
cuts it in turn.

.. code-block:: text

   cut-bench: PASS (1.2 RTL fails, patched RTL passes but for 1 open cases)
   cut-bench-checks: limits BENCH PASS, simulator exit 0, largest stale 4

6.3 Sign-off, coverage and mutants (run 70)
-------------------------------------------

Run 70 is ``signoff run signoff/bseq_top_cut.toml --only
lock,design,bench,coverage,mutants -j 4 --out build/so_func13`` on the
held-credit form, after ``make cut-eco-src``. It ended PARTIAL, as
``--only`` does, with the results listed below.

=========  ====================================================================
Check      Result
=========  ====================================================================
lock       PASS
design     PASS, 14 of 14
bench      PASS, 19 of 19 (twelve runs); start latency 16 on every channel,
           1 record per cycle
coverage   PASS, 7 of 7; lines 100% (1,326 of 1,326), branches 100% (394 of
           394), 8 of 617 points left out by the read pointer exclusions
mutants    PASS, 2 of 2; all 29 of 30 caught (96.7%), control 18 of 20
           (90%); survivors 0, 91 and 98, those of run 63
=========  ====================================================================

The draw held one mutant of the 1.3 logic (number 100, a bit of
``due_sent`` inverted), which ``frames`` caught, and none in ``held``,
``served`` or ``urgent``. Those are covered by run 71.

6.4 Hand mutants (run 71)
-------------------------

Run 71 repeats the method of run 64 on the held form. Each of sixteen
mutants changes one term of the new logic in a scratch copy of the patched
tree, none of them committed. ``limits`` ran on each once without the credit
checks, so that only the samples and ERROR could catch it, and once with
them. Both runs used the simulator's command of ``make cut-bench-checks``,
without ``+open``. The results are listed below.

=====================================================  ============================  ===============================
Mutant                                                 Samples (limits alone)        Credit checks
=====================================================  ============================  ===============================
``held`` never set                                     none                          urgency, held return
``held`` never clears                                  limits_cut_late               kept bound, step, held return
``held`` clears without its credit                     none                          step, held return
Held credit back at the read, not after ``served``     none                          kept bound, count, step, held
                                                                                     bound, urgent read, held return
``served`` ignores a fetch ahead                       none                          urgency, held return
Urgency outlives a fetch ahead                         none                          urgent read, urgency
Urgency ends only at a fetch ahead                     none                          urgent read, urgency
Every start urgent                                     limits_over_rule,             urgent read, urgency
                                                       limits_youngest_lost
Two credits at an unfetched start                      limits_cut_phases,            kept bound, count, step, held
                                                       limits_cut_late               bound, urgent read, held
                                                                                     return, live drop
``stale`` ignores ``held``                             none                          count, step
``served`` leaves the age order                        none                          age order
``served`` makes the gate the oldest                   none                          age order
``served`` returns a credit whatever ``held`` is       none                          none, listed below
``served`` also set in a start cycle                   none                          urgent read, urgency
A start-cycle send spends the unfetched gate's credit  eight step-0 cases            held return
Urgency ends at ``served``, a cycle late               none                          urgent read, urgency
=====================================================  ============================  ===============================

The survivor returns the held credit whenever ``served`` is set, without
asking for ``held``. ``served`` is set only from ``urgent``, ``urgent`` is
set only together with ``held``, and ``held`` clears only in the cycle
after ``served``, so ``served`` never comes without ``held``. The mutant
changes no port behaviour and no checked state, and it also passed all
twelve runs with the credit checks. It is listed and gets no test.

Eleven of the sixteen change no sample of ``limits`` and are caught only by
the bound credit checks, which sign-off's runs cannot bind. A start-cycle
send for the ending gate that spends a credit survived run 64, because the
new gate kept a second one. In the held form it takes the gate's only credit,
which comes back only with the last return still due, so the first
continuation word is read too late and eight step-0 cases underrun.

6.5 Not run
-----------

Gatesim was not run, and the bound checks cannot run on a netlist, which
has no fetch module. ``make cut-eco-synth`` was not needed for run 70 and
was not built here. The hand mutants ran through ``limits`` only, apart from
the survivor. The review's cycle model and random stress were not run on the
held-credit form in this record, and the whole sign-off was not run.

7 Open cases of the review (run 72)
===================================

A design review of the held-credit form worked its cases in a cycle model
of the fetch and reported four schedules within the bandwidth rule in which
a step-0 cut still loses a word (H1 to H4). The bench patch now has a case
for each in ``limits``. Like ``limits_tag_alias_cut`` they run only with
``+open``, and ``make cut-bench`` lists them as open cases that must fail
with UNDERRUN on both RTLs.

7.1 Cases
---------

Every case plays 32 trials in partition 1, whose cuts fall at four shifts
of one cycle against the host slot and at eight consecutive offsets. Before
each cut a burst of eight envelope reads to the partition reaches the fetch
about ten cycles ahead, so that a read waits in every host slot from there
to some twenty cycles after the cut. A steady stream of reads left slots
free, because the reply port takes four cycles for each read and at most
32 reply words may be outstanding. Each case computes the load of the
bandwidth rule from its own records in every cycle in which a gate begins
to count, and fails above 6 words. After the check of the pins it names the
first sample at which each cutting gate differs from the reference. A gate
that misses word k ends at sample ``8k-1`` at step 0. The cases are listed
below with the largest load of the rule, in words per 8 cycles.

==================  ============================================  ====================  ======
Case                Schedule                                      Offsets swept         Load
==================  ============================================  ====================  ======
limits_review_h1    A 3-word step-0 gate cuts an 8-word step-0    24 to 31 cycles into  4
                    gate, and one-word gates on three other       the cut gate
                    channels start 40 to 42 cycles after the
                    cut, so that their first words are
                    requested in three consecutive cycles
limits_review_h2    A 3-word step-0 gate cuts a 3-word step-2     40 to 47 cycles       5.25
                    gate 20 cycles into it, while both its        after the first of
                    continuation words are queued, beside four    the four starts
                    9-word step-0 gates
limits_review_h3    A 4-word step-0 gate cuts a 4-word step-2     20 to 27 cycles into  6
                    gate whose last word is still to be read,     the cut gate
                    beside four 10-word step-0 gates, a step-1
                    and a step-2 gate
limits_review_h4    Step-0 cuts on two channels one cycle apart,  24 to 31 cycles into  4
                    each of an 8-word step-0 gate, and one-word   the cut gates
                    gates on two other channels start 41 and 42
                    cycles after the first cut
==================  ============================================  ====================  ======

7.2 Results
-----------

Run 72 is ``make cut-bench cut-bench-checks`` with the new cases. Both
pass. The four cases fail on both RTLs with UNDERRUN, each on the word that
its finding names, as listed below. A count is that of the errors the case
reported, and the trials are those whose cutting gate ended early. The
shifts and the offsets of section 7.1 are numbered from 0, as in the
report.

==================  ====================================  ====================================
Case                1.2 RTL                               Patched RTL
==================  ====================================  ====================================
limits_review_h1    FAIL (8), 16 of 32 miss word 1        FAIL (8), 8 of 32 miss word 1, every
                                                          offset of shift 0
limits_review_h2    FAIL (8), 32 of 32 miss word 1        FAIL (8), 7 of 32 miss word 1, at
                                                          offsets 4 to 6
limits_review_h3    FAIL (8), 32 of 32 miss word 1        FAIL (8), 5 of 32 miss word 2, at
                                                          offsets 6 and 7
limits_review_h4    FAIL (14), 40 of 64 cuts miss word 1  FAIL (8), 8 of 64 miss word 1, the
                                                          earlier cut at every offset of
                                                          shift 0
==================  ====================================  ====================================

Word 1 goes missing at sample 7, which reaches the pins 23 cycles after the
gate's start, and word 2 at sample 15, 31 cycles after it. Some lines of
the report on the patched RTL are quoted below.

.. code-block:: text

   ERROR [limits_review_h1] channel 7 cycle 57943: expected 3cbe, DAC shows 0000 (gate of cycle 57920)
   NOTE [limits_review_h1] shift 0, offset 0: channel 7 gate of cycle 57920 ended at sample 7, word 1 missing, pin cycle 57943
   NOTE [limits_review_h3] shift 2, offset 6: channel 7 gate of cycle 72837 ended at sample 15, word 2 missing, pin cycle 72868
   ERROR [limits_review_h3] ERROR after step-0 cuts beside older gates at the rule: ERROR shows UNDERRUN, expected none
   cut-bench: PASS (1.2 RTL fails, patched RTL passes but for 5 open cases)

A trace of the fetch's arbiter in a scratch copy of the same bench, not
kept, showed how each word came late. ``S`` is the fetch's start of the
cutting gate, three cycles ahead of the channel's, and a first continuation
word read after ``S+5`` or a second one after ``S+13`` is too late. Every
host slot from ``S-2`` to ``S+17`` of the 128 cuts held a host read.

* In ``limits_review_h1`` the first words took three of the cycles
  ``S+1`` to ``S+4``. At the shift whose host slots fall at ``S+1`` and
  ``S+5`` the first continuation word was read at ``S+6``, and at the other
  shifts at ``S+5``.
* In ``limits_review_h2`` the gate fetched ahead started with both credits
  as the youngest. The four older gates and the host slots took every
  cycle from ``S+1`` to ``S+5`` in 7 trials, so word 1 was read at ``S+6``
  or ``S+7``, and from ``S+1`` to ``S+5`` in the others.
* In ``limits_review_h3`` the first continuation word was read at ``S+1``
  or ``S+2``. The second came at ``S+14`` or ``S+15`` in the 5 failing
  trials, behind reads of the older gates, and from ``S+3`` to ``S+11`` in
  the others.
* In ``limits_review_h4`` the later cut became the oldest at its start. At
  the shift whose host slots fall at ``S+1`` and ``S+5`` it was read first,
  at ``S+4``, and the earlier cut at ``S+6``. At the other shifts the
  earlier cut read at ``S+1``, before the later one started.

The credit checks that the patched copy binds reported nothing in the four
cases, so the words came late and none was lost to a full FIFO or
misplaced. The largest ``stale`` of the run with ``+open`` stays 4, and the
twelve runs of ``make cut-bench-checks``, which do not run the open cases,
pass with the figures of run 69.

7.3 Checks and watchdog
-----------------------

The rule check of the cases failed on a first schedule of
``limits_review_h3`` (60/8 words), whose trials stepped back by three cycles
after every fourth one, so that the next trial began to count before the
last had ended. Its trials are now 128 cycles apart. The UNDERRUN
requirement of ``make cut-bench`` failed on a copy of ``patched.log`` from
which the UNDERRUN line of ``limits_review_h2`` was removed, with the
message ``cut-bench: limits_review_h2 shows no UNDERRUN in patched.log``.

``limits`` with ``+open`` now ends at 153.4 us of simulated time, past the
bench's watchdog of 150 us. The bench takes the limit from ``+watchdog_us``,
and ``make cut-bench`` gives 200. Without ``+open`` the run ends at 137.5
us, so sign-off's runs keep the default.

7.4 Not run
-----------

The bench, coverage and mutant checks of sign-off were not run again on the
changed bench patch, and the whole sign-off was not run. No change of the
RTL was tried against the cases. Finding H2 also names a start with one
word kept, whose second word is due by ``S+13``, and this has no case.
Findings H5 (a reset that reaches the fetch and the channel in different
cycles) and N1 to N3 have no case either. The bench names a trial by its
shift against its own schedule, and which shift puts a host slot at
``S+1`` is known only from the trace.

8 Need-order form
=================

The release patch serves the started gates of each fetch in the order of
their need. A 6-bit count ``slack`` for each channel holds the cycles left
before its next word must be read. A start sets it to
``8*2**s*(1+kept) - 2**s - 2``, every cycle takes one off, every word read
adds ``8*2**s``, and it saturates at 0 and 63. The step ``s`` comes from the
dispatch with the first-word request (``first_step``), is kept beside each
pending command and is loaded into ``word_step`` with the gate. The order
register ``older`` holds the need order from the slack of the cycle before,
with the age order (now the register ``age``) on a tie. A started ready
gate with slack below 4 (``pressed``) lets continuation words go ahead of
first words. The held credit and its registers are gone, so the bench
patch of runs 69 to 72 no longer compiled.

8.1 Checks
----------

The fetch side of ``tb/credit_checks.sv`` now binds ``words_left``,
``slack``, ``word_step``, ``age``, ``first_go`` and ``first_count`` in place
of ``held``, ``served``, ``urgent`` and ``load_ahead``, and the channel side
binds the gate's ``gate_active``, ``gate_tag``, ``gate_step``, ``point`` and
``tick``. The live drop, purge, binding, stale range and stale step checks
are unchanged. The kept bound and the count take the credits alone. The
checks of the held credit and its urgency are gone. The checks that are new
or changed are listed below, each with a hand mutant of section 8.4 on which
it was seen to fail.

============  ===========================================================  ==============================
Check         Fails when                                                   Seen to fail on
============  ===========================================================  ==============================
Kept bound    Credits and kept words queued or on their way exceed 2       Start credits ignore the
                                                                           words read ahead
Count         Credits plus every word queued or on its way plus every      Order takes equal slack as
              return due differ from 2 plus ``stale``                      smaller
Credits       After a start ``credits`` is not 2 less the words read       Start-cycle read of a head
              ahead for the gate and a start-cycle read of a head          fetched ahead keeps its
              fetched ahead, or outside a start it moves by other than     credit
              the send and a return counted while ``stale`` is 0
Slack         After a start ``slack`` is not the count of the gate's step  Start ignores the words read
              and the words read ahead for it, or outside a start it       ahead, no saturation at 63
              moves by other than one down (held at 0) or a word period
              less one for a read, saturating at 63
Need          While the fetch reads a playing gate's words, ``slack``      Start sets slack one cycle
              differs from the cycles left before the word after those     high, dispatch sends step 0
              queued or on their way must be read (needed in the first
              cycle of the last point of the word before it, read five
              cycles ahead), or is above it after a clip at 63, or the
              fetch's step differs from the channel's
Order         A channel is read while another ready channel of the same    Order serves the larger slack
              kind had a smaller slack in the cycle before, or the same    first, tie goes by index
              slack and the older age, or while a started gate is ready
              and the read is for a head fetched ahead
Age           After a start the age registers differ from the order in     Starts in one cycle ordered
              which a start makes the gate the youngest, starts in one     against the index
              cycle by index, and the others keep their order
First words   A first word is read while a started ready gate has slack    Pressed below slack 2,
              below 4, or a continuation word is read while a first word   pressed below slack 8
              waits and no such gate exists
============  ===========================================================  ==============================

The need check starts four cycles after the fetch's start, when the channel
plays the gate, and stops at the gate's last read. Its branch for a need
already past, where ``slack`` must be 0, fired only in
``limits_tag_alias_cut``. A report of each new check is quoted below.

.. code-block:: text

   ERROR [limits_cut_ahead] partition 1 channel 0: 2 credits, not 1, after 1 with start 1 (0 read ahead), read 1, return 0, stale 0
   ERROR [limits_cut_ahead] partition 1 channel 0: slack 5, not 13, after 23 with start 1 (0 read ahead), read 1, step 0
   ERROR [limits_cut_ahead] partition 3 channel 2: fetch reads the gate's words at step 0, the channel plays step 1
   ERROR [limits_cut_ahead] partition 1 channel 0: slack 10, need in 18 cycles, point 0 tick 0 step 0, 2 words in hand
   ERROR [limits_cut_phases] partition 3 channel 3 (slack 9, fetched ahead 0) read while channel 0 (slack 8, fetched ahead 0) was ready
   ERROR [limits_cut_of_cut] partition 0 channel 0 younger than channel 3 after start 11
   ERROR [limits_review_h1] partition 1 first word read while channel 0 is ready with slack 3
   ERROR [limits_cut_step0] partition 1 continuation word read ahead of a waiting first word with no gate under slack 4

8.2 Cases and credit checks (run 78)
------------------------------------

Run 78 is ``make -j2 cut-bench`` and ``make cut-bench-checks`` on the
need-order form. The review cases of section 7 now run with a plusarg of
their own (``+review``) and the tag alias case stays behind ``+open``.
``make cut-bench`` gives both and ``+watchdog_us=200``. Sign-off's runs give
neither, so their ``limits`` ends at about 137.5 us, within the default
watchdog of 150 us.

The four review cases pass on the patched RTL and still fail with UNDERRUN
on the 1.2 RTL. ``limits_over_rule`` and ``limits_youngest_lost`` fail on
the need order. They play a seventh step-0 gate over the bandwidth rule and
expect it alone to end early, as the Interface Specification (section 6.4)
and the Integration Notes (section 8) state. In the need order every gate
of the schedule ends early, between samples 31 and 95 of 384, in all four
partitions of ``limits_over_rule`` and in all 84 schedules of
``limits_youngest_lost``. The credit checks report nothing in either case.
The cases stay unchanged, and ``make cut-bench`` lists them as misses that
must pass on the 1.2 RTL and fail on the patched RTL. The results that
changed or matter are listed below.

======================  ===========  ===========  ====================
Case                    1.2 RTL      Run 69       Run 78
======================  ===========  ===========  ====================
limits_cut_step0        FAIL (44),   PASS         PASS
                        UNDERRUN
limits_cut_late         FAIL (23)    PASS         PASS
limits_tag_alias_cut    FAIL (74)    FAIL (75)    FAIL (90), open
limits_review_h1        FAIL (8),    FAIL (8),    PASS
                        UNDERRUN     UNDERRUN
limits_review_h2        FAIL (8),    FAIL (8),    PASS
                        UNDERRUN     UNDERRUN
limits_review_h3        FAIL (8),    FAIL (8),    PASS
                        UNDERRUN     UNDERRUN
limits_review_h4        FAIL (14),   FAIL (8),    PASS
                        UNDERRUN     UNDERRUN
limits_over_rule        PASS         PASS         FAIL (24), miss
limits_youngest_lost    PASS         PASS         FAIL (504), miss
Other 12 tests          6 PASS,      PASS         PASS
                        6 FAIL
======================  ===========  ===========  ====================

The review cases of run 69 are those of run 72 on the held form. Of the 90
errors of ``limits_tag_alias_cut``, 40 come from the credit checks, 16 of
them from the need check, which counts the aliased words as the gate's own.
``make cut-bench-checks`` passes a run that ends with BENCH PASS, or a
``limits`` run whose only failing cases are the two misses and in which no
credit check reported. Eleven runs end with BENCH PASS and ``limits`` with
the two misses alone, all with a simulator exit of 0. The largest
``stale`` of each run is listed below.

==============  =============  =============  =============
Run             Run 62         Run 69         Run 78
==============  =============  =============  =============
workload        1              1              1
gates           2              2              2
pages           1              1              1
limits          5              4              5
other eight     0              0              0
==============  =============  =============  =============

In run 78 ``limits`` reaches 5 first in ``limits_cut_late``, as in run 62.
The held credit of run 69 kept a cutting gate from a second read until the
cycle after its first, and the need order reads it at once. Some lines of
the run are quoted below.

.. code-block:: text

   ERROR [limits_over_rule] p0_over: channel 0 of partition 0 ended at sample 79 of 384
   ERROR [limits_youngest_lost] p0_lost0_o3: channel 1 of partition 0 ended at sample 79 of 384
   cut-bench: PASS (1.2 RTL fails, patched RTL passes but for 1 open case and 2 misses)
   cut-bench-checks: limits BENCH FAIL, pass but for the listed misses, credit check errors 0, simulator exit 0, largest stale 5

The new requirements of ``make cut-bench`` were seen to fail with a
patched log replaced by that of a mutant whose pressed limit is 2
(``cut-bench: review case limits_review_h1 does not pass on the patched
RTL``) and by the 1.2 log (``cut-bench: open case or miss limits_over_rule
does not fail on the patched RTL``). ``make cut-bench-checks`` with its
folder on the tree of the mutant whose pressed limit is 8 failed ``limits``
with 5 credit check errors.

8.3 Sign-off bench, coverage and mutants (run 79)
-------------------------------------------------

Run 79 is ``signoff run signoff/bseq_top_cut.toml --only
lock,design,bench,coverage,mutants -j 4 --out build/so_func_need`` after
``make cut-eco-src``. It ended FAIL, with the results listed below.

=========  ====================================================================
Check      Result
=========  ====================================================================
lock       PASS
design     PASS, 14 of 14
bench      FAIL, 18 of 19; ``limits`` fails in ``limits_over_rule`` (24) and
           ``limits_youngest_lost`` (504), every other run and case passes;
           start latency 16 on every channel, 1 record per cycle
coverage   ERROR, 1 of 2; the line run of ``limits`` does not pass, so no
           coverage figure was given
mutants    ERROR, 0 of 1; ``limits`` without a mutant does not pass, so no
           mutant was run
=========  ====================================================================

The two failing cases are the misses of section 8.2. Sign-off's bench
cannot pass on the need-order form until the cases, the Interface
Specification (section 6.4) and the Integration Notes (section 8) agree on
which gates lose words over the rule. Coverage and sign-off's mutants of
the need-order RTL are therefore not known.

8.4 Hand mutants (run 80)
-------------------------

Each of 21 mutants changes one term of the new logic in a scratch copy of
the patched tree, none of them committed. ``limits`` ran once on each with
``+open +review +watchdog_us=200`` and the credit checks. A case fails on
its samples or ERROR when it reports errors that are not the credit
checks' own, and the two misses and the tag alias case, which fail on the
patched RTL, are left out of that column. The results are listed below.

=========================================================  ============================  ================================
Mutant                                                     Samples                       Credit checks
=========================================================  ============================  ================================
Start sets slack one cycle high                            limits_review_h4              slack, need
Start ignores the words read ahead                         limits_cut_rule_host,         slack, need
                                                           h2, h3
Start-cycle read of a head fetched ahead adds nothing      none                          slack, need
Slack does not count down                                  h1, h4                        slack, need
Count-down wraps below zero                                none                          slack
A read adds a whole period, without the cycle              none                          slack, need
A read adds the period of the head, not of the gate read   h3                            slack, need
No saturation at 63                                        none                          slack
Order serves the larger slack first                        limits_cut_at_rule,           order
                                                           limits_cut_rule_host, h2 to
                                                           h4
Order takes equal slack as smaller                         ten cases, h2 to h4 among     kept bound, count, range, step,
                                                           them                          credits, need, live drop
Tie goes by index, not age                                 none                          order
Starts in one cycle ordered against the index              none                          age
Pressed below slack 2                                      h1, h4                        order, first words
Pressed below slack 8                                      none                          first words
Pressed also by a head fetched ahead                       none                          first words
A pressed gate does not hold back first words              h1, h4                        count, range, step, order,
                                                                                         first words
Dispatch sends step 0                                      none                          need
Step kept in the other waiting slot                        h2, h3                        slack, need
Gate step loaded from the other slot                       h3                            slack, need
Start credits ignore the words read ahead                  sixteen cases                 kept bound, credits, slack,
                                                                                         need, live drop
Start-cycle read of a head fetched ahead keeps its credit  limits_cut_ahead              kept bound, credits, need,
                                                                                         live drop
=========================================================  ============================  ================================

In the table h1 to h4 stand for ``limits_review_h1`` to ``h4``. Every
mutant is caught, and none survived. Nine change no sample of ``limits``
and are caught only by the bound checks, which sign-off's runs cannot
bind. "Order takes equal slack as smaller" also breaks the credits. Two
ready channels with equal slack then each see the other as first, so
neither is picked, and the read still goes out for channel 0 without a
credit spent.

8.5 Not run
-----------

Sign-off's coverage and mutant checks gave no figure, because its bench
fails on the two misses. Gatesim was not run, and the bound checks cannot
run on a netlist. The hand mutants ran through ``limits`` only, not
through the other eleven runs. The review's cycle model was not run again
in this record, and the whole sign-off was not run. The cases of the
bandwidth rule were not changed, and no case yet states which gates lose
words over the rule in the need order.
