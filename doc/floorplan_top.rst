Top floorplan
=============

The top places the six channels as hard partitions in three columns and two rows. Channels 0, 1 and 2
form the north row, west to east, and channels 3, 4 and 5 the south row. The south row is mirrored about
the x axis (MX), so that every channel has its pins on the edge that faces the outside of the die. The
top's own logic lives in three strips around the partitions: a north feed strip over channels 0 to 2, a
south feed strip under channels 3 to 5, and an east strip over the full height that holds the egress
buffers, the completion queues and both merges.

The partitions use M1 to M6. The top crosses them only on M7, which runs north and south, so every
east-west wire of the top runs in a feed strip. M8 and M9 carry only the supply.

The figures below come from the channel's current views (placed, not yet routed) and the current top
netlist. ``flow/top/floorplan.tcl`` works them out again from both on every run.

Outline
-------

The die is built up from the channel outline that the channel's flow measures, the gaps and the strips:

.. list-table::
   :header-rows: 1

   * - item
     - size (um)
     - from
   * - channel
     - 194.832 x 180.900
     - the channel's LEF view
   * - margin between core and die
     - 2.16
     - eight rows, 45 M4 tracks
   * - gap between partitions
     - 4.32
     - two halos of 1.08 and 8 rows
   * - feed strip
     - 19.44
     - track count, below
   * - die height
     - 409.320
     - 2 x 2.16 + 2 x 19.44 + 2 x 180.900 + 4.32
   * - die width
     - 654.912
     - 1.6 x 409.320, a whole number of 0.432 um steps
   * - east strip
     - 57.456
     - 654.912 - 2 x 2.16 - (3 x 194.832 + 2 x 4.32)

The height follows from the two rows of channels, the gap between them and the two strips. The width
follows from the specification's 1.6:1 outline, and the east strip takes what is left beside the three
columns. The floorplan script checks that this is enough for the east strip's logic, which it estimates
from the registers of the egress buffers, gearboxes, completion queues and merges (scan flops counted
in), the top's ratio of all cells to registers and 10% for layout: 3,521 um2. At 55% that needs a strip
of 16.4 um, so the 1.6:1 outline leaves room to spare. Should the channel grow, the script widens the die
beyond 1.6:1 before it starves the east strip, and says so.

Partition origins lie on 0.432 um steps in x, the common step of the sites, M3 and M5, so that the
channels' M5 pins fall on the top's M5 tracks, and on whole row pairs in y.

Gaps
~~~~

No signal crosses between partitions, since all channel pins are on the outer edge and the top's
north-south wires cross the channels on M7. A gap therefore only has to keep the two halos (1.08 um,
the same as the channel's own memory halos) and, in the row gap, 8 rows (2.16 um) for the repeaters of
the north-south wires and the first register of the register bus to the south strip. We use the same
4.32 um in both directions, well under the specification's 10 um. The column gaps get no rows and a
placement blockage, and are left to routing.

Feed strips
-----------

Only the MAC streams, the plaintext and verdict streams with their credits and the register bus run the
length of a strip, since each register slice sits beside its own channel. The worst cross-section of the
north strip lies between channels 1 and 2:

.. list-table::
   :header-rows: 1

   * - wires
     - count
   * - plaintext and verdict streams of channels 0 and 1, with credits (``plain_*``, ``verdict_*``)
     - 2 x 95
   * - MAC stream of channel 2 (``mac_*``)
     - 72
   * - register bus and its answers (45 + 33)
     - 78
   * - total
     - 340

The south strip is the same with channels 3 to 5. The horizontal layers give 25.9 tracks a micron on M2
(seven tracks in each 0.27 um row), 20.8 on M4 and 15.6 on M6. We count 30% of M2, which the strip's own
cells take for pins, 65% of M4 and 60% of M6, since the grid's via stacks from the rails to M7 take one
M4 and one M6 track in every row where they cross a strap. That leaves 30.7 tracks a micron. Filled to
60%, to leave room for the strips' own logic, the clock and the scan chains, the 340 wires need 18.5 um,
and we take 19.44 um (nine steps of 2.16 um).

The global route of the placed design checks this. The nets whose horizontal route guides cross a
vertical cut through a strip, against the 597 derated tracks of 19.44 um:

.. list-table::
   :header-rows: 1

   * - cut (x, um)
     - north strip
     - south strip
   * - 97.2, over channel 0's register slice
     - 410 (69%)
     - 436 (73%)
   * - 194.4, gap 0 to 1
     - 310 (52%)
     - 311 (52%)
   * - 291.6, over channel 1's register slice
     - 362 (61%)
     - 321 (54%)
   * - 388.8, gap 1 to 2
     - 330 (55%)
     - 335 (56%)
   * - 486.0, over channel 2's register slice
     - 257 (43%)
     - 266 (45%)

The worst cross-section between channels carries 335 wires against the 340 counted. The cuts over the
register slices carry more, because the slices' own nets run there, and stay under 75%. Global routing
of the whole top ends with one edge one track over, on M2 at (246, 381) beside channel 1's MAC pins,
where the fixed MAC registers fill the rows next to the channel.

East strip
----------

Each channel's plaintext enters its egress buffer and gearbox in the east strip, at the level of its own
row. The stream merge and the completion merge sit in the middle of the strip, next to the AXI4-Stream
and completion pins. Both merges reach all six channels in one cycle, across up to 200 um of the strip.
After placement the east strip is 16% full, the feed strips 12 to 13%.

Pipeline registers
------------------

Wire length alone gives the placer no reason to spread a pipeline's stages along a strip: stages
gathered at one end cost no more wire than stages spread out. In the first placement the three MAC
stages of channel 2 sat together at the west end, and the completion queues and merge drifted into the
row gap. Fences around whole modules did not serve either, because a fence also shuts out the module's
gates and the repair buffers. The floorplan therefore places and fixes the pipeline registers, which have
no logic between them, at waypoints along their strip. The waypoints are the centres of each channel's
MAC, register and stream pin spans, read from the channel's LEF, and the entry of the east strip.

.. list-table::
   :header-rows: 1

   * - registers
     - stages
     - waypoints
   * - MAC stream of the channel in column k
     - k + 1
     - the west end (channel 0's MAC span), evenly to the channel's MAC span
   * - plaintext and verdict of the channel in column k
     - 3 - k
     - the channel's stream span, evenly to the east strip's entry
   * - credits of the channel in column k
     - 2 - k
     - from the east strip's entry, evenly to the channel's stream span
   * - register bus and answers, north
     - 1
     - above channel 1, and half-way to channels 0 and 2
   * - register bus and answers, south
     - 2
     - the row gap under channel 1, then as in the north strip
   * - core reset to each channel
     - 2
     - half-way (the row gap for the south row), then the channel's register span
   * - core reset synchronizer, APB target reset
     - 
     - above channel 1, by the reset pin
   * - east strip reset copy, port reset synchronizer
     - 
     - the middle of the east strip

Each group fills the rows of its waypoint, 24 um wide, from the channel's edge outwards in bit order. All
other cells, the register slices, the APB bridge and target and the whole east strip among them, are
left to the placer. 2,546 registers are fixed.

Pins
----

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - span
   * - ``mac0_*`` to ``mac2_*`` (216)
     - west
     - beside the north strip
   * - ``mac3_*`` to ``mac5_*`` (216)
     - west
     - beside the south strip
   * - ``axis_*``, ``cpl_*`` (320)
     - east
     - placed by the pin placer
   * - ``apb_*``, ``pclk``, ``presetn``, ``clk``, ``rst_n`` (89)
     - north
     - over the middle half of channel 1
   * - ``scan_in`` and ``scan_out`` of channels c and c + 3
     - south
     - under column c, where the mirrored channel has its scan pins
   * - the top's own chains, ``scan_en``, ``scan_mode``
     - south
     - placed by the pin placer

Pins on the west and east edges use M4 and M6, those on the north and south edges M5 and M7. The MAC
pins lie beside their strip, so that the first MAC register stands in the strip by its pin.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - shape
     - joins
   * - M1, M2
     - rails along every row, 0.018 um
     - M1 to M2, M2 to M7 by via stacks (cut pitch 0.078 um)
   * - M7
     - straps of 0.544 um, VSS and VDD 2.7 um apart, 5.4 um pitch
     - the channels' M6 supply pins (cut pitch 0.078 um), and M8
   * - M8
     - straps of 1.6 um, 4 um apart, 8 um pitch
     - M9 (cut pitch 0.114 um)
   * - M9
     - straps of 1.6 um, 4 um apart, 8 um pitch
     - the top's supply pins and the bump feed points

The channels' grid ends in M6 straps at a 5.4 um pitch, which are their supply pins, so every M7 strap
crosses every M6 strap of the channel below it. The V6 and V8 cut pitches are widened from the grid
generator's default, whose arrays break the kit's via spacing. The platform gives M8 and M9 no
resistance, so the grid and placement stages set it to the extraction rules' values (8.4e-3 and 8.9e-3
per micron).

The M7 pitch was first 10.8 um. The drop estimate below then read 2.1% on VDD and 2.7% on VSS, almost
all of it along the M1 and M2 rails between two via stacks in the densest clusters of the top's cells
(the east strip's middle and the register slice above channel 1). At 5.4 um, the span of a rail is
halved. M7 straps then take 20% of the M7 tracks, against 3.5% that the top's signals use.

Bump feed
---------

The top is fed from bumps over its whole area. Each rail's bumps stand on a 50 um square grid, and the
VDD and VSS grids are offset by half a pitch in both directions, so a bump has four of the other rail at
35 um. The array is centred on the die: 208 bumps a rail, each with a pad of 16 um. A pad lands on the
one or two M9 straps of its net under it, and the grid is fed at three points along each such strap, at
the pad's centre and 6 um either side. In the current build that gives 1,104 feed points on VDD and
1,080 on VSS. ``flow/top/pdn.tcl`` finds the straps under each pad in the database, fails if a pad has
none of its net under it, and writes the points as ``sources.VDD`` and ``sources.VSS`` in
``build/msrx_top/power_sources.toml`` (layer, x and y in um). The sign-off configuration reads a copy of
them, ``signoff/msrx_top_power.toml``, made from the frozen floorplan.

The budget is the specification's 2.2% of 0.7 V, 15.4 mV a rail. We size for each channel at 47.5 mW
(40 mW of logic, four times what the channel's placed netlist draws, and its memories' 7.5 mW) and the
top's cells at their placed estimate of 98 mW, 383 mW in all, or 2.1 uA/um2. A bump then carries about
5.3 mA. The M8 and M9 straps, 1.6 um at an 8 um pitch a net on a layer of about 0.4 ohm a square, act
as a sheet of about 2 ohm a square in each direction. Spread from a 16 um pad over its 50 um cell, that
drops about 3 mV (0.4%). Fed at one point a bump, the same mesh drops about twice that, which is why
the pad's straps are the sources.

The placement stage checks this with the layout tool's drop analysis, fed at the same pads:

.. list-table::
   :header-rows: 1

   * - M7 strap pitch
     - VDD
     - VSS
   * - 10.8 um
     - 2.09%
     - 2.67%
   * - 5.4 um
     - 0.86%
     - 0.99%

These are estimates: the channels stand in at their design power, not at the workload's, and sign-off's
own analysis of the routed top decides. At full load, with each channel at its own sign-off power in
the workload's load window, sign-off reads 1.88% on the top's grid at 505 mW (run ir3, run record
s08), against the 2.2% share.

Scan
----

The top's flops become scan flops in the floorplan, and after global placement the top's own chains
(``scan_in`` and ``scan_out`` after the channels' 108) are stitched by place. The flops are taken in
order of their angle about the die centre, clockwise from the west end of the north strip, which follows
the north strip, the east strip and the south strip in turn, and are cut into chains of equal length.
Each chain snakes through 4 um bands across its own extent. The port list gives the top 15 chains for
11,813 flops, 788 a chain, against the specification's 1,200.

Synthesis gates the top's registers in groups as in the channel (``doc/floorplan.rst``), with 620 gates
in run t06, and the scan swap moves their test pins onto ``scan_mode``.

Checks
------

``flow/top/check_floorplan.tcl`` holds a placed top to this floorplan (``make top-check``):

- a die of 1.6:1 within 1%,
- six partitions fixed in three columns and two rows, channels 0 to 2 north and 3 to 5 south, the south
  row mirrored, every channel with its pins toward its strip, and every gap between 0 and 10 um,
- no cell on a partition, in its 1.08 um halo or in a column gap,
- every pin on its edge and half as in the table above, on M7 or below,
- no signal route above M7 in the top's scripts or the layout,
- each of the top's chains from its ``scan_in`` to its ``scan_out`` with at most 1,200 flops, and every
  scan flop of the top on exactly one chain,
- ``scan_mode`` on the test pin of every clock gate of the top, through buffers and pairs of inverters
  only.
