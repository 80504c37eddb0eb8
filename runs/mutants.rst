..
   ==========================================================================
   mutants.rst -- survivors of the mutant check of runs 22 and 23
   ==========================================================================

======================================
Surviving mutants of runs 22 and 23
======================================

The mutant check of sign-off run 22 (bseq_part) and run 23 (bseq_top) left
nine survivors. Each one was worked out from the RTL and from the
Marquee-BSEQ Interface Specification. Two change behaviour that the
specification defines and are now caught by the new bench run ``limits``.
Two are equivalent at the die's ports. The other five stay as misses,
because no test written from the specification tells them apart from the
RTL under the simulator that sign-off uses. The RTL is unchanged.

1 Method
========

Each survivor was applied by hand to a scratch copy of the RTL in the build
folder. A parameter on the partition and on the channel of the copy confined
it to the instance that sign-off had mutated (``u_part0`` for the
partition's draw, which the bench reaches as ``dut.u_part0``). The mutated
netlists of runs 22 and 23 show which copy of a loop a survivor sits in, and
that copy alone was changed (pending entry 1 for 97, FIFO entry 1 for 26,
lane 2 for 98). The bench was built from the copy by the simulator with the
options that sign-off gives Verilator, in the mode that follows Verilator
where it departs from the standard, and all runs were repeated on an
unchanged copy. Runs 97 and 26 were also repeated in Verilator itself, with
the same outcome.

2 Survivors
===========

The survivors and their outcome are listed below. Draw ``all`` is the draw
over all modules and ``control`` the draw from control logic.

=====  ===  =======  ============================  ==================================  =================================  ===========================
Level  No.  Draw     Mutated line                  Change in behaviour                 Caught by, or reason               Evidence
=====  ===  =======  ============================  ==================================  =================================  ===========================
part   5    all      reset_sync.sv:13,             The lane reset of the partition     Not caught. The specification      12 runs pass on the mutant
                     ``u_lane_reset.stage``        is released one lane cycle          fixes no cycle for the first
                     stuck at 1                    sooner                              lane word after release
part   28   all      channel.sv:368, bit 7 of      The next point of the               Not caught under Verilator,        12 runs pass under
                     the index of                  interpolation is read past the      which cuts the index to 7 bits     Verilator; gates and
                     ``word[16*point_after +:      end of the word (x)                 and reads the right point          workload fail under the
                     16]`` inverted                                                                                       standard semantics
part   94   control  channel.sv:292,               A continuation word whose tag       Equivalent unless a tag is         12 runs pass on the mutant
                     ``pend_valid[0]`` stuck at    only pending entry 0 holds is       reused (section 3.2)
                     0 in ``live``                 dropped
part   97   control  channel.sv:109,               The first word of a later           ``limits_tag_reuse``               Channel 4 differs in 16
                     ``!pend_ready[1]`` stuck at   command with the tag of a ready                                        samples; sign-off rerun
                     1 in ``first_load``           pending entry overwrites that                                          (section 4) catches it
                                                   entry's first word
part   104  control  channel.sv:306, ``keep[0]``   A word that reaches an empty FIFO   Not caught. The specification      12 runs pass on the mutant
                     stuck at 1 in                 whose head is at entry 1 counts     sets no cycle by which a word
                     ``keep[!fifo_head]``          as missing in the next cycle        must arrive (section 3.3)
top    0    all      sequencer.sv:216,             The bank of the host index is       Equivalent: idle reads of a bank   12 runs pass on the mutant
                     ``host_write`` stuck at 1     read whenever that index lies in    that no output uses
                     in ``host_op``                an unprotected page
top    26   all      channel.sv:283, pending       A word left without a live gate     ``limits_cut_phases``              Channel 17 stops at a word
                     entry 0 term inverted in      is kept, so a word of a cut gate                                       boundary, UNDERRUN, 36
                     ``live_word[1]`` of           that arrives with the new start                                        samples differ
                     ``u_part2`` channel 3         blocks the head of the FIFO
top    91   control  dispatch.sv:514,              Partition 2 receives frame_valid    Equivalent: an empty mask          12 runs pass on the mutant
                     ``part_mask != 0`` stuck at   with an empty mask for              selects no channel
                     1 for partition 2             broadcasts to other partitions
top    98   control  lane_deskew.sv:272,           A held marker of lane 2 is          Not caught. Outcomes differ only   12 runs pass; phase sweep
                     ``2'd0`` read as ``2'd2``     dropped after two far cycles        between 8 and 9 word periods of    (section 3.4)
                     for lane 2                    instead of four                     skew, which the specification
                                                                                       leaves to the lane phases
=====  ===  =======  ============================  ==================================  =================================  ===========================

3 Survivors that stay
=====================

3.1 Reset and index
-------------------

Mutant 5 leaves one flop in the lane reset synchronizer, so the deframer and
the lane side of the buffer leave reset one lane cycle sooner. The
Marquee-BSEQ Interface Specification, section 9, gives only the minimum low
time and says that the lanes search for markers again after release. The
lost stage shortens the settling time of a metastable release, which no RTL
simulation shows.

Mutant 28 sets bit 7 of the 8-bit index of a 16-bit select from a 128-bit
word, so every index lies past the word. The standard makes such a read x,
and Verilator cuts the index to the 7 bits that the word needs, which reads
the right point. With the simulator in its standard mode the mutant fails the
gates run (37 errors) and the workload run (9 errors), and under Verilator
it passes all runs. The bench as sign-off runs it therefore cannot catch it.

3.2 Pending entry in ``live``
-----------------------------

The envelope fetch starts its copy of a channel's queue three cycles ahead
of the channel, and a continuation word takes five cycles from the fetch's
RAM read to the channel. A word therefore arrives three or more cycles after
its gate has started, when its tag is that of the playing gate or of a gate
that has ended. The term of mutant 94 can only decide when a pending entry
holds the tag of an ended gate whose word is still on its way, that is when
``cmd_tag`` has wrapped within that time. The mutant then drops a word of the
ended gate, while the RTL stores it under the pending command's tag. No test
that passes on the RTL can fail on the mutant.

3.3 Head of the continuation FIFO
---------------------------------

With mutant 104 the head goes to entry 0 for one cycle when a word arrives at
an empty FIFO whose head is at entry 1, and it is back on the word in the
next cycle. Only a word that arrives in the last cycle before the gate needs
it is affected, and the gate then ends one cycle early with UNDERRUN. The
Marquee-BSEQ Interface Specification, section 6.4, sets no cycle by which a
word must arrive. Five step-0 gates on channels 0 to 4 of partition 0 under
envelope writes to that partition were tried in scratch runs with start spreads of 0 to 5
cycles and writes from 40 cycles before to 20 cycles after the first start
(42 schedules). The RTL underran in 4 of them and the mutant in those 4 and
3 more, so the schedules that bring a word in its last cycle are ones in
which the RTL itself may underrun, and no case from the specification
separates the two.

3.4 Far count of the deskew
---------------------------

Mutant 98 halves the time for which a held marker of lane 2 must read more
than 8 entries ahead before it is dropped. The leading lanes were swept in
50 ps steps from 700 ps earlier to 1,500 ps later than the lagging lane, with
lane 0 and then lane 3 lagging by 8 words, so that lane 2 leads (90
settings). Both the RTL and the mutant locked without an error in every
setting. From 650 ps to 1,550 ps earlier, which puts the markers between about
8.4 and 9 word periods apart, both refused lock at some phases and at
different ones. The Marquee-BSEQ Interface Specification, section 2.4,
leaves that band to the phases of the lane clocks.

3.5 Equivalent mutants
----------------------

Mutant 0 raises ``host_op`` only while no table write is under way, so
``bank_write``, which keeps ``host_write``, writes nothing. While running,
the current page is protected, so the bank read for the host index is never
the bank of the sequencer's read in that cycle, and the issue of records is
not held up. Neither a record nor a reply selects the data of that read.

Mutant 91 sends a broadcast to partition 2 with an all-zero mask. A channel
applies a broadcast only where its mask bit is set, and ``frame_value`` is
read only with a broadcast flag, so no channel changes. Sign-off could not
prove it because the partitions are boxes at the top.

4 Before and after
==================

The mutant figures of runs 22 and 23 and of the reruns with the limits run
are listed below. The draw is unchanged, because the RTL is.

=========  =======  ============  ============  ==========================================
Level      Draw     Runs 22, 23   Rerun         Rerun command
=========  =======  ============  ============  ==========================================
bseq_part  all      28 of 30      28 of 30      ``signoff run signoff/bseq_part.toml
                                                --only mutants -j 4 --out build/so_part_mut``
bseq_part  control  17 of 20      18 of 20      as above
bseq_top   all      28 of 30      29 of 30      ``signoff run signoff/bseq_top.toml
                                                --only mutants -j 4 --out build/so_top_mut``
bseq_top   control  18 of 20      18 of 20      as above
=========  =======  ============  ============  ==========================================

The reruns list 97 of the partition and 26 of the top as caught by
``test=limits``, and the other seven as survivors again. The bench still
passes at both levels (``signoff run signoff/bseq_top.toml --only
design,bench,coverage --out build/so_bench`` and the same for bseq_part into
``build/so_part_bench``), with 100% of lines and branches. The 12 runs take
13.8 s of simulation at the top, of which the limits run takes 1.2 s. In
the scratch copies the seven survivors pass all 12 runs and the unchanged
copy passes them too.

5 Hung verdicts
===============

Sign-off counts a run that hangs as one that catches the mutant. The hung
verdicts of runs 22 and 23 are 2 and 21 of the partition and 6, 14, 19,
102 and 109 of the top, and the partition's rerun adds 90, which run 22
caught by a failing run. Each one breaks the lane path, the core reset or the reply port, so
that no reply arrives and the bench waits out its timeouts. Mutants
102 of the top and 2 of the partition were rebuilt in the scratch copy and
the reply run ended with BENCH FAIL at the bench's watchdog, after 102 us of
simulated time and 9.2 s and 11.9 s of run time, against 0.42 s for a passing
reply run. They count as caught.

6 Not checked
=============

The lock check was not run, and neither were the gate-level runs of the
bench. The tag reuse of section 3.2 was not reached in simulation. In a scratch
schedule that reused a tag in that way, the first words of thirteen dropped
commands held up the continuation words of the gate to be cut, which then
underran on the RTL and on the mutant alike, so no stale word was left.
The metastability that mutant 5 exposes is outside what RTL simulation
shows.

7 Patched copy of release 1.1
=============================

The partition's RTL is the same in release 1.1, so its draw is the
release's. Runs 35 and 39 (``make eco-part-mutants``, the second in the
clean clone of release 1.1) run the partition's bench,
coverage and mutant checks with the bench of the patched copy, which adds
the start-burst and bandwidth cases to the run ``limits`` and the patched
envelope fetch to the level above. The survivors are listed below.

=====================================================  =================  =================
Mutant of the partition                                Run 32 (1.0)       Run 39 (patched)
=====================================================  =================  =================
5, lane reset synchronizer stage                       Survived           Survived
28, index of the interpolation point                   Survived           Survived
94, pending entry 0 in ``live``                        Survived           Caught, workload
104, ``keep[0]`` in the FIFO head (number 105 in the   Survived           Caught, limits
sign-off lists of runs 32 and 39)
Draw ``all`` / ``control``                             28 of 30 / 18 of   28 of 30 / 20 of
                                                       20                 20
=====================================================  =================  =================

Mutant 104 is caught by the youngest-gate cases, in which a gate gets its
words in the last cycles it may, at the rule. The mutation puts the FIFO
head on entry 0 for one cycle when a word reaches an empty FIFO whose head
is at entry 1, so such a gate ends one cycle early with UNDERRUN. With the
patched fetch a word for a pending gate now reaches the channel before the
gate starts, which pending entry 0 of ``live`` must accept, so mutant 94 is
caught by the workload run. Section 3.2 no longer holds for the patched copy.
Mutants 5 and 28 stay misses for the reasons of section 3.1.

The ECO top's own draw (run 37) left mutants 0, 91 and 98, the release's
known survivors of the top (section 2), and caught 29 of 30 and 18 of 20.
An earlier sign-off of the same layout, before the lost-gate cases of
``tests/cases/bursts/lost.txt`` were added, also left mutant 95 of its
control draw, ``fifo_valid[0]`` stuck at 1 in ``next_ready`` of
``u_part3`` channel 1. A gate that runs short with its FIFO head on entry 0
then replays the stale word of that entry instead of ending. The lost-gate
cases make each channel in turn the gate lost over the rule at three start
offsets, so that it runs short at either entry, and catch it.
