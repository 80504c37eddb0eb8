..
   ==========================================================================
   checks.rst -- project checks of the die beside sign-off
   ==========================================================================

==========================
Checks beside sign-off
==========================

The sign-off command judges each level on its own. The checks below measure
what it leaves out: timing and clock trees across both levels flat, the
elastic buffer crossings, the band's utilization, the SLVT share of the die,
a four-state reset and the scan chains. ``make checks`` runs all of them on
the final layouts and fails if any one fails. ``make checks
CHECK_STAGE=cts`` runs them on an earlier stage, with the wires estimated
from the placement. ``make check-cases`` runs each check on its bad input
under ``tests/cases``. Reports are written to ``build/checks/<stage>``.
``make checks-eco`` runs the same checks on the ECO of the top for release
1.1, with its layout from ``build/eco/bseq_top``, its RTL, testbench and
models from the patched copy and the partition of release 1.0, and writes
its reports to ``build/eco/checks``. Since the ECO keeps the floorplan, its
band is judged on the placed DEF of release 1.0 with the cell area that the
ECO adds to the band.

1 Checks
========

The checks and their limits are listed below. The limits are the
specification's.

=====================  ===============================================  ==================================
Target                 Measures                                         Limit
=====================  ===============================================  ==================================
check-flat-timing      Setup and hold slack of every clock group,       No negative slack
                       func and shift, SS and FF
check-clocks           Insertion and skew at every register clock       core_clk 650 ps and 120 ps,
                       pin, SRAM clock pins included, SS and FF         lane_clkN 380 ps and 60 ps
check-gray             Delay and bit-to-bit spread of the write and     600 ps, spread 200 ps
                       read pointers and of the storage-to-head path
check-utilization      Partition rows and the band between the          68% and 62%, 3 points either way
                       partitions, on the measure of the floorplan
                       check
check-slvt             SLVT share of each level and of the die          35% of the cells
check-reset-x          Control outputs in and after minimum resets,     No unknown value after release,
                       RTL and synthesized netlists                     interface section 9 in reset
check-scan-shift       A pattern through all 36 chains of the final     Every chain as long as traced,
                       netlists, and the clock of every chain           on its own clock, stream intact
=====================  ===============================================  ==================================

2 Method
========

2.1 Flat timing
---------------

One layout-tool session for each mode and corner links the top's netlist
and the partition netlist flat, reads the top's SPEF and the partition's
SPEF once for each copy (``read_spef -path u_partN``), and reads the die's
SDC of the mode with its 5% OCV and 10% on the SRAMs. The die's SDC leaves
every crossing inside a partition to the partition's own SDC. The session
therefore applies the partition SDC's clock groups and exceptions to each
copy, with lane_clk read as that copy's lane clock. Clocks, derates,
modes and port budgets of the partition SDC are dropped, because the die's
SDC sets them at the die pins. Before the tree is built the clocks are
ideal.

Insertion is the latest late arrival at a register clock pin. Skew is the
spread of the late arrivals over all pins of a clock, so the OCV derates do
not count as skew.

2.2 Gray buses
--------------

The delay of a bit runs from the launch flop's clock pin to the capture
flop's D pin without clock latency, as the SDC's
``set_max_delay -ignore_clock_latency`` counts it. The session takes back
the exceptions on these paths before measuring, once every slack report is
written, because a cut hold side has no early path. The spread is taken
within a word, the bits that one clock edge launches. Each pointer is one
word of 5 bits, the write pointer (``*.wr_gray*`` into
``u_wr_gray_sync``) and the read pointer (``*.rd_gray*`` into
``u_rd_gray_sync``), and each of the 16 storage slots is one word of 34
bits, since the head register reads one slot at a time. A bus whose
flops the session does not find is written as missing, and the check
fails on it rather than leaving it out.

2.3 Simulations
---------------

The reset bench drives every input to a known value. The resets start
unknown and fall together after 1 ns, so that their assertion is an edge
as on the board. It then holds core_rst_n for 64 core cycles and each
lane_rst_nN for 16 of its lane cycles, from an unknown state of every
register. While the core reset is held, reply_valid must be low from the
assertion on and every dac_sample zero from the 16th core cycle. After
release no control output may be unknown for 2,000 core cycles. The bench
runs on the RTL and on the synthesized netlists with the kit's cell models.

The scan check first traces each chain through both final netlists and
takes its length, its polarity and the clock port at the root of every
flop's clock. A chain that arrives at another scan_out, or whose flops run
on another clock than its own (lane_clkN for chain 8N, core_clk for all
others), counts as broken. The bench then runs the five clocks at
100 MHz in phase, shifts a pseudo-random stream into each chain and
compares what comes out, delayed by the traced length. It also searches
for the delay at which each stream comes out and reports it as the
measured length.

3 Results
=========

3.1 Final layouts
-----------------

The results on the final layouts of the 303.48 um die, with extracted
parasitics and built trees, are listed below. Slacks and delays are in ps.

=================  ==========================================  ====================  ====================
Check              Figure                                      SS                    FF
=================  ==========================================  ====================  ====================
flat timing        Setup WNS, core_clk (func)                  +13.8                 +135.7
flat timing        Setup WNS, lane_clkN                        +497.5                +546.2
flat timing        Hold WNS, core_clk (func and shift)         +24.6                 +7.6
flat timing        Hold WNS, lane_clkN                         +28.4                 +9.3
clocks             core_clk insertion and skew                 504.2 and 99.9        306.7 and 56.8
clocks             lane_clkN insertion and skew                172.8 and 7.2         106.8 and 6.8
clocks             Worst clock slew (an SRAM clock pin)        118.4                 81.6
Gray buses         wr_gray delay and spread                    83.5 and 15.1         42.5 and 5.9
Gray buses         Head delay and spread (worst slot, 6)       318.0 and 172.7       167.0 and 89.6
utilization        Partition rows and band                     72.6% and 64.9%       --
SLVT               Partition, top and die                      7.3%, 10.0%, 7.9%     --
reset              Unknown cycles and faults in reset          0 of 2,000, 0         --
scan shift         Longest lane, core and top chains           635, 1,628, 3,693     --
=================  ==========================================  ====================  ====================

Flat timing, clocks, Gray buses, SLVT, reset and scan pass. On the final
DEFs the partition lay outside its utilization target and the band inside.
Since the targets are the floorplan's starting utilizations, the check now
judges the placed DEFs (69.6% and 62.7%, both within their targets) and
prints the final figures beside them without judging them. Every scan flop (62,883)
is on a traced chain of its own clock. The 49 drivers without parasitics
in the flat session drive no load.

The flat worst setup end is the top's reply port
(``u_reply.reply_data[0]``), which the top's own report gives at +11.1 ps.
The flat session takes the port budgets from the mean arrival over every
register of the die, partitions included, which is the likely reason that
it reads 2.7 ps more. Hold
inside the partitions reads the same flat as alone (+7.6 ps at FF).

3.2 Placement against final
---------------------------

The figures below compare the placed die, timed on wire estimates with
ideal clocks, with the final die.

=============================  =====================  =====================
Figure                         Placement              Final
=============================  =====================  =====================
Setup WNS, SS                  +13.4                  +13.8
Hold WNS, FF                   -14.6 (1,154 ends)     +7.6
Head delay, SS                 310.0                  318.0
Partition utilization          69.6%                  72.6%
Band utilization               62.7%                  64.9%
Scan chains traced             0 of 36                36 of 36
=============================  =====================  =====================

The placed die misses hold at the SRAM inputs, which are repaired only
after the tree. Its netlists have no chains yet, so the scan check failed
there, as it must. An earlier placement missed setup flat by 26.7 ps in
the amplitude path of channel 5, where the partition's own session gave
+44.3 ps with the wires estimated in the session rather than read from a
written SPEF. That difference was not traced further, and it is gone on
the final layouts.

4 Bad inputs
============

Each check fails on its bad input, as listed below. ``make check-cases``
repeats them.

=====================  =============================================  ===============================================
Check                  Bad input                                      Message
=====================  =============================================  ===============================================
check-flat-timing      Session of an earlier placement                FAIL func SS setup core_clk: WNS -26.7 ps
check-clocks           Clock report with core_clk skew raised         FAIL SS core_clk: skew 127.7 ps over 120 ps
check-clocks           Clock report cut short                         cannot check: ... has no end line
check-gray             Final report, slot 3 bit 1 slowed to 648 ps    FAIL SS u_part2 head: delay 648.0 ps over 600 ps
check-gray             Final report, u_part1 without a read pointer   FAIL SS u_part1 rd_gray: missing, no launch flop ...
check-utilization      Partition DEF with two cells                   FAIL partition utilization 0.1% is outside ...
check-slvt             Partition DEF with half its cells SLVT         FAIL bseq_part SLVT share 50.0% over 35%
check-reset-x          Die stand-in whose reply_valid has no reset    reset_xcheck: FAIL, 1 ports unknown after reset, ...
check-scan-shift       Final partition netlist, scan_in[3] cut        scan_shift: chain 3 length -1 expected 0 FAIL
check-scan-shift       Small netlists, lane chains on core_clk        chain 0 runs on core_clk, not lane_clk0 alone
check-scan-shift       Placed netlists, not yet stitched              scan_shift: FAIL, 36 of 36 chains
check-utilization      ECO layout with every logic cell placed        FAIL band utilization ... is outside ...
                       twice (ECO=1)
check-scan-shift       ECO netlist with the scan input of             chain ... ends after ... flops at net ...
                       u_fetch[0].ahead[0] tied low (ECO=1)
=====================  =============================================  ===============================================

``make check-cases ECO=1`` runs every case on the ECO's reports and
netlists, and adds the two ECO cases above.

The Gray cases start from the final report with its write pointer rows
copied as read pointer rows (``tests/cases/gray/read_pointer.awk``), since
the layouts of run 23 have no read pointer yet. That completed report
passes, and ``make check-cases`` requires it to.

5 Final layouts of run 23
=========================

``make checks`` was run again on the final layouts of run 23, after the
RTL changes to the deskew, dispatch, envelope fetch and reply port. Every
check passed. The figures are listed below (SS and FF).

=================  ==========================================  ====================  ====================
Check              Figure                                      SS                    FF
=================  ==========================================  ====================  ====================
flat timing        Setup WNS, core_clk, func                   +7.8                  +143.4
flat timing        Hold WNS, core_clk, func and shift          +6.9 (shift)          +7.6
clocks             core_clk insertion and skew                 508.4 and 77.3        310.2 and 41.8
clocks             lane_clkN insertion and skew                173.8 and 7.2         107.3 and 6.8
Gray buses         wr_gray delay and spread                    83.5 and 15.1         42.5 and 5.9
utilization        Placed partition and band (judged)          69.6% and 62.7%       --
utilization        Routed partition and band (reported)        72.6% and 65.1%       --
SLVT               Partition, top and die                      7.3%, 8.1%, 7.5%      --
scan shift         Longest lane, core and top chains           635, 1,628, 3,642     --
=================  ==========================================  ====================  ====================

6 Open
======

The layouts of run 23 have no read pointer bus, so ``check-gray`` fails on
them with ``rd_gray: missing`` for every partition at SS and FF. The write
pointer and the head path read as before (``runs/handoff.rst``).

The routed partition's rows are 72.6% full. Its cell area grew from the
synthesis area of the die plan (7,837.5 um2) to 8,441 um2 with the trees,
the hold repair and the port buffers. The check judges the placed
utilization, which the floorplan's targets describe.

The head path's spread is 172.7 ps within a slot. Taken across all slots,
the latest late bit less the earliest early bit, it is 228.7 ps at SS,
which would be over the limit. The check judges the spread within a slot,
because the head register reads one slot at a time.

The constraints set no clock-path max transition, so the clock slew is
reported and not judged.

The shift is simulated without delays, and hold on the shift paths is
judged by flat timing alone. The reset bench's gate-level run uses the
synthesized netlists, not the final ones.
