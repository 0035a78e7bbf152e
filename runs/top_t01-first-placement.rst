t01, t02: first top placements, free and fenced
===============================================

These were the first runs of the top flow at full size, synthesis to placement (``make top-place``),
with the channel's views from its placed netlist (190.944 x 177.120 um in t01). Both failed, and
decided how the pipeline registers are placed.

t01: free placement
-------------------

Every cell but the partitions was left to the timing-driven placer, followed by the design rule repair
and legalization, without setup repair.

.. code-block:: text

   worst slack max -1093.1
   tns max -305861.9
   Total         15705369       1609486           10.25%             3 /  0 / 130
   Tightest area (571.1, 197.2) (573.4, 199.5) um: 154% of what detailed routing can fill

The worst paths ran from a channel's verdict pipeline to its completion queue (-1,093 ps) and from one
channel's completion queue through the completion merge to another's (-1,014 ps), with 900 to 1,100 ps
in chains of repair buffers. Where the registers stood showed why:

- The three stages of channel 2's MAC pipeline sat together at the west end of the north strip, so the
  last one drove 350 um to the channel's pins. The verdict pipelines likewise sat at their channels.
- The completion merge (x 408 to 588 um) and channel 0's completion queue (mean x 167 um) had moved into
  the row gap, pulled west by the verdict pipelines. The overflow at (571, 197) is the row gap's east
  end, where their wires crowded 4.32 um.
- The port reset synchronizer stood by the ``rst_n`` pin on the north edge, 300 um from the merges that
  it resets (-287 ps).

Wire length gives the placer no reason to spread a pipeline: its stages gathered at one end cost no more
wire than stages spread along the strip.

t02: register fences
--------------------

Each group of registers got an inclusive region: pipeline stages at waypoints along their strip, each
register slice beside its channel, and the egress buffers, completion queues and merges over the whole
east strip. The first attempt held nothing, because the scan swap replaces each flop by a new instance
and the regions had been made before it. With the regions made after the swap:

.. code-block:: text

   worst slack max -5951.7
   tns max -14626536.7
   Total         15585581       16730423          107.35%            2708 / 1918 / 9726037

The placer treats a region as a fence for all other cells too. Only registers carry a module's name in
the flat netlist, so the gates of the egress buffers and slices were pushed out of their regions, the
east strip was left 0.1% full and the feed strips 58%, and repair buffers could not enter the regions.

Decision
--------

Fences are dropped. The floorplan instead places and fixes only the pipeline registers, which have no
gates between them, at waypoints along their strips, and leaves every other cell free. The next record
(``top_t03-placed-pipelines.rst``) has the result.

.. list-table::
   :header-rows: 1

   * - run
     - worst slack (ps)
     - total negative slack (ps)
     - overflowing edges
   * - t01, free
     - -1,093.1
     - -305,862
     - 130
   * - t02, fenced
     - -5,951.7
     - -14,626,537
     - 9,726,037
