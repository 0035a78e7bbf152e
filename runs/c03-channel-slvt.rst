c03: SLVT cells in synthesis and repair
========================================

With the RTL of the decision logic shortened, the channel missed by 141 ps at placement with LVT and RVT
cells alone, and 4,127 endpoints failed. Most of them are 15 to 25 gates deep, where a faster flavour
pays on every gate. The specification allows SLVT for up to 28% of the cells, so we ran the same RTL
once more with SLVT added to synthesis and layout (``ASAP7_USE_VT = LVT RVT SLVT``) and kept it.

.. list-table::
   :header-rows: 1

   * - figure
     - LVT, RVT (c03a)
     - LVT, RVT, SLVT (c03b)
   * - cells after synthesis
     - 91,423
     - 91,300
   * - worst setup slack, synthesis estimate
     - -164 ps
     - -191 ps
   * - worst setup slack, placed
     - -141.3 ps
     - -138.2 ps
   * - total negative slack, placed
     - -165,512 ps
     - -39,186 ps
   * - failing endpoints, placed
     - 4,127
     - 1,643
   * - SLVT share after synthesis
     - 0%
     - 9.3%
   * - area with memories, placed
     - 17,879 um2
     - 17,751 um2

The worst path hardly moves, because it is logic that the RTL must shorten (``sa_seq`` to ``slot_ok``,
19 gates), but the total negative slack falls to a quarter and the failing endpoints to 40%. The SLVT
share stays far below its limit, and the area does not grow. SLVT leaks more, but the standard cells'
leakage is about 0.04 mW of a channel at the typical corner, against some 11 mW in use, so the idle-to-load
ratio does not notice it.

From this run on, ``place.tcl`` reports the share of each flavour after legalization and
``scripts/check_floorplan.tcl`` fails a layout with more than 28% SLVT cells.

Not checked: hold, and the leakage at the slow corner.
