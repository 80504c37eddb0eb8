..
   ==========================================================================
   design_review.rst -- findings against the design and their fixes
   ==========================================================================

==============================
Marquee-BSEQ Design Review
==============================

1 Method
========

The design was reviewed against the requirements before any implementation
work, by working concrete cases through it: areas and pin counts against the
floorplan, timing budgets across the boundary and the corners, the clock and
power plans, and the hazards of the design itself. A finding was kept only
when a failing case could be shown. Each finding below gives that case, its
severity, the fix now in the design or the reason for none, and the bench run
(``+test=NAME``) or flow step that covers it. The Marquee-BSEQ Design
Specification and the Marquee-BSEQ Interface Specification describe the
design after these fixes.

2 First review
==============

The findings of the first review are listed below.

====  ==============================================  ========  ==================================================  ============================
ID    Failing case                                    Severity  Fix or reason for none                              Covered by
====  ==============================================  ========  ==================================================  ============================
R1    Gates that share one start time left the        serious   Records are dispatched up to 40 cycles early with   +test=gates, +test=workload
      sequencer at one record per cycle. Two                    an 8-bit start stamp and wait in a pending queue.
      channels of one partition reached the DAC one             Each partition receives the timebase at equal
      cycle apart, and the last of 24 channels 38               depth and a channel starts when its copy reaches
      cycles after its start.                                   the stamp. Presets and the first envelope word
                                                                travel with the command.
R2    The reply FIFO was sized in readbacks but       serious   A 32-word FIFO in which each readback reserves its  +test=reply
      filled in words. Four-word envelope readbacks             whole reply at header decode, or is dropped whole
      with reply_ready low overflowed it at the                 with REPLY_DROP. The host keeps at most 32 words
      fifth.                                                    outstanding.
R3    Reading ahead across a page end let a host      serious   Explicit page arming. The sequencer crosses a page  +test=pages
      write land after its record had been fetched,             end only into an armed page, and the current and
      or refused a valid refill.                                armed pages refuse writes with PAGE_WRITE.
R4    Envelope words named only their channel, so a   serious   A gate tag on the cmd and env groups. A start       +test=gates
      delayed continuation word of one gate could               discards queued words of other tags, and the
      play inside the next gate on that channel.                channel drops words whose tag belongs to no
                                                                pending or playing gate.
R5    A record's phase offset and a broadcast         serious   An offset pre-add stage sums both before the loop.  +test=frames
      arriving in the same cycle competed for the               The order of a detuning load and a detuning
      single offset input of the frame loop, and one            broadcast in one cycle is fixed.
      was lost.
R6    Resetting one side of an elastic buffer kept    serious   Each buffer is reset from either domain through     +test=reset_transfer,
      the other side's pointer. After a lane reset              synchronized reset state in both directions.        +test=reset_lane,
      stale words reached the core, and after a core            Writes stay blocked and the head invalid until      +test=reset_core
      reset the deskew could lock on old markers.               both sides are out of reset. A lane reset drops
                                                                the deskew lock.
R7    Flops behind a closed clock gate never saw the  serious   Every clock gate is forced on during reset, and     Four-state reset simulation,
      synchronous reset, so an idle channel kept a              the minimum reset length counts two gated edges.    +test=reset_core
      random phase and DAC value.
R8    With only the buffer head visible and           serious   Credit-based eb group with a registered count,      +test=skew
      registers on both sides of the boundary, one              pops of all four lanes together against the
      pop took 5 to 6 core cycles, under half the               smallest count and a skid buffer per lane. The
      lane rate, and the buffers overflowed.                    pop-to-data loop takes at most 3 cycles and 14 of
                                                                the 16 entries.
R9    The top could not hold its share of the IR      serious   Split of 0.6% in the partition and 2.4% at the      Sign-off IR check at both
      drop. The SRAMs put 80 mW into the band, about            top, bumps at 40 um or less with several source     levels, floorplan IR run
      3 W/mm2, and one source point per 50 um bump              points each, via stacks to every partition strap,
      read 4.7 to 6.7%.                                         and IR drop run on the floorplan grid before the
                                                                outline is frozen.
R10   The core skew was split equally between three   serious   Shares of 30, 35 and 25 ps with 30 ps margin, a     Flat clock insertion and
      parts with no margin, while view errors and               360 ps partition tree and a hand-built 220 ps       skew script at both corners
      separate SRAM trees alone exceeded the share              trunk. SRAM clock pins hang on the register tree,
      between levels. The partition insertion was               and partition views come from the routed
      planned below what ASAP7 trees reach.                     partition, one corner per session, without
                                                                set_driving_cell.
R11   Side strips without rows left the roughly 520   serious   Side strips of 8 um with rows on both edges,        Sign-off electrical check at
      port buffers only the channels, with detours              holding the buffers level with the partition pins.  the top, floorplan check
      near 45 ps and unequal lane stubs.
R12   One 64-bit record per cycle needs 94 Gb/s,      moderate  The rate is measured over a loaded page, and the    +test=workload
      more than the 80 Gb/s of the lanes, so a                  streamed limit is stated.
      streamed schedule cannot show the rate.
R13   Presets read after dispatch reached the         moderate  Presets are read at dispatch and travel with the    +test=gates
      channel two cycles after the start.                       command.
R14   An equality compare on the start time hangs at  moderate  The channel compares within a window, and a late    +test=gates
      a timebase wrap or after a late record.                   record starts on arrival with LATE.
R15   reply_valid driven by a synchronously reset     moderate  Every valid output is held low by its domain's      +test=reset_core
      flop stays high in the first cycle of reset.              reset, and reply_valid falls with the asynchronous
                                                                edge.
R16   Partitions that synchronize the core reset      moderate  One reset synchronizer in the top and distribution  +test=reset_core,
      separately can leave reset a cycle apart, so              to the partitions at equal depth.                   +test=reset_all
      their phase accumulators differ.
R17   The path from the buffer storage to the head    moderate  Bounded by set_max_delay of 0.6 ns and reported     Gray-bus report
      register crossed clocks without a bound.                  with the Gray buses.
R18   A one-word slip of one lane after lock went     moderate  Every marker slot is checked while locked, and a    +test=lanes
      unnoticed.                                                mismatch drops lock with LOCK_LOST. A deframer
                                                                that loses lock outside its lane reset, as after
                                                                a slip, sets LOCK_LOST too.
R19   Lane clocks with different average rates        moderate  None in the design. Equal average rates are an      None
      overflow a buffer at regular intervals.                   interface condition stated in the integration
                                                                notes.
R20   A sysref during playback could move the         moderate  Sysref realigns only while the sequencer is         +test=frames
      timebase past start times already read.                   stopped, and during playback it is only checked
                                                                (SYSREF).
R21   Host writes to a single-port envelope or        moderate  Each envelope RAM reserves one cycle in four for    +test=pages
      preset RAM could wait without limit behind                the host. The preset RAMs accept the host only
      fetches.                                                  while stopped.
R22   A 16x16 multiply registered only after the      moderate  A register inside the carry-save tree, and SLVT     Placed timing at the slow
      full product takes about 910 ps at the slow               for the frame loop and multiplier rather than the   corner
      corner.                                                   SRAM outputs.
R23   Hold buffers on about 1,200 SRAM inputs and     moderate  The sizing parameter is checked against the placed  First placement, cell count
      the port buffers raise the placed cell count              count.                                              in the run records
      above the synthesized one.
R24   Sign-off spreads the top's utilization over     moderate  The band's utilization is measured by the           Floorplan check
      the whole die, which hides the band's real                project's own script.
      utilization.
====  ==============================================  ========  ==================================================  ============================

3 Second review
===============

The revised design was reviewed again with the same method. The findings are
listed below. A status of Fixed means that the fix stands in the
Marquee-BSEQ Interface Specification, the Marquee-BSEQ Design Specification
and the RTL, and that the covering runs pass.

====  ==========================================  ========  ==============================================  ========================  ============
ID    Failing case                                Severity  Fix                                             Covered by                Status
====  ==========================================  ========  ==============================================  ========================  ============
S1    With a 64-cycle look-ahead and 24-cycle     serious   Look-ahead cut to 40 cycles and starts on one   +test=gates               Fixed
      gates on every channel, two pending                   channel at least 20 cycles apart. Dispatch
      entries could not hold all dispatched                 checks the spacing (SPACING) and drops a third
      commands, and a third command had nowhere             command (QUEUE_DROP).
      to go.
S2    After one lane restarted, the held lanes    serious   While unlocked, a held marker with more than 8  +test=skew,               Fixed
      overflowed and the deskew could lock on               entries behind it is discarded and the lane     +test=reset_lane
      markers of different metaframes.                      searches on. The discard sets SKEW while all
                                                            four deframers are locked. Lock needs all four
                                                            markers within 8 words.
S3    A whole 64-word shape in one packet         serious   One envelope word per ENV_WRITE packet, which   +test=pages               Fixed
      arrived faster than the envelope RAM's one            takes 4.7 core cycles at the lane rate, and a
      write in four cycles, and words were lost             two-entry write queue.
      during playback.
S4    A late gate compared with an 8-bit start    serious   Dispatch compares the full 24-bit start and     +test=pages, +test=gates  Fixed
      stamp could wait a full wrap of the stamp             sends every late command with the start-now
      and start after later gates.                          mark (LATE).
S5    Asynchronous reset assertion reached        serious   Each reset_sync output passes a two-stage       +test=reset_core, four-   Fixed
      synchronous logic directly. Flops saw it              sync_cell before any synchronous use, and       state reset simulation
      in different cycles, so reply_valid or a              these cycles count in the minimum reset
      table write enable could outlive the                  length. Only the output gating of reply_valid
      pointers and addresses.                               uses the asynchronous edge.
S6    Preset writes during playback took RAM      moderate  The sequencer reads the preset RAMs in every    +test=pages,              Fixed
      cycles that the sequencer needs for one               cycle, and preset writes and reads are          +test=workload
      record per cycle.                                     rejected while running (PRESET_BUSY).
====  ==========================================  ========  ==============================================  ========================  ============

4 Review after the first full pass
==================================

The design was reviewed again after both levels had been through the flow.
The finding is listed below. Its fix changed the RTL after the freeze. The
bench runs named below pass on the new RTL, and their new cases fail on the
previous one. The layouts were not rebuilt with the fix, so the Gray-bus
report does not yet cover the new bus.

====  ==========================================  ========  ==============================================  ========================  ============
ID    Failing case                                Severity  Fix                                             Covered by                Status
====  ==========================================  ========  ==============================================  ========================  ============
R25   The elastic buffer carried only its write   serious   The read pointer crosses Gray coded into        +test=lanes,              Fixed,
      pointer into core_clk, so the lane side               lane_clk through u_rd_gray_sync. A word that    +test=reset_lane,         run 31
      never saw the fill. While the deskew held             finds the buffer full as the lane side sees it  +test=reset_core,
      three lanes for a stopped fourth, their               is refused and sets a sticky overflow flag.     +test=skew, Gray-bus
      writers overwrote unread entries, among               The flag reaches core_clk through               report
      them a marker and the writes on either                u_overflow_sync and keeps OVERFLOW set until a
      side of it, which never arrived. The read             lane or core reset. The depth still holds 8
      pointer bus that section 8.3 of the Design            words of skew. The new bus is bounded like the
      Specification bounds did not exist.                   write pointer.
====  ==========================================  ========  ==============================================  ========================  ============

5 Review after release 1.0
==========================

The finding below was taken after release 1.0 and fixed as an ECO on the
released layout (release 1.1). Its RTL and bench changes are the patches in
``eco/``, which leave the 1.0 sources as they are. The new bench cases fail on
the 1.0 RTL and pass on the patched copy (``make eco-bench``, run 34).

====  ==========================================  ========  ==============================================  ========================  ============
ID    Failing case                                Severity  Fix                                             Covered by                Status
====  ==========================================  ========  ==============================================  ========================  ============
R26   Step-0 gates starting within a few cycles   serious   The fetch takes a channel's head command for    +test=limits (42 start    Fixed,
      of each other in one partition underran,              continuation words once the gate before it has  bursts, the rule's        release 1.1
      although the schedule kept the bandwidth              all its words, so an idle channel fills its     boundary on every
      rule. Continuation words could be fetched             queue during the look-ahead, and it serves      partition), model
      only from three cycles before a start, and            started gates before gates that have not        test_bandwidth
      the oldest channel took its second word               started. The bandwidth rule of the Interface
      before a younger one got its first. Ten               Specification, section 6.4, is stated exactly.
      of 42 start-burst schedules underran, and
      six step-0 gates, which the rule allows,
      underran in every partition.
====  ==========================================  ========  ==============================================  ========================  ============

6 Review of the step-0 cut change
=================================

The step-0 cut change of release 1.3 was reviewed in the form of
``rehearsal/cut_metal_1.patch`` (a 3-bit ``stale`` count) by working its
cases in a cycle model of the envelope fetch against a channel written from
the Marquee-BSEQ Interface Specification, sections 6.4 and 10. Each finding
was then played in the bench of release 1.3 against the real channel. The
release patch (``eco/step0_cut.patch``) keeps the reviewed credit and stale
sequence with a 4-bit count of due words, and serves the started gates in
the order of their need, which settles R28 and the findings of section 6.1.
The findings are listed below. A status of Open means that the case named
fails on the 1.3 RTL. ``make cut-bench`` runs every case on the 1.2 and the
1.3 RTL (``runs/cut_bench.rst``).

====  ==========================================  ========  ==============================================  ========================  ==============
ID    Failing case                                Severity  Fix                                             Covered by                Status
====  ==========================================  ========  ==============================================  ========================  ==============
R27   Tags count every command of a channel in    serious   Keep the 1.2 credit update at a start whose     +test=limits +open        Open, a limit
      four bits, dropped ones too. After 13 or              head, other pending command or pushed command   (limits_tag_alias_cut),   that the
      more QUEUE_DROPs the cutting gate, or a               carries the tag of the gate playing at the      credit checks of make     Interface
      command pushed in the fetch's start                   fetch, and in the channel drop every word       cut-bench-checks          Specification
      cycle, can carry the tag of the cut gate.             that arrives in its start cycle or the two                                states (section
      The channel then keeps a word whose                   after it without the new gate's tag. Failing                              8, note 1);
      credit the fetch took back, and a word of             both, the Interface Specification must state                              fails on 1.3
      the cutting gate meets a full FIFO and is             that QUEUE_DROP can cost words of later gates.                            (7 of 12
      dropped. The cutting gate plays the cut                                                                                         cuts), 1.2
      gate's word and ends with UNDERRUN.                                                                                             plays wrong
                                                                                                                                      words in all
                                                                                                                                      12
R28   At the bandwidth rule's edge, with the      serious   Serve started gates in the order of their       +test=limits              Fixed, passes
      host taking its cycle in four, a step-0               need (Design Specification, section 6). The     (limits_cut_rule_host,    on 1.3, fails
      gate that cuts a gate still fetching gets             review's proposal, empty FIFOs first, is the    limits_cut_short,         on 1.2 (306
      its first continuation word a cycle late.             same order for gates of one step. An earlier    limits_cut_at_rule        samples)
      It cannot fetch ahead, and after its                  form made such a gate the oldest until its      without host traffic),
      start it is served after first words, the             first read, which section 6.1 found short.      credit checks
      host cycle and every older started gate
      with a credit.
R29   The largest ``stale`` depends on the        minor     State the channel's word-to-credit latency.     +test=limits              Holds; the
      channel's word-to-credit latency, which               Sections 10 of the Interface Specification      (limits_cut_late,         latency is
      no document states. Start-now records                 and 6 of the Design Specification now do, and   limits_cut_of_cut),       stated, the
      cutting a step-0 gate 2 to 5 cycles apart             the count of due words has four bits.           credit checks             largest stale
      reach 5, and a 2-bit count wraps there.                                                                                         is 5
R30   A word of the cut gate that reaches the     note      Section 10 of the Interface Specification now   +test=limits              Holds, stated
      channel in its start cycle could be                   says that such a word is stored in a free       (limits_cut_step0 at 16
      queued against the old gate and cost a                entry and discarded in the next cycle.          offsets), check that no
      word of the new one. The channel takes it                                                             dead word stays queued
      and purges it in the next cycle, before                                                               past one cycle
      the new gate's first word arrives.
R31   The fetch budget of the Design              minor     The change was mapped onto the spares in three  None (a mapping figure)   Closed; 1.3
      Specification, section 11.2, is sized                 forms and missed setup by 561 to 837 ps         ``runs/cut_metal.rst``    is an
      from a 2-bit candidate with 14 flops per              (``runs/cut_metal.rst``), so release 1.3 is                               all-layer
      instance. The 1.3 patch has 28 ``stale``              an all-layer change; section 11.6 of the                                  change
      flops per instance against 30 SDFHx1, not             Design Specification says so.
      twice the count.
R32   A block-level combinational loop through    note      None needed. ``sent`` is formed beside          Lint of the 1.3 top       Does not
      ``sent`` and ``continue_any``.                        ``continue_go`` in the 1.3 patch, apart from    (Verilator ``-Wall``),    apply
                                                            the block that drives ``continue_any``.         no warning
R33   Wording. The patch's comments say that      minor     The comments of the patch and sections 6.4      None (text)               Fixed
      kept words stay in the FIFO and that                  and 10 of the Interface Specification were
      stale returns come before the new gate's              reworded: credits still out, read from the
      returns, and neither is guaranteed.                   cycle after the start on, the old gate's word
      Section 6.4 speaks of words on their way              of the start cycle, a return that comes
      where their credits are still out, and of             early only delays a credit.
      a read in the cycle after the start where
      it is read from that cycle on. Section 10
      omits the word of the old gate read in
      the fetch's start cycle, which is dropped.
====  ==========================================  ========  ==============================================  ========================  ==============

6.1 Review of the held-credit form
----------------------------------

The held-credit form of the change (``rehearsal/cut_eco_held.patch``, the
release candidate before the need order) was reviewed a second time from
Interface Specification sections 6.4, 8 and 10, Design Specification
section 6 and the patch alone. Its cases were worked by simulating the
patched fetch cycle by cycle against a channel written from section 10 of
the Interface Specification, which checks every cycle for lost, misplaced
and late words, the count of due words, the credits and the age order
(``model/fetch_cycle``). About 21,000 runs covered a cut in every cycle of a
word's fetch at steps 0 to 3 with all host phases (16,128 runs, none
failing), random cuts of cuts, late commands and start spacings of 3 to 19
cycles (2,000 runs, no word lost or misplaced, ``due`` at most 5 and
``stale`` at most 4), schedules at the bandwidth rule's edge (900 runs) and
core resets during cuts. The bench then played H1 to H4 against the real
channels (``runs/cut_bench.rst``, run 72). The findings are listed below.

====  ==========================================  ========  ==============================================  ==========================  ================
ID    Failing case                                Severity  Fix                                             Covered by                  Status
====  ==========================================  ========  ==============================================  ==========================  ================
H1    First words go ahead of every continuation  serious   A started gate within four cycles of its need   limits_review_h1, make      Fixed, fails on
      word. Three first-word requests in                    goes ahead of a first word that is not within   fetch-cycle                 1.2 and on the
      consecutive cycles after a step-0 cut,                four cycles of its own.                                                     held form
      with the host in every slot, push the
      cutting gate's first read past the fifth
      cycle after its start, and it ends with
      UNDERRUN.
H2    A start whose head was fetched ahead but    serious   The start sets the gate's need from the words   limits_review_h2, make      Fixed, as H1
      had no word read, as when the cut gate's              read ahead, whatever the head's mark.           fetch-cycle
      last words are still queued, is neither
      urgent nor the oldest, and its first
      continuation word comes late.
H3    After its first read the cutting gate is    serious   Started gates are served in the order of the    limits_review_h3, make      Fixed, as H1
      the youngest, and older gates that hold a             time left before their next word is needed,     fetch-cycle
      word take the slots before its second                 from the gate's step and the words read.
      word, which comes more than 13 cycles
      after its start.
H4    Two cuts one cycle apart are served newest  minor     As H3, the earlier need goes first.             limits_review_h4, make      Fixed, as H1
      first, and the earlier one underruns where                                                            fetch-cycle
      the other order would serve both.
H5    A channel that leaves reset one cycle       note      None needed. The channels take the core reset   limits_cut_reset            Does not apply,
      after the fetch returns a credit of a word            five cycles after the fetch and leave it five                               stated in the
      read before the reset, which the fetch                cycles after it, and the reset lasts 64 cycles                              Design
      counts, and due wraps.                                at least.                                                                   Specification
                                                                                                                                        (section 6)
H6    Without any cut, a schedule at the          minor     As H3. Releases 1.0 to 1.2 keep the age order.  make fetch-cycle (nocut)    Fixed in 1.3,
      bandwidth rule's edge underran once in 200                                                                                        open in 1.0 to
      runs of the model: the youngest of six                                                                                            1.2, not played
      step-0 gates waited behind older gates                                                                                            in the bench
      that each held a word.
N1    The Interface Specification gives the       note      The channel needs word k in the first cycle of  make fetch-cycle            Fixed in the
      first word's need as 7*2**s cycles after              the last point of word k-1, (8k-1)*2**s + 1                                 text and the
      the start, and the review's model needed              cycles after its start. The Interface                                       model
      it 8*2**s - 1 cycles after.                           Specification gives 7*2**s + 1 for the first
                                                            word, and the model's later need, late by 2**s
                                                            - 1 cycles, was set right.
N2    held stays set while an unfetched gate      note      The release patch has no held credit.           None                        Does not apply
      with no continuation word waits for its
      next command.
N3    due reached 5 and stale 4 in runs with      note      None needed.                                    Credit checks               Holds
      close starts, within four bits.
====  ==========================================  ========  ==============================================  ==========================  ================

H1 to H4 come from the arbiter's order, which release 1.1 set for gates
fetched ahead and which no age order can repair for a gate that has no word
in hand. The release patch therefore orders the started gates by their
need (Design Specification, section 6), and the bench cases of H1 to H4
now fail on the 1.2 RTL and pass on it.

6.2 Review of the need order
----------------------------

The need order (the release patch without its late mark and overload
switch) was reviewed in the same way, from the specification sections and
the patch, with a cycle model of the fetch against a channel written from
Interface Specification section 10, dispatch credits of six first words, and
the reset offset of Design Specification section 6. About 100,000 runs
covered a cut in every cycle of a word's fetch at steps 0 to 3 with heads
fetched ahead with 0, 1 or 2 words read (46,080 runs, none failing), random
schedules with cuts of cuts, start-now commands, bursts and steps 0 to 7
(2,000 runs), bursts of new gates at the rule (44,160 runs), spacings of 3
to 19 cycles (600 runs, no word lost or misplaced) and core resets around a
cut (2,160 runs). The findings and what the release patch does about them
are listed below.

====  ==========================================  ========  ==============================================  ==========================  ================
ID    Failing case                                Severity  Fix                                             Covered by                  Status
====  ==========================================  ========  ==============================================  ==========================  ================
K1    The 6-bit slack saturates at 63 and never   serious   Keep a 12-bit count and give the order and the  make fetch-cycle (steps),   Fixed, no
      gets its excess back, so a gate of step 3             first-word grant its view saturated at 63.      limits_slow_order           failure in 4,080
      or more reads as due with 50 cycles in                                                                (+review), credit checks    runs of the
      hand and goes ahead of a step-0 gate at                                                                                           review's bursts
      its need, which underruns at a load of
      3.75.
K2    The order lags the counts by a cycle. A     serious   A channel that has just started or been read    make fetch-cycle (short),   Fixed
      gate that has just started ranks by its               waits a cycle before its next read.             credit checks
      channel's old slack, and a channel just
      read is read again, which takes the slot
      of a channel at its need.
K3    First words of timed records accepted 11    serious   A first word within four cycles of its own      limits_short_lead           Fixed for the
      to 20 cycles before their start are held              need, or of a start-now command, goes ahead of  (+review),                  first words. 3
      back by gates near their need, and come               gates near theirs.                              limits_first_words, make    of 3,456 of the
      after the gate's start, without LATE.                                                                 fetch-cycle (short)         review's runs of
                                                                                                                                        six records
                                                                                                                                        accepted 11
                                                                                                                                        cycles ahead
                                                                                                                                        beside five
                                                                                                                                        step-0 gates,
                                                                                                                                        and 2 of 600 of
                                                                                                                                        its random runs
                                                                                                                                        with short-lead
                                                                                                                                        records, still
                                                                                                                                        cost a step-0
                                                                                                                                        gate a word:
                                                                                                                                        open
KN1   older is enabled by !scan_en and age is     note      None needed. The enable keeps the register      Scan shift check            Holds
      not.                                                  form of the release's age registers, and only
                                                            capture cycles use either.
KN2   A core reset of 4 cycles, under the 64 of   note      None needed; the reset minimum stands.          None                        Outside the
      the Interface Specification, lets a credit                                                                                        specification
      return cross it, and due wraps.
====  ==========================================  ========  ==============================================  ==========================  ================

The late mark and the overload switch came after this review, from the
bench's schedules over the rule (``runs/cut_bench.rst``, run 79), where the
need order alone ended every gate of a schedule early instead of the
youngest one.

6.3 Review of the need order in ticks
-------------------------------------

The need order counted in ticks, in the form before the fixes below
(``rehearsal/cut_need_tick.patch``), was reviewed from Interface Specification sections 6.4, 8, 9 and 10, Design
Specification section 6 and the patch alone. Its cases were worked in a
cycle model that runs the patched fetch against seven copies of the
channel RTL (``rtl/channel.sv``) behind the partition's input registers and
the time bus, so that every credit the fetch counts comes from the real
channel, beside a channel written from section 10 of the Interface
Specification for comparison. It checked every cycle for lost, misplaced
and late words, the counts, the credits, both orders and the count's bound
against the cycles left before the channel's real need. About 16,000 runs
covered a cut at every sixth cycle of a word's fetch at steps 0 to 3 with
all host phases and heads fetched ahead with 0, 1 or 2 words read (7,936
runs), random schedules at the rule's edge with bursts, steps 0 to 7,
start-now records and no host traffic (2,400), bursts of records accepted
11 to 20 cycles before their start (3,456), start spacings of 3 to 19
cycles (600), core resets around a cut (2,160) and schedules over the rule
(512). The findings are listed below.

====  ==========================================  ========  ==============================================  ==========================  ================
ID    Failing case                                Severity  Fix                                             Covered by                  Status
====  ==========================================  ========  ==============================================  ==========================  ================
L1    The count was one cycle late for the        serious   The count starts a tick lower, at 8*words - 4   limits_review_l1 (the       Fixed
      channel RTL, which stores a word that                 ticks at step 0 and 8*words - 3 above, where    closest case, which fails
      reaches its input in t+5 at the end of                the first tick can come up to 2**s - 1 cycles   on 1.2 but not on the
      that cycle. A step-0 gate read at slack 0             late. Design Specification section 6 states     reviewed form), the need
      underran (a start-now step-0 gate at the              the FIFO timing.                                bound of the credit
      rule's edge, read four cycles after its                                                               checks, make fetch-cycle
      start), and the late mark came a cycle                                                                (bound at N - 6)
      after the loss.
L2    Interface Specification section 6.4 let     minor     Section 6.4 now says from the second cycle      None (text)                 Fixed
      the cut gate be read from the cycle after             after the start, when the order has ranked the
      the fetch's start, where moved_q waits one            gate.
      more.
L3    The first word of a start-now command was   serious   A start-now command's first word is never       limits_review_l3 (fails on  Fixed
      always urgent. Three start-now first words            urgent. Its gate starts when the word comes,    1.2 and on the reviewed
      in consecutive cycles and a host slot                 so only that late start moves.                  form)
      filled the window of a step-0 cut with no
      word fetched ahead, which underran.
L4    Six records accepted 11 cycles before       minor     Interface Specification section 6.4 states      limits_short_lead (K3) and  Holds, a stated
      their start beside five step-0 gates (rule            that the rule assumes records that reach the    the review's runs           limit of every
      sum 5.75) cost an older gate a word in 54             dispatch 40 cycles ahead.                                                   release
      of 3,456 runs, 53 with L1 fixed; the 1.2
      fetch failed all 54. About 14 words need
      10 slots.
L5    The overload test is not exact for a        note      Design Specification section 6 says that a      limits_step5_beside_rule    Holds, stated
      seventh gate at step 5 to 7, which the                gate of step 5 or more weighs nothing, as in
      weights of 1.1 count as nothing. Over-rule            1.1.
      runs with such a gate lost no word.
L6    A core reset of 4 cycles lets returns       note      None needed. The reset minimum of 64 cycles     None                        Outside the
      cross it, and due and stale wrap. Resets              (Interface Specification, section 9) stands,                                specification
      of 8 cycles and more were clean.                      as for KN2.
====  ==========================================  ========  ==============================================  ==========================  ================


The fixed patch was run again in the same model, with its urgency reference
set to the new rule: 2,400 random schedules and 7,936 cuts within the rule
lost no word and never read the count over the cycles left, the spacing
runs and the resets of 64 and 70 cycles broke no count, the over-rule runs
lost only the youngest gate, and 53 of the 3,456 runs of L4 still lost a
word. That model is not part of the repository, so ``make`` does not repeat
its runs. The project's fetch cycle model now gives its channel the FIFO
timing of ``rtl/channel.sv`` and bounds the count by the last read at
``N - 6`` (``runs/fetch_cycle.rst``, run 126), and the bench plays the cases
of L1, L3 and L5 against the channel RTL (``runs/cut_bench.rst``, runs 114
and 123).

7 Review of the host queue change
=================================

The host queue of release 1.5 was reviewed in the form of
``eco/host_queue_held.patch`` before its layout, with its documents and the
host queue model, by working host streams through the RTL, a cycle port of
its rules and the bench. The cycle port and the review's own bench cases
are not part of the repository, save the case of H1. The findings are listed below. No stream within
the interface's rules lost a write, returned a wrong readback or stopped
the reply port.

====  ==========================================  ========  ==============================================  ==========================  ============
ID    Failing case                                Severity  Fix                                             Covered by                  Status
====  ==========================================  ========  ==============================================  ==========================  ============
H1    A core reset that rises in the host cycle   serious   The register loads during reset only while it   queue_reset_head_write_p0   Fixed
      of a write waiting in the RAM's write data            holds no write                                  to p3 (make
      register reloaded it from the entries, so                                                             queue-reset-bench; fail
      the RAM wrote another write's data into                                                               on the form before)
      the head's word.
H2    The reply bound of Interface Specification  minor     The bound needs no ENV_READ of any partition,   None (text)                 Fixed
      section 3.2 broke with ENV_READs sent                 earlier or later, waiting until its first
      after the readback (a TABLE_READ's first              word leaves
      word 79 cycles late behind seven).
H3    The pause acts two cycles late through its  note      The documents state the lag, and the model      model tests                 Fixed
      registers, and the model paused one cycle             pauses three cycles after the state
      sooner than the RTL.
H4    Rewrites of the word of the write in the    note      The documents say at most two places            None (text)                 Fixed
      head register take two places, not one.
H5    Only host writes take the cycles that no    note      Text corrected                                  None (text)                 Fixed
      envelope word needs, not readbacks.
H6    The model moved writes up the queue a       note      The model moves a cycle after the head goes     model tests, make           Fixed
      cycle early after the head went, and                  and serves the lowest entry                     host-queue-search
      served the oldest readback where the RTL
      serves the lowest entry.
====  ==========================================  ========  ==============================================  ==========================  ============

8 Review of the reply hold change
=================================

The reply hold of release 1.6 was reviewed in the form of
``eco/host_queue_room.patch`` before its layout, with the Interface
Specification, sections 3.2, 7 and 8, and the host queue model. The review
argued the RTL line by line, ran the bench's reply run on the RTL with the
hold and with the first-readback rule forced off, ran cases of its own (the
model's room stream beside six step-0 gates, and a first readback in entry
7 with seven readbacks behind it in entries 0 to 6) and searched the model.
The review's room cases are not part of the repository, and its first
readback case is, in the probe run. No stream within the
interface's rules lost a write, returned a wrong readback or held a reply
for good. The findings are listed below.

====  ==========================================  ========  ==============================================  ==========================  ============
ID    Failing case                                Severity  Fix                                             Covered by                  Status
====  ==========================================  ========  ==============================================  ==========================  ============
K1    The bench's reply run passed on the 1.5     weakness  Room stream and first-word cases in the reply   reply_env_room_stream_*,    Fixed
      RTL, and with the hold or the                         run, and the review's case of a first readback  reply_first_word_* (make
      first-readback rule forced off, so no                 in entry 7 in the probe run                     queue-bench, fail on 1.5),
      case showed reply room returned while                                                                 queue_first_p0 to p3 (make
      writes wait or the reply bound.                                                                       queue-reset-bench)
K2    The model released a held reply one cycle   note      The model releases six cycles after the queue   model tests                 Fixed
      before the RTL.                                       is empty
K3    The model moves the decoder's write into    note      None. Both make the model lose writes sooner    None                        Open
      an entry a cycle later than the RTL in the            than the RTL
      cycle the head goes, and counts a dropped
      write as gone one cycle sooner.
K4    A readback that arrives in the cycle the    note      The documents count the arrival as a waiting    None (text)                 Fixed
      last request is served finds the queue                request, as the RTL does for the release
      empty, while the held replies before it
      stay held.
K5    The fetch's comment bounded a stretch by    note      Text corrected                                  None (text)                 Fixed
      eight readbacks, and Interface
      Specification section 3.2 put the oldest
      write ahead of the readbacks it waits for
      without its condition.
K6    No document bounds how long a reply stays   weakness  Integration Notes, section 11, list it, with    model tests                 Open
      held, which delays every later reply.                 the longest stretch of the model's room
                                                            streams
====  ==========================================  ========  ==============================================  ==========================  ============
