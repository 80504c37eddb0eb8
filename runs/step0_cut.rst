..
   ==========================================================================
   step0_cut.rst -- step-0 cuts in the envelope fetch, candidate and counts
   ==========================================================================

==============================================
Step-0 cuts in the envelope fetch (candidate)
==============================================

Each channel of a partition has a two-word queue for continuation words,
and the envelope fetch of the top (``rtl/envelope_fetch.sv``, instances
``u_fetch[0..3]``) sends a channel a word only against a credit. The fetch
keeps a copy of the channel's pending commands, whose head starts three
cycles before the channel's own start, and a word reaches the channel five
cycles after its RAM read. The channel returns one credit a cycle for every
word it takes, discards or drops.

Section 6.4 of the Interface Specification and section 11 of the
Integration Notes list a limit of release 1.1. A start that cuts a playing
gate whose words are still being fetched gets its continuation words only
from three cycles before its start, and the credits of the cut gate's words
come back after the start, so a cutting gate must use step 1 or more. This
record gives a candidate fix in the top's RTL, a bench case for it and the
cells that the fix would take as an ECO of the 1.1 top. The fix is not part
of a release.

1 Cause
=======

A per-cycle print of partition 1's fetch and channel 0 was added to scratch
copies of the bench. The lines below are one cut on the 1.1 RTL, with
cycles counted from the channel's start of the cutting gate (tag 5). The cut
gate (tag 4) has one word in the queue and one on its way.

::

   -3   fetch   head starts, reload for tag 5, credits 1, sends a tag-4 word
   +0   channel start of tag 5, the tag-4 word in the queue is discarded
   +2   fetch   first credit back, usable from +3
   +2   channel tag-4 word dropped
   +4   fetch   second credit back, sends word 1 of tag 5
   +5   fetch   sends word 2 of tag 5
   +8   channel word boundary of tag 5 without word 1: UNDERRUN
   +9   channel word 1 of tag 5 arrives and is dropped

At step 0 the gate's first continuation word must be in the queue at +8,
so its read is due by +2. The first credit of the discarded words can be
used from +3, so the word is late even when no other read competes for the
RAM (here it was read at +4). At step 1 the word is due eight cycles later,
which is why section 6.4 asks for step 1 or more.

2 Change
========

``rehearsal/step0_cut.patch`` applies after ``eco/*.patch`` and changes
``rtl/envelope_fetch.sv`` only. No port of either level changes. When the
fetch's copy starts a channel's head, the channel will discard at its start
every word except those already sent for the new gate. Each word sent on
or after the following cycle reaches the channel three or more cycles after
that start, when the discarded words have left its queue. The fetch
therefore takes the credits of those words back at its own start and
skips the returns still due for them:

- ``credits`` is set to 2 less the words already sent for the new gate
  (``kept``, nonzero only when the gate was fetched ahead).
- ``stale`` (2 bits per channel, 14 flops per instance) counts the credit
  returns still due for discarded words. A return is taken off ``stale``
  while it is nonzero and added to ``credits`` otherwise.

A start that comes while ``stale`` is nonzero takes nothing back and counts
as in release 1.1. Without that condition the new value of ``stale`` overflowed
its 2 bits on a scratch schedule with cuts 3 to 5 cycles apart (flagged
SPACING), and ``credits`` read 3 in four cycles, one word more than the
channel's queue holds. With it the same schedule passed, with 32 starts
taking the 1.1 path and ``credits`` never above 2. The same cut as in
section 1 with the candidate is listed below.

::

   -3   fetch   head starts, credits taken back (2), 2 returns marked stale
   -2   fetch   sends word 1 of tag 5
   -1   fetch   sends word 2 of tag 5
   +2   fetch   return skipped, 1 still due
   +3   channel word 1 of tag 5 queued
   +4   channel word 2 of tag 5 queued
   +4   fetch   return skipped, none due
   +8   channel word 1 taken at the word boundary

3 Bench
=======

``rehearsal/step0_cut_bench.patch`` applies over ``tb/`` after
``eco/bench_bursts.patch`` and adds ``limits_cut_step0`` to the run
``limits``. Each channel of partition 1 plays an 8-word step-0 gate, which a
3-word step-0 gate cuts 20 to 35 cycles after its start (16 offsets, 112
cuts). A cutting gate counts beside the gate it cuts, so three channels play
at a time to stay within the bandwidth rule of section 6.4. The samples and
ERROR are checked as in ``limits_cut_phases``.

Each copy was run as ``make eco-bench`` runs its copies, with the simulator on
4 threads and ``+test=NAME +period_ns=0.6779`` (about 3 s a run). The 1.1
copy holds every ``eco/*.patch`` and the bench case, and the candidate
copy adds ``rehearsal/step0_cut.patch``. On channel 7 of the 1.1 copy the cuts
at offsets 2, 3, 4, 10, 11 and 12 ended with UNDERRUN, three offsets in
every eight. The results are listed below.

======================================  ==============================  ==============
Bench                                   1.1 RTL                         Candidate
======================================  ==============================  ==============
``limits_cut_step0``                    FAIL, 782 samples differ,       PASS
                                        ERROR shows UNDERRUN
Other tests of ``limits`` (7)           PASS                            PASS
Every run of the 1.1 bench (12 runs,    PASS                            PASS
57 tests), without the new case
======================================  ==============================  ==============

The 1.1 runs are workload, gates, frames, pages, reply, lanes, skew,
reset_lane, reset_core, reset_all, reset_transfer and limits. The sign-off
bench (``signoff run CONFIG --only design,bench -j 4``, with a scratch copy
of ``signoff/bseq_top_eco.toml`` whose design file names each copy) gave the
same results in Verilator with the new case: every run passes with the
candidate, and on the 1.1 copy only ``limits`` fails, with the same 782
samples. The twelve runs took 25.4 s of simulation with the candidate
against the limit of 40 s.

A scratch print of the fetch's starts over the twelve runs of the candidate
with the new case shows which paths of the change were taken. The counts
are listed below.

===========================================================  ======
Start of a head in the fetch's copy                          Starts
===========================================================  ======
Fetched ahead, no discarded word (``stale`` stays 0)         5,711
Fetched ahead, 1 or 2 discarded words (``kept`` 0 or 1)        602
Loaded at the start, 1 or 2 discarded words                    603
With returns still due from an earlier start                     0
===========================================================  ======

In the same runs the last return for the discarded words of a start came at
most 7 cycles after the fetch's start (1,205 starts).

4 Cell counts
=============

4.1 Method
----------

The patched top was synthesized twice by ``tools/synth.tcl`` as
``eco-top-synth`` does, with ``THREADS=4``. The same command on the 1.1
sources gives the 1.1 synthesized netlist byte for byte.

- Full library: ``flow/bseq_top/setup.tcl``, as the release.
- Spare mix: ``flow/lib/spare_synth.tcl`` with ``DESIGN=bseq_top``, which sources the release setup
  and puts every LVT and SLVT cell on the dont-use list except INVx1, INVx4,
  BUFx2, BUFx4, NAND2x1, NOR2x1, AO21x1, OA21x2, AO22x1, OA22x2, XOR2x1,
  XNOR2x1, DFFHQNx1, TIEHIx1 and TIELOx1 (all LVT). The clock gate ICGx2
  that the RTL names and the reset synchronizer flops (DFFASRHQNx1, LVT and
  SLVT) stay as in the release. The scan twin SDFHx1 comes in at layout.

Both netlists were compared with the 1.1 routed top by ``scripts/eco_cones.py``
with the LEF and Liberty lists of the cones rule (the kit's INVBUF, SIMPLE,
AO and OA Liberty, LVT and SLVT, at SS). These hold every combinational
cell of both netlists. The copied gates carry numbered names without an
instance path, so ``rehearsal/cone_counts.py`` reads the new netlist and
gives each copied gate to the ``u_fetch`` instance whose changed ends it
reaches. No gate reached the ends of two instances. The commands are listed
below, from the worktree root with ``build`` holding the scratch folders.
``build/src`` holds ``rtl/``, ``tb/`` and ``sim/`` with ``eco/*.patch`` and
``rehearsal/step0_cut.patch`` applied, as ``eco-src`` makes its copy.
``SYNTH_RUN`` is the synthesis command of ``tools/tools.mk``, ``RELEASE`` is
the build folder of release 1.1, and ``ECO_LEFS`` and ``ECO_LIBERTY`` are the
lists of ``mk/eco.mk`` with the partition LEF from ``RELEASE``.

::

   RTL_FILES="$(python3 scripts/design_files.py designs/bseq_top.json \
       | tr ' ' '\n' | sed 's|^|build/src/|')" SDC_FILE=constraints/bseq_top.func.sdc \
       THREADS=4 $SYNTH_RUN flow/bseq_top/setup.tcl build/synth_full
   (the same with DESIGN=bseq_top, flow/lib/spare_synth.tcl and build/synth_spare)
   python3 scripts/eco_cones.py --layout $RELEASE/eco/bseq_top/final/bseq_top.v \
       --new build/synth_full/bseq_top.v --lef $ECO_LEFS --liberty $ECO_LIBERTY \
       --tcl build/cones_full/cones.tcl --report build/cones_full/cones.rpt
   python3 rehearsal/cone_counts.py build/cones_full/cones.tcl \
       --new build/synth_full/bseq_top.v --lef $ECO_LEFS

4.2 Results
-----------

The figures of both syntheses are listed below, beside the 1.1 ECO.

=================================  ==============  ==============  ==============
Figure                             1.1 ECO         Full library    Spare mix
=================================  ==============  ==============  ==============
Synthesized cells                  42,393          42,611          53,832
Registers                          14,595          14,651          14,651
Estimated clock miss (ps)          9               7               33
Ends changed                       648             112             112
Flops added                        28              56              56
Gates copied                       3,461           1,409           2,125
Gates copied per instance          842 to 887      346 to 362      507 to 561
=================================  ==============  ==============  ==============

The changed ends are ``credits`` and ``stale`` of each channel, 28 in each
instance. The copied gates and added flops of the full-library synthesis
are listed below by cell and instance (generated by
``rehearsal/cone_counts.py``).

===========================  ==========  ==========  ==========  ==========  ==========
Cell                         u_fetch[0]  u_fetch[1]  u_fetch[2]  u_fetch[3]       Total
===========================  ==========  ==========  ==========  ==========  ==========
AND2x2_ASAP7_75t_L                    7           7           3           6          23
AND2x2_ASAP7_75t_SL                   5           1           6           5          17
AND3x1_ASAP7_75t_L                   15          20          20          21          76
AND3x1_ASAP7_75t_SL                   1           2           1           1           5
AND4x1_ASAP7_75t_SL                   0           0           0           1           1
AND5x1_ASAP7_75t_SL                   1           1           1           0           3
AO21x1_ASAP7_75t_L                    2           0           0           0           2
AO21x1_ASAP7_75t_SL                   1           0           3           1           5
AO21x2_ASAP7_75t_SL                   0           3           3           2           8
AO221x1_ASAP7_75t_L                  14          15          15          14          58
AO221x1_ASAP7_75t_SL                  2           3           3           1           9
AO32x1_ASAP7_75t_L                   26          37          42          46         151
AO32x1_ASAP7_75t_SL                   7           2           3           0          12
AO331x1_ASAP7_75t_SL                  0           0           1           0           1
AO332x1_ASAP7_75t_L                   0           0           1           0           1
AO332x1_ASAP7_75t_SL                  1           1           1           1           4
AO332x2_ASAP7_75t_SL                  1           0           0           0           1
AO33x2_ASAP7_75t_L                   27          19          12          17          75
AOI21x1_ASAP7_75t_L                   3           5           7           8          23
AOI21x1_ASAP7_75t_SL                  1           2           0           0           3
INVx1_ASAP7_75t_L                    77          69          75          65         286
INVx1_ASAP7_75t_SL                   19          16          14          21          70
INVx2_ASAP7_75t_SL                    0           2           0           0           2
MAJx2_ASAP7_75t_L                     5           5           5           3          18
NAND2x1_ASAP7_75t_L                   9           7           8           6          30
NOR2x1_ASAP7_75t_L                    9           7           9           7          32
NOR2x1_ASAP7_75t_SL                   0           2           1           3           6
OA211x2_ASAP7_75t_L                   2           1           1           1           5
OA211x2_ASAP7_75t_SL                  0           0           0           1           1
OA21x2_ASAP7_75t_L                   12           7           8           5          32
OA21x2_ASAP7_75t_SL                   2           3           2           2           9
OA222x2_ASAP7_75t_L                   9           7          11           7          34
OA22x2_ASAP7_75t_L                    2           1           2           1           6
OA22x2_ASAP7_75t_SL                   1           1           0           1           3
OA331x1_ASAP7_75t_L                   0           5           6           6          17
OA331x1_ASAP7_75t_SL                  1           0           0           1           2
OA332x1_ASAP7_75t_L                  11          12           8          14          45
OA332x1_ASAP7_75t_SL                  3           6           4           6          19
OA332x2_ASAP7_75t_SL                  1           0           0           0           1
OA33x2_ASAP7_75t_L                    0           2           3           0           5
OAI21x1_ASAP7_75t_L                   0           0           1           0           1
OAI21x1_ASAP7_75t_SL                  0           2           1           1           4
OAI22x1_ASAP7_75t_L                   0           0           2           3           5
OAI22x1_ASAP7_75t_SL                  0           0           0           1           1
OR2x2_ASAP7_75t_L                    14           5           4           1          24
OR2x2_ASAP7_75t_SL                    1           1           0           0           2
OR3x1_ASAP7_75t_L                     4           0           0           0           4
OR3x1_ASAP7_75t_SL                    0           0           1           0           1
XNOR2x1_ASAP7_75t_SL                  2           3           3           0           8
XNOR2x2_ASAP7_75t_L                  12          18          12          14          56
XNOR2x2_ASAP7_75t_SL                  4           2           4           3          13
XOR2x1_ASAP7_75t_SL                   0           1           0           0           1
XOR2x2_ASAP7_75t_L                   47          42          46          47         182
XOR2x2_ASAP7_75t_SL                   1           1           0           4           6
DFFHQNx1_ASAP7_75t_L (flop)          14          14          14          14          56
Gates                               362         346         353         348        1409
Flops                                14          14          14          14          56
Changed ends                         28          28          28          28         112
===========================  ==========  ==========  ==========  ==========  ==========

The same for the spare mix is listed below.

===========================  ==========  ==========  ==========  ==========  ==========
Cell                         u_fetch[0]  u_fetch[1]  u_fetch[2]  u_fetch[3]       Total
===========================  ==========  ==========  ==========  ==========  ==========
AO21x1_ASAP7_75t_L                   42          41          38          35         156
AO22x1_ASAP7_75t_L                   91          86          97          85         359
INVx1_ASAP7_75t_L                   143         158         129         136         566
INVx4_ASAP7_75t_L                     0           1           0           0           1
NAND2x1_ASAP7_75t_L                  55          67          55          52         229
NOR2x1_ASAP7_75t_L                   77          74          67          57         275
OA21x2_ASAP7_75t_L                   61          53          49          53         216
OA22x2_ASAP7_75t_L                   25          31          37          37         130
XNOR2x1_ASAP7_75t_L                  36          37          33          37         143
XOR2x1_ASAP7_75t_L                   11          13          11          15          50
DFFHQNx1_ASAP7_75t_L (flop)          14          14          14          14          56
Gates                               541         561         516         507        2125
Flops                                14          14          14          14          56
Changed ends                         28          28          28          28         112
===========================  ==========  ==========  ==========  ==========  ==========

Two figures of the cone copy matter for the spare budget. A layout net is
reused only when it is proved equal to the new net over at most 16 leaves,
so the start compare and the arbiter behind ``started`` and ``pick`` are
copied whole for each channel, although the layout already holds them.
That is why 28 changed ends take about 350 gates in each instance. Also,
the copies are named after the new netlist's numbered cells, and 390 of the
1,409 names of the full-library edits (44 of 2,125 for the spare mix) are
already taken by cells of the 1.1 ECO in the routed top. The edits cannot be
applied to the 1.1 layout as written.

5 Not run
=========

The candidate was not taken through the ECO stages, timing, equivalence,
sign-off, coverage or mutants. The schedule with close cuts was a scratch
case and is not part of the bench patch. The documents still state the
limit.
