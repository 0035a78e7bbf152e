c13: both levels from a clean checkout, as CI runs them
=======================================================

``.ci/run`` was run in a fresh clone of commit 08b1cfa with an empty HOME and an empty build folder. It
passed in 10 minutes 30 seconds (27 minutes of processor time): the reference model (34 passed), the
design checks, the bench with its open runs as listed, synthesis and placement of both levels, the early
checks, both floorplan checks and the three equivalence checks.

The RTL is that of commit dc748ad, which holds each association until its frame's verdict, fixes the
egress stall and adds the verdict-bound assertion.

.. list-table::
   :header-rows: 1

   * - figure
     - channel
     - top
   * - cells after synthesis
     - 81,252 (17,668 flops)
     - 24,511 (11,819 flops)
   * - placed cells, taps included
     - 89,538
     - 37,238
   * - worst setup slack, placed, slow corner
     - +14.9 ps
     - +51.8 ps
   * - utilization, SLVT share
     - 54.9%, 15.6%
     -

Hold, the clock trees and routing are not done.
