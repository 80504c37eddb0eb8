..
   ==========================================================================
   interface.rst -- ports, packets, registers and records
   ==========================================================================

=======================================
Marquee-BSEQ Interface Specification
=======================================

The beam sequencer receives gate schedules and configuration as packets on
four bonded lanes, plays gate records from two pages of gate table, and sends
one signed 16-bit sample per core cycle to the DAC of each ion channel.
Replies to readback packets leave on a 32-bit valid/ready port. This document
gives everything that can be seen at the ports of ``bseq_top`` and
``bseq_part``. The number of channels in one partition is ``CPP``
(``CHANNELS_PER_PART``), and the die has ``4*CPP`` channels. Figures below
assume ``CPP = 7``, the value set after the first synthesis
(28 channels).

1 Top-level ports
=================

The ports of ``bseq_top`` are listed below. Every input is sampled on the
rising edge of its clock. All ports except the lane ports and scan ports are
on ``core_clk``.

=====================  ====  ======  ==========  ============================================
Port                   Dir   Bits    Clock       Function
=====================  ====  ======  ==========  ============================================
core_clk               in    1       --          Core clock, 1.475 GHz
core_rst_n             in    1       async       Core reset, active low
lane_clk0..3           in    1       --          Recovered lane clock, 625 MHz each
lane_rst_n0..3         in    1       async       Lane reset, active low, one per lane
lane_data0..3          in    32      lane_clkN   Lane word, one per lane clock cycle
dac_sample0..3         out   16*CPP  core_clk    Samples of partition N, 16 bits a channel
sysref                 in    1       core_clk    Timebase alignment strobe
reply_data             out   32      core_clk    Reply word
reply_valid            out   1       core_clk    Reply word valid
reply_ready            in    1       core_clk    Host accepts the reply word
scan_en                in    1       all         Scan shift enable
scan_in                in    36      all         Scan chain inputs
scan_out               out   36      all         Scan chain outputs
=====================  ====  ======  ==========  ============================================

``dac_sampleN[16*c+15:16*c]`` carries channel ``c`` of partition ``N``, which
is channel ``CPP*N + c`` of the die. Samples are two's complement.

2 Lane layer
============

2.1 Framing
-----------

Each lane carries one 32-bit word per lane clock cycle. The word stream is cut
into metaframes of 64 words. The first word of every metaframe is the
alignment marker, and the other 63 are payload words. Between packets the host
sends the idle word in every payload position of all four lanes.

===============  ===============  ===========================================
Constant         Value            Use
===============  ===============  ===========================================
MARKER_WORD      32'h7E5A_C3A5    First word of each metaframe
IDLE_WORD        32'h0707_0707    Fill between packets
METAFRAME        64 words         Marker period on every lane
===============  ===============  ===========================================

The four lanes are bonded: word ``k`` of the payload of lanes 0 to 3 forms one
128-bit beat, lane 0 in bits 31:0 and lane 3 in bits 127:96. The host sends
the markers of all four lanes in the same metaframe position. The lane clocks
have equal average rates (one host transmitter), and the skew between lanes at
the top's pins is at most 8 words.

2.2 Lane deframer
-----------------

The deframer of each lane searches for ``MARKER_WORD``. When a marker is
found, it checks the word 64 positions later. If that word is also a marker,
the lane is locked, and every word from that second marker on is written into
the elastic buffer. While locked, every 64th word must be a marker, and the first
missing marker unlocks the lane, and the search starts again. A payload word
equal to ``MARKER_WORD`` is data. A locked lane writes 34-bit entries:

=======  ==========================================================
Bits     Content
=======  ==========================================================
31:0     Lane word
32       Marker: the word is in the marker position
33       Idle: the word equals IDLE_WORD and is not a marker
=======  ==========================================================

2.3 Elastic buffer
------------------

Each partition holds a 16-entry elastic buffer that carries lane entries into
the core clock domain with 5-bit Gray pointers. The core side reports a
registered count of stored entries (0 to 16) and returns the oldest entry on
each pop. The read pointer returns to the lane side through a synchronizer,
so the lane side sees the buffer at least as full as it is. A word that
arrives while the buffer looks full (16 entries) is refused and lost, and
an unread entry is never overwritten. Writes resume as soon as the lane side
sees a free entry. Within the skew budget of section 2.4 no word is refused
outside a reset. A core reset stops the pops before it reaches the lane side,
which can then refuse words, and the reset clears them with the flag before
OVERFLOW can be set.

The first refused word sets the buffer's overflow flag. The flag stays set
until a reset of that lane or of the core, and sets OVERFLOW while it is
set. A lane that has lost words is out of step with the others, so the
deskew drops lock with LOCK_LOST at the next marker position at the latest
and searches again. Beats delivered between the refused word and that
point can mix words of different beats, and the packets in flight are
lost.

2.4 Deskew
----------

The deskew in the top starts unlocked. While unlocked, it pops each lane on
its own and discards entries until a marker is at the lane's head, then holds
that lane. A held lane with more than 8 entries stored behind its marker
discards the marker and searches on to its next marker. The discard sets the
SKEW error only while all four deframers are locked and every lane has held a
marker since the search began, because a lane that relocks after its own
reset, or whose buffer restarts just after a marker when the core leaves
reset, finds the others far ahead without any skew. When all
four lanes hold a marker, the deskew locks, drops the four markers and from
then on pops the four lanes together, one beat at a time, while every lane
has an entry. Markers that reach the lane pins at most 8 word periods apart
always lock, and markers 9 word periods or more apart never lock. Between
the two the outcome depends on the phases of the lane clocks, because the
buffers count whole words. Beyond 8 words a lane that holds its marker can
also fill its buffer and set OVERFLOW. Within 8 words, and with no
MARKER_WORD in a payload position while a lane searches, the deskew locks at
most 351 core cycles after the end of the last reset.
While locked, a beat whose four entries are not all markers in the marker
position, or in which only some entries are markers, drops lock and sets
LOCK_LOST. Marker beats are never delivered to the packet decoder. A lane
reset drops the deskew's lock without an error. While the deskew is locked,
a deframer that loses its lock while its lane is not in reset (a missing
marker, as after a slip of one word) drops the deskew's lock and sets
LOCK_LOST. Beats delivered between a slip and the lock drop can mix words of
different beats and are decoded as packets. A slip of lane 0 that moves its
marker into a payload position before its deframer unlocks (a repeated
marker, or a word lost ahead of the marker) puts MARKER_WORD in w0 of a
payload beat, which decodes as an ENV_READ of word 8'hA5 of partition 3, so
reply words can come that no readback asked for. A loss of lock while the
deskew searches sets no error.

3 Packets
=========

3.1 Beats and headers
---------------------

A packet starts with a header beat. Its lane 0 word (``w0``) holds the opcode
in bits 31:28, and the rest of the header beat depends on the opcode. A beat is
ignored where a header is expected and ``w0`` carries the idle flag. The
words of a beat are called ``w0`` (lane 0) to ``w3`` (lane 3).

The opcodes are listed below.

======  ==============  =====  ==============================================
Code    Packet          Beats  Reply words
======  ==============  =====  ==============================================
4'h1    REG_WRITE       1      none
4'h2    REG_READ        1      1 to 8
4'h3    TABLE_WRITE     1+B    none
4'h4    ENV_WRITE       2      none
4'h5    PRESET_WRITE    1      none
4'h6    TABLE_READ      1      2
4'h7    ENV_READ        1      4
4'h8    PRESET_READ     1      1
4'h9    FRAME           1      none
other   --              1      none (OPCODE error, the beat is skipped)
======  ==============  =====  ==============================================

3.2 Packet formats
------------------

The fields of each packet are listed below. Unlisted bits are ignored.

==============  ============================================================
Packet          Fields
==============  ============================================================
REG_WRITE       w0[15:0] register address, w1 data
REG_READ        w0[15:0] first address, w0[18:16] count minus 1
TABLE_WRITE     w0[10:0] first record index, w0[24:16] record count minus 1
                (1 to 512). Then B = ceil(count/2) data beats, two records
                each: record i in {w1,w0}, record i+1 in {w3,w2}. Indices
                wrap at 2048. Unused words of the last beat are ignored.
ENV_WRITE       w0[7:0] word address, w0[11:8] partition mask (bit N writes
                the envelope RAM of partition N). One data beat follows:
                the 128-bit word, point 0 in w0[15:0], point 7 in w3[31:16].
PRESET_WRITE    w0[5:0] index, w0[8] RAM (0 phase offset, 1 detuning),
                w1[27:0] value
TABLE_READ      w0[10:0] record index. Reply: record bits 31:0, then 63:32
ENV_READ        w0[7:0] word address, w0[9:8] partition. Reply: bits 31:0,
                63:32, 95:64, 127:96
PRESET_READ     w0[5:0] index, w0[8] RAM. Reply: {4'b0, value[27:0]}
FRAME           w0[23:0] start time, w1[4*CPP-1:0] channel mask (bit c is
                channel c of the die), w1[31] kind (0 phase offset, 1 detuning),
                w2 value
==============  ============================================================

Packets take effect in the order in which they arrive. A readback reserves
its whole reply in the 32-word reply FIFO when its header is decoded. If the
free space (32 minus stored and reserved words) is smaller than the reply,
the readback is dropped whole and REPLY_DROP is set. Replies leave in
request order, and words of two replies never interleave. While the deskew
is locked, a packet takes effect (its register, RAM or queue written) at
most 25 core cycles after the lane clock edge that takes its last word at
the pins of the latest lane, and at most 22 for every packet but ENV_WRITE.
A readback's first reply word leaves on reply_data at most 29 core cycles
after the edge that takes its header word there, and at most 25 for every
readback but ENV_READ, with reply_ready high and no earlier reply waiting.
Both bounds assume that no earlier request still waits for the same RAM.
Later requests never delay that word.

The ENV_WRITEs of a partition keep their order and wait in four places in
front of its envelope RAM: the RAM's write data register, two entries, and
the decoder's data register, which holds the newest write until the next
data beat of any packet. A write goes to the RAM once every ENV_READ of its
partition that came before it and reads the same word has read the RAM. The
host cycle of the RAM goes to the first of the following that waits: an
ENV_READ that found no request of its partition waiting, the oldest write
once it waits for no ENV_READ, the ENV_READs that the oldest write waits
for, and, with no write waiting, any ENV_READ. A write of a word whose
latest waiting write has met no ENV_READ of that word since then replaces
the data of that write, unless that write is already in the RAM's write data
register.

An ENV_READ that finds a request of its partition waiting, and leaves one
waiting when it reads the RAM, holds its reply until no request of its
partition waits (section 7). Of the ENV_READs that arrive from a request
that finds the partition's queue empty until the queue is empty again, only
the first can return reply words before then, so the host's limit of 32
reply words allows at most nine of them. At the lane rate no ENV_WRITE is
then dropped for any mix of ENV_WRITEs and ENV_READs (Marquee-BSEQ Design
Specification, section 3). If the next data beat comes while the newest
write still waits in the decoder's register, that write is dropped and
ENV_QUEUE is set.

PRESET_WRITE and PRESET_READ are rejected (PRESET_BUSY) while the sequencer is
running, because the sequencer reads both preset RAMs in every cycle of
playback. TABLE_WRITE records aimed at the current page while running, or at
the armed page, are dropped (PAGE_WRITE). TABLE_READ of those pages is
rejected (TABLE_BUSY) and returns no reply.

4 Registers
===========

Registers are 32 bits wide and addressed in words. Reads of unused addresses
return 0, and writes to them or to read-only registers are ignored. Words of
a REG_READ beyond 16'hFFFF read 0. Bits that the table does not list read 0,
and PAGE_LENn reads back all 11 bits written.

=======  ============  ====  ========================================================
Addr     Name          Type  Content
=======  ============  ====  ========================================================
16'h00   ID            RO    32'h4253_5131
16'h01   CTRL          RW    [0] run, [1] first page. Reset 0
16'h02   ARM           RW1S  [0] write 1 to arm the page that is not current, reads
                             1 while armed. The arm stays with the page that is not
                             current, so it moves to the other page when a stop, or
                             a CTRL[1] write while stopped, changes the current page
16'h03   STATUS        RO    [3:0] lane lock, [4] deskew lock, [5] running,
                             [6] current page, [7] armed, [8] waiting at page end,
                             [21:16] reply FIFO words stored and reserved, not
                             counting the REG_READ that reads them
16'h04   ERROR         RW1C  Sticky error flags, table below
16'h05   TIME          RO    Timebase, 32 bits
16'h06   PAGE_LEN0     RW    [10:0] records in page 0 (0 to 1024, larger values
                             count as 1024). Reset 0
16'h07   PAGE_LEN1     RW    [10:0] records in page 1. Reset 0
16'h08   READ_INDEX    RO    [10:0] 1024 times the current page (STATUS[6]) plus
                             the records read from the table since the last run
                             start or page crossing, modulo 1024. The count holds
                             while stopped
16'h09   SCRATCH       RW    Free for the host. Reset 0
16'h0A   SYSREF_CTRL   RW    [0] realign enable. Reset 1
16'h0B   TIME_LOAD     RW    Timebase value loaded by sysref. Reset 0
=======  ============  ====  ========================================================

The bits of ERROR are listed below. Each is set by its event and cleared by
writing 1 to it. OVERFLOW is set again in every cycle in which an elastic
buffer's overflow flag is set, so a write of 1 clears it only after the
lanes whose buffers overflowed, or the core, have been reset.

====  ============  ===========================================================
Bit   Name          Set when
====  ============  ===========================================================
0     PAGE_WRITE    A table write aimed at the current (running) or armed page
1     REPLY_DROP    A readback found too little free space in the reply FIFO
2     LATE          A record was dispatched too late to start at its time
3     SPACING       Two starts on one channel less than 20 cycles apart
4     LOCK_LOST     The deskew lost lock on a marker mismatch or a deframer
                    lost lock outside a lane reset
5     SKEW          A held marker was discarded during the deskew search
6     OVERFLOW      An elastic buffer refused a lane word because it was full
7     SYSREF        Sysref during playback at a timebase out of alignment
8     PRESET_BUSY   A preset write or read arrived while running
9     QUEUE_DROP    A command found its channel's pending queue full
10    UNDERRUN      A channel reached a word boundary without the next word
11    OPCODE        A header with an unknown opcode
12    CHANNEL       A record named a channel that does not exist
13    ENV_QUEUE     An envelope write found no place in front of its RAM
14    TABLE_BUSY    A table readback of the current or armed page
15    FRAME_DROP    A frame broadcast found the four-entry frame queue full
====  ============  ===========================================================

5 Gate records and playback
===========================

5.1 Record format
-----------------

The gate table holds 2,048 records of 64 bits in two pages of 1,024 (page 0
is records 0 to 1023). The fields of a record are listed below.

=======  =============  ======================================================
Bits     Field          Meaning
=======  =============  ======================================================
63:40    start          Start time, compared with timebase bits 23:0
39:35    channel        Channel of the die, 0 to 4*CPP-1
34:27    shape          Envelope RAM word address of the first word. Word
                        addresses wrap at 256
26:21    length         Envelope words minus 1 (1 to 64 words)
20:18    step           Each envelope point lasts 2**step cycles
17:12    phase_index    Phase-offset preset index
11:6     detune_index   Detuning preset index
5        phase_apply    Add the phase-offset preset at the start
4        detune_load    Load the detuning preset into the frequency at start
3        phase_reset    Clear the phase accumulator at the start
2:0      --             Zero
=======  =============  ======================================================

5.2 Pages and arming
--------------------

Writing CTRL.run from 0 to 1 starts playback at record 0 of page CTRL[1],
which is the current page until then. A page of length 0 is at its end at
once.
The sequencer then reads the records of the current page in index order,
``PAGE_LEN`` records in all. After the last one it continues without a gap at
record 0 of the other page if that page is armed. The armed flag then clears
and the page just finished becomes writable. Otherwise the sequencer waits at
the page end (STATUS[8]) until the other page is armed. Writing CTRL.run to 0
stops reading, and commands already dispatched still play, while records
that were read but not yet dispatched are discarded. While the sequencer is
stopped, only the armed page is protected.

5.3 Look-ahead and dispatch
---------------------------

The timebase counts core cycles. The sequencer reads records ahead of the
timebase and dispatches a record once its start lies at most 40 cycles ahead
(start minus timebase bits 23:0, taken modulo 2**24 as a signed number, is at
most 40). Records are expected in start order. A record whose start lies
fewer than 12 cycles ahead when it is dispatched cannot have its command and
first envelope word at the channel in time, so it is sent with a start-now
mark, starts on arrival and sets LATE. Its sample 0 then reaches the DAC pins
16 to 28 cycles after dispatch, depending on when its first word is fetched. The dispatch
compares the full 24-bit start time, so a late record never waits for the
8-bit copy of the time to come round again.

A command reaches its channel in the cycle in which the channel's copy of
the time equals the timebase at which its record was dispatched. A gate that
starts in that cycle frees its pending entry first, so a command finds room
whenever the spacing below is kept. A late command holds its entry until its
first word has arrived and it has started.

Starts on one channel must be at least 20 cycles apart. The dispatch checks
the spacing against the previous start on the same channel, which is the
last one dispatched to that channel since the core reset, in any run. It
sets SPACING when the signed difference of the two start fields, modulo
2**24, lies strictly between -20 and 20. The record is still sent. Each
channel holds two pending commands besides the gate that plays, which covers
the 40-cycle look-ahead at that spacing. A command that finds both entries
in use is dropped (QUEUE_DROP). A record whose channel does not exist is
dropped (CHANNEL).

One record per core cycle is sustained while all records come from a loaded
page. A streamed refill through the lanes is slower, because 64-bit records at
1.475 GHz need 94 Gb/s against 80 Gb/s of lanes.

5.4 Frame broadcasts
--------------------

A FRAME packet enters a four-entry queue in the dispatch (FRAME_DROP when
full) and is applied to every channel in its mask in the core cycle in which
the timebase (bits 23:0) equals its start time, or on arrival if that time
has passed (start minus timebase bits 23:0, modulo 2**24 as a signed number,
is negative). Broadcasts that fall due in the same cycle are applied one per
cycle in queue order. A phase-offset broadcast adds its value to the phase
accumulator, and a detuning broadcast adds its value to the frequency. A
broadcast still queued in the cycle after the timebase reads TIME_LOAD
(section 5.5) is applied when the realigned timebase equals its start, or at
once if that time has passed.

5.5 Sysref
----------

The sysref input is sampled on core_clk. At the first sample high after a
sample low, while the sequencer is stopped and SYSREF_CTRL[0] is 1, the
timebase is realigned: it reads TIME_LOAD in the cycle that begins two core
clock edges after that sample, and counts on from there. The host must
realign only while no dispatched command waits at its channel, because the
start of such a command is then not defined. During playback the timebase is
not changed. Instead its bits 7:0 are compared with those of TIME_LOAD at
the same point, and SYSREF is set on a mismatch. The check runs whatever
SYSREF_CTRL[0] holds. The sysref period is a multiple of 256 core cycles.

6 Channel function
==================

6.1 Phase and frequency
-----------------------

Each channel has a 32-bit phase accumulator ``P`` and a 32-bit frequency
``F``, both reset to 0. They run in every core cycle, whether a gate plays or
not. In each cycle ``n``:

* ``P(n+1) = (R ? 0 : P(n)) + F(n) + O(n)``, modulo 2**32
* ``F(n+1) = (L ? {detune, 4'b0} : F(n)) + B(n)``, modulo 2**32

``R`` and ``L`` are the start's phase_reset and detune_load (only in the cycle
in which a gate starts). ``O(n)`` is the sum of the start's phase offset
``{phase, 4'b0}`` (when phase_apply) and of every phase-offset broadcast
applied in that cycle. ``B(n)`` is the sum of the detuning broadcasts applied
in that cycle. A start and a broadcast in the same cycle both take effect.

6.2 Phase to amplitude
----------------------

The amplitude ``A`` of phase ``P`` comes from a quarter-wave table with
linear interpolation. Let ``q = P[31:30]``, ``i = P[29:22]`` and
``f = P[21:14]``. Where ``q[0]`` is 1, ``i`` and ``f`` are replaced by
``255-i`` and ``255-f``. With ``S[k] = round(32767*sin(pi*k/512))`` for
``k = 0..256`` and ``D[k] = S[k+1]-S[k]``:

* ``a = S[i] + floor(D[i]*f/256)``
* ``A = q[1] ? -a : a`` (16-bit signed)

6.3 Envelope
------------

A gate of ``L`` words has ``N = 8*L`` points ``e[0..N-1]`` (signed 16-bit,
point ``j`` of a word in bits ``16j+15:16j``) and ``e[N] = 0``. Each point
lasts ``2**s`` cycles, where ``s`` is the record's step, so the gate lasts
``N*2**s`` cycles. Gate sample ``m`` has ``k = m >> s`` and
``t = m mod 2**s``, and envelope

* ``E(m) = e[k] + ((e[k+1]-e[k])*t >>> s)``

where ``>>>`` is an arithmetic shift (rounding toward minus infinity).

6.4 Sample
----------

Gate sample ``m`` is ``Y(m) = (A*E(m)) >>> 15``, bits 30:15 of the signed
32-bit product, where ``A`` is the amplitude of the phase ``P`` after ``m+1``
updates counted from the update in the gate's start cycle. The start's own
offset and phase reset are therefore seen by sample 0, and its detuning load
from sample 1 on. A channel without a
gate sends 0. A new start on a playing channel ends the old gate at once.

The first envelope word of a gate is fetched at dispatch and waits with the
command. Its next two words go into the channel's two-word queue as soon as
the gate before it on the channel has all its words, which on an idle channel
is at dispatch as well. The following words are fetched while the gate plays,
one for each word it takes. If a word is not there when the gate reaches it,
the gate ends and UNDERRUN is set.

Each envelope RAM gives the fetch three cycles in four, and the fourth to
host reads and writes. The fetch serves first words ahead of continuation
words, and continuation words of started gates ahead of those of gates that
have not started. Releases 1.0 to 1.2 serve started gates oldest first.
From release 1.3 they are served in the order of their need, the gate whose
next word is needed soonest first, as the fetch counts it: to two cycles,
over the next 30 cycles, and at step ``s`` rounded down to ``2**s`` cycles
(Design Specification, section 6). A started gate within four cycles of its
need also goes ahead of a first word that is not within four cycles of its
own, and the first word of a start-now command never is. While the started gates with words
still to read need more than the rule's 6 words in 8 cycles, release 1.3
serves them oldest first as well.

A gate with step ``s`` needs ``2**-s`` words in every 8 cycles. It counts
from 40 cycles before its start, when its dispatch can take its first three
words, until its last sample. The bandwidth rule is that in every window of
8 cycles the gates of one partition need at most 6 words, the fetch's slots
in 8 cycles. A host checks it at every cycle in which a gate begins to count:
the sum of ``2**-s`` over the partition's gates counted in that cycle must not
exceed 6. Some loads are listed below.

==========================================  ===============  ==========
Gates counted in one partition              Words per 8      Rule
==========================================  ===============  ==========
Six at step 0                               6                Met
Five at step 0, two at step 1               6                Met
Seven at step 0                             7                Over
Six at step 0, one at step 3                6.125            Over
==========================================  ===============  ==========

The look-ahead is the allowance for bursts. A step-0 start needs three words
within its first word period, and its share of the slots in the 40 cycles of
look-ahead alone is five words, of which the first word is served ahead of
all other words. At a larger step the first continuation word is needed
``7*2**s`` cycles after the start, by when the share has grown by as much. A
schedule over the rule loses words, first those of the youngest gate, which
ends early with UNDERRUN. With no host traffic the fetch also takes the host
cycle.

The rule assumes that every record is dispatched 40 cycles ahead of its
start, as early as the look-ahead allows. The dispatch sends one record per
cycle, so the n-th of records with one start is dispatched at most 41 - n
cycles ahead, and a record that waits only for that counts as late as well.
A record dispatched later has less of the look-ahead, and in every release a
burst of such records beside step-0 gates near their need can cost those
gates a word within the rule (Design Review, section 6.3, finding L4).

A start may cut a playing gate at any step. The cutting gate counts beside
the gate it cuts, whose last sample is the one before the cut. At its start,
three cycles ahead of the channel's, the envelope fetch takes back the
credits of every word of other gates whose credit is still out (queued in
the channel's FIFO, on its way, or returned but not yet counted), because the
channel discards or drops each of them (section 10), and it skips as many
credit returns. Words of the new gate that were fetched ahead keep their
credits. The first continuation word of the new gate can therefore be read
from the second cycle after the fetch's start on (in the first, the fetch
ranks the gate in its order), whatever words of the cut gate
are still in the channel's FIFO or on their way. Such a gate has no word
fetched ahead and needs its first continuation word ``7*2**s + 1`` cycles
after its start, and the need order serves it ahead of the gates that have
words in hand. Within the bandwidth rule and with host traffic in every host
slot, a cut at step 0 then loses no word.

Releases 1.0 to 1.2 do not take the credits back. There a start that cuts a
playing gate whose words are still being fetched gets its continuation
words only when the credits of the discarded words have come back, after the
start, so a cutting gate must use step 1 or more. The step-0 cut is
the one change of release 1.3 seen at the ports.

6.5 Latency
-----------

Gate start is the core cycle in which the timebase equals the record's start
time. Sample 0 of a gate is at the DAC pins 16 core cycles later, on every
channel. The stages are listed below.

==============================================  ======
Stage                                           Cycles
==============================================  ======
Timebase to the partition (time\_ bus)          4
Start compare                                   1
Offset pre-add                                  1
Frame update                                    1
Phase to amplitude                              4
16x16 envelope multiply                         2
Sample bus to the east edge and DAC register    3
Total                                           16
==============================================  ======

7 Reply port
============

A word moves in each cycle in which reply_valid and reply_ready are both
high. While reply_valid is high and reply_ready low, reply_data holds its
value. The host keeps at most 32 reply words outstanding. A reply that an
ENV_READ holds under the rule of section 3.2, and every reply behind it,
waits until no request of that ENV_READ's partition waits for its RAM. A
host that mixes ENV_READs with envelope writes at the bandwidth rule's
limit therefore receives its replies in bursts, and its packets are paced by
the 32-word limit. Other replies are never held.

8 Requests that meet
====================

The outcome of requests that meet on one address or resource is listed below.

=================================================  ================================================
Case                                               Outcome
=================================================  ================================================
Host write to the page being read                  Dropped, PAGE_WRITE
Host write to the armed page                       Dropped, PAGE_WRITE
Host write to the other page                       Written at once (the sequencer never reads it)
Host write against fetch on an envelope RAM        Order free (the host must not rewrite a shape
                                                   that a queued or playing gate uses)
ENV_READ, then ENV_WRITE of the same word          The read returns the word before the write,
                                                   whenever the write is sent
ENV_WRITE, then ENV_READ of the same word          The read returns the written word
ENV_READ while requests of its partition wait      Its reply can wait until none waits (section
                                                   7), earlier replies never wait for it
Preset write or read while running                 Rejected, PRESET_BUSY
Readback with the reply FIFO full                  Dropped whole, REPLY_DROP
Lane word into a full elastic buffer               Refused, OVERFLOW until a reset, LOCK_LOST
Record offset and broadcast in one cycle           Both added (offset pre-add)
Detuning load and broadcast in one cycle           Load first, then the broadcast is added
New start on a busy channel                        The new gate starts, the old one ends
Third pending command on one channel               Dropped, QUEUE_DROP (note 1)
Two starts less than 20 cycles apart               Both sent, SPACING
Sysref during playback                             Checked only, SYSREF on a mismatch
ARM while the other page is already armed          No effect
PAGE_LEN write while running                       Used when its page is next entered (a run start
                                                   or a page crossing)
CTRL.run set while running                         No effect
=================================================  ================================================

Note 1. A dropped command still takes a tag count on its channel, so after 13
or more QUEUE_DROPs on one channel within a look-ahead a command can carry
the tag of a gate that still plays or waits there. The channel then takes
words of the one gate for the other, and the later gate plays wrong samples.
From release 1.3 a start that cuts a gate of its own tag, or whose pending
command has the cut gate's tag, can also lose a word of the cutting gate,
which then ends with UNDERRUN.

9 Resets
========

Each clock domain has its own active-low reset: ``core_rst_n`` for core_clk
and ``lane_rst_nN`` for lane N. Each is asserted asynchronously and released
synchronously inside the design. The minimum lengths, with all clocks
running, are listed below.

============  ===================  ==============================================
Reset         Minimum low time     Covers
============  ===================  ==============================================
core_rst_n    64 core_clk cycles   Synchronizers, distribution to the partitions,
                                   the lane side of every elastic buffer
lane_rst_nN   16 lane_clkN cycles  Deframer, the core side of its elastic buffer
============  ===================  ==============================================

A core reset alone returns every register to its reset value, stops the
sequencer, empties the reply FIFO and the pending queues, clears every phase,
frequency and elastic buffer (both sides, overflow flags included), and
drops the deskew's lock. The SRAMs are not cleared, so the gate table,
shapes and presets keep their contents. The lane deframers keep their lock.
A lane reset alone unlocks that lane's deframer, clears its elastic buffer
on both sides with its overflow flag and drops the deskew's lock. A packet
in progress is abandoned. The other lanes and the core keep running.

While the logic behind a port is in reset, the port does the following.

============  ==================================================================
Port          In reset
============  ==================================================================
reply_valid   Low from the assertion of core_rst_n on, without a clock edge
reply_ready   Ignored up to the fourth core_clk edge after core_rst_n rises (the
              fifth if the release falls close to an edge)
lane_dataN    Ignored while lane N or the core is in reset
sysref        Ignored as reply_ready. A sysref that is high at the first edge
              after that counts as a first sample high
dac_sampleN   Zero from the 16th core_clk cycle after core_rst_n falls, and until
              the first gate after reset
============  ==================================================================

After a reset is released, the lanes search for markers again, and the deskew
for lock. The first packet that is decoded after a reset is the first one
whose header follows a locked deskew.

10 Partition ports
==================

The ports of ``bseq_part`` are grouped by prefix. All groups except the lane
ports and scan ports are on core_clk, and all of these are registered on both
sides of the boundary.

==============  ====  ==========  ===============================================
Port            Dir   Bits        Function
==============  ====  ==========  ===============================================
core_clk        in    1           Core clock
lane_clk        in    1           Lane clock
lane_rst_n      in    1           Lane reset, active low, asynchronous
lane_data       in    32          Lane word
dac_sample      out   16*CPP      Channel samples
eb_count        out   5           Entries stored in the elastic buffer, 0 to 16
eb_data         out   34          Entry returned by a pop
eb_pop          in    1           Pop one entry
cmd_valid       in    1           Command
cmd_channel     in    3           Channel within the partition
cmd_tag         in    4           Gate tag, one count per command on a channel
cmd_start       in    8           Start time bits 7:0
cmd_now         in    1           Start on arrival (late record)
cmd_length      in    6           Envelope words minus 1
cmd_step        in    3           Point length as a power of two
cmd_flags       in    3           {phase_reset, detune_load, phase_apply}
cmd_phase       in    28          Phase-offset preset
cmd_detune      in    28          Detuning preset
env_valid       in    1           Envelope word
env_channel     in    3           Channel within the partition
env_tag         in    4           Gate tag
env_first       in    1           First word of the gate (goes with the command)
env_data        in    128         Eight points
env_credit      out   CPP         One pulse for each continuation word a channel
                                  frees
frame_valid     in    1           Apply a broadcast in this cycle
frame_mask      in    CPP         Channels of this partition
frame_kind      in    1           0 phase offset, 1 detuning
frame_value     in    32          Value
time_count      in    8           Timebase bits 7:0, four stages after the top
time_rst        in    1           Synchronous core reset
stat_lock       out   1           Lane deframer locked
stat_overflow   out   1           Overflow flag of the elastic buffer, high from
                                  the first refused lane word until a reset
stat_drop       out   1           Pending queue full (pulse)
stat_underrun   out   1           Envelope word missing (pulse)
scan_en         in    1           Scan shift enable
scan_in         in    8           Bit 0 lane_clk chain, bits 7:1 core_clk chains
scan_out        out   8           As scan_in
==============  ====  ==========  ===============================================

The envelope fetch keeps a copy of each channel's pending queue that takes,
drops and starts commands as the channel does, and it sends continuation
words of a gate only after that gate has started at its channel. Each
channel has a continuation FIFO of two envelope words. The envelope fetch
in the top holds two credits for each channel, spends one for each
continuation word it sends, and gets one back on each env_credit pulse. A
channel returns a credit for every continuation word that it uses,
discards or drops, as one env_credit pulse in the cycle after. Returns that
fall due together leave one a cycle, and the fetch registers env_credit
once. At a start, the channel discards queued words whose tag is not the new
gate's. An arriving word is stored only in a free entry and only while its
tag belongs to the playing gate or a pending one, and otherwise dropped. A
word stored in the cycle of a start for the gate that the start ends is
discarded in the next cycle. The fetch reads no word of a gate after the
cycle in which a later gate on the same channel starts at the fetch, three
cycles before the channel. From release 1.3 the fetch takes back at a start
the credits of the words that the channel will discard or drop, and it
skips their returns (section 6.4).

11 Scan
=======

With scan_en high all five clocks run at 100 MHz and the flops form 36 chains:
``scan_in[8N+7:8N]`` and ``scan_out[8N+7:8N]`` belong to partition N (bit
``8N`` is its lane_clk chain), and bits 35:32 are the top's own core_clk
chains. Chains never mix clocks. The reset synchronizers are the only flops
outside the chains. In the RTL the scan outputs are tied low, and the chains are
stitched by the flow.
