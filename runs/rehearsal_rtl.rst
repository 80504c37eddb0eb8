..
   ==========================================================================
   rehearsal_rtl.rst -- rehearsal changes of both levels and their bench
   ==========================================================================

==========================================
Rehearsal changes for metal-only edits
==========================================

Each level is rehearsed on one small RTL change over release 1.1 before its
spares are handed over (Design Specification, section 11.6). Neither change
is part of a release. Each is kept in ``rehearsal/`` as an RTL patch, which
also carries its Interface Specification text, and a bench patch over
``tb/`` alone. Every patch applies with ``patch -p1 --fuzz=0`` to a copy of
``rtl/``, ``tb/``, ``sim/`` and ``doc/`` after ``eco/*.patch``, and the
patches of one level apply without those of the other. The patches are
listed below.

=====================================  ===================================================
Patch                                  Content
=====================================  ===================================================
``rehearsal/bseq_part.patch``          Stopped lane clocks, ``rtl/bseq_part.sv``, Interface
                                       Specification sections 2.2, 2.4, 4 and 10
``rehearsal/bseq_part_bench.patch``    ``lanes_clock_stop`` in the run ``lanes``
``rehearsal/bseq_top.patch``           Dropped ARM into PAGE_WRITE, ``rtl/csr.sv``,
                                       Interface Specification sections 4 and 8
``rehearsal/bseq_top_bench.patch``     ``pages_arm_drop`` in the run ``pages``
=====================================  ===================================================

1 Partition: stopped lane clocks
================================

1.1 Change
----------

A deframer's lock flag is a lane_clk register, so it keeps its value when
the recovered lane clock stops. In release 1.1 such a lane still reads as
locked in STATUS[3:0]. If all four lane clocks stop, as when the host
transmitter pauses or retrains, no buffer fills, the deskew stays locked
and ERROR stays clear, so a link drop on a board leaves no trace at all.

The partition now reports a locked lane as stopped when the core side of
its elastic buffer (``eb_count``) stays empty, outside the buffer's reset
hold, for a whole period of timebase bit 7. ``stat_lock`` then stays low
until the next entry arrives. The deskew treats the fall as a loss of lock,
so a stop while it is locked sets LOCK_LOST, and STATUS[3:0] shows which
lanes stopped. A stop is reported 256 to 512 core cycles after the buffer
empties. The longest stop in the 1.1 bench is 40 lane clock periods (about
94 core cycles, ``lanes_overflow``). The added registers are listed below.
All are on core_clk and have no reset, because the buffer's hold is high
during every core reset and sets ``lane_seen`` and clears ``lane_stopped``.

================  ==========================================================
Register          Content
================  ==========================================================
``time_bit``      ``part_time[7]`` a cycle late, so that its fall ends a period
``lane_seen``     An entry, an unlocked lane or a hold since the period began
``lane_stopped``  A whole period without any of them, until the next entry
================  ==========================================================

A print added to a scratch copy of the patched partition showed that the
stop is reported only in the new case. In the twelve runs it fired at 8
period ends, all within ``lanes_clock_stop``, in all four partitions.

1.2 Bench case
--------------

``lanes_clock_stop`` runs after ``lanes_slip``. It stops every lane clock in
mid-metaframe, and each lane then goes on with the word it stopped at, so no
deframer loses its place and no buffer fills. A stop of 100 cycles must
leave STATUS[4:0] at 1F and ERROR clear. A stop of 1200 cycles must end with
ERROR showing LOCK_LOST alone, STATUS[4:0] at 1F after the relock, and a
table round trip. Register reads travel on the lanes, so STATUS cannot be
read while the clocks are stopped.

On the 1.1 copy the case fails at the long stop::

   4060000 ERROR [lanes_clock_stop] ERROR after a 1200-cycle stop: ERROR shows none, expected LOCK_LOST

2 Top: dropped ARM
==================

2.1 Change
----------

A 1 written to ARM while a page is armed has no effect (Interface
Specification, section 8), and the host is not told. Firmware that streams
pages and arms the next page before the sequencer has entered the armed one
loses that arm without notice, and the sequencer later waits at a page end.
The same happens to an ARM that arrives in the cycle in which the sequencer
enters the armed page, because ``armed`` is still high in that cycle.

The register block now reports such an ARM through PAGE_WRITE (ERROR[0]),
which already flags a table write aimed at the current or armed page. The
flop ``u_csr.arm_drop_q`` takes the registered ``arm_request`` AND
``armed``, and its output joins the bit's set term a cycle later. It has no
reset, because ``arm_request`` is low throughout a reset and the sticky
flag is reset on its own. The existing bench sets PAGE_WRITE only by table
writes, and none of its cases arms twice.

A first version put the flag into a new bit, ARM_DROP in ERROR[16]. Its
cone spread over the eight reply lanes of the readback (section 4), so the
change was moved onto the existing bit.

2.2 Bench case
--------------

``pages_arm_drop`` runs last in the run ``pages``. While stopped it arms
page 1, writes 0 to ARM, and arms again. ERROR must then read 0000_0001 and
read 0 after a write of 1 to bit 0. A run over two empty pages then enters
page 1 at once, and an ARM of page 0 after that must leave ERROR clear. On
the 1.1 copy the case fails::

   41902000 ERROR [pages_arm_drop] ERROR after a second ARM while armed: register 4 reads 00000000, expected 00000001 under mask ffffffff

3 Bench results
===============

Each copy was run in the simulator as ``make eco-bench`` runs its copies, on
4 threads with ``+test=NAME +period_ns=0.6779``, for all twelve runs
(workload, gates, frames, pages, reply, lanes, skew, reset_lane, reset_core,
reset_all, reset_transfer and limits). The same copies were then run by
``signoff run CONFIG --only design,bench -j 4``, where CONFIG is a scratch
copy of ``signoff/bseq_part.toml`` or ``signoff/bseq_top_eco.toml`` whose
design file ``scripts/eco_design.py`` writes for the copy (data
``tests/cases/bursts``). Sign-off runs the bench in Verilator, and its
bench items are the twelve runs and its checks of the instance, the clocks
and the reset. The results of both are listed below.

=====================================  =========================  =========================
Copy                                   Simulator, 12 runs         Sign-off design and bench
=====================================  =========================  =========================
1.1 with ``bseq_part_bench.patch``     ``lanes`` fails, 11 pass   design PASS, bench 15 of 16
1.1 with both ``bseq_part`` patches    12 pass, 58 tests          design PASS, bench 16 of 16
1.1 with ``bseq_top_bench.patch``      ``pages`` fails, 11 pass   design PASS, bench 18 of 19
1.1 with both ``bseq_top`` patches     12 pass, 58 tests          design PASS, bench 19 of 19
=====================================  =========================  =========================

The copies were made and run from the worktree root as below, where
``SIM_RUN`` is the simulator command of ``tools/checks.mk``, RTL and BENCH
are the file lists of ``mk/eco_bench.mk`` inside the copy, and LEVEL is
``part`` or ``top``. The scratch configuration takes the written design
file, the copy's SRAM models and the release build folder's views.

::

   cp -r rtl tb sim doc build/copy
   for patch in eco/*.patch rehearsal/bseq_LEVEL.patch rehearsal/bseq_LEVEL_bench.patch; do
       patch -p1 --fuzz=0 -d build/copy < $patch
   done
   $SIM_RUN -I build/copy/tb RTL BENCH --top bseq_tb +test=NAME +period_ns=0.6779
   python3 scripts/eco_design.py designs/bseq_LEVEL.json build/signoff_LEVEL/bseq_LEVEL.json \
       --root build/copy --data tests/cases/bursts

The failing runs fail only in the new case. The simulation time of the
twelve runs at sign-off was 26.0 s for the patched partition and 27.4 s for
the first top version, against the 40 s that the design files allow. The
rows of the top are those of the PAGE_WRITE version, run by
``signoff run --only design,bench -j 4`` on the copies, and its
bench also runs whole in the rehearsal's sign-off (``runs/metal_eco.rst``).

4 Cells of the changes
======================

The figures below are those of the first top version (ARM_DROP in
ERROR[16]), which led to the change of section 2. The metal flow's own
figures for both final versions stand in ``runs/metal_eco.rst``. Each
patched copy was synthesized from the spare mix alone, as section 4.1 of
``runs/step0_cut.rst`` describes, with the settings now in
``flow/lib/spare_synth.tcl``. ``scripts/eco_cones.py`` then compared each netlist with
the released routed netlist of its level (1.0 for the partition, 1.1 for
the top). The figures are listed below.

=========================  ===============  ===============
Figure                     bseq_part        bseq_top
=========================  ===============  ===============
Ends changed               4                6
Flops added                3                1
Gates copied               15               170
Layout nets reused         5                51
INVx1, INVx4               1, 0             38, 9
NAND2x1, NOR2x1            5, 7             51, 43
AO21x1, OA21x2             1, 1             14, 7
AO22x1, OA22x2             0, 0             5, 3
=========================  ===============  ===============

The partition's cone stays near its RTL size. At the top the new bit must
reach bit 16 of the eight reply lanes (``u_csr.reply_words``), and synthesis
rebuilds each lane's select of that bit instead of adding one term to it, so
170 gates are copied. Writing the term after the register select in the RTL
still gave 146.

The cone finder also missed three of those lanes. It reported
``reply_words`` bits 16, 80, 112, 144 and 208 as changed, but not 48, 176
and 240 (lanes 1, 5 and 7), which change as well. A lane differs only when
the random value of ``reg_address`` plus its word index equals REG_ERROR
while ``arm_drop`` is set, and the finder's 32,768 patterns hit that in some
lanes only. An edit list built from these cones would leave ERROR[16] at 0
in three lanes. The equivalence check against the patched RTL must
therefore stay in the rehearsal's sign-off, and ends behind a wide address
compare need a proof or directed patterns before the mapping.

5 Not run
=========

The spare mapping, the metal-only edits and their sign-off are recorded in
``runs/metal_eco.rst``. Neither the gate netlists of section 4 nor the
bench on them was run, and neither were the four-state reset check or the
scan shift check on the patched RTL. The case ``pages_arm_drop`` does not reach an ARM in the
cycle of a page switch, which the change covers by the same term.
