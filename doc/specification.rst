..
   ==========================================================================
   specification.rst -- design, floorplan and clocking of the sequencer
   ==========================================================================

====================================
Marquee-BSEQ Design Specification
====================================

1 Design
========

Marquee-BSEQ is the individual-addressing beam sequencer of a trapped-ion
controller with 28 ion channels. The host streams gate schedules and configuration as
packets over four bonded 20 Gb/s lanes. The block decodes the packets, keeps
the schedule in a gate table of two pages, plays up to one gate record per
core cycle and sends one signed 16-bit sample per core cycle to the DAC of
each ion channel. It is built in ASAP7 with a 1.475 GHz core clock and four
625 MHz lane clocks that are asynchronous to the core and to each other.
Everything seen at the ports is defined in the Marquee-BSEQ Interface
Specification. This document describes how the design is built.

The design has two levels. The partition ``bseq_part`` is hardened once and
placed four times as ``u_part0`` to ``u_part3``, north to south. Each
partition receives one lane and contains the lane deframer, the elastic buffer
into the core clock and its share of the ion channels. The top ``bseq_top``
is the die. Its logic and all 14 SRAMs sit in a band across the middle,
between ``u_part1`` and ``u_part2``.

The package constant ``CHANNELS_PER_PART`` sets the number of channels in a
partition, and the ion count is four times its value. It was planned at 6
and may take any value from 3 to 7. It is set once, after the first
synthesis, to the value whose partition comes nearest 68,000 placed cells,
and the choice is confirmed at the first placement. The first synthesis gave
about 5,300 cells a channel and 1,800 for the rest of the partition, so
even 7 channels give a partition of 39,100 cells (41,200 placed), and 7 was
chosen. The ion count is therefore 28, and the figures in this document
assume 7.

2 Units
=======

SRAMs, clock gates and synchronizers are instantiated only through the
wrappers ``sram_*``, ``clock_gate``, ``sync_cell`` and ``reset_sync``. The
units of the partition with their planned sizes and the sizes of the first
synthesis at 7 channels are listed below.

==============  ==================  ==============================================  =======  ========
Unit            Clock               Function                                        Planned  Synthesis
==============  ==================  ==============================================  =======  ========
lane_deframer   lane_clk            Marker search and lock, idle word flag          2,000    --
elastic_buffer  lane_clk, core_clk  16 entries of 34 bits, 5-bit Gray pointers      2,500    --
part_input      core_clk            Input registers of the cmd\_, env\_, frame\_    1,500    --
                                    and time\_ groups, fan-out to the channels
channel (x7)    core_clk            Pending queue, start compare, frame update,     10,000   5,331
                                    phase to amplitude, envelope, 16x16 multiply    each     each
sample_out      core_clk            Three register stages to the DAC registers      2,000    --
                                    at the east edge
Total                                                                               68,000   39,092
==============  ==================  ==============================================  =======  ========

The deframer, buffer, input registers and sample stages together came to
1,840 cells at the first synthesis (Implementation runs, run 2).

The units of the top and their planned sizes are listed below. All of them
run on core_clk.

====================  ====================================================  ======
Unit                  Function                                              Cells
====================  ====================================================  ======
lane_deskew           Holds the four elastic buffers until the markers       2,500
                      line up, then pops them together
packet_decode         Splits the 128-bit beat stream into writes and         5,000
                      readbacks
csr                   Registers, sticky error flags, page arming             3,000
reply                 32-word reply FIFO with whole-reply reservation        3,000
sequencer             Timebase and sysref, gate table read ahead of the      6,000
                      timebase, preset reads
dispatch              cmd\_, env\_, frame\_ and time\_ buses to the four     6,500
                      partitions at equal depth
envelope_fetch (x4)   Envelope words for one partition, host write slot     1,500
                                                                            each
Total                                                                       32,000
====================  ====================================================  ======

3 Memories
==========

All 14 SRAMs are single-port ASAP7 fakeram macros and are placed in the top
band. Each SRAM output is registered before it reaches any logic. The
memories are listed below.

====================  ===============  =====  ===========  ==========================================
Use                   Macro            Count  Size (um)    Organization
====================  ===============  =====  ===========  ==========================================
Gate table            fakeram_256x64   8      16.72 x 42   2,048 records of 64 bits. Page 0 is
                                                           banks 0 to 3, page 1 banks 4 to 7
Envelope shapes       fakeram_256x128  4      16.72 x 84   One per partition, 256 words of eight
                                                           16-bit points
Presets               fakeram7_64x28   2      14.63 x 6    64 phase offsets and 64 detunings of
                                                           28 bits
====================  ===============  =====  ===========  ==========================================

The Liberty views of these macros exist only at the typical corner
(0.7 V, 25 C). Timing, power and IR figures that rest on them are therefore
estimates, and sign-off derates the macros by 10%. The PDK has no simulation model of
fakeram7_64x28, and its models of the two larger macros merge a written word
into the old contents instead of replacing it. The project simulates all three
macros with models of its own, which replace the whole word on a write.

The two pages of the gate table lie in separate banks, so a host write to the
page that is neither read nor armed cannot meet a sequencer read. The host
arms the next page with a register write, and the sequencer crosses a page end
only into an armed page (Marquee-BSEQ Interface Specification, section 5.2).

Each envelope RAM reserves one cycle in four for the host, and host writes
also take every cycle that no envelope word needs. Readbacks wait in eight
entries, as many ENV_READs as the 32-word reply FIFO can reserve. Envelope
writes keep their order in four places: the RAM's write data register, which
holds the oldest write, two entries behind it, and the decoder's data
register, which holds the newest write until the next data beat of any
packet turns it over. Each write keeps the set of waiting readbacks of its
word that came before it, and the oldest write goes to the RAM in the next
host cycle once that set is empty. A host cycle goes to a readback that
found the queue empty, else to the oldest write, else to the readbacks that
the oldest write waits for, and with no write waiting to any readback. A
write of a word whose latest waiting write has met no readback of that word
since then replaces that write's data, unless that write is already in the
write data register, so repeated rewrites of one word take at most two
places.

A readback that found a request waiting, and leaves one waiting when it
reads the RAM, marks the reply FIFO entry of its first word as held. The
entry is released after the next cycle in which the fetch has no request
waiting and none arriving, and the fetch's idle state runs through the read
stages so that the release comes after the readback's words are in the
FIFO. The words behind a held entry
wait with it, since replies leave in order, but no reply ahead of it does.

The argument for the places runs over a busy stretch of one fetch, from a
request that finds its queue empty until the queue is empty again. Every
readback of the stretch but its first keeps its four reply words
outstanding until the stretch has ended, so at most eight of them arrive in
it, nine with the first, and the stretch starts with no write waiting. A
write that no readback holds leaves within four cycles, and envelope words
arrive at most one every two lane beats, 4.72 core cycles on average and
never closer than 4, so writes pile up only by the host cycles that
readbacks take while writes wait. Readbacks take the host cycles that no
write needs, so of n readbacks sent back to back about 0.4 n still wait
when the writes behind them arrive. With nine readbacks in a stretch at
most four writes wait in the model below, which the four places hold, and
every stretch ends, because the queue gains 0.18 of a host cycle with every
write (115 cycles at most in the model's room streams). A host that gets
reply room back while writes wait gets it from the first readback of the
stretch or from requests outside it, and that room only replaces words that
the count above already allows.

The host queue model (``model/host_queue.py``) runs these rules cycle by
cycle at the bandwidth rule's limit, for each of the 4 phases of the host
cycle, the 25 phases of the lane beat and two host delays, 200 runs a
stream. The host of the room streams sends, for each word from 8'h80 on,
two or three ENV_READs and then the ENV_WRITE while it has 8 (or 12) reply
words of room, and the ENV_WRITE alone otherwise, counting its room from the
words it has received. The results are listed below (``make
host-queue-search`` and the model's tests).

==========================================  ================  ======================
Host stream                                 Rules             Runs losing a write
==========================================  ================  ======================
ENV_READ and rewrite of one word, 60 pairs  Release 1.4       200 of 200
Eight ENV_READs, then sixteen ENV_WRITEs    Release 1.4       100 of 200
Room stream, two ENV_READs a word           Release 1.5       200 of 200
Room stream, three ENV_READs a word         Release 1.5       200 of 200
Both room streams, one ENV_READ a word,     Present           None, 4 writes waiting
the two streams above, 12 seeded mixes
48 searches of 400 steps towards a loss     Present           None, 4 writes waiting
Room stream, two ENV_READs a word           No reply hold     200 of 200
Search case ``without_spare``               No decoder place  84 of 200
Search case ``without_head_register``       No head register  18 of 200
==========================================  ================  ======================

The search cases lie in ``tests/cases/host_queue``, each with the command
that found it. The hill-climbing searches are a random walk. ``make
host-queue-reach`` (``model/host_queue_reach.py``) runs the model instead
over every host stream of one partition, breadth first from the empty
queue in every phase, until no new state appears. It lets every packet test
the reply room when it arrives and gives the host each reply when the RAM
reads it, or a held one when the queue is empty, so the host gets its room
no later than in the model at any host delay, and a pass covers the model.
The present rules reach that fixed point with no write lost and at most four
writes waiting, while a queue of one write place loses a write, and the
rules without the hold lose one at host delays of 4 cycles or less. The
search proves the model's rules, and the RTL's match to them rests on the
bench.

The hold costs readback throughput beside envelope writes, since a host
gets the room of a stretch's readbacks back only once the stretch has
drained. At the bandwidth rule's limit the bench's room stream of two
readbacks a word reads back 20 to 22 of its 80 words in 479 to 491 cycles,
and 60 rewrite pairs take 599 cycles against 423 in release 1.4
(Implementation runs, run 157).

The preset RAMs are read in each cycle of playback, and host access to them
is accepted only while the sequencer is stopped.

4 Clocks, resets and modes
==========================

4.1 Clocks
----------

SDC clock names equal the port names. The clocks are listed below.

=================  ===============================  ==========  ========  ===========  ==========
Clock              Entry                            Functional  Shift     Setup        Hold
                                                    period      period    uncertainty  uncertainty
=================  ===============================  ==========  ========  ===========  ==========
core_clk           West edge of the band            677.9 ps    10 ns     20 ps        8 ps
lane_clk0..3       West edge beside partition N     1,600 ps    10 ns     48 ps        8 ps
core_clk           Partition pin, inner edge        677.9 ps    10 ns     20 ps        8 ps
lane_clk           Partition pin, west edge         1,600 ps    10 ns     48 ps        8 ps
=================  ===============================  ==========  ========  ===========  ==========

core_clk and each lane clock form a separate asynchronous group, in both
modes. Data crosses between them only through the elastic buffers and
synchronizers. The lane clocks come from one host transmitter and have equal
average rates, and each elastic buffer absorbs phase wander and up to 8 words
of skew between the lanes.

4.2 Resets
----------

Each clock domain has an active-low reset of its own: ``core_rst_n`` and
``lane_rst_n0`` to ``lane_rst_n3``. Each reset enters a ``reset_sync`` of
DFFASRHQNx1 flops, which asserts asynchronously and releases on the clock.
Its output then passes a two-stage ``sync_cell`` before any logic uses it, so
that assertion as well as release is aligned to the clock. Without that stage
the flops of one unit would see the assertion in different cycles, and a valid
flag or a write enable could survive a cycle after the pointers or addresses
it belongs to have cleared. The only use of the unaligned edge is the gating
of reply_valid, which must fall without a clock edge.

All flops other than the reset synchronizers reset synchronously, because
ASAP7 has no scan flop with an asynchronous reset. The core reset is
synchronized once in the top and reaches all four partitions through the same
number of register stages (the time\_rst port), and all channels leave reset
in the same cycle. Each ``clock_gate`` is forced on while its domain is in
reset, which lets the reset reach the flops behind it within two gated edges.
A valid output toward another unit or a port is held low by the reset of its
domain.

An elastic buffer is reset when either of its domains is. Each side receives
a synchronized copy of the other side's reset state, and both pointers and
their synchronizers clear together. The overflow flag clears with the lane
side. Writes stay blocked and the head stays invalid until both sides are
out of reset. A lane reset also drops the lock of the deskew.

The minimum reset lengths follow from the synchronizer and pipeline depths.
The core reset must reach all core flops and then the lane side of each
elastic buffer. The steps of the core reset are listed below, in core cycles
counted from the falling edge of core_rst_n.

==================================================================  ======  =========
Step                                                                Cycles  Cumulative
==================================================================  ======  =========
Assertion aligned by the sync_cell after the reset_sync              2       2
Distribution to the four partitions at equal depth                   4       6
All core flops cleared, two gated edges included, DAC outputs 0     10      16
Core reset state into each lane domain, 5 lane cycles (8.0 ns)      12      28
Lane side of each elastic buffer cleared, 2 lane cycles (3.2 ns)     5      33
==================================================================  ======  =========

The steps of a lane reset are listed below, in cycles of its lane clock.

==================================================================  ======  =========
Step                                                                Cycles  Cumulative
==================================================================  ======  =========
Assertion aligned by the sync_cell after the reset_sync              2       2
Deframer and lane side of the buffer cleared, two gated edges        2       4
Lane reset state into core_clk, 5 core cycles (3.4 ns)               3       7
Core side of the buffer and deskew lock cleared, 2 core cycles       1       8
==================================================================  ======  =========

The specification sets each minimum at about twice its sum. core_rst_n must
stay low for 64 core cycles and lane_rst_nN for 16 cycles of its lane clock,
with all clocks running. The margin lets the reset distribution gain register
stages in layout without a change at the ports.

4.3 Modes and scan
------------------

The design has two modes. In ``func`` scan_en is 0. In ``shift`` scan_en is 1
and all five clocks run at 100 MHz. Clock gates are ICG cells whose test
enable is scan_en. A scan chain does not mix clocks and does not end on the
first stage of a synchronizer. The reset synchronizers are the only flops left
out of the chains. The chains are listed below.

===========  ===============  ================  ==============================
Level        lane_clk chains  core_clk chains   Scan bits
===========  ===============  ================  ==============================
u_partN      1                7                 scan_in[8N+7:8N], lane at 8N
bseq_top     0                4                 scan_in[35:32]
Die          4                32                36 chains
===========  ===============  ================  ==============================

5 Interfaces
============

5.1 Top ports
-------------

The top port groups, their edges and the specification's budgets are listed
below. Lane words are timed against the lane clock at its pin, because the
PHY launches its word from that clock. All other budgets count from the mean
arrival of the clock at the registers.

======  ==========================================  =========  ===================  ==========================
Group   Ports                                       Clock      Edge                 Budget
======  ==========================================  =========  ===================  ==========================
Lanes   lane_clkN, lane_rst_nN, lane_dataN[31:0]    lane_clkN  West, beside part N  Input 1.04 ns max,
                                                                                    0.24 ns min
DAC     dac_sampleN[95:0]                           core_clk   East, beside part N  Output 0.30 ns
Sync    sysref                                      core_clk   West, band           Input 0.27 ns
Reply   reply_data[31:0], reply_valid, reply_ready  core_clk   West, band           Input and output 0.34 ns
Core    core_clk, core_rst_n                        --         West, band           --
Scan    scan_en, scan_in[35:0], scan_out[35:0]      all        West, band           Input and output 3.0 ns,
                                                                                    shift mode only
======  ==========================================  =========  ===================  ==========================

Each input is driven by BUFx4_ASAP7_75t_L and each output drives 10 fF. The
asynchronous reset inputs are bounded at 0.6 ns, no looser than the Gray
buses (section 8.3).

5.2 Partition ports
-------------------

The lane ports of a partition lie on its west edge and dac_sample on its east
edge. All other groups, core_clk and the scan ports lie on the inner edge,
which is the south edge in orientation R0. The partition budgets are
derived from the top's as follows.

The top reaches a partition pin from a die pin through one port buffer in the
side strip and a short wire, allowed 40 ps at the slow corner. A lane word
therefore arrives at the partition pin up to 1.04 + 0.04 = 1.08 ns after the
clock edge. The lane clock passes a matching buffer in the same strip, and the
word keeps its 0.24 ns minimum against the clock at the partition pin. A
sample must leave the partition 40 ps earlier than the die pin needs it, which
gives an output budget of 0.30 + 0.04 = 0.34 ns at the partition pin.

The core_clk groups are registered on both sides of the boundary. The 677.9 ps
period is split so that 40% (271 ps) lies outside the partition and 60%
(407 ps) inside, in both directions. The partition keeps the larger share because
its boundary flops are spread along its 279 um length. The top's share covers
its flop in the band and a wire of about 60 um, which runs over the
neighbouring partition to reach u_part0 and u_part3. The scan ports keep the
top's 3.0 ns in shift mode plus 0.2 ns for the top's buffered wire from the
band's west end to the partition's inner edge. The partition budgets are
listed below.

==========  ==========================================  ========  ============  ========  ======================
Group       Ports                                       Clock     Input         Output    Basis
==========  ==========================================  ========  ============  ========  ======================
Lane        lane_data                                   lane_clk  1.08 ns max,  --        Top budget plus 40 ps
                                                                  0.24 ns min
Lane reset  lane_rst_n                                  async     0.56 ns max   --        Top bound less 40 ps
DAC         dac_sample                                  core_clk  --            0.34 ns   Top budget plus 40 ps
Core in     eb_pop, cmd, env, frame and time groups     core_clk  271 ps        --        40% of 677.9 ps
Core out    eb_count, eb_data, env_credit, stat group   core_clk  --            271 ps    40% of 677.9 ps
Scan        scan_in, scan_out                           all       3.2 ns        3.2 ns    Shift, top plus 0.2 ns
==========  ==========================================  ========  ============  ========  ======================

scan_en is held constant by case analysis in each mode.

5.3 Elastic buffer depth
------------------------

A lane word arrives every 2.36 core cycles. The writer of an elastic buffer
sees the read pointer through a two-stage synchronizer in lane_clk, so it
counts an entry as stored until the pop of that entry has come back to it.
A word that arrives while the writer counts 16 entries is refused, and no
unread entry is ever overwritten (Marquee-BSEQ Interface Specification,
section 2.3). The 16 entries must therefore hold every word that the
earliest lane writes before it sees the pop of that word's beat, at the
full skew of 8 words.

The deskew pops the four lanes together once the next word of every lane
is counted. It pops at most every other core cycle, which is faster than
the lane rate, so in lockstep a pop never waits for the one before it. At
lock the skid buffer of each lane in the deskew holds one or two words
behind its marker, and the difference stays until lock is lost. The pop
that takes a word of the earliest lane can therefore wait for the word of
the next beat on the latest lane. The steps from the write of that word to
the earliest lane's writer are listed below, with each Gray bus at its
bound of 600 ps, which includes the setup of the first synchronizer stage
(section 8.3).

====================================================  ==============
Step                                                  Longest delay
====================================================  ==============
wr_gray to the first stage of u_wr_gray_sync, setup   600 ps
First core_clk edge after that                        1 core cycle
Second stage of u_wr_gray_sync                        1 core cycle
Registered count eb_count                             1 core cycle
Count register of the deskew                          1 core cycle
Pop register of the deskew                            1 core cycle
Pop register of the buffer                            1 core cycle
Read pointer register rd_gray                         1 core cycle
rd_gray to the first stage of u_rd_gray_sync, setup   600 ps
Two stages of u_rd_gray_sync in lane_clk              2 lane cycles
Total                                                 9.15 ns
====================================================  ==============

The total is 5.72 word periods. The earliest lane writes up to 8 words
before the latest, and the wait for the next beat adds one, so without phase
wander the pop of a word comes back to its writer at most 14.72 word periods
after the write. The writer stores its words and takes the returned pointer
on the same lane clock edges, so it counts the words of whole lane cycles,
at most 14 entries when a word arrives, and that word is stored as the 15th.
A word is refused only at a count of 16, once the return takes more than 16
word periods. At 8 words of skew the buffer therefore absorbs 16 - 14.72 =
1.28 word periods (2,055 ps) of phase wander between the lanes at the bounds
of the constraints, and about 1.9 word periods with the delays of the routed
partitions (84.8 and 77.2 ps at SS, Marquee-BSEQ Integration Notes, section
13.3) and the setups of the first stages. The core side, which needs no
return of the read pointer, never counts more than the writer. A core reset
holds the pops for up to 33 core cycles before the lane side is cleared
(section 4.2), and a buffer can fill and refuse words in that time. The
reset clears them together with the flag, and the core side's copy of the
flag is held low while the core side is in reset, so OVERFLOW is not set.

Outside the budget a word can be refused. With 9 words of skew or more the
deskew never locks, and a lane that holds its marker while the others
drain their buffers can refuse words before the pops that follow the
marker's discard come back. OVERFLOW is then set beside SKEW. The refused
words follow a marker that the search discards, so no word that the deskew
would keep is lost.

5.4 Host latency
----------------

The latency bounds of the Marquee-BSEQ Interface Specification, sections
2.4 and 3.2, follow from the register stages of the RTL and the 600 ps
bound of the Gray buses. A word of the latest lane reaches the request
registers of the packet decoder through the stages listed below, counted
from the lane clock edge at which the deframer takes it.

========================================================  ===========
Stage                                                     Core cycles
========================================================  ===========
Deframer registers and buffer write, 2 lane cycles        4.72
Next beat of a lane one word ahead, 1 lane cycle          2.36
wr_gray bound and the next core_clk edge                  1.89
Second synchronizer stage to the beat register            9
Request register of the packet decoder                    1
Total                                                     18.97
========================================================  ===========

The second row is the wait of section 5.3, since the pop that takes the
word can need the next word of another lane. From the request register
each packet takes effect, and each readback puts its first word on
reply_data, after the cycles listed below, with no earlier request waiting
for the same RAM and no earlier reply waiting.

=======================  =====  =====  ==================================================
Request                  Added  Bound  Stages
=======================  =====  =====  ==================================================
REG_WRITE, FRAME         1      20     Register, or entry in the frame queue
PRESET_WRITE             2      21     RAM input register, write
TABLE_WRITE              3      22     As PRESET_WRITE, a cycle later for the second
                                       record of the last data beat
ENV_WRITE                6      25     Host queue, up to 3 for the host cycle, RAM input
                                       register, write
REG_READ                 3      22     Reply words, FIFO entry, output register
TABLE_READ, PRESET_READ  6      25     RAM (3), reply register, FIFO entry, output
                                       register
ENV_READ                 10     29     Host queue, up to 3 for the host cycle, RAM (3),
                                       reply (3)
=======================  =====  =====  ==================================================

A readback that finds its queue empty takes the next host cycle ahead of
any later request (section 3), and only a readback that met a waiting
request can hold its reply, so no later request delays an earlier
readback's first word.

The lock takes longest after a lane reset. Its reset_sync and sync_cell
release the deframer at the fourth lane clock edge after lane_rst_nN rises,
or the fifth if the rise falls close to an edge, and the deframer examines
the words taken from that edge on. With no MARKER_WORD in the payload, the
first of them can be the word after a marker, so the deframer finds the next
marker up to 63 words later, confirms it 64 words after that and writes it
at the 134th lane clock edge after the release. The marker of the latest
lane comes up to 8 words later. The deskew counts it at the fourth core_clk
edge from the one that takes its wr_gray, holds it at the tenth and locks at
the fourteenth, once the words popped behind the marker have settled. The
deskew therefore locks at most 142 x 1,600 + 600 + 14 x 677.9 = 237,291 ps,
351 core cycles, after the end of the last reset. After a core reset alone
the deframers stay locked, the lane side of each buffer stores again within
14.5 ns of the release, and the deskew locks within 204 core cycles.

6 Pipeline and latency
======================

Gate start is the core cycle in which the timebase equals the record's start
time. The stages from gate start to the first sample at the DAC pins are
listed below. Their sum is the 16 cycles of the Marquee-BSEQ Interface
Specification, section 6.5, which leaves 6 cycles spare against the
specification's limit of 22.

============================================  ======  ==========  ===========================================
Stage                                         Cycles  Level       Notes
============================================  ======  ==========  ===========================================
Timebase to the partition (time\_ bus)        4       top         Same depth for all four partitions
Start compare                                 1       channel     8-bit stamp against time_count
Offset pre-add                                1       channel     Record offset plus broadcast offset
Frame update                                  1       channel     32-bit three-input add and select
Phase to amplitude                            4       channel     Quarter-wave table, linear interpolation
16x16 envelope multiply                       2       channel     Register inside the carry-save tree
Sample bus and DAC register                   3       partition   sample_out to the east edge
Total                                         16
============================================  ======  ==========  ===========================================

The sequencer reads records ahead of the timebase, and the dispatch sends a
record once its start lies at most 40 cycles ahead. The command carries its
preset values and the low 8 bits of its start time, and the envelope fetch
sends the gate's first word with it. A command waits at most 40 cycles plus
its transit, far less than the 128-cycle half range of an 8-bit difference,
and the channel's 8-bit compare cannot be ambiguous.

Starts on one channel must be at least 20 cycles apart. A 40-cycle window
then holds at most two starts that have not yet happened, so a pending queue
of two entries beside the playing gate covers the look-ahead. The dispatch
checks the spacing against the channel's previous start and sets SPACING when
it is shorter, and a third command that finds both entries full is dropped
(QUEUE_DROP).

The dispatch compares the full 24-bit start time with the timebase. A record
that cannot reach its channel in time is sent with the start-now mark
(cmd_now), starts on arrival and sets LATE. It does not wait for the 8-bit
copy of the time to come round again, and late records keep their order.

Each channel's continuation FIFO holds two words, and the envelope fetch
keeps two credits for it. A word read at fetch cycle ``t`` reaches the
channel at ``t+5`` and is stored in its FIFO at the end of that cycle, so it
meets a need from ``t+6`` on. The credit of a word that the channel uses,
discards or drops in cycle ``u`` is counted at the fetch in ``u+2``
(Interface Specification, section 10). The fetch's copy of the pending queue starts a
gate three cycles before the channel does. From release 1.1 the head
command's words are read as soon as the gate before it has all its words
(``ahead``), and started gates are served before those fetched ahead, oldest
first.

Release 1.3 takes the credits of a cut gate's words back at the fetch's
start (Interface Specification, section 6.4). A 4-bit register ``due``
counts every word read whose return has not been counted yet, and
``stale``, the part of them that the credits no longer hold, is ``due`` less
the credits in use (2 less ``credits``). At a start, ``credits`` becomes 2
less the words already read for the new gate (``kept``, the head's length
less ``words_left`` in their two low bits, 0 for a head not fetched ahead),
so every other word whose credit is out becomes stale. A return counts as a credit only while ``stale`` is
zero. A word read in the start cycle for the ending gate becomes stale, and
one read for the new gate keeps its credit. If a return of a new gate's word
comes before the last stale one, it is skipped in its place, which delays a
credit and never gives one too many.

``due`` moves by one a cycle at most, which keeps its logic short, and the
send only selects between credit and ``due`` counts formed before it,
because the arbiter settles the send late. ``due`` holds only words read in
the last 7 cycles and the two words a FIFO can hold, 9 at most, so its 4 bits
leave room for six more cycles of credit latency than the design has. At the
20-cycle spacing of starts ``stale`` stays at 3 or below, and closer starts,
which set SPACING, reached 5 in the checks of ``runs/cut_bench.rst``.

The channels take the core reset five cycles after the fetch (the two
stages of the time bus and its partition register in the dispatch, and two
stages in the partition), and leave it five cycles after the fetch. With the
64-cycle minimum of ``core_rst_n`` (Interface Specification, section 9) no
return of a word read before a reset reaches the fetch after it leaves
reset, and none of a word read after it comes before the channel has left
reset.

Release 1.1 served the started gates oldest first. A gate that starts with
no word in hand, as a cut of a gate whose words are still being read or a
command that came too late to be fetched ahead, is then served after every
older gate that holds a credit, and after first words, and at the bandwidth
rule a step-0 cut underran (Design Review, section 6.1). From release 1.3
the arbiter serves the started gates in the order of their need. A 5-bit
count ``slack`` for each channel holds the time left before the channel's
next word must be read, in ticks of ``2**s`` cycles, an eighth of the word
period of the gate's step ``s``. The channel needs word ``k`` in the first
cycle of the last point of word ``k-1``, so a start leaves
``(8*(1+kept) - 1)*2**s - 3`` cycles, where ``kept`` is the count of words
read for the gate ahead. The count starts at ``8*(1+kept) - 4`` ticks at step
0 and at ``8*(1+kept) - 3`` above, where it is rounded down and a tick less,
since the first tick can come up to ``2**s - 1`` cycles after the start. A
tick comes in each cycle in which the low ``s`` bits of the fetch's copy of
the time (``time_q``) are zero, and takes one off; each word read adds
eight, and the count saturates at 0 and 31. At step 0 the count equals the
cycles left; above, it reads up to ``3*2**s - 4`` cycles short of them, never
more. A timebase load that moves the time's low bits, which sets
SYSREF_ERROR, can shift one tick by up to ``2**s - 1`` cycles. The count stays within 5 bits at every step, since a
gate holds at most three words' worth of ticks. The order sees it in cycles,
the count shifted left by ``s`` and saturated at 31 (``near``), in steps of
two cycles (``near[4:1]``), since a gate with more in hand needs no place in
it. The step comes with the first-word request from the dispatch
(``first_step``) and is kept beside each pending command. A head fetched
ahead keeps the count of the gate before it, read at the head's own step,
which orders it only among other heads fetched ahead.

Each order is strict, so one bit for each pair of channels holds it. The
registers of the 1.1 age order, ``older``, hold the arbiter's order above
their diagonal (``order[c][d] = older[c][d]`` for ``c < d``, which of the
two had the smaller ``near[4:1]`` in the cycle before, and on a tie the age
order) and the age order below it (``age[d][c] = older[d][c]``), each read
with its complement across the diagonal. The arbiter's logic and the send
stay as in 1.1. The order lags the counts by a cycle, so a channel that
starts or is read is not ready in the next cycle, where its count in the
order is still that of before.

A started gate within four cycles of its need (``near`` below 4) goes ahead
of a first word, unless that word is within four cycles of its own need,
three cycles before its gate's start at the fetch. The first-word queue
keeps the start time of each entry for that, and its start-now mark. A
start-now gate starts when its first word comes, so that word is never
urgent. It waits for the gates near their need, which would lose a word,
and only the late gate's start moves.

A gate that could be read with its count at 0 in a cycle with a tick and is
not has lost its word, and the channel ends it with UNDERRUN. It is marked
``late`` until its channel's next start and goes last, so that its reads
take no slot from gates that can still be served. At step 0 the mark comes
exactly when the word is lost; above, the rounded count can set it up to
``3*2**s - 4`` cycles early, while the word may still come in time. The
fetch also registers, for each channel, whether its gate with words still
to read has step 0 (``full_need``) or a step of 1 to 4 (``part_need``). It
weighs the need of a gate of step ``s`` as ``16 >> s`` sixteenths of a word
in 8 cycles, as release 1.1 did, so a gate of step 5 or more weighs nothing.
With seven channels the weighed need is above 6 words exactly when six or
seven gates of step 0 count and the seventh counts at a step of 4 or less
(``overloaded``). Then, which only a schedule over the bandwidth rule
reaches, the age order stands and no gate goes ahead of first words, so
that the youngest gate loses its words first, as in releases 1.0 to 1.2.
Six step-0 gates and a seventh at step 5 to 7 are over the rule by
``2**-s`` without ``overloaded``; such a gate needs a word every 256 cycles
or more. The need order alone spread a loss over the rule over most gates
of the partition.

An earlier form of the order counted ``slack`` in cycles in 12 bits and
compared it at every cycle up to 63 (``rehearsal/cut_need_slack.patch``).
It took 415 um2 of cells more than the fetch of 1.1, synthesized alone, and
the band's utilization missed its target (``runs/cut_eco.rst``, section
12.7). The counts in ticks, the 2-cycle steps of the order, the pair
registers and the overload test above take it to 221 um2.

In the cycle model the release order lost no word within the bandwidth
rule with or without cuts (``runs/fetch_cycle.rst``), where the age order of
1.1 and 1.2 lost words at the rule's edge even without a cut, and over the
rule only the youngest gate lost words. Releases 1.0 to 1.2 keep the counts
and the order of 1.1 and the step-1 rule for cutting gates.

7 Floorplan
===========

7.1 Arrangement
---------------

The die is square. From north to south it holds u_part0, an 8 um channel,
u_part1, the top band, u_part2, an 8 um channel and u_part3. u_part0 and
u_part1 are placed R0, and u_part2 and u_part3 MX, which turns all inner edges
toward the band. The partitions span the core width less a side strip of 8 um
and a clearance of 2 um on each side. The rows of the strips hold the top's
port buffers level with the partition pins, giving all four partitions equal
stubs. Beside the band the top's area runs to the die edge.

All fakeram pins lie on one side edge on M4. The SRAMs are placed in mirrored
pairs with their pins facing a logic channel. The 256x128 macros stand across
the band, which sets the band's minimum height. The deskew, packet decode, csr
and reply units sit at the band's west end, beside the eb\_ pins and the reply
port. The gate table and the presets sit beside the sequencer in the middle,
and each envelope RAM sits beside its envelope_fetch. In each partition the
lane domain and the elastic buffer occupy the west end, the channels follow
from west to east, and the DAC registers line the east edge.

7.2 Sizes
---------

The sizes are derived from the synthesized cell areas. The symbols are
listed below.

==========  ====================================================  ===========
Symbol      Meaning                                               Value
==========  ====================================================  ===========
A_part      Cell area of one partition at synthesis, scan flops   7,837.5 um2
A_top       Cell area of the top's own logic, scan flops          7,921.8 um2
A_sram      Area of the 14 SRAMs                                  11,411 um2
U_p, U_b    Utilization of the partition rows and of the band     68%, 62%
s, g        Side strip and its clearance to the partitions        8 um, 2 um
c           Channel between partitions                            8 um
m           Margin between a partition outline and its rows       1.08 um
e           Margin between the die edge and the core rows         2.7 um
==========  ====================================================  ===========

The cell areas are those of the synthesis with every flop counted at the
size of its scan twin, because the scan swap comes before placement
(Implementation runs, run 13). For a square core of side ``C`` the sizes
follow from these rules:

* partition width ``W = C - 2 * (s + g)``
* partition rows ``n = A_part / (U_p * (W - 2 * m) * 0.27 um)``, rounded up
  to an even number so that the MX copies keep the row and rail pattern of the
  top
* partition height ``H = n * 0.27 + 2 * m``
* band height ``B = C - 4 * H - 2 * c``
* band utilization ``(A_top + A_sram) / (C * B)``

``C`` is the smallest core side on the row grid for which the band
utilization is at most 62%, and the die side is ``C + 2 * e``. The strips and
the channel are snapped to the site and row grid. The band must also stay
taller than the 84 um envelope RAMs that stand across it. The derived
figures are listed below. The outline is fixed with the RTL.

==========================  ===================  ==========================================
Item                        Value                Basis
==========================  ===================  ==========================================
Core side C                 298.08 um            Band at 62% or less
Die side                    303.48 um            C + 2 * e
Partition outline W x H     278.10 x 44.28 um    156 rows
Partition utilization       67.4%                Over the partition rows
Band height B               104.76 um            20.76 um above the envelope RAMs
Band utilization            61.9%                Over the core width
Band power density          2.6 W/mm2            80 mW of SRAM (section 9)
==========================  ===================  ==========================================

Sign-off reports the top's utilization over the whole die. The band's
utilization is therefore measured by a project script.

8 Clock trees
=============

8.1 Core clock
--------------

The core tree is rooted at the west edge of the band. A hand-built trunk runs
east to the die's centre line and branches to the band's leaves and to the
core_clk pin at the middle of each partition's inner edge. The SRAM clock pins
hang on the register tree rather than on a separate macro tree. Each SRAM is
clocked from four levels above its nearest register leaf, through a branch
buffer beside that net's driver and a buffer at its pin, so that it is
clocked ahead of the registers that feed it and its 25 fF pin does not slow
a leaf net. The top's scan chains are ordered leaf by leaf along the finished
tree, the nearest branch first, so that a hop joins registers of one branch.
Each
partition builds a tree along its length, and the top balances against
the latency in the partition's timing views. Those views are written from the
routed partition, one corner per session, from an SDC without
set_driving_cell.

The core tree must stay within 650 ps of insertion and 120 ps of skew across
all partitions and the top to keep the 28 DAC channels aligned. The tree is
planned as a 220 ps trunk and a 360 ps partition tree, 580 ps in all, with the
band's leaves padded to match. The skew is divided as listed below.

===============================  ======
Share                            Skew
===============================  ======
Top tree                         30 ps
Partition tree                   35 ps
Between levels                   25 ps
Margin                           30 ps
Total                            120 ps
===============================  ======

8.2 Lane clocks
---------------

Each lane tree stays inside the west end of its partition. It must stay within
380 ps of insertion and 60 ps of skew, and it is planned at 200 ps and 30 ps.
A short tree matters for hold as well as for setup. The lane words are timed
against the clock at the pin, so the tree's delay comes out of the 0.24 ns
minimum input delay, and a 200 ps tree leaves 240 - 200 - 8 = 32 ps before the
hold time of the flop. The few delay cells that hold then needs must not cost
setup.

8.3 Gray pointer buses
----------------------

Each elastic buffer has two 5-bit Gray pointer buses. The write pointer
``wr_gray`` crosses into core_clk through ``u_wr_gray_sync``, and the read
pointer ``rd_gray`` crosses into lane_clk through ``u_rd_gray_sync``. Both
buses and the path from the buffer's storage to its head register are
bounded by set_max_delay of 0.6 ns, and hold is cut on them. The bound is
shorter than the core period, so a pointer change settles at the capture
flops before the next one is launched. A slot is read only after the
synchronized write pointer shows it written, and written again only after
the synchronized read pointer shows it read, so the head register never
samples a slot in mid-write. The buffer's flops are placed in one cluster.
A script on the routed database reports the delay and the bit-to-bit spread
of each bus at both corners, and the spread must stay within 200 ps. The
head path is reported beside it, with its spread taken within each storage
slot, since the head register reads one slot at a time.

The overflow flag of each buffer crosses into core_clk through
``u_overflow_sync`` and is bounded like the other single-bit
synchronizers. It is a level that rises at most once between resets.

9 Power, layers and threshold voltages
======================================

Partitions route on M1 to M6 and present their supplies as M6 straps, which
are their power pins. The top routes signals on M1 to M7 and carries power on
M8 and M9, joined to the partition straps by via stacks. To reach the pins of
u_part0 and u_part3 the top routes over u_part1 and u_part2 on M7.

The static IR drop is limited to 3% per rail. The drops of the two levels add
for a partition cell, so the limit is split into 0.6% inside a partition and
2.4% at the top. The top takes the larger share because its grid carries the
current of the partitions and because the SRAMs put 80 mW into the band, at
the density given in section 7.2. For the IR analysis each macro is given the
power listed below.

================  =====  ==========  ==========
Macro             Count  Power each  Total
================  =====  ==========  ==========
fakeram_256x64    8      5 mW        40 mW
fakeram_256x128   4      9 mW        36 mW
fakeram7_64x28    2      2 mW        4 mW
Total             14                 80 mW
================  =====  ==========  ==========

The analysis is fed at bump positions on a pitch of 40 um or less per rail,
with several source points under each bump, because one point per bump reads
about twice the drop. IR drop is run on the floorplan's grid before the
outline is frozen. The final grid is fed every 25 um a rail. Its M9 straps
are 1.5 um wide and repeat every 5 um for each net, so that the partitions'
M6 pins get a via stack every 5 um, and the two preset SRAMs carry wide M5
straps of their own. Sign-off's analysis draws a hard block's whole current
at its centre on each of its supply pins, which puts the top's worst points
at the centres of the partitions and of the preset SRAMs.

LVT is the default threshold voltage. SLVT is used only for the frame loop,
the envelope multiplier and the clock root, and must stay under 35% of the
cells.

10 Verification and sign-off
============================

10.1 Reference model and testbench
----------------------------------

A Python reference model of the whole function is written from the
Marquee-BSEQ Interface Specification before the RTL. The self-checking
testbench of bseq_top is written from the same specification independently
of the RTL, drives the design at its ports only and checks the DAC
samples bit for bit. Its runs are listed below.

================  ==========================================================================
Run               Covers
================  ==========================================================================
workload          All lanes at full rate, all channels playing a loaded page of back-to-back
                  records. Prints FIGURE records_per_cycle, start_latency_max and
                  start_latency_min
reset_lane        Each lane reset alone in mid-traffic, then an access in the first cycle
                  after release, and lane resets after an overflow, with OVERFLOW set
                  again until the last lane that overflowed is reset
reset_core        Core reset alone in mid-traffic, at its minimum length, with reply_valid
                  high, with idle channels from a random state and after an overflow
reset_all         All resets together at their minimum lengths from a random state
reset_transfer    Each reset asserted in each cycle of an elastic buffer pointer transfer
skew              8 words of lane skew locks without error, 9 words sets SKEW and may set
                  OVERFLOW, one lane locking long after the others
reply             Readbacks of every size with reply_ready low and high, one over the
                  32-word limit
pages             Page arming and protection, a late page, envelope and preset writes
                  during playback
gates             Equal start times on all channels, back-to-back gates, spacing and queue
                  limits, late records, timebase wrap, preset loads
frames            Frame broadcasts, same-cycle offsets and loads, sysref during playback
lanes             Marker slip after lock, idle words, a stopped lane clock, and an
                  overflow while the deskew holds three lanes at six lane clock phases,
                  which must keep the held entries and the marker among them intact
limits            Sixteen commands dropped behind two pending ones on every channel, the
                  last two carrying the tags of the pending gates, and a cut of a step-0
                  gate at sixteen consecutive offsets on every channel
================  ==========================================================================

The workload figures are checked against the specification's goals for the
record rate (at least one record per core cycle) and for the start latency of
section 6.

10.2 Sign-off
-------------

Each level is judged by the installed sign-off command with a
configuration (signoff/bseq_part.toml and signoff/bseq_top.toml), which
includes the specification's limits. Open items stand in signoff/pending with
their figures. Scripts of the project cover what the command does not
measure. They are listed below, and each one fails when it cannot run.

=============================  ================================================================
Check                          Passes when
=============================  ================================================================
Scan shift                     A pattern shifted through each chain arrives intact
Four-state reset               No control output is unknown after reset in a four-state
                               simulation
Flat timing                    Setup and hold are met across both levels in both modes at
                               both corners
Clock insertion and skew       The limits of sections 8.1 and 8.2 hold, flat, at both corners
Gray buses                     Each bus meets section 8.3 at both corners
Utilization and floorplan      Partitions and band meet section 7, with strips, pin sides,
                               macro orientation, chains and routing layers as specified
SLVT share                     The SLVT share of section 9 holds at each level
=============================  ================================================================

Each change runs the lock, design and bench checks, the flow at full size
through detailed routing with an equivalence proof of its last netlist against
the RTL, and the early check of each level. The full sign-off run rebuilds
every level from a clean checkout to GDS and runs the command and the scripts
above.

11 Spare cells
==============

Each level carries spare cells for a metal-only change after tape-out. They
are added to the final layout of each level's run, in free sites, and take no part
in the function until an edit list wires them in. They are counted apart from
the design's cells and area in every table.

11.1 Mix
--------

Spares are LVT cells, the threshold voltage of the logic around them
(section 9). The kit has no multiplexer cell, so a 2-to-1 select is built
from AO22 with an inverter on the select. The general cluster is listed
below.

===================  =====  ====================================================
Cell                 Count  Use
===================  =====  ====================================================
INVx1                2      Polarity of a term or a select
INVx4                1      A long net or many loads
BUFx2, BUFx4         1, 1   Repeater on a long ECO wire, hold delay
NAND2x1, NOR2x1      2, 2   Any two-input term, with the inverters
AO21x1, OA21x2       1, 1   Set and clear terms of enables and sticky flags
AO22x1, OA22x2       1, 1   2-to-1 select, two-term sums and products
XOR2x1, XNOR2x1      1, 1   Compare, parity and counter bits
SDFHx1               1      Scan flop, the kit's flop with a scan twin (QN only)
TIELOx1              3      Ties the 32 spare inputs, at most 16 on each
TIEHIx1              1      Constant 1 for an ECO, output open
===================  =====  ====================================================

A general cluster holds 20 cells and 2.06 um2. Every spare input is tied low
through a TIELO cell of its cluster, never straight to a rail, and every
output but a spare flop's is left open. A tie takes whole cells of up to 16
inputs, because two pins of one cell on different tie nets leave the router
no legal line ends between them, so a cluster has a TIELO for every 13
inputs, and one may stay unused. Spare names start with ``spare_`` followed
by the cluster name, so that an edit list, the checks and the chip team can
find them, and every repair after the insertion holds them as dont_touch.

11.2 Budget and reach
---------------------

Outside the envelope fetch the clusters take about 1% of each level's
standard-cell area. They are spread over the logic by k-means on the cell
centres, and a cell left farther than the reach from every cluster, such as a
port buffer by the die edge, gets a cluster of its own. The reach is the
largest Manhattan distance from a logic cell's centre to the centre of its
nearest cluster of placed spares. It is 20 um in a partition, where the logic
fills the core, and 30 um at the top, where it lies in the band and in the
side strips.

The fetch budget is sized from a worked case, the candidate fix of the
step-0 cut limit (Interface Specification, section 6.4). Synthesized from the
spare mix alone in a scratch copy, it needs at most 561 gates and 14 flops
per ``u_fetch`` instance (``runs/step0_cut.rst``). Each instance gets ten
fetch clusters among its channel-state and credit-return registers
(credits, credit_q, words_left, word_address, word_tag, ahead). Together they
hold at least twice the largest instance's count of each cell type, as listed
below, with a few cells more of the types that the legalization carries out
of reach.

===================  ============  =============  =============
Cell                 Per cluster   Per instance   Worked case
===================  ============  =============  =============
INVx1                34            340            158
INVx4                1             10             1
NAND2x1              15            150            67
NOR2x1               17            170            77
AO21x1               9             90             42
OA21x2               13            130            61
AO22x1               21            210            97
OA22x2               8             80             37
XOR2x1               4             40             15
XNOR2x1              8             80             37
SDFHx1               3             30             14
===================  ============  =============  =============

Each fetch cluster ties its 308 inputs through 24 TIELO cells and carries
one TIEHI, 158 cells in all.

11.3 Spare flops
----------------

Every clock with registers at a level has spare flops: core_clk and lane_clk
in a partition, core_clk at the top. A spare flop takes the clock of the
nearest scan flop to it, on that flop's leaf, which no clock gate drives, and
enters that flop's chain just ahead of it. A clock that would get fewer than
two spare flops takes the ones nearest to its own leaves, and a spare flop
farther than 15 um from every scan flop of its clock, as in a cluster by
the die edge, is left out, so that no leaf gains a long stub. Synchronizer
stages and the flop after one are never chain neighbours of a spare flop, so
that every stage but the last still feeds the next flop alone. The D input is
tied low. A flop that a later ECO takes is therefore already in scan and on a
balanced tree. The chains stay 36, and each grows by the spare flops that
join it.

11.4 Insertion
--------------

The partition's spares go into the final database of ``bseq_part``, and
the top's into the final database of ``bseq_top``, read with the partition
views with spares.
The fill is taken out, the spares are legalized into free sites with every
released cell locked, and the fill is laid again around them. The fill of the
release is kept wherever no spare lands. A spare is placed only where its M1
pins have a free M2 track clear of the released wiring and where its own M2
shapes clear that wiring, and a spare that finds no such site in eight moves
is left out. The tie, chain, scan enable and clock-leaf nets that gain pins
are routed with every other wire held as fixed metal. Where a held line end
still shuts in a new wire, the router may lay that one net again, and the
stage reports it. Repair may act only on a path that the insertion touches.

11.5 Plan figures
-----------------

The figures of the spare report on each level's final layout are listed
below (Implementation runs, run 135).

==========================  ============  ============
Figure                      bseq_part     bseq_top
==========================  ============  ============
Standard-cell area, um2     8,409.1       10,146.4
General clusters            45            65
Fetch clusters              0             40
Spare cells                 897           7,549
Spare area, um2             91.8          705.5
Spare flops                 44            166
Reach, um                   20            30
Reach after placement, um   17.7          28.7
==========================  ============  ============

11.6 Metal-only changes
-----------------------

A change after tape-out is made from an RTL patch. The patched RTL is
synthesized from the spare mix alone, its changed cones are found against
the released netlist without its spares, and each new gate is mapped onto the
nearest free spare of its type within 1.5 times the reach, since a cone
takes several spares of one type near one place and a cluster holds one or
two of each. Where none is free in reach, a cell mapped earlier moves on to
another spare in its own reach to free one (an augmenting path of the
matching between cells and spares). An end whose new function is its old
one joined to one new signal keeps its old cone and takes a single spare.
The result is an edit list of spares taken, pins joined and connections
cut. The metal-only stage
applies it to the final database, fails on any change of a cell, routes the
changed nets with every other wire held, and repairs nothing. A cone that
the spares in reach cannot build stops the mapping with the missing cell
types.

The step-0 cut change of release 1.3 did not fit this budget in time. Its
4-bit ``stale`` and credit sums need nine to fifteen spare stages on a path
between flops, at 75 to 108 ps a stage with the wiring between clusters,
against room for five or six in the core cycle, and its ``stale`` flops take
28 of the 30 spare flops near each fetch, which leaves none to register a
term (``runs/cut_metal.rst``), so it was made in all layers. A later
metal-only change of the fetch should stay within about five gate stages
between flops.
