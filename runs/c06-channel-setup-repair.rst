c06: setup repair on the legal placement
========================================

On the RTL of this run synthesis estimated a miss of 41 ps, and the placed channel missed by 72.3 ps at
87 endpoints. The worst path runs from the GHASH accumulator through the ICV compare into the PN
write-back::

    accumulator_q[5]/QN   SDFHx1_ASAP7_75t_L   16.1 fF   slew 209.0 ps   137.2 ps
    _104137_/Y            INVx1_ASAP7_75t_SL   10.8 fF   slew 135.7 ps    92.5 ps
    ...
    rebuffer8152/Y        INVx6_ASAP7_75t_SL   41 loads, 36.0 fF          13.1 ps
    _168481_/Y            OA332x1_ASAP7_75t_L                            135.0 ps
    pn_write_value[34]/D                       arrival 720.5, required 648.2, slack -72.3

The launching flop is the scan twin of a DFFHQNx1 and kept its drive through the swap, and the first
inverter is as weak. Timing-driven global placement sizes cells while it spreads them, but nothing sized
them again once the cells were legal. Two changes followed:

- The layout's list of barred cells no longer holds the scan flops, so that repair may size them.
  Synthesis still bars them, since the flops are swapped in at the floorplan. On its own this moved the
  worst slack by a few picoseconds either way, within the placer's noise.
- ``place.tcl`` repairs setup once on the legal placement and legalizes again.

.. list-table::
   :header-rows: 1

   * - figure, same netlist
     - without setup repair (c06a)
     - with setup repair (c06b)
   * - worst setup slack
     - -72.3 ps
     - +23.9 ps
   * - total negative slack
     - -3,886 ps
     - 0
   * - failing endpoints
     - 87
     - 0
   * - area with memories
     - 17,823 um2
     - 17,921 um2 (+0.5%)
   * - SLVT share
     - 6.3%
     - 6.1%
   * - global route
     - no overflow
     - no overflow, 19.41% of tracks

The repair resized 35,377 cells, 4,103 of them up and 28,445 to another Vt, and swapped pins on 51.

Run c07 takes the RTL that followed through the whole flow with these settings: synthesis meets its
estimate with 0 ps to spare, and the placed channel meets setup at the slow corner with +17.4 ps, with
no failing endpoint, 55.4% utilization and 5.4% SLVT cells. ``scripts/check_floorplan.tcl`` passes, and
the synthesized and the placed netlists are proved equal to the RTL (the placed one register by register
against the synthesized one, with ``scan_en`` held at 0).

Runs c08 and c09, on the RTL of some minutes later, give the same picture. In c08: 92,047 cells, 16,290
flops, +13.9 ps and no failing endpoint at placement, 55.4% utilization, 5.3% SLVT cells, no overflow in
the global route (19.8% of the tracks, 0.3% of the gcells over what detailed routing can fill), and both
equivalence proofs pass. In c09: 91,447 cells, +24.6 ps with no failing endpoint, 55.5% utilization,
5.1% SLVT cells and 19.5% of the tracks.

Not checked: hold, which waits for the clock tree, and the clock gate's enable timing against a real
tree, which placement times with an ideal clock.
