..
   ==========================================================================
   release_1_4.rst -- release 1.4, runs 133 to 142
   ==========================================================================

===========================================
Release 1.4, runs 133 to 142
===========================================

Release 1.4 mends the envelope write queue beside readbacks and the corner
of the partition's model in the top's TT and FF views, and checks the
top's lane-reset synchroniser as a crossing. Runs 133 to 137 and 141 were
made in the working build of this machine, runs 138 to 140 and 142 in clean clones
of commit ``fb1349f`` with an empty ``build/`` and an empty ``HOME``, all on
8 threads. Release 1.4 is commit ``fb1349f``. Slacks are in ps.

1 Write queue beside readbacks
==============================

The host queue of each envelope fetch kept reads and writes in one order
and served them in the host cycle, one RAM cycle in four while the fetch
is at the bandwidth rule's limit. A readback at the head delayed the write
behind it by a whole host cycle, so a write and a readback every 7.1 core
cycles, which the lane rate allows, needed two host cycles in that time,
and the two-entry write queue filled.

The first form of the mend gave every pending readback an address compare
against the arriving write and a 4-bit count of the readbacks that a held
write waits for. Synthesized alone (``make fetch-area``, form ``queue``,
at ``d572360``), one fetch took 7.9 um2 more than in 1.3. The released form
holds, for each of the two write entries, the readback queue's write
pointer at its arrival and a held mark, and lets the compare count a
readback that reads the RAM in the same cycle. One fetch then takes 2.3
um2 more than in 1.3 (1,120.3 against 1,118.0 um2 of scan-sized cells),
with 14 flops fewer.

A write held behind a readback of its own word keeps the writes behind it
in the queue, which is first in, first out. The Interface Specification
states it, and a host that rewrites a word only after the first reply word
of its readback never holds a write.

2 The ECO of the 1.3 top (run 133)
==================================

The mend was first laid out as an ECO of the 1.3 top with the flow of
release 1.3 (``mk/queue_eco.mk`` at ``4ae8ed2``, with flop removal added to
the cone compare and the edit). The compare changed 1,448 of 18,512 ends,
added 552 flops, removed 608 and copied 4,668 gates, since every arbiter
end that reads the host cycle changes with it: the layout of 1.3 spreads
the host cycle over 213 nets of each fetch's arbiter, so no cut of a few
nets could be driven anew. The band's tolerance left 15 um2 after 1.3.

==================================================  ==========  ======  =========
Settings                                            Band added  Band    Setup
==================================================  ==========  ======  =========
Fan-in of the host queue's registers placed anew    +72.2 um2   65.2%   -364.7
Fan-in of the fetch's registers placed anew         +82.2 um2   65.2%   -76.5
All fan-in logic and the fetch's flops (as 1.3)     +97.3 um2   65.3%   +9.4
==================================================  ==========  ======  =========

Setup is the flow's at the final stage, at SS. The copies alone were 42 um2
larger than the cones they replaced, and repair, hold and slew buffers added
the rest. No setting brought the band within its tolerance.

3 New run (runs 134 and 135)
============================

Run 134 placed the RTL of 1.4 in the floorplan of the flow (``make
top-place`` in a scratch checkout): the band came to 64.4%. Run 135 built
both levels of 1.4 from an empty ``build/`` (``make part top spare-part
spare-top spare-report-part spare-report-top THREADS=8``, about 12
minutes), with the figures below at the final stage.

=================================  ============  ============  ============
Figure                             bseq_part     bseq_top      bseq_top
                                                               with spares
=================================  ============  ============  ============
Setup, SS                          +15.7         +10.2         +9.7
Hold, FF                           +6.7          +8.0          +8.0
Cells                              48,938        61,958        --
Buffers                            4,206         8,819         --
Hold buffers                       2,190         4,339         --
Cell area, um2                     8,409.1       10,146.4      10,146.4
Band, placed                       --            64.4%         --
Spares                             897           --            7,549
Spare area, um2                    91.8          --            705.5
Reach after placement, um          17.7          --            28.7
=================================  ============  ============  ============

The partition is that of release 1.0, byte for byte, and its spares those
of release 1.2. ``make checks`` and ``make checks-spare`` passed, and the
proofs of both levels and of both levels with spares were EQUIVALENT.

4 Views at their own corner
===========================

With ``liberty_ss`` set to the run's corner, ``read_views`` still read the
block model at SS, so the TT and FF models of the top timed the partitions
at SS. The stubbed first steps of the three views scripts read
``bseq_part_ss.lib`` at TT and FF before the change and
``bseq_part_tt.lib`` and ``bseq_part_ff.lib`` after it (``make
view-corner-cases``). In run 135 every views run of both levels passed
``scripts/check_view_corners.py``. The insertion of the released top's
models from the core_clk and lane_clk pins, earliest to latest register at
the smallest input slew, is listed below.

==============  ===============  ===============  ===============
Clock pin       SS (ps)          TT (ps)          FF (ps)
==============  ===============  ===============  ===============
core_clk        384.7 to 484.6   294.5 to 371.7   242.9 to 307.6
lane_clk0..3    159.5 to 175.5   118.2 to 132.7   95.0 to 108.6
==============  ===============  ===============  ===============

The FF model's core_clk spread of 64.7 ps now matches the flat skew at FF
(62.5 ps, ``make checks-spare``), where the models of 1.3 gave 108 ps.

5 Lane-reset crossing (run 136)
===============================

The top configurations listed the four lane resets with scheme ``other``.
The crossing check with scheme ``synchroniser`` for the four crossings into
``u_lane_reset_sync`` passed on the final netlists of ``bseq_top``,
``bseq_top-eco``, ``bseq_top-spare`` and ``bseq_top-cut`` of the 1.3 build,
and on ``bseq_top-metal`` of the 1.4 build, each with 4 synchroniser
crossings and 4 at the partition pins:

.. code-block:: text

   PASS  crossings    6 of 6 items passed, 67 s
           pass synchroniser/lane_rst_n0: 4 crossings
           pass other/lane_rst_n0: 4 crossings

The sign-off runs of 1.4 (section 7) ran the check on their own netlists.

6 Bench
=======

``tb/tests_queue.svh`` adds 17 cases to the reply run, written from the
specification. ``make queue-bench`` ran them on a copy of the RTL with
``eco/host_queue.patch`` taken back and on the RTL:

==========================================  ==========  ======
Cases                                       1.3 RTL     1.4
==========================================  ==========  ======
reply_env_queue_p0 to p3, fresh words       FAIL        PASS
reply_env_reread_p0 to p3, rewrites          FAIL        PASS
reply_env_one_bit_p0 to p3                  FAIL        PASS
Four order cases                            PASS        PASS
reply_env_rewrite, rewrites ahead of reply  PASS        PASS
==========================================  ==========  ======

On 1.3 each fault case fails with ENV_QUEUE set and 8 to 9 written words
lost in each partition. The one-bit cases write words one address bit away
from the words read back ahead of them, and catch a compare that ignores
any one bit, which every other case missed (scratch mutants outside the
repository, one for each bit). ``reply_env_rewrite`` reports ENV_QUEUE in
three or four partitions, as the specification allows. Of 28 hand-made
mutants of the host queue, outside the repository, two survive: writes only
in the host cycle, which the ports cannot tell apart, and writes only in
free cycles, which the runs of limits catch. Sign-off draws no mutant in the
host queue. The fault pattern cannot keep one pair every three beats on
1.4 within the reply limit, because readbacks get only the host cycles that
writes leave, so 22 to 34 of its 60 pairs follow idle beats. The bench's
runs take 32.5 s of sign-off's 40 s.

7 Sign-off
==========

Run 137 is ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on the build
of run 135, which found every stage built and signed off the four levels
one at a time, with the project's checks after each pair. The cases of the
one-bit compare joined the bench after the partition's sign-off, so that
run had the bench without them. Every configuration passed:

.. code-block:: text

   SIGNOFF PASS bseq_part: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bseq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   checks: PASS
   SIGNOFF PASS bseq_part-spare: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bseq_top-spare: 30 passed; not applicable: antenna, rebuilt, faults, record
   checks-spare: PASS

==============================  ==============  ==============  ==============  ==============
Figure                          bseq_part       bseq_part       bseq_top        bseq_top
                                                with spares                     with spares
==============================  ==============  ==============  ==============  ==============
Setup, SS                       +18.5           +18.5           +12.5           +12.9
Hold, FF                        +6.5            +6.6            +8.0            +8.0
IR drop, VDD                    0.36%           0.36%           1.87%           1.89%
Power, workload, TT (mW)        20.5            20.7            250.2           251.2
Lines / branches                100% / 100%     100% / 100%     100% / 99.76%   100% / 99.76%
Mutants, drawn / control        28/30, 19/20    28/30, 19/20    29/30, 18/20    29/30, 18/20
Cells added, nets laid again    --              830, 284        --              7,274, 1,510
==============================  ==============  ==============  ==============  ==============

Each top configuration's crossing check passed with 4 synchroniser
crossings into ``u_lane_reset_sync`` and 4 at the partition pins. The one
branch that the bench does not reach is the hold of a first-word register
while scan_en is high (``rtl/envelope_fetch.sv``, line 593), as in 1.3. The
surviving mutants are those of 1.3 at the top (1, 91 and 100). In the
partition 5 and 28 survive as in ``runs/mutants.rst``, and 105 changes the
term of ``channel.sv`` line 306 that survivor 104 there changes, in another
channel. The partition's control mutants rose from 18 to 19 of 20 with the
bench of 1.4.

8 Clean run and release (runs 138 to 142)
=========================================

Run 138 is ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` in a clean
clone of ``fb1349f``. It built both levels and their spares from synthesis
to GDS and signed off the four configurations with the checks after each
pair, and exited 0. It wrote ``runs/signoff.csv`` again byte for byte, so
every figure of run 137 repeated.

.. code-block:: text

   SIGNOFF PASS bseq_part: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bseq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   checks: PASS
   SIGNOFF PASS bseq_part-spare: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bseq_top-spare: 30 passed; not applicable: antenna, rebuilt, faults, record
   checks-spare: PASS

Run 139 is ``make handoff`` and ``make handoff-check`` in the same clone.
The hand-off delivered ``bseq_part-spare`` and ``bseq_top-spare`` with
their spare lists and passed, and every session read its views back:

.. code-block:: text

   handoff-timing-part-ss: pass, setup +11.3 ps, hold +25.4 ps, 20 warnings on kit files
   handoff-timing-top-ss: pass, setup +76.0 ps, hold +121.5 ps, 20 warnings on kit files
   handoff-timing-part-ff: pass, setup +142.9 ps, hold +8.0 ps, 20 warnings on kit files
   handoff-timing-top-ff: pass, setup +173.5 ps, hold +110.9 ps, 20 warnings on kit files
   handoff-check: PASS

Run 140 is ``.ci/run`` in a second clean clone of ``fb1349f``, beside run
138 on the same machine. It passed in 1,690 s. The credit checks passed in
all twelve runs of the bench with no error (largest stale count 4, in the
limits run), and ``make queue-bench`` passed.

Run 141 is ``make signoff-rehearsal SIGNOFF_FLAGS=--record THREADS=8`` on
the build of run 135. The partition's rehearsal passed. The top's failed
coverage on the exclusion of the host order queue, which 1.4 no longer
has, and passed once it went (``e86f094``):

.. code-block:: text

   SIGNOFF PASS bseq_part-metal: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bseq_top-metal: 30 passed; not applicable: antenna, rebuilt, faults, record

Run 142 is ``signoff run signoff/bseq_top_spare.toml --release --out
build/release_spare`` in the clone of run 138, on its databases. It
passed, with every recorded figure matching ``runs/signoff.csv``:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS bseq_top-spare: 31 passed; not applicable: antenna, rebuilt, faults
