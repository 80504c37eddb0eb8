..
   ==========================================================================
   release_1_5.rst -- release 1.5, runs 143 to 154
   ==========================================================================

===========================================
Release 1.5, runs 143 to 154
===========================================

Release 1.5 mends the envelope writes that release 1.4 lost when the host
rewrote a word before the first reply word of its readback. Runs 143 to 151
and 153 were made in the working build of this machine, runs 152 and 154 in clean clones
with an empty ``build/`` and an empty ``HOME``, all on 8 threads. Slacks
are in ps.

1 Held writes behind readbacks
==============================

In release 1.4 a write whose word a waiting readback read was held until
every readback that came before it had read the RAM, and the two-entry
write queue was first in, first out, so every write behind a held write
waited with it. At the bandwidth rule's limit a readback and a rewrite of
its word every 7.1 core cycles need two host cycles where the fetch leaves
one in four, and the 1.4 bench cases of the fault (``reply_env_rewrite_stream``,
``reply_env_reads_rewrite``, ``reply_env_rewrite``, ``reply_env_random``)
lose writes with ENV_QUEUE in every partition.

The work that such a host asks for is bounded only by its 32 reply words,
and the two obvious mends cost area that the band does not have. One more
128-bit entry in each fetch costs about 58 um2 of scan-sized cells with its
multiplexer, 232 um2 for the four, against 180 um2 that the band's
tolerance left at 64.4%. Writes that wait for their readbacks need about
one place for each readback that waits, and the host queue model (section
2) loses writes with the four places of 1.5 and no reply pause in 100 of
200 runs of the rewrite stream.

The mend (``eco/host_queue_held.patch``) keeps the writes in order and
adds no data register beyond a clock gate:

* The oldest write waits in the RAM wrapper's write data register, which
  now loads only when the fetch moves a write there, and two entries and
  the decoder's data register, which holds the newest write until the next
  data beat, make four places.
* Each write keeps the set of waiting readbacks of its word that came
  before it. Those readbacks take the host cycles until the oldest write's
  set is empty, and readbacks are served in any order, since each reply has
  its slot in the reply FIFO.
* A write of a word whose latest waiting write has met no readback of that
  word replaces that write's data.
* The reply FIFO sends no word while any envelope readback waits for its
  RAM, so the host's 32 reply words count every readback until none waits.

Synthesized alone, one fetch takes 1,161.3 um2 of scan-sized cells against
1,120.3 in 1.4, with 47 flops more. The reply port gained a pause register,
and its output logic was written so that reply_ready only picks between
two next values made from registers (section 4).

2 Host queue model
==================

``model/host_queue.py`` runs the host queue of one fetch cycle by cycle at
the bandwidth rule's limit: one host cycle in four, lane beats at 59 core
cycles for 25 beats, ENV_WRITE as a header and a data beat, a host that
waits for reply room before each readback and counts a word when it
leaves, the reply pause three cycles after the state that sets it, moves up
the queue a cycle after the head goes, and readbacks served from the
lowest entry, as in the RTL. Each
stream runs in the 4 phases of the host cycle, the 25 phases of the lane
beat and with host delays of 8 and 20 cycles, 200 runs. A search climbs
from a seeded mix towards lost writes. The results are those of the model's
tests and of ``make host-queue-search`` and ``make host-queue-search-case``:

==========================================  ================  ======================
Host stream                                 Rules             Runs losing a write
==========================================  ================  ======================
ENV_READ and rewrite of one word, 60 pairs  Release 1.4       200 of 200
Eight ENV_READs, then sixteen ENV_WRITEs    Release 1.4       100 of 200
Both streams, 12 seeded mixes               1.5               None, 3 writes waiting
48 searches of 400 steps                    1.5               None, 4 writes waiting
ENV_READ and rewrite, 60 pairs              1.5, no pause     100 of 200
Search case ``without_spare``               1.5, no decoder   90 of 200
Search case ``without_head_register``       1.5, no head      18 of 200
48 searches of 400 steps                    1.5, no decoder   5 with lost writes
==========================================  ================  ======================

Taking away the merge or the order of the head's readbacks lost no write
in eight searches of 300 steps each, so the model does not show them to be
needed. The model first ran a cycle kinder than the RTL in three places
(the pause's lag, the moves after the head goes and the order of the
readbacks), which the design review (section 5) found, and every figure
above is that of the corrected model. They shorten the waits: a stream of rewrites of one word takes one
place, and a held write waits only for the readbacks of its own word.

3 Bench
=======

The reply run of ``tb/tests_queue.svh`` gains four families of cases,
written from the specification (``eco/bench_host_queue_held.patch``):
``reply_env_rewrite_stream_p0`` to ``p3`` (the stream of the fault
report), ``reply_env_reads_rewrite_p0`` to ``p3`` (eight readbacks, then
sixteen writes, six rounds one metaframe apart), ``reply_env_random_p0``
to ``p3`` (240 seeded readbacks and writes of 4 to 8 words with idle beats)
and the existing ``reply_env_rewrite``, which now fails on ENV_QUEUE. All
run with six step-0 gates of the partition at the rule. ``make
queue-bench`` runs the reply run on 1.3, on 1.4 and on 1.5:

==================================  ====================  ====================  ====
Cases                               1.3                   1.4                   1.5
==================================  ====================  ====================  ====
rewrite_stream p0 to p3             ENV_QUEUE             ENV_QUEUE, 8 of 60    Pass
reads_rewrite p0 to p3              ENV_QUEUE             ENV_QUEUE             Pass
random p0 to p3                     ENV_QUEUE             ENV_QUEUE             Pass
reply_env_rewrite                   ENV_QUEUE             ENV_QUEUE, p0 to p2   Pass
Cases of 1.3's fault                ENV_QUEUE             Pass                  Pass
Every other case of the run         Pass                  Pass                  Pass
==================================  ====================  ====================  ====

The pause makes a host at the reply limit send more slowly, so the
one-bit, rewrite-stream and order cases play longer gate loads, which keep
the fetch at the rule for all their traffic. 64 one-bit pairs take 620
cycles on 1.5 against 487 on 1.4.

4 Layout (runs 143 to 150)
==========================

The top is a new run of the RTL of 1.5 in the floorplan of 1.0. The
partition is unchanged, and its routed database came out byte for byte
that of 1.4 after the route script changed (section 4.3).

4.1 Reply port
--------------

Run 143 placed the band at 64.4%, but the placer drew the reply FIFO and
the registers about 100 um east of the reply pins, towards the fetches
that feed them (centre of ``u_reply`` at x = 123 um, against 19 in 1.4).
Global routing missed by 67.8 on the reply FIFO's entry gates, and the
final stage closed the reply_ready input at +0.4. Run 144 registered the
pause at the reply port. The reply_ready paths then missed by 29.5 at the
final stage, with 232 ps of logic behind the 340 ps budget, measured from
a mean arrival 31 ps later than in run 143:

.. code-block:: text

   340.0  837.3 ^ input external delay
          848.0 ^ reply_ready (in)
          ...
         1106.1 ^ u_reply.reply_data[1]$_SDFFE_PP0P_/D
          -29.5   slack (VIOLATED)

Run 145 rewrote the port's output registers so that reply_ready picks
between two next values made from registers, the same function with its
load term taken out of the multiplexers. Its worst path moved to the
deskew's beat gate.

Two placements were judged at global routing and left. A density of 0.68
kept the reply FIFO at x = 105 um and missed by 89.8 at global routing. A
region that held ``u_reply`` and ``u_csr`` in the west gap was not kept by
the placer (cells up to x = 157 um) and pushed the band's other cells out
to 61.3%.

4.2 Last paths
--------------

Sign-off's timing of run 145 (``signoff run --only timing``) failed on two
ends:

.. code-block:: text

   fail setup/func/SS: -0.003076 ns, u_deskew.skid_read[8]$_SDFF_PP0_/QN to
        u_deskew.u_beat_gate.u_icg/ENA
   fail hold/shift/SS: -0.005552 ns, scan_in[34] to u_reply.g_entry[6].value[10]$_DFF_P_/SI

The beat gate of the deskew sits 250 ps higher in the tree than the
registers that drive its enable, and its enable setup at SS is 52 ps. The
flow repaired setup on the routed database to 0 ps and hold only in
functional mode.

4.3 Routed close (runs 147 and 148)
-----------------------------------

``flow/lib/route.tcl`` now repairs a level that sets
``routed_setup_margin`` once more after the routed repair: setup to that
margin with narrow-miss moves, then hold in shift mode. The top sets 3 ps,
because sign-off read its last paths about 0.5 ps worse than the flow. The
partition sets nothing and runs the same commands as before. In run 147
the setup repair stopped at +0.1 and sign-off read -1.05 on the beat gate,
while the shift hold passed. Run 148 gives a clock gate whose enable misses
the margin the SLVT gate of the same footprint before that repair, which
took the beat gate from -2.7 to +3.5 at the final stage:

.. code-block:: text

   close: u_deskew.u_beat_gate.u_icg from ICGx2_ASAP7_75t_L to ICGx2_ASAP7_75t_SL,
          enable slack -2.691238 ps

================================  =========  =========  =========  =========  =========  =========  =========
Figure                            Run 143    Run 144    Run 145    Run 147    Run 148    Run 149    Run 150
================================  =========  =========  =========  =========  =========  =========  =========
Setup, global route               -67.8      --         -67.8      -67.8      -67.8      -96.1      -67.7
Setup, final stage                +0.4       -29.5      -2.7       +0.1       +3.5       -43.4      +8.0
Hold, final stage                 +8.8       --         +8.7       +8.7       +8.7       +8.2       +9.1
Setup, sign-off SS                --         --         -3.1       -1.1       --         --         pass
Shift hold, sign-off SS           --         --         -5.6       pass       --         --         pass
Band, placed                      64.4%      --         64.4%      64.6%      64.6%      64.1%      64.3%
================================  =========  =========  =========  =========  =========  =========  =========

4.4 Reset mend and beat register (runs 149 and 150)
---------------------------------------------------

The design review (section 5) found that a core reset in the host cycle of
the head write reloaded the RAM's write data register. Its mend, one gate
of each fetch, gave run 149 a new placement in which the deskew's beat gate
sat even nearer the root (181 ps of the tree against 463 at the registers
that drive its enable) and missed by 51 before its swap to SLVT and by 43.4
after. The beat register's 129 bits are placed beside their loads across
the die in every run (10% to 90% of them between x = 9 and 268 um in 1.4),
so its gate's subtree is deep. Run 150 loads the beat register by enable
instead, which takes the enable to 129 data pins in a full cycle. Its
worst path is an entry gate of the reply FIFO, and sign-off's timing of its
layout passed (``signoff run --only timing``).

5 Design review
===============

The host queue change was reviewed before its layout by working host
streams through the RTL, a cycle port of its rules and the bench
(Marquee-BSEQ Design Review, section 7). The review found no stream within
the interface's rules that lost a write, returned a wrong readback or
stopped the reply port. It found one fault of the RTL (H1, a core reset in
the host cycle of the head write), a reply bound that later ENV_READs
break (H2), and four places where the documents or the model were a cycle
or a word off (H3 to H6). The bench case of H1 fails on the form before the
mend in every partition and passes after it (``make queue-reset-bench``).

6 Sign-off (run 151)
====================

``make signoff SIGNOFF_FLAGS=--record`` on the build of run 150 passed on
all four configurations, and ``make checks`` and ``make checks-spare``
passed. The partition's figures are those of 1.4, its layout unchanged.

.. code-block:: text

   SIGNOFF PASS bseq_part: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bseq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS bseq_part-spare: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bseq_top-spare: 30 passed; not applicable: antenna, rebuilt, faults, record
   note: the runs took 57 s in all; over 40 s makes gatesim and mutants slow

=================================  ============  ============  ============  ============
Figure                             bseq_part     bseq_top      bseq_part     bseq_top
                                                               spare         spare
=================================  ============  ============  ============  ============
Verdict                            PASS          PASS          PASS          PASS
Setup, SS                          +18.5         +18.1         +18.5         +10.4
Hold, FF                           +6.5          +8.9          +6.6          +8.9
IR drop, VDD / VSS                 0.36 / 0.35%  1.87 / 1.70%  0.36 / 0.35%  1.89 / 1.71%
Power, TT, mW                      20.5          251.1         20.7          252.0
Lines / branches                   100 / 100%    99.46 /       100 / 100%    99.46 /
                                                 99.09%                      99.09%
Mutants, drawn / control           28 / 19       29 / 18       28 / 19       29 / 18
=================================  ============  ============  ============  ============

The checks of the top with spares gave a flat setup of +7.4 at SS (an entry
gate of the reply FIFO) and a flat hold of +6.7 at FF (in a partition),
core_clk insertion 545.4 and skew 68.4 at SS, lane_clk 192.4 and 6.7, and
64.3% of the band at placement. The spare insertion put 897 spares into the
partition and 7,638 (716.3 um2) into the top, every logic cell within 27.9
um of one. ``make handoff`` and ``make handoff-check`` passed on this
build. ``signoff run --release`` on ``bseq_top-spare`` passed in the same
build (run 153):

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS bseq_top-spare: 31 passed; not applicable: antenna, rebuilt, faults

The metal-only rehearsals were not signed off again on the levels of 1.5.

A clean ``make signoff SIGNOFF_FLAGS=--record`` of commit ``67aa02b``, with
an empty ``build/`` and an empty ``HOME`` (run 154), passed on
``bseq_part``, ``bseq_top`` and ``bseq_part-spare`` with every figure of
run 151 but the simulators' run times. Its sign-off of ``bseq_top-spare``
and its checks had not finished when this record was written, so the run
stands unfinished here.

7 CI (run 152)
==============

``.ci/run`` passed in a clean clone of commit ``fc7161c``, whose build
inputs are those of the release, with an empty ``build/`` and an empty
``HOME`` in 1,738 s: the model's tests and searches, the view-corner cases,
sign-off's bench, coverage and mutants, the credit checks, ``make
queue-bench`` and ``make queue-reset-bench``, both levels to GDS with their
checks, the proofs, ``--early``, the spares with their route checks and
proofs, the rehearsals' edit lists, the spare cases and ``make gds-repeat``
with its case.

8 Open points
=============

* The model's searches are a random walk over host streams, not a proof,
  and the bench's random family is one seed per partition.
* No bench case fills the queue into the decoder's place: sign-off's
  coverage of the top misses the merges into that place and into the older
  write entry, and the move out of that place (99.46% of lines, 99.09% of
  branches). Only the model reaches four writes waiting.
* The pause slows every reply while envelope readbacks wait, register and
  table readbacks included. At the bandwidth rule's limit the model's
  rewrite stream completes a pair every 10.4 core cycles, where the host
  cycles allow one every 8.
* The placer draws the reply port logic east of its pins, and the reply
  input budget is closed by the output logic's form rather than by
  placement. The worst paths of the top now end at the reply FIFO's entry
  gates.
* A readback's first reply word waits for every ENV_READ that waits for
  its RAM, later ones included: in the review, a TABLE_READ's first word
  came up to 52 cycles later behind seven ENV_READs of one partition whose
  writes kept its host queue busy (finding H2, a stated bound).
* The case of finding H1 reads the fetch's hierarchy to time the reset,
  so it runs on the RTL alone and not under sign-off's netlist runs.
