..
   ==========================================================================
   integration.rst -- placing the sequencer on a chip
   ==========================================================================

=================================
Marquee-BSEQ Integration Notes
=================================

1 Block
=======

Marquee-BSEQ is delivered as one hard block, ``bseq_top``, with its four
partitions inside. The block is square, 303.48 um on a side, fixed with the
RTL (Marquee-BSEQ Design Specification, section 7.2). Its signals use M1 to
M7 and its power grid M8 and M9, so the chip must not route over it. Ports,
packets, registers and reset behaviour are defined in the Marquee-BSEQ
Interface Specification.

2 Hand-off views
================

The Makefile builds every view from a clean checkout. The views are listed
below.

=========  ==============================================  ===========================
View       Content                                         Variants
=========  ==============================================  ===========================
GDS        Layout merged with the cells and macros         One
LEF        Abstract with pins, obstructions and supplies   One
Liberty    Timing model of the block at its ports          Slow corner, fast corner
Netlist    Final Verilog netlist with the scan chains      One
SPEF       Parasitics extracted from the final layout      Maximum RC, minimum RC
SDC        Clocks, port budgets and exceptions             func mode, shift mode
=========  ==============================================  ===========================

Setup is timed at the slow corner (SS, 0.63 V, 100 C) with maximum RC, and
hold also at the fast corner with minimum RC.

3 Pins
======

The pins lie on the west and east edges only. Their positions are listed
below, and their budgets stand in the Marquee-BSEQ Design Specification,
section 5.1.

====  ==========================================  ==========================================
Edge  Ports                                       Position
====  ==========================================  ==========================================
West  lane_clkN, lane_rst_nN, lane_dataN[31:0]    Beside partition N, north to south
West  core_clk, core_rst_n, sysref                Middle band
West  reply_data[31:0], reply_valid, reply_ready  Middle band
West  scan_en, scan_in[35:0], scan_out[35:0]      Middle band
East  dac_sampleN[95:0]                           Beside partition N, north to south
====  ==========================================  ==========================================

Each input is budgeted with a BUFx4_ASAP7_75t_L driver and each output with
a 10 fF load, so a chip that drives or loads the block harder must re-time its
ports.

4 Supplies
==========

The block has one supply pair, VDD and VSS, presented as straps on M8 and M9.
The static IR drop inside the block is limited to 3% per rail, counted from
the bumps. The analysis assumes bumps on a pitch of 25 um for each rail over
the whole block, so the chip's bump plan must be at least that dense, and
any drop in the package and bumps comes on top of the 3%.

5 Clocks
========

core_clk enters at the west edge of the middle band, and lane_clkN at the
west edge beside partition N. Between the pin and the registers the block's
trees add up to 650 ps of insertion on core_clk and up to 380 ps on each lane
clock (Marquee-BSEQ Design Specification, section 8).

The core_clk budgets of the block count from the mean arrival of the clock at
its registers. A chip clock tree must therefore treat the core_clk pin as a
sink with the insertion given in the block's Liberty view, and balance the
DAC and host logic against it. The lane words are timed against the lane
clock at the block pin instead. Each word from the PHY must change no earlier
than 0.24 ns and settle no later than 1.04 ns after the lane clock edge at
the pins, whatever the insertion inside the block. sysref is sampled on
core_clk, and its period must be a multiple of 256 core cycles.

6 Resets
========

The chip's reset controller must follow the rules below.

* core_rst_n is held low for at least 64 core_clk cycles, and each lane_rst_nN
  for at least 16 cycles of its lane clock, with all clocks running. The
  derivation is given in the Marquee-BSEQ Design Specification, section 4.2.
* Assertion may be asynchronous, and release need not be aligned to any
  clock, because the block synchronizes every reset itself.
* The resets may be applied alone or together and in any order. A lane reset
  alone leaves the core and the other lanes running.
* After release the host must wait for the deskew to lock (STATUS bit 4)
  before it sends packets that must take effect.

reply_valid falls as soon as core_rst_n is asserted, without a clock edge.
The behaviour of the other ports in reset is given in the Marquee-BSEQ
Interface Specification, section 9.

7 Lanes
=======

The lane interface works only under the conditions below. The block checks
some of them and reports a violation in the ERROR register.

* All four lane clocks have the same average rate, which holds when they come
  from one host transmitter. Otherwise an elastic buffer overflows at regular
  intervals (OVERFLOW).
* The skew between lanes at the block pins is at most 8 words. With more the
  deskew does not lock (SKEW).
* The four lanes carry their markers in the same metaframe position, every
  64 words. A slip after lock drops the lock (LOCK_LOST).
* Between packets the host sends the idle word in every payload position.

8 Reply port
============

The host must keep at most 32 reply words outstanding. A readback that finds
too little free space in the 32-word reply FIFO is dropped whole and sets
REPLY_DROP. While reply_valid is high and reply_ready low, reply_data holds
its value.

9 Scan
======

With scan_en high all five clocks run at 100 MHz and the flops form 36
chains between scan_in[35:0] and scan_out[35:0]. A chain never mixes clocks,
so the tester may run the five clocks without any phase relation. The
assignment of chains to partitions is given in the Marquee-BSEQ Interface
Specification, section 11. The ASAP7 scan flops have only an inverted output,
so a chain may invert, and the pattern generator must take the length and
polarity of each chain from the final netlist. The reset synchronizers lie
outside the chains. In functional use scan_en must be tied low.

10 Estimates
============

The SRAM Liberty views exist only at the typical corner (0.7 V, 25 C), and
sign-off derates them by 10%. The timing of paths to and from the SRAMs, the
80 mW of SRAM power and the IR drop of the block are therefore estimates. The
chip should re-time the block and repeat its IR analysis once characterized
memory views are available.
