c04: the PN table moves beside the GHASH unit
==============================================

With SLVT in (c03), the worst paths of the new RTL ran from the GHASH accumulator through the ICV compare
into the PN write-back and the verdict registers, and a third of their time was wire::

    -165.0  15 gates  logic 439.0 ps  wire 220.6 ps  u_ghash_feed.u_ghash.accumulator_q -> pn_write_value
    -119.4  18 gates  logic 487.2 ps  wire 155.4 ps  u_ghash_feed.u_ghash.accumulator_q -> u_masks.state

The placement showed why. The GHASH unit settles beside the SA memory, whose hash subkey it reads, at
about (139, 105) um, while the replay check and its PN write registers settle beside the PN table, which
stood on the west edge above the key memory, at about (20, 85) um. The ICV compare writes the restore in
the cycle after the last GHASH result, so that cycle crossed the whole channel.

We moved the PN table to the east edge, above the SA memory, in R0 with its pins facing west, and kept the
hold-buffer band at its pin edge. The replay check follows it east; its read at the SecTAG beat is one
registered cycle from the SCI lookup, which has time to spare.

.. list-table::
   :header-rows: 1

   * - figure
     - PN table west (c04a)
     - PN table east (c04b)
   * - worst setup slack, placed
     - -165.0 ps
     - -89.9 ps
   * - total negative slack, placed
     - -45,978 ps
     - -44,529 ps
   * - accumulator to ``pn_write_value``
     - -165.0 ps, 220.6 ps of wire
     - -64.0 ps, 109.7 ps of wire
   * - accumulator to ``u_masks.state``
     - -119.4 ps, 155.4 ps of wire
     - -50.9 ps, 54.9 ps of wire
   * - global route
     - no overflow, 20.7% of tracks
     - no overflow, 21.1% of tracks
   * - utilization
     - 56.0%
     - 55.8%

The hold-buffer bands became soft blockages in this run: with the PN table on the east edge a tap column
fell inside its band, and legalization refuses fixed cells under a hard blockage. The placer still keeps
the bands 4 to 6% full, and the floorplan check allows 10%.

The paths that now lead are the reset port into the decision logic and the GHASH feed (-89.9 ps, 10 gates
after an input delay of 280 ps), the replay check's 64-bit arithmetic (-81.0 ps, 29 gates), the GHASH
multiply itself (-71.6 ps, 13 gates and 140 ps of wire) and the dispatch limit into the round units
(-61.4 ps, 13 gates and 136 ps of wire).
