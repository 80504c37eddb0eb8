..
   ==========================================================================
   fetch_cycle.rst -- cycle model of the envelope fetch, run 73
   ==========================================================================

==========================================
Cycle model of the envelope fetch (73)
==========================================

The fetch cycle model (``model/fetch_cycle``) runs the RTL of
``envelope_fetch`` against a C++ model of its seven channels, cycle by
cycle, on random schedules that keep the bandwidth rule of the Interface
Specification, section 6.4. Run 73 made the two sweeps of the 1.3 forms and
the model's cases, on this machine with 8 workers, from an empty
``build/fetch_cycle``. The commands were:

.. code-block:: text

   make fetch-cycle FORM=release
   make fetch-cycle FORM=need
   make fetch-cycle-cases
   make fetch-cycle-cuts FORM=release
   make fetch-cycle-cuts FORM=need

1 Sweeps
========

Each sweep ran 200 schedules of each kind at rule targets 6.0 and 5.0 and
passed, since no run crashed and every summary line was parsed. The runs
with an underrun on each form are listed below, with the underruns in
parentheses. No run of either form lost or misplaced a word, started a gate
without its first word or failed a check.

======  ======  ============  ===========
Target  Kind    Release form  Need form
======  ======  ============  ===========
6.0     edge    63 (88)       0
6.0     burst   99 (226)      0
6.0     allcut  46 (61)       0
6.0     nocut   1 (1)         0
5.0     edge    12 (12)       0
5.0     burst   42 (52)       0
5.0     allcut  15 (15)       0
5.0     nocut   0             0
======  ======  ============  ===========

Two lines of the release form's summary are given below. The scenario files
of all failing runs are in
``build/fetch_cycle/release/runs``.

.. code-block:: text

   failing  target 6.0  kind edge  seed 9  load 6.0  ERROR @569 UNDERRUN ch0 gate 53 word 2 step 0 unfetched (start at the channel 554)
   failing  target 6.0  kind burst  seed 1  load 6.0  ERROR @257 UNDERRUN ch3 gate 18 word 3 step 0 unfetched (start at the channel 234)

The release form therefore loses words within the rule, also at 5.0, while
the Interface Specification, section 6.4, states that a step-0 cut within
the rule loses none. The need-order form loses none in either sweep. The
one underrun of the nocut kind at 6.0 (seed 82, word 5 of a step-0 gate
fetched ahead) comes from a schedule with no cut, and it was not analysed
further. The cut runner (``cuts.py``, 16,128 runs a form) found no error on
either form.

2 Cases
=======

Each mutant of the release RTL in ``tests/cases/fetch_cycle`` was built and
swept with 10 runs of each kind at 6.0. The integrity errors that each
mutant showed are listed below, and the release RTL as patched showed none
in the same runs (23 underruns).

=========================  ===================================  ==========  ====================
Mutant                     Change                               Integrity   First error shown
                                                                errors
=========================  ===================================  ==========  ====================
no_stale_skip              Returns of stale words count         68,910      LOST
two_credits_unfetched      An unfetched start gets two credits  6,555       credits above two
held_never_returned        The held credit never comes back     3,407       stale wraps
no_kept_words              A start ignores words fetched ahead  3,969       LOST
unfetched_not_oldest       An unfetched start is not oldest     19,063      age order
=========================  ===================================  ==========  ====================

The summary check refused each of its four broken summaries: a missing
result line, a result line without its fault count, a crashed run and a
kind with fewer runs than asked for.

3 Run times
===========

The wall times of run 73 are listed below. The sweeps include the build of
their form's testbench, about 3 s, and the cases the builds of the five
mutants.

==================================  ========
Command                             Time
==================================  ========
make fetch-cycle FORM=release       11.9 s
make fetch-cycle FORM=need          11.1 s
make fetch-cycle-cases              11.4 s
make fetch-cycle-cuts FORM=release  6.8 s
make fetch-cycle-cuts FORM=need     11.5 s
==================================  ========

``make ci`` runs ``make fetch-cycle-cases`` in its 1.3 part. The sweeps
stay out of it, since their underrun counts are findings.

4 Not checked
=============

The model's channel side is a C++ model of the Interface Specification,
section 10, and not the channel RTL, and the RAM is a stub. Resets after
power-on and start-now commands are not modelled. The cause of the
release form's underruns was not traced in this run.
