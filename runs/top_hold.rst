..
   ==========================================================================
   top_hold.rst -- bseq_top hold buffers, cause and fix
   ==========================================================================

==========================
Top hold repair (run 30)
==========================

The top of run 23 carried 7,394 hold buffers, 64% of its 11,486 buffers,
in 622 um2. Run 30 finds where they go, removes the two causes that lie in
the clock stage and rebuilds the top from there. The partition is
unchanged. Every run below used both corners in one session for repair,
5% OCV with 10% on the SRAMs, and 4 threads. The run 23 layout rebuilt on
4 threads gave the same 7,394 hold buffers and the same flow slacks as on
8. Slacks are in ps.

1 Method
========

``scripts/hold_groups.tcl`` reads a saved stage, traces each hold buffer
forward through logic to the timing ends that it delays, takes all hold
buffers out and times those ends again on placement estimates, in both
modes at SS and FF. Each end keeps its worst slack, and each buffer counts
with the group of its worst end. A buffer whose ends all met the 2 ps
margin before repair counts as padding. The command is given in
``tools/README.rst``. On the stitch stage, which holds no hold buffer, the
script stops with an error, as it does on a stage that was never saved.

2 Cause
=======

The hold buffers of run 23 are listed below by group. Ends are those
behind the group's buffers, missing are those under the margin, and the
clock columns are medians over the ends that missed, at FF.

=========  =======  ==========  =======  =====  =======  =====  ======  ======  =======  ====
Group      Buffers  Area (um2)  Padding  Ends   Missing  Worst  Median  Launch  Capture  CRPR
=========  =======  ==========  =======  =====  =======  =====  ======  ======  =======  ====
SRAM       2,973    257.2       276      976    738      -40.3  -17.6   263.3   298.5    26.6
Partition  256      18.7        256      128    0        +90.0  --      --      --       --
Reply      218      17.9        218      9      0        +21.8  --      --      --       --
Scan       1,219    98.7        586      701    210      -86.9  -3.5    264.6   303.7    18.4
Other      2,728    229.5       1,531    1,400  343      -36.8  -10.8   262.9   322.5    18.4
=========  =======  ==========  =======  =====  =======  =====  ======  ======  =======  ====

2.1 SRAM clocks
---------------

Each SRAM clock pin hung bare on the net one level above its nearest
register leaf. The pin's 25 fF and its wire, with two SRAMs on most such
nets, slowed the net, so the SRAM was clocked after the flops that feed it
rather than ahead of them. The 50 ps hold time of the SRAM inputs against
a 48 ps clock-to-input path then needed about four buffers an input. The leaves
below the loaded nets came late as well, and the envelope RAMs' write
registers, clocked some 65 ps after the data registers that feed them,
took 237 of the 343 ends that missed in the last group. A typical SRAM
input is shown below at FF without hold buffers, launch clock first.

.. code-block:: text

        8   26.0   24.0  209.3 ^ clkbuf_leaf_15_core_trunk9802/Y (BUFx12_ASAP7_75t_L)
       12   20.4   27.5  236.8 ^ clkbuf_6_1__f_core_trunk9802/Y (BUFx12_ASAP7_75t_L)
       24   14.1   25.0  261.8 ^ clkbuf_leaf_55_core_trunk9802/Y (BUFx12_ASAP7_75t_L)
            14.2    0.8  262.6 ^ u_fetch[1].u_envelope_ram.write_data_q[34]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                         309.5   data arrival time
        8   28.7   27.3  235.8 ^ clkbuf_leaf_15_core_trunk9802/Y (BUFx12_ASAP7_75t_L)
       11   51.9   42.1  278.0 ^ clkbuf_6_3__f_core_trunk9802/Y (BUFx12_ASAP7_75t_L)
            53.9   17.7  295.7 ^ u_fetch[1].u_envelope_ram.u_macro/clk (fakeram_256x128)
                    8.0  303.7   clock uncertainty
                  -26.6  277.2   clock reconvergence pessimism
                   50.0  327.2   library hold time
                         -17.6   slack (VIOLATED)

2.2 Scan hops
-------------

The chains visited the tree's leaves in nearest-neighbour order, so many
hops joined leaves on different branches. With 5% OCV on some 300 ps of
insertion and common-path credit only up to the branch point, the capture
leaf of a missing hop came a median 39 ps after the launch leaf, more than
the 31 ps clock-to-output of a scan flop covers. Both are read at FF with
derates.

2.3 Padding
-----------

2,867 of the buffers served only ends that had met the margin before
repair. The partitions' 128 lane_data pins, at +90 at SS and more at FF,
took 256, and the reply port 218. The repair logs that it pads ends that
meet hold narrowly (tool log excerpts in ``tools/``, section 7).

2.4 Ruled out
-------------

No partition input missed hold before repair, so the hold arcs of the
partition's views, which carry no common-path credit across the boundary,
cost nothing here. The four lane chains' scan_in pins miss by 60 to 87 in
shift mode because the shift constraints give their ports 0 ps of input
delay, and take 32 buffers. The hand-built trunk is common to every
core_clk path, and its early and late spread is credited in full, as in
the 26.6 ps on the path above, which reaches down to the shared leaf
buffer.

3 Fix
=====

Each SRAM now takes its clock from the net four levels above its nearest
register leaf, through a branch buffer beside that net's driver and a
buffer of its own in the channel beside its pin
(``flow/bseq_top/clock.tcl``). The tree net sees one buffer input, and the
SRAM is clocked about two levels ahead of the flops that feed it. Setup
into the SRAMs keeps over 250 ps at global route. The same input as above
then reads as below.

.. code-block:: text

     25.0  262.6 ^ clkbuf_leaf_55_core_trunk9802/Y (BUFx12_ASAP7_75t_L)
      0.8  263.4 ^ u_fetch[1].u_envelope_ram.write_data_q[34]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
           310.4   data arrival time
     22.0  188.9 ^ clkbuf_3_1__f_core_trunk9802/Y (BUFx12_ASAP7_75t_L)
     18.9  207.8 ^ sram_branch10311/Y (BUFx12_ASAP7_75t_L)
     33.7  241.4 ^ sram_clock10313/Y (BUFx12_ASAP7_75t_L)
      3.5  244.9 ^ u_fetch[1].u_envelope_ram.u_macro/clk (fakeram_256x128)
      8.0  252.9   clock uncertainty
    -21.1  231.8   clock reconvergence pessimism
     50.0  281.8   library hold time
            28.5   slack (MET)

Once the tree stands, each chain of the top keeps its flops but visits the
leaves branch by branch down the tree, the nearest branch first
(``scan_leaf_order`` in ``flow/bseq_top/setup.tcl``, ``tree_leaf_order``
in ``flow/lib/scan.tcl``). Consecutive leaves then share all of the tree
but its last levels. Placed wire grew by 0.9% and routed wire by 1.3%.
The partition keeps the nearest-neighbour order, and its views came out
byte for byte the same.

4 Result
========

The groups after each step are listed below, from the final stage of each
build.

==================  =====  =========  =====  =====  =====  =====  =======
Build               SRAM   Partition  Reply  Scan   Other  Total  Padding
==================  =====  =========  =====  =====  =====  =====  =======
Run 23              2,973  256        218    1,219  2,728  7,394  2,867
SRAM clocks only    0      256        212    1,193  2,143  3,804  2,646
Run 30, chains too  0      256        298    194    2,077  2,825  2,189
==================  =====  =========  =====  =====  =====  =====  =======

The whole top before and after is compared below. Sign-off figures of run
23 are those of its whole run, and those of run 30 come from
``signoff run signoff/bseq_top.toml --only slack,electrical,clocks`` and
``--only power,ir``. Power and IR drop of run 23 were measured again in
the same way on its rebuilt layout.

=======================================  =======  =======
Figure                                   Run 23   Run 30
=======================================  =======  =======
Hold buffers                             7,394    2,825
Hold buffer area (um2)                   622.0    232.3
Buffers                                  11,486   6,988
Cells                                    55,940   51,381
Cell area (um2)                          9,369.4  8,980.5
SLVT share of the top's cells            8.1%     10.6%
Routed wire (um)                         668,090  671,906
Power (mW)                               164.89   164.83
Static IR drop, VDD                      3.31%    3.31%
Flat core_clk skew, SS (ps)              77.3     118.0
Flat core_clk latest insertion, SS (ps)  508.4    480.0
=======================================  =======  =======

Sign-off's slacks for each mode and corner are listed below. Every check
of slack, electrical and clocks passes.

=====  ======  =============  =============  ============  ============
Mode   Corner  Setup, run 23  Setup, run 30  Hold, run 23  Hold, run 30
=====  ======  =============  =============  ============  ============
func   SS      +11.2          +7.8           +26.8         +23.8
func   TT      +95.4          +95.8          +15.1         +13.5
func   FF      +140.8         +141.2         +8.0          +7.6
shift  SS      +522.4         +530.0         +19.5         +23.8
shift  TT      +547.4         +552.8         +15.1         +13.5
shift  FF      +560.3         +563.9         +8.0          +7.6
=====  ======  =============  =============  ============  ============

The worst setup path of run 30 is the clock gate enable from
``u_csr.reply_count`` into the reply entry gates, which was also the flow's
worst path in run 23.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 173 s
   PASS  slack        42 of 42 items passed, 174 s
   PASS  clocks       10 of 10 items passed, 508 s
   figures: period_ns=0.6779 setup_slack_ns=0.007846 hold_slack_ns=0.007574

5 Skew and the final choice (run 31)
====================================

Run 30 was built on the run-23 grid. On the grid of run 29 the same clock
script put the SRAM clock pins 145 ps ahead of the latest register at SS,
which broke the core tree's 120 ps skew limit in the flat clock check
(SRAM clock pins are counted there). Run 31 takes each SRAM's clock from
three levels above its nearest register leaf instead of four. The flat
check of ``make checks`` on both layouts gives:

=====================================  ===========  ===========
Figure                                 Four levels  Three levels
=====================================  ===========  ===========
Earliest SRAM clock pin, SS (ps)       348.2        391.9
Latest register clock pin, SS (ps)     493.0        487.6
core_clk skew, SS (ps)                 144.8        95.7
core_clk skew, FF (ps)                 86.8         59.0
Hold buffers                           2,860        3,837
=====================================  ===========  ===========

Three levels keep the skew limit with 24 ps in hand, for about 1,000 more
hold buffers, still half of run 23's 7,394. The final layout of run 32,
with the grid of ``top_ir.rst`` section 4, has 3,834 hold buffers (318.4 um2) and
90.8 ps of core skew at SS (62.4 ps at FF), with setup +10.6 ps and hold
+8.5 ps in sign-off.

6 Open and not run
==================

Padding is still most of the hold buffers. The repair offers no way to
keep the margin and drop the padding, and a margin under 0 would let hold
fail, so it stays.

The power of 164.89 mW measured in this record's build leaves out the four
partitions (20.6 mW each), because no sign-off report of the partition
lay in that build. Whole sign-off runs give 247 mW for the top.

Run 30's hold buffer groups were written on its own layout only. The
groups of run 31 were not written.
