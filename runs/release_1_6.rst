..
   ==========================================================================
   release_1_6.rst -- release 1.6, runs 155 to 161
   ==========================================================================

===========================================
Release 1.6, runs 155 to 161
===========================================

Release 1.6 mends two faults of the envelope host queue and the reply port
of release 1.5. Runs 155 to 157 were made in the working build of this
machine, runs 158 to 161 in clean clones with an empty ``build/`` and an
empty ``HOME``, all on 8 threads. Slacks are in ps.

1 Writes lost at the lane rate, replies held by later readbacks
===============================================================

Release 1.5 paused the reply port while any envelope readback waited for
its RAM, so that the host's 32 reply words bounded the readbacks that the
writes could meet. The pause lifted as soon as the last waiting readback
had read its RAM, while the writes queued behind it still waited. A host
that reads each word back two or three times before its rewrite, and sends
readbacks whenever it has 8 words of room, then got its room back with a
backlog of writes still in the queue. Its next readbacks met that backlog,
were served only once their own rewrite was the oldest write, and held
their rewrites in turn, so the backlog grew from round to round until the
newest write found the decoder's register turned over (ENV_QUEUE). The
argument of the Design Specification bounded each round but not the rounds
together. The same pause held every earlier reply while a later ENV_READ
waited: a TABLE_READ followed at once by seven ENV_READs of one partition
gave its first reply word up to 49.7 cycles after its header, against the
bound of 25, and release 1.5 had weakened the bound's text to fit.

The mend (``eco/host_queue_room.patch``) removes the pause:

* A readback that finds its fetch's queue empty takes the next host cycle
  ahead of every later request (``read_met`` in ``rtl/envelope_fetch.sv``),
  so that seven ENV_READs landing in lower entries cannot overtake it.
* A readback that met a waiting request and leaves one waiting when it
  reads the RAM marks the reply FIFO entry of its first word as held
  (``read_hold``), and the entry is released after the next cycle in which
  the fetch has no request waiting and none arriving (``read_idle``, run
  through the read stages so that it follows the words into the FIFO).
  The words behind a held entry wait with it, and no reply ahead of it.
* Every readback of a stretch of waiting requests but its first therefore
  keeps its reply words reserved until the stretch has drained, so one
  stretch meets at most nine readbacks, and the next stretch starts with no
  write waiting.

The four places of 1.5, the blocking sets and the merge are unchanged. The
reply FIFO gains a hold bit and a partition for each of its 32 entries, and
each fetch 14 bits.

2 Host queue model
==================

``model/host_queue.py`` gains the two rules (``first_read``, ``hold``),
keeps the rules of 1.5 as ``RELEASE_1_5`` and the room stream of the fault
report (``room_stream``), and releases a held reply six cycles after the
queue is empty, as the RTL does. Each stream runs in the 4 phases of the
host cycle, the 25 phases of the lane beat and with host delays of 8 and
20 cycles, 200 runs. The results are those of the model's tests and of
``make host-queue-search`` and ``make host-queue-search-case`` (run 157):

==========================================  ================  ======================
Host stream                                 Rules             Runs losing a write
==========================================  ================  ======================
Room stream, two ENV_READs a word           1.5               200 of 200
Room stream, three ENV_READs a word         1.5               200 of 200
Room streams of one to three ENV_READs      1.6               None, 4 writes waiting
Streams of 1.5, 12 seeded mixes             1.6               None, 3 writes waiting
48 searches of 400 steps                    1.6               None, 4 writes waiting
Room stream, two ENV_READs a word           1.6, no hold      200 of 200
ENV_READ and rewrite, 60 pairs              1.6, no hold      100 of 200
Search case ``without_spare``               1.6, no decoder   84 of 200
Search case ``without_head_register``       1.6, no head      18 of 200
48 searches of 400 steps                    1.6, no decoder   32 with lost writes
==========================================  ================  ======================

Without the first-readback rule the first of eight readbacks, the seven
behind it in lower entries, gives its first word up to 46 cycles after it
arrives, against 18 with the rule. The longest stretch of waiting requests
in the room streams is 115 cycles.

``make host-queue-reach`` runs the model over every host stream of one
partition, breadth first over the 100 phases, until no new state appears
(``model/host_queue_reach.py``). Its reductions let a packet test the reply
room on arrival and give the host each reply when the RAM reads it, or a
held one when the queue is empty, so the host never has less room than in
the model. Its results (run 157) are listed below.

====================================  ==========================================  ==========
Rules and reductions                  Result                                      Time
====================================  ==========================================  ==========
1.6, both reductions                  1,081,363 states, fixed point at depth 31,  156 s
                                      at most 4 writes waiting, none lost
1.6, room on arrival alone            4,653,931 states, fixed point at depth 34,  513 s
                                      at most 4 writes waiting, none lost
One write place                       Loss after 4 packets, repeated by run()     0 s
1.6 without the hold                  Loss after 15 packets, repeated by run()    709 s
                                      at host delays of 0 to 4 cycles (none
                                      with the hold)
====================================  ==========================================  ==========

The search proves the rules of the model. The losses of 1.5 and of the
rules without the hold at the delays of the bench need about 60 writes and
stay out of its reach. The search models one partition, other traffic only
as idle beats or other packets' data beats, and no core reset.

3 Bench
=======

The reply run gains the cases of the fault, written from the specification
(``tb/tests_reply_bound.svh``). ``reply_env_room_stream_r2_p0`` to ``p3``
and ``reply_env_room_stream_r3_p0`` to ``p3`` send the room stream of 80
words twice, one round of six step-0 gates apart, with two or three
readbacks a word, the host counting its room from the words it receives,
check every reply word and read every word back at the end.
``reply_first_word_table``, ``_preset`` and ``_env`` send a readback and
seven ENV_READs of one partition in the next seven beats, at seeded skews
within 8 words, and time the first reply word from the lane clock edge that
takes the header at the latest lane's pins. ``reply_first_word_env_rule_p0``
to ``p3`` do the same beside six step-0 gates of the partition. ``make
queue-bench`` runs the reply run on 1.3, 1.4, 1.5 and 1.6 (run 157):

=====================================  ==================  ==================  ==================  ==================
Cases                                  1.3                 1.4                 1.5                 1.6
=====================================  ==================  ==================  ==================  ==================
room_stream r2 and r3, p0 to p3        ENV_QUEUE           ENV_QUEUE           ENV_QUEUE           Pass
first_word table, preset, env          21.7, 24.0, 25.1    23.7, 23.9, 27.7    49.7, 50.6, 52.5    21.7, 24.1, 27.5
first_word env_rule p0 to p3, worst    27.8                27.8                52.8                27.0
Cases of release 1.5's record          As listed there     As listed there     Pass                Pass
=====================================  ==================  ==================  ==================  ==================

The first-word figures are the largest in core cycles, against bounds of
25, 25 and 29. A readback into an empty queue in entry 7 with seven behind
it in entries 0 to 6 (``queue_first_p0`` to ``p3``, in the probe run of
``make queue-reset-bench``, since it reads the fetch's entry pointer) gives
at most 27.9 cycles on 1.6 and 54.9 to 55.9 cycles in every partition with the
first-readback rule switched off; the reply run alone passes without that
rule. With the hold switched off the room streams fail in every partition.

The hold paces a host at the reply limit. 60 pairs of the rewrite stream
take 599 cycles on 1.6, 573 on 1.5 and 423 on 1.4, and 64 one-bit pairs 618
cycles against 627 and 487. The room stream of two readbacks a word reads
back 20 to 22 of its 80 words in 479 to 491 cycles on 1.6, and 28 in 518 on
1.5.

A first form of the room streams, with the gates loaded 400 cycles ahead,
saw seven or eight gates set LATE and miss their start on 1.4, 1.5 and 1.6.
The 80 writes that renew the stream's words were still on the lanes, so the
page arrived after the first start. With the lanes drained before the load
the same cases pass on 1.6. The cases load 1,200 cycles ahead.

Sign-off's bench, coverage and mutants on the RTL of 1.6 (run 156) passed:
lines 99.87% and branches 99.55% of the top, 29 of 30 drawn and 18 of 20
control mutants, the runs 58.5 s in all. The points left uncovered are the
merge of a write into the older of two write entries and the branch of
the age order in scan mode.

4 Design review
===============

The change was reviewed before its layout (Marquee-BSEQ Design Review,
section 8). No stream within the interface's rules lost a write, returned
a wrong readback or held a reply for good. The review found the bench
unable to tell 1.6 from 1.5 (K1, mended by the cases of section 3), the
model's release a cycle early (K2, mended) and no bound on how long a reply
stays held (K6, listed in the Integration Notes, section 11).

5 Layout (run 155)
==================

The change touches the host cycle of every fetch and the reply port, so
the top is a new run on its own RTL in the floorplan of release 1.0, as
in release 1.5. The partition is unchanged. The first placement of the
RTL of 1.6 put the band at 64.9% (64.3% in 1.5), within its tolerance of
3 points over 62%, and the run closed at global route with setup +17.5
and hold +8.2 and at the final stage with +15.9 and +9.2. Sign-off's slack,
clocks and electrical checks passed on it. The routed close of release 1.5
(``flow/lib/route.tcl``) serves unchanged, and no setting of the flow was
changed for 1.6.

6 Sign-off (run 158)
====================

One ``make signoff SIGNOFF_FLAGS=--record`` of commit ``4fbee21`` in a
clean clone, with an empty ``build/`` and an empty ``HOME``, built both
levels from synthesis, signed off all four configurations and ran ``make
checks`` and ``make checks-spare``, in 129.5 minutes on 8 threads:

.. code-block:: text

   SIGNOFF PASS bseq_part: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bseq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS bseq_part-spare: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bseq_top-spare: 30 passed; not applicable: antenna, rebuilt, faults, record
   checks: PASS
   checks-spare: PASS

The figures of the levels with spares are listed below against those of
release 1.5 (run 151). ``runs/signoff.csv`` holds the run's figures; those
of the partition are the same as in 1.5.

==================================  ===============  ===============
Figure                              1.6 (run 158)    1.5 (run 151)
==================================  ===============  ===============
Top setup, sign-off, SS             +12.3            +10.4
Top hold, sign-off, FF              +7.9             +8.9
Top without spares, setup / hold    +13.2 / +8.6     +18.1 / +8.9
Flat setup SS / hold FF             +14.8 / +6.7     +7.4 / +6.7
core_clk insertion / skew, SS       532.5 / 107.5    545.4 / 68.4
core_clk insertion / skew, FF       334.3 / 70.9     338.0 / 46.5
lane_clkN insertion / skew, SS      192.6 / 6.7      192.4 / 6.7
Top IR drop VDD / VSS               1.88% / 1.71%    1.89% / 1.71%
Power, workload, TT                 251.4 mW         252.0 mW
Band at placement / with spares     64.9% / 68.7%    64.3% / 68.3%
SLVT share, top / die               12.5% / 7.4%     12.4% / 7.3%
Top spares                          7,637, 716.5     7,638, 716.3
                                    um2, reach 29.3  um2, reach 27.9
Top cells / hold buffers            65,567 / 4,040   65,823 / --
==================================  ===============  ===============

The core_clk skew of the new run is 39 ps above that of 1.5 and within the
120 ps limit. The check names a reply FIFO entry as the tree's latest sink,
and the skew was not traced further. The flat check's extract reads:

.. code-block:: text

   func   SS  setup  core_clk        14.8         0.0       0  u_part0/g_channel[3].u_channel.ramp_high[18]$_DFF_P_/D
   func   FF  hold   core_clk         6.7         0.0       0  u_part0/g_channel[5].u_channel.g_fifo[1].slot_word[118]$_DFF_P_/SI
   SS  core_clk    61697     14     374.6     532.5   107.5  u_reply.g_entry[18].value[10]$_DFF_P_/CLK
   FF  core_clk    61697     14     232.7     334.3    70.9  u_reply.g_entry[18].value[10]$_DFF_P_/CLK

7 Hand-off and CI (runs 159 to 161)
===================================

``make handoff`` and ``make handoff-check`` passed in the clone of run 158,
and ``signoff run --release`` on ``bseq_top-spare`` passed (run 159):

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS bseq_top-spare: 31 passed; not applicable: antenna, rebuilt, faults

``.ci/run`` passed in a clean clone of commit ``d55ad60`` with an empty
``build/`` and an empty ``HOME`` in 3,519 s, while the sign-off of run 158
ran on the same machine (run 160). The commits after ``d55ad60`` change
documents and records only, and ``.ci/run`` in a clean clone of the commit
of this record, on an otherwise idle machine, passed in 2,610 s (run 161). CI now
also runs ``make host-queue-reach``.

8 Open points
=============

* The model's search of every host stream proves the model's rules, and
  the RTL's match to the model rests on the bench. The search models one
  partition, other traffic as idle beats or other packets' data beats, and
  no core reset.
* No document bounds how long a reply stays held (Design Review, K6). The
  longest stretch in the model's room streams is 115 cycles.
* The hold paces a host at the reply limit: 60 rewrite pairs take 599
  cycles against 423 in release 1.4 (Integration Notes, section 11).
* The first-readback rule is shown only by the probe run of ``make
  queue-reset-bench``, which reads the fetch's hierarchy and so runs on the
  RTL alone. The reply run passes without that rule.
* Whether a room stream case fails on 1.5 depends on the lane phase and on
  the cases before it. All eight fail in this run, and a change of earlier
  cases could move one to a pass. A lost write that the second stream
  rewrites without a readback shows only as ENV_QUEUE.
* The first-word cases send only ENV_READs of one partition behind the
  first readback, and never with reply_ready low.
* The model moves the decoder's write a cycle later than the RTL and
  counts a dropped write as gone a cycle sooner (Design Review, K3).
* The band is 0.1 point under its tolerance at placement, and the
  core_clk skew is 39 ps above that of 1.5.
* The bench's runs took 52 s together under sign-off, over the 40 s that
  sign-off notes.
* CI takes 2,610 s on an idle machine (1,738 s for release 1.5), above the
  30 minutes aimed at and well inside 180, with the reachability search
  and the new bench cases.
* Not run for 1.6: the metal-only rehearsals' sign-off on the 1.6 levels
  (their edit lists run in CI).
