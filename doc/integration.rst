Integration of msrx_top
=======================

Chip integration receives ``msrx_top`` as one hard block of 654.912 x 409.320 um, with its six
``msrx_channel`` partitions already placed and routed inside it. The block routes its signals on M2 to
M7 and covers the whole die with its supply grid on M7 to M9, so no chip signal should be routed across
it. All of its signal pins lie on the die edge, and its supply pins are the M9 straps.

Figures in these notes come from two builds, which we name where they are used:

- the a10 build of the top in ``build/msrx_top`` (commits ed0d06e and 7a43b8e, routed through the ECO
  stage), which is the layout that make builds now and that the whole sign-off runs of commits
  1b11d96 and 6b68303 judged,
- the channel's views in ``build/msrx_channel/final``, whose LEF and Liberty files are byte for byte
  those that the channel's whole sign-off runs judged (commits 6693e38 and 1b11d96, SIGNOFF PASS).

The channel is signed off. The top's whole run of commit 6b68303 on the same layout leaves only the
mutants bar open (25 of 30 caught against 26), which the README and the pending list of the sign-off
configuration give with their causes.

Pins
----

The block has 1,089 signal pins (614 inputs, 475 outputs), each a minimum-size shape at the die edge.
Pins on the west and east edges use M4 and M6, those on the north and south edges M5 and M7, with the
two layers alternating along the edge. Spans are read from the a10 build's ``final.def``.

.. list-table:: Signal pins by edge (a10 build)
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layers
     - span (um)
   * - west
     - ``mac0_*``
     - 72
     - M4 41, M6 31
     - y 387.73 to 391.60
   * - west
     - ``mac1_*``
     - 72
     - M4 41, M6 31
     - y 391.69 to 395.54
   * - west
     - ``mac2_*``
     - 72
     - M4 41, M6 31
     - y 395.63 to 399.50
   * - west
     - ``mac3_*``
     - 72
     - M4 41, M6 31
     - y 17.68 to 21.52
   * - west
     - ``mac4_*``
     - 72
     - M4 41, M6 31
     - y 13.71 to 17.58
   * - west
     - ``mac5_*``
     - 72
     - M4 41, M6 31
     - y 9.74 to 13.64
   * - east
     - ``axis_*``
     - 294
     - M4 167, M6 127
     - y 181.64 to 227.05
   * - east
     - ``cpl_*``
     - 26
     - M4 16, M6 10
     - y 195.60 to 198.93, among the ``axis_*`` pins
   * - north
     - ``apb_*``
     - 85
     - M5 48, M7 37
     - x 305.68 to 347.44
   * - north
     - ``clk``, ``rst_n``
     - 2
     - M5, M7
     - x 345.61, 345.62
   * - north
     - ``pclk``, ``presetn``
     - 2
     - M7, M7
     - x 332.43, 332.94
   * - south
     - ``scan_in``, ``scan_out`` of the channels
     - 216
     - M5 123, M7 93
     - three groups of 72, below
   * - south
     - ``scan_in``, ``scan_out`` 108 to 122 (the top's own chains)
     - 30
     - M5 20, M7 10
     - below
   * - south
     - ``scan_en``, ``scan_mode``
     - 2
     - M5, M7
     - x 490.38, 537.87

The MAC pins of channels 0 to 2 lie beside the north feed strip and those of channels 3 to 5 beside the
south one. The first register of each MAC stream stands in its strip next to the pins.

Shapes are 0.084 x 0.024 um on M4, 0.024 x 0.084 um on M5, 0.069 x 0.032 um on M6 and 0.032 x 0.069 um
on M7.

Scan and test ports
~~~~~~~~~~~~~~~~~~~

The block has 123 scan chains of at most about 1,200 flops, which chip test stitches to its own scan
ports. Chains 18c to 18c + 17 run through channel c, chains 108 to 121 through the top on ``clk`` and
chain 122 through the APB bridge on ``pclk``. ``scan_en`` and ``scan_mode`` must be held at 0 in
functional use. In shift mode both clocks run at 100 MHz, ``scan_mode`` bypasses the reset synchronizers
and opens every clock gate through its test pin.

.. list-table:: Scan pins on the south edge (a10 build)
   :header-rows: 1

   * - chains
     - pins
     - span (um)
   * - 0 to 17 and 54 to 71 (channels 0 and 3)
     - 72
     - x 60.56 to 71.95
   * - 18 to 35 and 72 to 89 (channels 1 and 4)
     - 72
     - x 259.73 to 271.12
   * - 36 to 53 and 90 to 107 (channels 2 and 5)
     - 72
     - x 458.89 to 470.29
   * - ``scan_in`` 108 to 110
     - 3
     - x 1.04 to 1.16
   * - ``scan_in`` 111 to 122
     - 12
     - x 652.43 to 653.84
   * - ``scan_out`` 108 to 122
     - 15
     - x 326.70 to 327.76

Clocks
------

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - pin
     - period
     - mean clock arrival at the registers, SS / TT / FF
   * - ``clk``
     - north, M5
     - 709 ps (1.41 GHz), 10 ns in shift mode
     - 633.7 / 501.5 / 431.5 ps
   * - ``pclk``
     - north, M7
     - 10 ns in both modes
     - 122.4 / 91.6 / 75.3 ps

The two clocks are asynchronous, so chip integration need not balance them against each other. Every
path between them crosses through the APB bridge's two-flop synchronizers or as data held while a
synchronized level is up, and the constraints bound such paths by one period of the receiving clock.
The insertion figures are the mean arrivals that sign-off's clock check measured on the a10 build. The
port budgets below count from these arrivals, so the chip's launching and capturing registers must be
clocked in step with them at each corner. In the same check the top's port registers lay within 16.4 ps
of the mean (at most 35.45 ps allowed in func mode), the clock skew over all registers was 51.6 ps and
the worst clock slew 30.6 ps.

Both clocks carry 21 ps of setup and 8 ps of hold uncertainty and 5% derates on cells and nets in the
constraints. ``pclk`` has a small tree of its own (93 sinks, 25 buffers, a10 build).

``clk`` has one tree at the top, which the a10 build made in two parts:

- The top's own registers, 12,027 sinks, are reached by a tree of SLVT buffers (BUFx6f to BUFx24) placed
  up to 300 um apart, built for a skew of 30 ps, with 1,289 buffers and 25 levels.
- The six channel clock pins are fed by a branch of their own from the port: a root buffer under the pin
  (BUFx16f), one in the row gap across channel 1 (BUFx24), a junction in each feed strip (BUFx16f), and a
  repeater (BUFx12f) and a leaf by the pin (BUFx8) for each channel, so that all six paths have the same
  stages and lengths. The branch reached the channel pins in 335 to 340 ps at SS and 261 to 266 ps at FF
  at the clock tree stage. The channel's own tree, gated at its root, adds 300.5 ps at SS and 176.6 ps at
  FF according to its views.

The channels' registers therefore run about 40 to 55 ps ahead of the top's mean at the clock tree stage.
This is inside the block and is covered by its timing.

On the top rebuilt on the channel views from openroad's extraction, the routed branch to the north MAC
pipes came out up to 38.1 ps after the mean, over the port registers' 35.45 ps. The route stage now puts
a delay buffer at the root of the largest branch that lies wholly before the mean until the latest port
register is 8 ps inside the bound: two buffers, in front of 7,293 and 3,329 registers, took it to 24.2 ps
at every corner in func mode (p1 in the README). The figures above are the a10 build's.

Resets
------

Both resets are active low, asserted asynchronously at their synchronizers and released through
two-flop synchronizers, and both clocks must run while they are held. Registers behind the
synchronizers use synchronous reset, so the outputs go to their reset values on clock edges and not at
once. The behaviour below is that of the interface specification, section Resets.

.. list-table:: Resets
   :header-rows: 1
   :widths: 12 10 16 62

   * - reset
     - domain
     - minimum length
     - behaviour
   * - ``rst_n``
     - ``clk``
     - 16 ``clk`` cycles
     - Resets the whole core domain but not the key, SA and PN memories, whose contents are undefined
       after power-up. ``axis_tvalid`` and ``cpl_valid`` are low from the first ``clk`` edge after the
       fall, no MAC beat is taken and an APB access completes with ``apb_pslverr``. The core leaves reset
       4 ``clk`` cycles after the rise.
   * - ``presetn``
     - ``pclk``
     - 3 ``pclk`` cycles
     - Resets the APB bridge alone and holds ``apb_pready`` low. Access ordering after either reset is as
       the interface specification states.

In the constraints each reset is bounded from its pin by one period of its clock (709 ps for ``rst_n``
in func mode, 10 ns for ``presetn``), with the clock latency left out and no hold check.

Receive DMA buffer
------------------

Plaintext leaves the block before its ICV is checked, so the receive DMA keeps every frame from its
first transfer until its completion arrives. The interface specification, section Completion latency,
bounds the time from a frame's last beat at the MAC pins to its completion at 230 cycles for any frame
and at 86 cycles for in-order traffic, with ``axis_tready`` and ``cpl_ready`` held high. We size the
buffer from the larger figure.

A frame that still waits for its completion ended at most 230 cycles (163 ns) ago. Its channel holds at
most that frame, up to 2,000 bytes, and what the link delivered after it, which at 50 Gb/s is at most
1,020 bytes. The SecTAG and ICV are removed, so the delivered bytes are fewer still.

.. list-table:: Receive DMA buffer at line rate
   :header-rows: 1

   * - traffic
     - hold time
     - per channel
     - six channels
   * - any
     - 230 cycles, 163 ns
     - 3,020 bytes, 95 transfers of 256 bits
     - 18,120 bytes, 570 transfers
   * - in order only
     - 86 cycles, 61 ns
     - 2,381 bytes, 75 transfers
     - 14,286 bytes, 450 transfers

The transfer counts allow for a partial last transfer in each frame, since a transfer carries the
bytes of one frame only. When the DMA holds ``axis_tready`` or ``cpl_ready`` low, its frames are kept
for that time and for the drain that follows it, which the specification describes in the same
section, and the buffer must be larger by that amount.

Supply
------

The block has two nets, VDD (0.7 V) and VSS, and its supply pins are the M9 straps of each net, which
run the full height of the core. Chip integration connects to them from above, through bumps.

.. list-table:: Supply straps (a10 build)
   :header-rows: 1

   * - layer
     - direction
     - width
     - pitch a net
     - VDD
     - VSS
   * - M9 (pins)
     - vertical, y 2.151 to 407.169
     - 1.6 um
     - 8.0 um
     - 81 straps, x 10.16 to 650.16
     - 81 straps, x 6.16 to 646.16
   * - M8
     - horizontal
     - 1.6 um
     - 8.0 um
     - 50 straps, y 10.16 to 402.16
     - 51 straps, y 6.16 to 406.16
   * - M7
     - vertical
     - 0.544 um
     - 5.4 um
     - 120 straps, x 6.21 to 648.81
     - 121 straps, x 3.51 to 651.51

The M7 straps land on the channels' M6 supply pins and on the rails of the top's rows. The grid was
sized for 383 mW (the top floorplan, section Bump feed).

Bump feed
~~~~~~~~~

The flow assumes bumps over the whole area, on a 50 um square grid for each rail, with the VDD and VSS
grids offset by 25 um in both directions and the array centred on the die. Each rail has 208 bumps with
16 um pads, whose centres lie at x 14.956 to 639.956 and y 17.16 to 392.16 in 25 um steps, and every pad
lands on at least one M9 strap of its net. The grid stage writes the pads to
``build/msrx_top/bumps_VDD.vsrc`` and ``bumps_VSS.vsrc`` (x, y, pad size, voltage) and the feed points
to ``build/msrx_top/power_sources.toml`` (three points on each strap under a pad, at its centre and
6 um either side). The a10 build has 1,104 feed points on VDD and 1,080 on VSS.

Sign-off feeds the top's IR check at these points (``signoff/msrx_top_power.toml``, generated from the
frozen floorplan) and adds each channel's power from its own whole run (18.984 mW).

IR drop
~~~~~~~

The specification's limit of 3% per rail is divided between the levels, 0.8% (5.6 mV) for the channel
and 2.2% (15.4 mV) for the top, as the two limits files hold. Both are counted from the level's own
supply pins down, so drop in the bumps and the package is not part of them.

.. list-table:: Static IR drop
   :header-rows: 1

   * - level
     - limit
     - VDD
     - VSS
     - run and sources
   * - ``msrx_channel``
     - 0.8%
     - 0.44% (3.11 mV at ``u_ram_pn``)
     - 0.42% (2.92 mV)
     - last whole sign-off run (commit 6693e38), 33 M6 straps a net held ideal, 19.0 mW
   * - ``msrx_top``
     - 2.2%
     - 0.63% (4.40 mV at ``clk_channel_gap``)
     - 0.77%
     - sign-off's ir check of the a10 build (commit 6b68303), fed at the bump points, the top's cells and
       each channel at 18.984 mW, 129 mW in all
   * - ``msrx_top``, estimate
     - 2.2%
     - 0.42%
     - 0.48%
     - placement stage of the a10 build, fed at the bump points, each channel at 47.5 mW, 316 mW in all

Port budgets
------------

Every budget counts from the mean clock arrival at the top's registers at the corner being timed (see
Clocks). Sign-off takes as reference the register nearest that mean, and gives the port path no credit
for the clock path common to both. Every input is driven by a BUFx2_ASAP7_75t_R and every output
loads 3 fF, so the chip's registers for these ports should stand close to the pins. The slew limit at
every pin is 320 ps.

.. list-table:: Port budgets of msrx_top (ps)
   :header-rows: 1

   * - interface
     - ports
     - clock
     - func, input max / min
     - func, output max / min
     - shift
   * - MAC streams
     - ``mac<c>_*``
     - ``clk``
     - 280 / 0
     -
     - 4,000 / 0
   * - AXI4-Stream
     - ``axis_tvalid``, ``axis_tdata``, ``axis_tkeep``, ``axis_tlast``, ``axis_tid``
     - ``clk``
     -
     - 355 / 0
     - 4,000 / 0
   * - AXI4-Stream
     - ``axis_tready``
     - ``clk``
     - 355 / 0
     -
     - 4,000 / 0
   * - completions
     - ``cpl_*`` and ``cpl_ready``
     - ``clk``
     - 320 / 0
     - 320 / 0
     - 4,000 / 0
   * - APB
     - ``apb_*``
     - ``pclk``
     - 4,000 / 0
     - 4,000 / 0
     - 4,000 / 0
   * - scan
     - ``scan_in``, ``scan_out`` 0 to 121
     - ``clk``
     - 280 / 0, hold only
     - 280 / 0, hold only
     - 4,000 / 0
   * - scan
     - ``scan_in``, ``scan_out`` 122
     - ``pclk``
     - 280 / 0, hold only
     - 280 / 0, hold only
     - 4,000 / 0

An input delay is the time the chip takes from its clock edge to the pin, and an output delay is the time
it needs from the pin to its next edge. ``scan_en`` and ``scan_mode`` are constants in each mode (0 in
func, 1 in shift) and are not timed. With ``scan_en`` at 0 no flop takes its scan input, so in func mode
only hold is checked on the chain ports.

``axis_tready`` is the tightest port. In sign-off's slack check of the a10 build the worst setup path of
the design ran from it (+7.0 ps at SS), and the worst hold path from a MAC input (+4.7 ps at FF).

Constraint files
~~~~~~~~~~~~~~~~

``flow/msrx_top.sdc`` and ``flow/msrx_channel.sdc`` are the constraints of record for both modes. They
are Tcl scripts of SDC commands. The mode is chosen by ``SIGNOFF_MODE`` (``func``, the default, or
``shift``), set as a Tcl variable or in the environment. Each sources the sign-off command's
``/opt/signoff/sdc.tcl`` to find the reference register at the mean arrival, so it must be read after
the clock tree is built and the parasitics are loaded, one corner a session. In the layout flow, which
loads the slow and fast corners together, ``flow/msrx_top.sdc`` takes the fast corner's reference
register and shifts the late budgets by the slow corner's difference, and these flow values must not be
taken for sign-off's.

The channel's constraints give every data port 280 ps with a minimum of 0 on inputs and -30 ps on
outputs, and ``rst_n`` 150 ps, as derived in the channel floorplan (section Port budgets). They time
the memories with twice the cells' derate, since the memories have a typical view only.

Hand-off views
--------------

``make channel-final-views`` and ``make channel-gds`` write the channel's views from its routed
database, and ``make top-gds`` the top's. The channel's views of each corner are written by
``flow/channel/finish.tcl`` in a session of their own, with that corner's libraries and parasitics
alone, from a copy of the channel's constraints without the driving cells, which the top counts itself.

The corners are slow (SS, 0.63 V, 100 C), typical (TT, 0.70 V, 25 C) and fast (FF, 0.77 V, 0 C).

.. list-table:: Views of msrx_channel (revision A, build/msrx_channel)
   :header-rows: 1
   :widths: 16 36 48

   * - view
     - file
     - made by
   * - GDS
     - ``final.gds``
     - KLayout, from the routed DEF with the kit's cell layouts merged in
   * - DEF
     - ``final.def``
     - the routed database, written in the SS session
   * - LEF
     - ``final/msrx_channel.lef``
     - abstract of the routed database (SS session), 346 signal pins on M5 along the north edge, VDD and
       VSS as 33 M6 straps each, M1 to M6 blocked over the outline
   * - Liberty
     - ``final/msrx_channel_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing model of the routed channel in func mode, with its clock tree latency, one corner a session
       on the openroad extraction below and from constraints without driving cells
   * - netlist
     - ``final/msrx_channel.v``
     - the routed netlist, scan stitched
   * - SPEF
     - ``final/msrx_channel_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - one extraction of the routed DEF by openroad with the platform's via resistance, as for the top,
       copied for each corner (the kit has one set of rules)
   * - SDC, func
     - ``final/msrx_channel.sdc``, ``final/msrx_channel_views.sdc``
     - the first written from the SS session with driving cells and resolved reference registers, the
       second the copy without driving cells from which the timing models were made
   * - SDC, shift
     - none
     - ``flow/msrx_channel.sdc`` with ``SIGNOFF_MODE=shift``

.. list-table:: Views of msrx_top (revision A, build/msrx_top)
   :header-rows: 1
   :widths: 16 36 48

   * - view
     - file
     - made by
   * - GDS
     - ``final.gds``
     - KLayout, from the routed DEF with the kit's cell layouts and the channel's GDS merged in
   * - DEF
     - ``final.def``
     - the ECO stage's routed DEF
   * - netlist
     - ``final.v``
     - the ECO stage's netlist, with the channels as instances of ``msrx_channel``, to be read with the
       channel's netlist
   * - SPEF
     - ``final.spef``
     - one extraction of the routed DEF by openroad with the platform's via resistance, read for every
       corner
   * - supply feed
     - ``power_sources.toml``, ``bumps_VDD.vsrc``, ``bumps_VSS.vsrc``
     - the grid stage (see Bump feed)
   * - timing reports
     - ``build/signoff/LEVEL/timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``
     - the whole sign-off run of each level, for the func and shift modes at the SS, TT and FF corners,
       on parasitics that sign-off extracts afresh (``make signoff``)
   * - SDC
     - ``final/msrx_top_func.sdc``, ``final/msrx_top_shift.sdc``
     - ``flow/msrx_top.sdc`` read in each mode on the routed top and written out (``make top-views``)
   * - LEF
     - ``final/msrx_top.lef``
     - abstract of the routed top (``make top-views``)
   * - Liberty
     - ``final/msrx_top_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing models of the routed top, one corner a session, from constraints without driving cells
       (``make top-views``)

The ECO stage's ``build/msrx_top/eco.sdc`` holds the func constraints as the flow read them, with the
flow's two-corner references, and is not a hand-off view.

Estimates
~~~~~~~~~

These parts of the views rest on models that are not the final silicon's, and integration should treat
them as estimates:

- The three memories of each channel (fakeram7_64x256 twice, fakeregfile_64x64 once) have a typical
  view only. Their slow and fast timing is the typical view derated by 10%, so the channel's sign-off at
  SS and FF and its slow and fast models rest on that derate. Their power is an assumed figure too
  (3.0 mW for each 64x256 memory and 1.5 mW for the register file in the channel's limits).
- The memories are abstracts with no layout in the kit, so their cells in both GDS files are empty and
  must be filled with the real macros' layout.
- The top is timed against the channel's abstract (its LEF and timing models), not flat. The flat timing
  of both routed netlists (``make flat-timing``) judges every register path and every port path against
  its budget, counted from the reference register that the top's sign-off run picked.
- The top's IR figure takes each channel's power as one figure from the channel's own run, spread by
  sign-off over the channel's supply pins.

Revision B
----------

Revision B is the next stepping, and both revisions ship. To chip integration the two are the same
block: the same pins, outline, clock tree and memories, and the same top. They differ only inside the
channel, where the burn bit and the fail lockout use reserved bits of CTRL and STATUS (the interface
specification, section Revision B), and in verdict code 9 (CANCELLED) on ``cpl_status``.

.. list-table:: Revision A against revision B
   :header-rows: 1

   * - item
     - revision A
     - revision B
   * - channel CTRL bits read
     - 0 (ENABLE)
     - 0, 1 (BURN), 2 (CLEAR)
   * - channel STATUS bits driven
     - 0, 1
     - 0, 1, 2 (LOCKED), 6 to 4 (FAILS)
   * - timed pins of the channel's Liberty
     - ``ctrl_word[0]``, ``status_word[1:0]``
     - ``ctrl_word[2:0]``, ``status_word[2:0]``, ``status_word[6:4]``
   * - channel layout
     - as routed
     - revision A's routed database with a functional ECO (48 cells added, 4 removed, none moved or
       resized, 71 nets rerouted in the build under ``build/revb``)
   * - top layout
     - as routed
     - revision A's routed top with revision B's channel views, re-extracted and repaired by the top's
       ECO stage (16 cells added, 14 resized, none moved or removed)
   * - top RTL
     - as frozen
     - the same (the package gains constants only)
   * - views
     - ``build/msrx_channel``, ``build/msrx_top``
     - ``build/revb/msrx_channel``, ``build/revb/msrx_top``

The RTL change is kept as a patch in ``eco/``, and ``make revb-src`` applies it to a copy of the sources
in ``build/revb/src``. ``make revb-channel-gds`` applies the ECO to revision A's routed channel and
writes the revision B channel's views with revision A's scripts. ``make revb-top-gds`` takes revision
A's routed top, checks that the channel's LEF is the same in both revisions (it is, byte for byte),
extracts the routes again and runs the top's ECO stage on revision B's views into
``build/revb/msrx_top``. No synthesis, placement or clock tree of the top is run again, and the
equivalence checker proves revision B's top RTL against revision A's synthesized top and the routed
top against that netlist (``make revb-top-equiv``).

Both revision B levels and their views are built under ``build/revb`` by ``make revb-flow``. Both
revisions' levels have had whole sign-off runs in one ``make signoff`` (commit 602e9e5): the channel and
its ECO pass, and the tops failed only the port registers' clock skew, since closed in the route stage,
and the mutants bar, which is open.
