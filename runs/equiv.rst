..
   ==========================================================================
   equiv.rst -- last netlists of both levels proved equal to the RTL
   ==========================================================================

=====================================
Equivalence of the last netlists
=====================================

The last netlist that the CI flow saves for each level is proved equal to
the level's RTL by the equivalence checker. ``make ci`` runs ``make equiv``
after ``ci-flow``, and only exit status 0 of the checker passes. The
commands and job files are described in ``tools/README.rst``.

1 Method
========

The golden design is the RTL of the level, written by synthesis as one flat
module of word-level cells. The candidate is the netlist that the router
writes from the saved database of the last stage (``place`` today, ``final``
once ``flow/lib/final.tcl`` is in the tree). Taps, fill, decap and other
physical-only cells are left out of it. The inner stages of the flow's own
synthesis run guide the search. Registers are matched freely, not one to
one, and every power-up state of the netlist must act as some power-up state
of the RTL. No reset is assumed.

The settings that differ between the levels are listed below.

==================  ==============================  =======================================
Setting             bseq_part                       bseq_top
==================  ==============================  =======================================
Clocks              core_clk, lane_clk              core_clk, lane_clk0 to lane_clk3
Held inputs         scan_en = 0                     scan_en = 0
Removed outputs     scan_out                        scan_out
Compared at pins    none                            4 partitions, 14 SRAMs
x in the RTL        must match every value          may take any value
==================  ==============================  =======================================

The scan outputs are removed from both sides, because the stitched chains
drive them from the last flop of each chain while the RTL ties them to 0.
The partitions are boxes in the top and are proved on their own in
``equiv-part``. Clock gates (ICGx2, from ``clock_gate``) and the reset
synchronizers are compared as cells in both designs.

2 Results
=========

The proofs of a clean checkout (stage ``place``) and of the routed
databases in the work tree (stage ``final``, with stitched chains and clock
trees) are listed below. Registers count the bits of the RTL and the flops
and clock gates of the netlist.

=========  ======  ============  ================  ==========  ===========  ===========
Level      Stage   Exit status   Registers         Box pins    Time (s)     Memory (MB)
=========  ======  ============  ================  ==========  ===========  ===========
bseq_part  place   0             12,165 / 12,102   0           21.2         1,472
bseq_top   place   0             14,977 / 14,913   2,498       9.1          1,394
bseq_part  final   0             12,165 / 12,102   0           18.2         1,429
bseq_top   final   0             14,977 / 14,913   2,498       10.9         1,391
=========  ======  ============  ================  ==========  ===========  ===========

The 63 and 64 register bits of the RTL without a partner are exactly those
that the register record of synthesis lists as removed because nothing reads
them (for example bit 33 of ``u_deskew.data_q`` in lanes 1 to 3). Each proof
ended with a certificate that the checker's own proof checker accepted. The
run of ``make ci-flow equiv`` on a clean checkout took 89 s on 4 threads, of
which the two proofs with their netlists and golden designs took about 35 s.

3 Top, x in the RTL
===================

The first two proofs of the top ended with exit status 2 (no answer) after
588 s and 766 s of a 900 s budget, once without a reset and once with
``core_rst_n`` held low. About 5,700 register bits of the RTL stayed
unmatched. The RTL indexes arrays past their end in seven places, where
simulation and the golden design give x. The reads are listed below.

==============================  ======================================  ====================
Source                          Arrays                                  Size and index
==============================  ======================================  ====================
``rtl/sequencer.sv:454-455``    head_part, preset_part                  10 entries, 4 bits
``rtl/dispatch.sv:200-202``     last_start, last_valid, channel_tag     28 entries, 5 bits
``rtl/envelope_fetch.sv:109``   first_entry                             6 entries, 3 bits
``rtl/envelope_fetch.sv:177``   order_entry                             10 entries, 4 bits
==============================  ======================================  ====================

No netlist can equal every value of such an x, so the top's job lets an x
of the RTL take any value. The proof then passed in 10 s without a reset.
The partition has no such read and keeps the strict rule.

4 Bad input
===========

``tests/cases/break_gate.py`` turns the first AND2 that drives a register
of ``g_channel[0].u_channel`` into an OR2 in a copy of the partition's
netlist, and ``make equiv-bad`` proves that copy with the partition's job.
On the placed netlist of a clean checkout it reported the line below, and
the proof ended with exit status 1 after 145 s, with ``dac_sample[1]``
differing 24 cycles after power-up.

.. code-block:: text

   break_gate: _43933_ AND2x2_ASAP7_75t_L -> OR2x2_ASAP7_75t_L, drives g_channel[0].u_channel.sample[1]$_SDFF_PP0_/D

A budget of 2 s (``EQUIV_WALL=2``) ended the partition's proof with exit
status 2, and ``make equiv-part`` failed.

5 Open items
============

The following is not checked by these proofs:

* Shift mode and the scan chains, because scan_en is held at 0.
* Glitches on clocks and resets, and clock domain crossings, because the
  pulse guard cannot run with several asynchronous clocks.
* Whether any of the out-of-range reads of section 3 reaches a port of the
  top. Sizing those arrays to a power of two or guarding the reads would let
  the top be proved under the strict rule.
* The contents of the SRAM macros, which are compared at their pins alone.
