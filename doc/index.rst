..
   ==========================================================================
   index.rst -- entry page of the design documents
   ==========================================================================

==============
Marquee-BSEQ
==============

Marquee-BSEQ is the individual-addressing beam sequencer of a 24-ion
trapped-ion controller, built in ASAP7 with a 1.475 GHz core clock and four
625 MHz lane clocks. The documents of the design are listed below.

==========================================================  ======================================================
Document                                                    Content
==========================================================  ======================================================
`Marquee-BSEQ Design Specification <specification.rst>`_    Units, memories, clocks, resets, budgets, floorplan,
                                                            clock trees, power and sign-off
`Marquee-BSEQ Interface Specification <interface.rst>`_     Ports, packets, registers, records, channel
                                                            arithmetic, latency and resets
`Marquee-BSEQ Design Review <design_review.rst>`_           Failing cases found in review, their fixes and the
                                                            runs that cover them
`Marquee-BSEQ Integration Notes <integration.rst>`_         Views, pins, supplies, clocks, resets and conditions
                                                            for placing the block on a chip
==========================================================  ======================================================
