Floorplan
=========

The channel is hardened once and placed six times at the top, three to a row. The north row stands as
drawn here (R0) and the south row is mirrored about the x axis (MX), so that every channel has its pins
on the edge that faces the die's outside and its memories on the edge that faces the other row. We call
these the outer (north) and inner (south) edges of the channel.

Channel outline
~~~~~~~~~~~~~~~

The outline was worked out by ``flow/channel/floorplan.tcl`` from the synthesized netlist, and is frozen
with the RTL at the figures below. We hold the cells at 58% of the core after layout, with the macros
counted as cells:

- the synthesized cell area, summed from the netlist,
- the growth from swapping each flop for its scan twin, counted flop by flop (an SDFHx1 is 1.35 um wide
  against 1.08 um for a DFFHQNx1),
- a further 10% for taps, port buffers, the clock tree, timing repair and hold buffers,
- the three memories, 3,346.3 um2.

The core then has the aspect of the architecture's estimate, 152 to 141. Its width is a whole number of
0.432 um steps, which fall on sites (0.054 um) and on the M3 and M5 tracks, and its height is an even
number of rows (0.54 um), so that a mirrored copy keeps VDD and VSS rails where the top expects them.
A margin of 2.16 um (eight rows, 45 M4 tracks) lies between core and die on every side. The script
still works the sum out, and stops if the cells ever need 2% more core than the frozen one.

.. list-table:: Frozen outline (run c17, RTL freeze)
   :header-rows: 1

   * - item
     - value
   * - cells after synthesis
     - 84,373, of them 19,835 registers
   * - cell area after synthesis
     - 13,221.8 um2
   * - scan swap
     - +1,446.0 um2
   * - cell area allowed for after layout
     - 16,134.6 um2
   * - core
     - 190.512 x 176.580 um (33,640.6 um2)
   * - die
     - 194.832 x 180.900 um (35,245.1 um2)
   * - utilization after routing
     - 58%

The cell count is well above the architecture's estimate of 52,000 cells and 8,500 flops, so the die
of the top grows with it: three channels, the gaps and the east strip make about 655 um, and two
channels, a gap and the two feed strips about 409 um, which keeps the 1.6:1 outline at 0.27 mm2.

Memories
~~~~~~~~

All three memories have their pins on one edge of the macro on M4, the left edge of the LEF view. They
stand at the inner edge, pins toward the logic in the middle:

.. list-table::
   :header-rows: 1

   * - memory
     - place (lower left)
     - orientation
     - pin edge faces
   * - key memory (fakeram7_64x256)
     - south-west corner of the core
     - MY
     - east, toward the round units
   * - SA memory (fakeram7_64x256)
     - south-east corner of the core
     - R0
     - west, toward the GHASH unit
   * - PN table (fakeregfile_64x64)
     - on the east edge, above the SA memory
     - R0
     - west, toward the replay check and the ICV compare

The PN table sits beside the GHASH unit because the ICV compare writes the PN back in the cycle after
the last GHASH result. With the table on the west edge, that cycle crossed the channel and carried
220 ps of wire (run c04). The replay check's read at the SecTAG beat follows a registered SCI lookup and
has time to spare. The scripts find the memories by master name and tell the two 64x256 macros apart by
the ``key`` or ``sa`` in their wrapper's instance name.

Memory origins lie on 2.16 um steps, the common multiple of the row height and the M4 pitch, so that
the memory pins fall on M4 tracks. The rows stop 1.08 um short of each memory, which also keeps the
tap and end-cap cells off the pin edge.

Each memory input needs room for about five hold buffers next to its pin, since the memories need some
50 ps of hold at every corner. A 64x256 memory has 264 data, address and control inputs, which take
264 x 5 x 0.0729 um2 = 96 um2 of BUFx2 cells. A band of 2.16 um along its 46.8 um pin edge gives
101 um2, and the PN table's 78 inputs need 28 um2 of the 60 um2 of its band. The bands lie beyond the
row halo and the end caps and are soft placement blockages, because a tap column may fall inside. The
placer leaves them at most 10% full, and the hold repair after the clock tree removes them before it
inserts buffers.

Pins
~~~~

Every pin of the channel lies on the outer (north) edge, on M5, where the top's feed strip runs. Along
that edge the pins follow the data flow of the strip: the MAC stream comes in from the west pins of the
die, and the plaintext and verdict streams leave toward the merge strip in the east.

.. list-table::
   :header-rows: 1

   * - ports
     - span of the north edge (from the west)
   * - ``mac_*``
     - 0.02 to 0.30
   * - ``rst_n``, ``scan_*``
     - 0.30 to 0.36
   * - ``cfg_*``, ``ctrl_word``, ``status_word``
     - 0.36 to 0.66, beside the top's register slice
   * - ``plain_*``, ``verdict_*``
     - 0.66 to 0.98
   * - ``clk``
     - middle of the edge

Routing layers
~~~~~~~~~~~~~~

Signals and clocks of the channel route on M2 to M6, and M1 carries only cell pins and rails. The top
crosses the channels on M7, which runs north and south, and keeps M8 and M9 for power. Tracks are the
kit's.

Power grid
~~~~~~~~~~

The grid has VDD and VSS rails on M1 and M2 under every row, straps on M5 (0.12 um) and M6 (0.288 um),
each at a pitch of 5.4 um, and vias at every crossing. The M6 straps are the channel's supply pins,
which the top's M7 straps reach. The memories' supply bars lie on M4. Over each memory and its halo
the grid has M5 straps of its own, 0.12 um every 1.08 um, joined to the bars below and to the M6
straps above.

Our share of the static drop is 0.8% of 0.7 V, 5.6 mV, at full load: back-to-back 1,518-byte frames
on every link. There the channel draws about 77 mW, of which the memories take 23 mW, 7 to 9 mW
each into a few of their bars. The memories set the drop. With only the core's straps, which cross
the register file's 8.4 um width once or twice, its pin dropped 1.44% (run ir1), while no standard
cell dropped more than 0.67%. With their own straps the channel drops 0.72% (run ir2; both in the run
record s08). The 5.4 um pitch is kept
for the top's sake, since each M7 strap needs M6 straps to land on, and it costs 5% of the M5 tracks
and 13% of the M6 tracks.

Clocking
~~~~~~~~

The clock pin is in the middle of the north edge. The wake stage (``msrx_wake``) holds the only
always-clocked registers of the channel and the root clock gate, an ICGx1 behind the clock gate wrapper,
whose test pin is driven by ``scan_mode``. Every other register is behind that gate. Until the tree is
built, placement times the clock as ideal and estimates clock wires with the resistance of M5, on which
the tree's trunk will run.

Register-group clock gates
~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis adds a clock gate (ICGx1) for every enable that loads 16 register bits or more, in the wake
stage as well as behind the root gate. ASAP7 has no flop with an enable, so without these gates every
register with a load condition keeps a hold multiplexer on its D pin, and the enable is buffered out
to every bit. On the RTL of run c10 the gates replace the multiplexers of 12,385 of the 17,240
register bits:

.. list-table::
   :header-rows: 1

   * - figure
     - without group gates
     - with group gates
   * - cells after synthesis
     - 96,353
     - 77,554
   * - clock gates
     - 1
     - 790
   * - cell area after synthesis
     - 13,526.0 um2
     - 12,025.2 um2
   * - die
     - 195.264 x 181.440 um
     - 187.056 x 173.880 um
   * - worst setup slack, placed
     - +23.7 ps
     - +18.1 ps

We decided on the power of the placed netlists, with the activity of channel 0 in the bench's
workload: back-to-back 1,518-byte frames on all links for the load, then links up and no frames for
the idle phase. Standard cells only, clock ideal:

.. list-table::
   :header-rows: 1

   * - corner
     - power
     - without group gates
     - with group gates
   * - typical
     - load
     - 65.35 mW
     - 44.50 mW
   * - typical
     - idle (of it leakage)
     - 0.354 mW (0.126 mW)
     - 0.211 mW (0.188 mW)
   * - typical
     - idle to load
     - 0.54%
     - 0.47%
   * - slow
     - load
     - 53.11 mW
     - 37.26 mW
   * - slow
     - idle (of it leakage)
     - 1.165 mW (0.974 mW)
     - 1.330 mW (1.312 mW)
   * - slow
     - idle to load
     - 2.2%
     - 3.6%

We keep the group gates. Load power falls by a third, because most registers behind the root gate
(the FIFO entries, keystream places, SCI table, install stages and mask store) are loaded in few
cycles and no longer see every clock edge. Idle power falls too at the typical corner, which sign-off
uses for power: the root gate shuts everything behind it in both cases, but the wake stage's beat and
request registers, which are always clocked, now stop with their enables. At the slow corner idle power
rises by 14%, since the gated netlist leaves more SLVT cells after setup repair (10,764 against 5,154)
and leaks more. The ratio stays far under the specification's 15% at both corners, so the root gate
alone carries the idle budget and the group gates are free to lower the load.

The gates come out of synthesis with their test pin tied low, which would hold the registers behind a
closed gate while the chains shift. The scan swap moves every such pin onto ``scan_mode``, as the root
gate's wrapper has it, and removes the tie cells that are left without loads. A gate whose test pin is
tied high or driven by logic stops the flow, since moving it would change the function.

Placement times the gate enables against an ideal clock, where the worst has 149 ps to spare. After
the tree is built a gate is clocked earlier than its registers by the delay of the subtree behind it,
which the enable loses. Half of the gates drive 16 registers or fewer.

Port budgets
~~~~~~~~~~~~

The top registers every channel signal next to the channel's pins: the MAC inputs in the last stage of
the feed strip's pipeline, and the plaintext, verdict and register signals in a register at the near
end of the strip. A port path is therefore one register of the top, a short wire, the pin and one
register of the channel. Budgets count from the mean clock arrival at the channel's registers.

.. list-table::
   :header-rows: 1

   * - ports
     - input delay (max / min)
     - output delay (max / min)
   * - every data port, func
     - 280 / 0 ps
     - 280 / -30 ps
   * - ``rst_n``, func
     - 150 / 0 ps
     -
   * - every data port, shift
     - 4,000 / 0 ps
     - 4,000 / -30 ps

The top's side of a port path takes the clock-to-output of a flop at the slow corner (70 to 100 ps for a
DFFHQNx2 in LVT), a buffer and up to 20 um of wire (about 30 ps), and the skew between the top's tree
and the channel's mean arrival, which sign-off holds within 30 ps. That is 160 ps at most, and 280 ps
(40% of the period) leaves it margin. The channel's side then has 709 - 280 - 21 = 408 ps for a pin,
its input or output buffer and one flop, which the channel needs only where the RTL puts logic between
a port and its register.

``rst_n`` comes from the last register of the top's reset pipeline, which stands at the pin and drives
nothing else. Its side is that register's clock-to-output (about 90 ps) and the 30 ps of skew, so it
gets 150 ps, and the channel keeps 130 ps more for the reset's buffer tree to 15,700 flops.

For hold, the top's launching register may be clocked up to 30 ps before the channel's mean arrival,
which takes its fastest clock-to-output of about 32 ps (LVT, fast corner) down to zero, so inputs get
a minimum delay of 0. The top's capturing register may be clocked up to 30 ps late, so outputs must
hold 30 ps past the mean edge. The inputs are driven by a BUFx2 and the outputs load 3 fF.

Placement
~~~~~~~~~

Global placement is timing-driven and aims at a density of 0.78, against some 54% of the core in cells.
At the utilization plus 10 points, as first set, the units spread out in loose clumps, and the failing
paths spent a fifth of their time on wire while the global route used a fifth of the tracks. At 0.78
the same netlist's total negative slack fell from -30.8 ns to -10.2 ns and its routes took fewer
tracks (run c05).
Once the cells are legal, setup is repaired once and the placement legalized again, since the paths
left after global placement were mostly drivers too weak for their placed loads (run c06). Cells may be
LVT, RVT or SLVT. The specification holds SLVT to 28% of the cells, and synthesis and repair use 5 to
11%.

Scan
~~~~

Every flop becomes its scan twin (SDFH) after the floorplan, under its own name, so that register
names still pair with the RTL. ASAP7's scan flop has QN only, so each stage of a chain inverts. After
global placement the chains are stitched by place: the core is cut into one vertical strip of equal
flop count per chain, and a chain enters at the north end of its strip, runs south through the west
half of the strip and back north through the east half, so both ends lie near the scan pins. The
package gives a channel 18 chains (``CHANNEL_SCAN_CHAINS``). With 15, the RTL of run c15 (64-beat
FIFO) put 1,322 flops on a chain against the limit of 1,200. Eighteen chains hold about 1,100 each and
leave room for the flops of a later functional change.

Feed strips
~~~~~~~~~~~

The top crosses the channels only on M7, so its east-west wires run in a feed strip above the north row
and another below the south row. The worst cross-section of a strip lies between its second and third
channel, where the plaintext and verdict streams of two channels (2 x 95 pins), the MAC stream of the
third (72) and the register bus with its answers (78) run side by side, 340 wires. M2 gives seven
tracks in each 0.27 um row, M4 and M6 one track every 0.048 and 0.064 um. We count 30% of M2, which the
strip's own cells use for pins, and 65% of M4 and 60% of M6, where the grid's via stacks to M7 take
tracks, 30.7 tracks a micron in all, and fill them to 60%. That asks for 19.44 um of strip, which the
top's global route must confirm.

Checks
~~~~~~

``scripts/check_floorplan.tcl`` holds a placed channel to this floorplan: utilization at most 58%, SLVT
at most 28% of the cells, no cell in a memory's halo, the three hold-buffer bands in place and at most
10% full, every pin on the north edge on M5 in its span, each memory in its orientation with its pin
edge at least 20 um inside the core and the 64x256 memories on the inner edge, no signal route and no
supply pin above M6 in the flow's scripts or the layout, and, once stitched, one chain from each
``scan_in[i]`` to ``scan_out[i]`` of at most 1,200 flops that hold every scan flop once, with
``scan_en`` reaching every scan flop and ``scan_mode`` the test pin of every clock gate, through
buffers and pairs of inverters only.
