..
   ==========================================================================
   bursts.rst -- start bursts, the bandwidth rule and the fetch fix
   ==========================================================================

=============================================
Start bursts and the envelope fetch (run 34)
=============================================

1 Schedules
===========

Release 1.0 listed a weakness in section 11 of the Integration Notes: five
step-0 gates that start close together in one partition while the host
writes envelope words could underrun. The schedules are now a committed case
set, ``tests/cases/bursts/schedules.txt``, written by
``scripts/gen_burst_cases.py``: five 24-word step-0 gates on channels 0 to 4
of partition 0, starts 0 to 5 cycles apart, and envelope writes to the same
partition from 40 cycles before to 20 cycles after the first start until the
gates end (42 schedules). The scratch schedules behind the 1.0 note were not
kept, so the set was rebuilt from that description. On the 1.0 RTL the
rebuilt set underruns in 10 of 42 schedules in run 34 (every spread of 0 and
the spread of 1 with writes from 40, 30 and 20 cycles ahead), against 4 of 42
in the note. The count moves by one or two with the phase of the host writes
against the starts.
Every schedule meets the bandwidth rule of section 6.4 of the Interface
Specification (``model/bandwidth.py``; five step-0 gates weigh 5 of the 6
words per 8 cycles).

2 Cause
=======

A per-cycle print of partition 0's fetch was added to a scratch copy of the
bench. The lines below are schedule s1_w-40 on the 1.0 RTL, with cycles
counted from the first start. ``started`` marks the fetch's copy of a
channel's queue starting its head, three cycles before the channel. Host
writes take the host cycle (``*``, one in four).

::

   +1   host=1  cont=-    started=ch0      host write in a free cycle
   +2   host=0  cont=ch0  started=ch1      word 1 of ch0
   +3   host=0* cont=ch0  started=ch2      word 2 of ch0
   +4   host=0  cont=ch1  started=ch3
   +5   host=0  cont=ch1  started=ch4
   +6   host=0  cont=ch2
   +7   host=1* cont=-                     host write
   +8   host=0  cont=ch2
   +9   host=0  cont=ch3
   +10  host=0  cont=ch3
   +11  host=1* cont=-                     host write
   +12  host=0  cont=ch4                   word 1 of ch4
   +17  UNDERRUN on ch4

Channel 4 starts at +8 and needs its second word queued by the first cycle
of its last point of word 0, +15. A RAM read reaches the channel five cycles
later, so the read was due by +10. It came at +12. It waited behind the
second words of channels 1, 2 and 3 (+5, +8 and +10), none of which was due
before +20, and behind two host writes in the host cycle (+7 and +11).
Two properties of the 1.0 fetch combine:

- A gate's continuation words could be fetched only from three cycles
  before its start, although its first word is fetched at dispatch, up to
  40 cycles ahead. Every channel of a burst therefore asked for its first
  two continuation words inside the same few cycles.
- The continuation arbiter served the oldest ready channel, and a channel
  stays ready while it has a credit. An older channel got its second word,
  which it needed eight cycles later, before a younger channel got its first.

With no host write in the window (spread 0 in schedule s0_w0, whose first
write reached the RAM 26 cycles after the start), channels 3 and 4 still
missed word 1, because the five first
continuation words and five second words took the ten cycles in channel
order. The first-word priority, the host queue depth and the host cycle
itself were not the cause: no first word was pending in these windows, and
the host took only its own cycle.

3 Fix
=====

``eco/envelope_prefetch.patch`` changes ``rtl/envelope_fetch.sv`` only. The
fetch takes a channel's head command for continuation words as soon as the
gate before it has all its words (``ahead``), so an idle channel fills its
two-word queue during the look-ahead. The head is not loaded again when it
starts. Started gates are served before gates that have not started, oldest
first in each group. A start that cuts a gate whose words are still being
fetched loads at its start as before. The channel, the start latency of 16
cycles and the rate of one record per cycle are unchanged. The same
schedule on the patched RTL fetches all ten continuation words from -33 to
-24, and from then on every channel takes one word a credit:

::

   -38 first=ch0   -37 first=ch1   -36 first=ch2   -35 first=ch3   -34 first=ch4
   -33 cont=ch0    -32 cont=ch0    -31 cont=ch1    -30 cont=ch1    ...   -24 cont=ch4
   +15 host=1*     +16 cont=ch0    +17 cont=ch1    +18 cont=ch2    +19 host=1*

4 Results
=========

The cases belong to the bench run ``limits`` of the patched bench, because
the sign-off command takes at most twelve runs. Run 34 is ``make eco-bench``,
which runs ``limits`` on a copy of the 1.0 RTL with the bench patch alone and
on a copy with every patch (the simulator on 4 threads, about 3 s each). The
boundary cases (``boundary.txt``) are six step-0 gates (at the rule) and seven (one word in
8 cycles over) in every partition, with writes from 60 cycles ahead. In
``youngest.txt`` each channel of each partition in turn starts 7 cycles
after five others at the rule, so that its words come in the last cycles
they may, with the writes at four phases of the host cycle (112 schedules).
In ``lost.txt`` each channel in turn is the youngest of seven gates, one
word in 8 cycles over the rule, starting 3, 7 or 11 cycles after the six
others, and the model names it as the gate lost (84 schedules). The
figures are listed below.

==========================================  ==============  ==============
Case                                        1.0 RTL         Patched RTL
==========================================  ==============  ==============
Start bursts playing without UNDERRUN       32 of 42        42 of 42
At the rule, partitions without UNDERRUN    0 of 4          4 of 4
Over the rule, gates lost as predicted      0 of 4          4 of 4
Youngest gate at the rule, no UNDERRUN      0 of 112        112 of 112
Gates lost over the rule (boundary.txt)     18              4
Gates lost in lost.txt (84 named)           716             84
==========================================  ==============  ==============

Over the rule the patched RTL loses exactly the gate that the model names,
channel 6 of each partition, at samples 39, 31, 23 and 23 of 384 (words 2
to 4). On the 1.0 RTL the at-rule cases lose gates at word 1 in every
partition, and the over-rule cases lose four or five gates of each partition at
sample 7.

The existing twelve bench runs pass on the patched RTL in a scratch
Verilator build, and in sign-off's bench check of the ECO configuration
(run 37). Runs 35 and 39 give the partition's mutant draw the patched
bench: mutant 104 of the partition (``keep[0]`` in the FIFO head,
runs/mutants.rst, section 7) is now caught by the youngest-gate cases, and
mutant 94 by the workload run.

5 Not covered
=============

- The rule assumes the host takes its cycle in every four. The boundary
  cases write at the lane rate, which leaves some host cycles to the fetch,
  so the word at which the lost gate ends varies (2 to 4).
- A start that cuts a playing step-0 gate whose words are still being
  fetched can miss its first word boundary, as in 1.0, because the credits
  of the discarded words return after its start. The rule asks for step 1
  or more on such a gate.
