..
   ==========================================================================
   top_place.rst -- first placements of bseq_top
   ==========================================================================

============================
Top placement (runs 7-8)
============================

Runs 7 and 8 placed the top at the RTL of its first landing, with the
partitions at CPP 6, so the die was 284.58 um square. The partition's LEF
and slow-corner Liberty came from its placed database of run 6.

1 Cause
=======

Run 7 missed core_clk by 52.5 ps on 65 ends. The placed netlist held
15,715 buffers beside 37,198 logic cells, against 4 at synthesis, and
placement grew the cell area by a fifth.

.. code-block:: text

   cells              52916
   logic_cells        37198
   buffers            15715

Of these, 4,881 buffers hung behind flop outputs and 849 behind partition
outputs, and every scan_in port to a partition had about six. The router's repair
cures nets against crosstalk on block inputs and on wires over hardened
blocks even when no sign-off aim is set, and at the top nearly every net to
a partition is such a net. No limit of the project asks for these cures.

2 Fix
=====

Run 8 turns the crosstalk cures off in the tool settings (see the tool log
excerpts in ``tools/``). Port buffers, fan-out and slew repair and timing
repair stay as they were.

3 Result
========

The figures of the two runs are listed below.

===  ===================  ========  ==========  ==========  =========
Run  Change               core_clk  TNS (ps)    Buffers     Cells
===  ===================  ========  ==========  ==========  =========
7    First placement      -52.5     -1,597.7    15,715      52,916
8    Crosstalk cures off  -42.3     -1,137.1    3,009       42,646
===  ===================  ========  ==========  ==========  =========

The miss of run 8 lay on one path from the reply_ready port to the reply
data registers (unit reply). The 340 ps input budget left 290 ps, in which
the path crossed three inverters from the pin, the valid and ready gating
with a fan-out of 17, and the FIFO's read choice. In run 9 the same path is
still the top's worst and meets with 23.1 ps to spare. It is the first
candidate for a register behind reply_ready if the clock tree eats that
margin.
