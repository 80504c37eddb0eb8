..
   ==========================================================================
   top_eco.rst -- envelope prefetch ECO on the release 1.0 top, run 36
   ==========================================================================

=========================================
Envelope prefetch ECO of the top (run 36)
=========================================

The patch ``eco/envelope_prefetch.patch`` changes ``rtl/envelope_fetch.sv``
alone, a module of the top with four instances (``u_fetch[0..3]``). It was
taken as an ECO on the routed top of release 1.0 (commit ``e69bc35``,
run 32). The partition and its views are those of the release. Run 36 is
``make eco-top`` on 8 threads. Run 37, the clean ``make signoff`` of
release 1.1, built the same ECO again and signed it off whole (section 6).
Slacks are in ps.

1 ECO stages
============

``make eco-top`` copies ``rtl/``, ``tb/`` and ``sim/`` with the patch
applied, synthesizes the patched top with the release's script and
settings, and then runs the stages below on the release's final database.
Each stage saves its database under ``build/eco/bseq_top/<stage>`` and is
keyed on content like the release's stages, so a rerun starts from the
first stage whose inputs changed. The run times of run 36 are listed below.

=================  ================================  =======  ==========================================
Stage              Script                            Time, s  Work
=================  ================================  =======  ==========================================
Patched sources    ``mk/eco.mk``                     < 1      ``patch -p1 --fuzz=0`` of each patch
Synthesis          ``tools/synth.tcl``               8.2      release script, patched RTL
Changed cones      ``scripts/eco_cones.py``          17.5     ends compared, edits written
Edit               ``flow/lib/eco_edit.tcl``         35.7     cones in, old logic out, place, repair
Route              ``flow/lib/eco_route.tcl``        12.4     detailed route of the cleared nets
Repair             ``flow/lib/eco_repair.tcl``       16.2     setup and hold on extracted wires
Final              ``flow/lib/eco_final.tcl``        9.2      fill, database, SPEF, netlist, reports
GDS                ``scripts/gds_merge.py``          67.1     the release's merge
Views              ``flow/lib/eco_views.tcl``        13.6     one session a corner and mode
Picture, figures   ``flow/lib/eco_picture.tcl``      27.6     picture, counts against the release DEF
=================  ================================  =======  ==========================================

The layout tool's own netlist update was tried first on a scratch copy of
the release database. It kept the clock tree and the SRAM clock feeds, but
turned all 14,565 scan flops back into plain flops, which cut every scan
chain, took out 151 hold buffers and 213 repair buffers, and removed the
wires of 28,445 nets. The cones are therefore copied by the project's own
script.

``scripts/eco_cones.py`` simulates the release's routed netlist and the
patched netlist on 32,768 shared patterns of the register, port and block
outputs, half of them leaning to 0 or 1. An end whose values differ is
changed. The new netlist's cone of each changed end is copied, down to
nets that a release net carries as well, or its inverse, which an
exhaustive run over their leaves (16 at most) must prove. The edit stage
then moves each end onto its new cone, sweeps the logic that nothing uses
any more (hold buffers included), places the new cells next to the cells
they join with the release's cells locked, and repairs the new logic with
every release cell dont_touch and locked, at the release's margins of
5 ps setup and 2 ps hold, in both modes. The repair stage lets go the
release logic on setup paths that still miss the margin after a first
round, flops aside.

The ends that the patch changed are listed below by register.

================================================  ====
Register                                          Ends
================================================  ====
``u_fetch[].words_left``                          168
``u_fetch[].word_address``                        224
``u_fetch[].word_tag``                            112
``u_fetch[].credits``                             56
``u_fetch[].u_envelope_ram.address_q``            32
``u_fetch[].stage_tag``                           16
``u_fetch[].stage_channel``                       12
``u_fetch[].ahead`` (new)                         28
================================================  ====

Of 17,705 ends, 648 changed. The copy holds 3,461 gates (182 of them
inverters of release nets) and reuses 1,395 release nets. 4,711 unchanged
ends have cones too wide for the exhaustive run and rest on the patterns,
which sign-off's equiv and rtl checks then settled (section 6).

2 New flops
===========

Each of the 28 flops ``ahead[c]`` is an ``SDFHx1_ASAP7_75t_L``, as the
scan swap makes of the synthesized ``DFFHQNx1``. It takes the clock leaf
and the scan enable net of the nearest scan flop on an ungated core_clk
leaf (0.3 to 1.5 um away) and enters that flop's chain just ahead of it,
so no other flop of the chain moves in its order and no new tree is built
(``build/eco/bseq_top/edit/new_flops.rpt``). No flop was left without
scan. A trace of the final netlist by ``scripts/scan_chains.py`` finds all
36 chains whole, with the top chains 33, 34 and 35 longer by 4, 17 and 7
flops.

3 Change against the release
============================

The figures below are ``scripts/eco_figures.py``'s count against the
release's final DEF, with fill left out, beside the goals of
``signoff/bseq_top_eco.toml``. Sign-off's frozen check counted the same in
run 37.

==============  =======  =======  ================================================
Figure          Run 36   Goal     Content
==============  =======  =======  ================================================
cells_added     4,160    5,500    3,448 copied, 28 flops, 447 setup, 216 hold and
                                  21 slew buffers
cells_removed   2,587    5,700    old logic and hold buffers of the changed ends
cells_resized   0        50       none
cells_moved     0        50       none
nets_rerouted   10,872   15,800   4,160 new, 2,587 gone, 4,125 laid again
==============  =======  =======  ================================================

A first version of the patch chose between started and waiting channels
after an OR over all ready ones. Its ECO missed the 5 ps setup margin by
7.4 ps from ``words_left`` to ``stage_tag`` in ``u_fetch[3]``, and the
repair had to resize three release gates and move one. The final patch
orders a waiting channel behind started ones through the age relation, so
the pick is as deep as in 1.0, and no release cell is resized or moved.

The routed ECO before fill is shown in ``runs/bseq_top_eco.png``, with the
added cells outlined in white. Most of the new logic lies in the upper
half of the band between the two gate-table pairs, where the release
placed the fetch logic that it joins, and the rest in a column beside the
eastern SRAMs. The detailed route ended with 0 violations, and the
incremental global routes stored no congestion marker beyond the
release's own.

4 Timing
========

Sign-off's worst slacks of the release and of the ECO, both from run 37,
are listed below, each the worse of the two modes.

============  ===============  ===============
Check         Release          ECO
============  ===============  ===============
Setup, SS     +10.6            +12.0
Setup, TT     +99.2            +99.6
Setup, FF     +138.6           +138.8
Hold, SS      +25.4            +25.2
Hold, TT      +14.7            +14.7
Hold, FF      +8.5             +8.4
============  ===============  ===============

The worst setup path of the ECO at SS is the release's deskew path
(``u_deskew.count_q[6]`` to ``u_deskew.skid_read[9]``), and the worst hold
path at FF is in the dispatch. The worst paths through the added cells,
from the flow's own report on the final SPEF
(``build/eco/bseq_top/final/eco_paths.rpt``), are below.

.. code-block:: text

   mode   check  corner  slack_ps  worst path
   func   setup  slow       13.6  u_deskew.count_q[6]$_SDFF_PP0_/QN -> u_deskew.skid_read[9]$_SDFF_PP0_/D
   func   hold   fast       19.7  u_fetch[0].g_data[1].value[57]$_DFF_P_/QN -> u_fetch[0].u_envelope_ram.write_data_q[57]$_DFF_P_/D
   shift  hold   fast       19.7  u_fetch[0].g_data[1].value[57]$_DFF_P_/QN -> u_fetch[0].u_envelope_ram.write_data_q[57]$_DFF_P_/D

The worst setup path through an added cell passes one of the setup
buffers that the repair put on the deskew's release path (section 5), and
the new arbitration has more slack than that.

5 Repair buffers
================

The repair of the edit stage names each cell it adds by the step that made
it, with one running number: ``load_slew`` for the slew repair,
``rebuffer`` for setup and ``hold`` for hold. The added cells of
``changes.txt`` carry 21, 447 and 216 of these names, the counts of
section 3, and the repair stage after routing added none (its list equals
the edit stage's). Of the 447 setup cells, 152 are inverters. The running
numbers also show what the later steps of the same repair took out, as
listed below. The 13 copied inverters that the
setup repair removed are why the copy's 3,461 gates (section 1) leave
3,448 in the database.

==================  ========  =======  =====  ==================
Step of the edit    Inserted  Removed  Final  Running numbers
==================  ========  =======  =====  ==================
Slew repair         29        8        21     17448 to 17476
Setup repair        557       110      447    17477 to 18033
Hold repair, func   190       0        190    18034 to 18223
Hold repair, shift  26        0        26     18224 to 18249
==================  ========  =======  =====  ==================

5.1 Paths they serve
--------------------

Each buffer is judged by the path it was put in for, the worst setup path
at SS for setup and slew buffers and the worst hold path at FF for hold
buffers, on the final database and SPEF in both modes. A path belongs to
the patch when it passes a copied gate or a new flop (copied), or keeps to
release cells but ends on a changed end (changed). A path of release cells
alone is counted by what the buffer does there. It may hang from a release
net that also feeds the patch (split), lie on release logic that a patch
path passes further off (shared), or sit on a path through a release net
that the new logic now loads (loaded). Otherwise it serves the release end
or net itself (end). The buffers are listed below by class and kind of
path.

=====  =======  ======  =======  =====  ======  ======  ===
Class  Buffers  Copied  Changed  Split  Shared  Loaded  End
=====  =======  ======  =======  =====  ======  ======  ===
Setup  447      367     0        16     7       3       54
Hold   216      8       0        1      0       1       206
Slew   21       14      0        0      0       0       7
Total  684      389     0        17     7       4       267
=====  =======  ======  =======  =====  ======  ======  ===

The release cells were dont_touch and locked throughout the repair, but
their nets were not, and both repairs of the edit stage work on every end
of the top. So 295 of the 684 buffers lie on release paths, and 267 of
them serve release ends that the patch does not touch. Every buffer lies
on a timed path.

5.2 Release paths
-----------------

The release paths that carry a buffer are listed below by the reason the
repair put it there. The edit slack of a buffer is the least release slack
of the ends behind it, with the release database timed on its incremental
global routes as the edit stage times before it repairs, without the
netlist change. The setup repair aims past its 5 ps margin by up to 1% of
the 677.9 ps period on global routes, so it works on ends under about
11.8 ps.

======  ======  =======  =========================================  ======================================
Class   Kind    Buffers  Ends                                       Reason
======  ======  =======  =========================================  ======================================
Setup   split   16       ``u_dispatch.frame_valid``, and            a release net that feeds copied gates
                         ``waiting_ready``, ``order_count`` and     was split, and its release loads now
                         ``waiting_gate`` of ``u_fetch[]``          pass the buffer
Setup   shared  7        ``u_fetch[3].order_count`` 3, others 4     a patch path passes the buffer too
Setup   loaded  3        ``u_dispatch.cmd_valid``, ``u_fetch[3]``   the path passes a net that the copy
                                                                    now loads
Setup   end     40       ``u_deskew.skid_read[9]`` and              release end under the setup target in
                         ``skid_count``, the frame gate enables of  the edit's estimate (edit slack -0.1
                         ``u_dispatch``, ``cand_eligible``,         to 10.5 ps)
                         ``first_now``, the word gate enable of
                         ``u_fetch[2]``, ``u_reply.reply_data``
Setup   end     14       ``u_dispatch`` 7, ``u_fetch[]`` 4,         not explained by the release's timing
                         ``u_sequencer`` 2, ``u_reply`` 1           (edit slack 21.0 to 561.1 ps)
Hold    split   1        ``u_fetch[2].waiting_gate[338]``, scan in  a release net that feeds the patch was
                                                                    split
Hold    loaded  1        ``u_fetch[2].word_address[41]``, scan in   the path passes a net that the copy
                                                                    now loads
Hold    end     206      ``u_sequencer`` 69, ``u_deskew`` 52,       padding of ends that met the 2 ps
                         ``u_fetch[]`` 59, ``u_dispatch`` 16,       margin narrowly (edit slack 7.9 to
                         others 10                                  19.1 ps)
Slew    end     7        ``u_reply.env_q_data``, from the envelope  slew or load of a release net in the
                         RAM read data of ``u_fetch[2]`` and        edit's estimate
                         ``u_fetch[3]``
======  ======  =======  =========================================  ======================================

The hold repair found no end under the 2 ps margin in either mode, so all
216 hold buffers are padding, which the layout tool puts on ends that meet
the margin narrowly (``tools/log_excerpts.rst``, section 9). It padded 177
ends in the functional mode and 30 in shift, anywhere on the top. Of its
buffers only 8 serve the patch, and none pads a changed end whose cone
reuses release nets. The padded release ends now have 19.7 to 72.3 ps of
hold slack at FF. No path of the patch passes any of the 267 buffers of
kind end in the check that they serve.

5.3 Deskew path
---------------

The release's own final timing put the deskew path of section 4
(``u_deskew.count_q[6]`` to ``u_deskew.skid_read[9]``) at +4.3 ps, under
the 5 ps setup margin (``build/bseq_top/final/clock_slack.rpt``), and the
edit stage's estimate at +9.1 ps, inside the repair's target. The patch
does not change the deskew, and no path of the patch passes its buffers.
With the release cells held, the repair could not size the gates, and
split their nets instead. Five buffers serve ``skid_read[9]``
(``rebuffer18018`` to ``rebuffer18021`` and ``rebuffer18024``).

In the release the worst of these paths ran from ``_51745_`` through
``_51806_`` and ``_51808_``, and ``_51806_`` drove six loads on the net
``_25343_``. ``rebuffer18021`` took five of them, and left ``_51808_``
alone on the driver. The worst deskew path of the ECO now runs through
``_51746_`` at +6.3 ps in the flow's own timing and passes none of the
buffers, and the branch from ``_51806_`` through ``_51846_`` passes
``rebuffer18021`` at +13.6 ps. The flow's report of the paths through the
change counts the repair buffers among the added cells, so this branch is
the worst setup path through an added cell in section 4. Sign-off's worst
setup slack at SS rose from +10.6 ps in the release to +12.0 ps in the
ECO.

5.4 Figures and checks
----------------------

The figures of this section are ``make eco-top-buffers`` on the run-36
database (``mk/eco_buffers.mk``, run 40). It times the release database on
global routes (``scripts/eco_release_slack.tcl``), then reads the ECO's
final database with the SS SPEF at the slow corner and the FF SPEF at the
fast one, as ``flow/lib/eco_final.tcl`` does, and writes
``build/eco/bseq_top/final/buffers.rpt`` (``scripts/eco_buffer_paths.tcl``).
Each session ran on 4 threads, in about 10 s and 25 s. The summary of the report
is below.

.. code-block:: text

   Buffers by class and by the path they serve
   class  buffers  path   copied  changed  split  shared  loaded  end  none
   setup  447      setup  367     0        16     7       3       54   0
   hold   216      hold   8       0        1      0       1       206  0
   slew   21       setup  14      0        0      0       0       7    0
   total  684      -      389     0        17     7       4       267  0

   Release ends that a buffer serves
   path   slack  edit   buffers  reason            start                                                    end
   setup  13.6   9.1    5        end               u_deskew.count_q[6]$_SDFF_PP0_/QN                        u_deskew.skid_read[9]$_SDFF_PP0_/D

The script stops with an error on a missing input, on a changes list or
edit list it cannot read, and on an added cell that is neither copied gate,
new flop nor a buffer of a known class. With a copy of ``changes.txt`` in
which ``rebuffer18021`` was renamed ``split18021``
(``ECO_BUFFER_CHANGES=...``), it stopped on that cell and make exited with
status 2 and no report. A missing ``cones.tcl`` (``ECO_BUFFER_EDITS=...``)
stopped it the same way.

Three points were not checked. The edit stage keeps no timing from before
its repair, so the edit slacks are those of the release without the copy,
whose loads on shared nets slowed some release paths further. The 14 setup
buffers whose ends had 21 ps or more were not traced to the pass that put
them in. The hold repair's choice of the ends it pads is its own, and was
not reproduced.

6 Sign-off
==========

Run 37 signed the ECO off whole with ``signoff/bseq_top_eco.toml``, after
the release's partition, in one ``make signoff`` from a clean clone
(``runs/release.rst``). Every check passed, among them equiv and rtl
against the resynthesized patched copy, frozen (ports, pins, pin order,
outline and clock tree, with the 28 new flops excepted), the five ECO
goals, drc, lvs and ir (1.88% VDD, 1.71% VSS). The clock checks found
14,617 clock pins, a clock slew of 27.1 ps at most at TT (limit 60) and a
port skew of 15.6 ps at SS (limit 33.9).

7 Not run
=========

The drc check ran the deck on a draw of 186 of the die's 930 windows, as
it does at every run, so the windows that hold the new cells may have
gone unchecked.
