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
``make eco-top`` on 8 threads, followed by the sign-off groups of
section 5. Slacks are in ps.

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
Synthesis          ``tools/synth.tcl``               6.5      release script, patched RTL
Changed cones      ``scripts/eco_cones.py``          17.5     ends compared, edits written
Edit               ``flow/lib/eco_edit.tcl``         15.5     cones in, old logic out, place, repair
Route              ``flow/lib/eco_route.tcl``        6.0      detailed route of the cleared nets
Repair             ``flow/lib/eco_repair.tcl``       18.1     setup and hold on extracted wires
Final              ``flow/lib/eco_final.tcl``        9.1      fill, database, SPEF, netlist, reports
GDS                ``scripts/gds_merge.py``          67.0     the release's merge
Views              ``flow/lib/eco_views.tcl``        14.6     one session a corner and mode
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

Of 17,705 ends, 648 changed. The copy holds 3,300 gates (225 of them
inverters of release nets) and reuses 1,493 release nets. 4,727 unchanged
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
36 chains whole, with the top chains 33, 34 and 35 longer by 5, 14 and 9
flops.

3 Change against the release
============================

The figures below are ``scripts/eco_figures.py``'s count against the
release's final DEF, with fill left out, beside the goals of
``signoff/bseq_top_eco.toml``. Sign-off's frozen check counted the same.

==============  =======  =======  ================================================
Figure          Run 36   Goal     Content
==============  =======  =======  ================================================
cells_added     4,175    5,500    3,328 copied, 29 slew, 518 setup, 300 hold buffers
cells_removed   2,585    5,700    old logic and hold buffers of the changed ends
cells_resized   3        50       release gates on paths that missed the margin
cells_moved     1        50       one of those three, legalized after sizing
nets_rerouted   11,205   15,800   4,175 new, 2,585 gone, 4,445 laid again
==============  =======  =======  ================================================

The routed ECO before fill is shown in ``runs/bseq_top_eco.png``, with the
added cells outlined in white. Most of the new logic lies in the upper
half of the band between the two gate-table pairs, where the release
placed the fetch logic that it joins, and the rest in a column beside the
eastern SRAMs. The detailed
route ended with 0 violations, and the incremental global routes stored
no congestion marker beyond the release's own.

4 Timing
========

Sign-off's worst slacks of the release (run 32) and of the ECO are listed
below, each the worse of the two modes. The release's timing group, run
again by the same sign-off on the release layout (``so_timing_release``),
gave the same +10.6 and +8.5.

============  ===============  ===============
Check         Release, run 32  ECO, run 36
============  ===============  ===============
Setup, SS     +10.6            +12.0
Setup, TT     +99.2            +99.5
Setup, FF     +138.6           +138.6
Hold, SS      +25.4            +26.2
Hold, TT      +14.7            +14.7
Hold, FF      +8.5             +8.6
============  ===============  ===============

The worst setup path of the ECO at SS is the release's deskew path
(``u_deskew.skid_count[5]`` to ``u_deskew.skid_read[9]``), and the worst
hold path at FF a scan hop of the sequencer. The worst paths through the
added cells, from the flow's own report on the final SPEF
(``build/eco/bseq_top/final/eco_paths.rpt``), are below.

.. code-block:: text

   mode   check  corner  slack_ps  worst path
   func   setup  slow        4.9  u_fetch[3].words_left[6]$_SDFFE_PP0P_/QN -> u_fetch[3].stage_tag[0]$_DFF_P_/D
   func   hold   fast       17.5  u_fetch[3].ahead[4]$_SDFFE_PP0P_/QN -> u_fetch[3].waiting_gate[266]$_DFFE_PP_/SI
   shift  hold   fast       17.5  u_fetch[3].ahead[4]$_SDFFE_PP0P_/QN -> u_fetch[3].waiting_gate[266]$_DFFE_PP_/SI

The setup path runs through the new arbitration (``due``, ``pick``) into
the channel select of the tag stage. Before the repair stage let go the
release logic on it, the flow read -7.4 there. Its capture flop is clocked
62 ps earlier than its launch flop, which no ECO step changes.

5 Sign-off groups
=================

Each group below was run with ``--only`` on the layout of run 36, each
into its own folder under ``/var/cache/bseq-ecolay``.

=====================================  =================  ===================================
Groups                                 Folder             Result
=====================================  =================  ===================================
timing                                 so_timing_final    8 of 8 pass
structure, crossings, equiv, rtl       so_logic_final     4 of 4 pass
frozen, goals                          so_frozen_final    frozen and the 5 ECO goals pass
routing, antenna, placement            so_routing_final   2 pass, antenna N/A
lock, design                           so_design          design passes, lock N/A
drc                                    so_drc             pass, 186 of 930 windows
=====================================  =================  ===================================

The lock check had nothing to compare, because the worktree has no lock
folder beside it. The goals check also erred on the four goals of the
locked limits, whose figures come from the bench and from layout checks
that the same run left out. The clock checks found 14,617 clock pins, a
clock slew of 27.3 ps at most at TT (limit 60) and a port skew of 15.8 ps
at SS (limit 33.9).

6 Not run
=========

The lvs, grid, macros, power and ir checks, the function group
(bench, coverage, mutants, gatesim) on the patched sources, levels and the
project's own checks (flat timing, clock insertion and skew, Gray buses,
reset and scan shift simulations) were not run on the ECO. No whole
sign-off of ``bseq_top-eco`` was run. The drc check ran the deck on a
draw of 186 of the die's 930 windows, as it does at every run, so the
windows that hold the new cells may have gone unchecked.
