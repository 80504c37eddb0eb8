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
release 1.1, built the same ECO again and signed it off whole (section 5).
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
which sign-off's equiv and rtl checks then settled (section 5).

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
buffers that the repair put on the deskew's release path, and the new
arbitration has more slack than that.

5 Sign-off
==========

Run 37 signed the ECO off whole with ``signoff/bseq_top_eco.toml``, after
the release's partition, in one ``make signoff`` from a clean clone
(``runs/release.rst``). Every check passed, among them equiv and rtl
against the resynthesized patched copy, frozen (ports, pins, pin order,
outline and clock tree, with the 28 new flops excepted), the five ECO
goals, drc, lvs and ir (1.88% VDD, 1.71% VSS). The clock checks found
14,617 clock pins, a clock slew of 27.1 ps at most at TT (limit 60) and a
port skew of 15.6 ps at SS (limit 33.9).

6 Not run
=========

The drc check ran the deck on a draw of 186 of the die's 930 windows, as
it does at every run, so the windows that hold the new cells may have
gone unchecked.
