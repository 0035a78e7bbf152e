c01: first channel synthesis and placement at full size
========================================================

This is the first run of the channel flow on the channel RTL as a whole, four round units, through
synthesis, floorplan, power grid and placement (``make -f tools/tools.mk channel-place``), followed by
``scripts/check_floorplan.tcl`` and the early sign-off run.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - synthesis
     - placement
   * - cells
     - 92,645
     - 101,605 (with taps, port and repair buffers)
   * - flops
     - 15,542
     - 15,542 scan flops
   * - area with memories
     - 16,059 um2
     - 18,043 um2
   * - utilization
     -
     - 56.0% of a 186.6 x 172.8 um core
   * - worst setup slack
     - -1,217 ps (estimate)
     - -1,003.6 ps
   * - total negative slack
     -
     - -882,354 ps
   * - global route
     -
     - no overflow, 20.5% of the tracks, tightest gcell 92%
   * - SLVT share
     - 0% (LVT 7.3%, RVT 92.7%)
     -

The netlist is 78% larger in cells and 83% larger in flops than the architecture's estimate (52,000 and
8,500). The outline follows it to 190.9 x 177.1 um.

Failing paths
-------------

The worst paths are logic, not wire: 35 to 46 gates in one cycle, with 90 to 110 ps of wire on paths of
40 to 150 um. Grouped by start and end register (``place_failing.tsv``):

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - gates
     - from
     - to
   * - -1,003.6
     - 46
     - ``u_keystream.g_unit[0].u_aes.out_tag``
     - ``u_masks.state``, ``slot_stale``, ``pn_write_*``, ``exhausted``, ``verdict_*``, ``rec_*``
   * - -538.2
     - 29
     - ``u_replay.stage2_next``
     - ``u_replay.advance``
   * - -443.0
     - 13
     - ``dec_seq``
     - ``rec_delivered``
   * - -392.8
     - 27
     - ``u_replay.stage2_recovered``
     - ``u_replay.advanced_pn``, ``u_replay.following_pn``
   * - -358.0
     - 28
     - ``u_replay.stage1_pn``
     - ``u_replay.stage2_recovered``
   * - -352.9
     - 12
     - ``u_ghash_feed.u_ghash.base_q``
     - ``u_ghash_feed.u_ghash.accumulator_q``
   * - -346.2
     - 30
     - ``u_config.window``
     - ``u_replay.stage1_lowest``
   * - -334.0
     - 18
     - ``in_index``
     - ``rec_sci``, ``rec_sci_hit``
   * - -245.2
     - 14
     - ``rec_resolved``
     - ``u_keystream.g_unit[*].u_aes.sub_state``

The first path runs from a round unit's output tag through the mask store, the decision logic of
``msrx_channel`` (``dec_code``, ``dec_fail``, ``dec_restore``, ``restore_write``, ``resolve_stall``,
``resolve``, ``slot_now_ok``) and on into the verdict and PN write-back registers::

    u_keystream.g_unit[0].u_aes.out_tag[0]/CLK     82.8   SDFHx1
    ...                                           (46 gates, 1,314.8 ps of logic)
    u_masks.state[2][1]/D                       1649.8   arrival, 646.2 required

Synthesis also warns of combinational loops in ``rtl/channel/msrx_channel.sv`` through ``dec_fire``,
``dec_code``, ``dec_fail``, ``dec_restore`` (lines 901 to 905), ``resolve``, ``resolve_stall``,
``restore_write`` (547 to 555) and ``slot_now``, ``slot_now_ok`` (685, 686). The timer cuts one of them,
and the early sign-off run fails on it::

    FAIL  constrained  17 of 19 items passed
        fail loops/func: 1 arcs, at which the timer cuts a loop, have no set_disable_timing: _100002_/A to _100002_/Y

The round units' own stage (``sub_state`` to ``mix_state``, 22 gates) misses by 237 ps here, where the
round unit alone met 709 ps in synthesis. Synthesis relaxes the whole clock when one path misses by far,
so these figures will move once the decision logic is pipelined.

Diagnosis and what follows
--------------------------

- The decision logic of ``msrx_channel`` and the replay check's 64-bit PN arithmetic need pipelining in
  the RTL; no placement setting reaches a miss of this size. The loops must go first.
- Ten scan chains, as the port list gives, hold 1,554 flops each against a limit of about 1,200. Either
  the flop count falls below 12,000 or the channel gets 13 chains (``CHANNEL_SCAN_CHAINS``).
- The early run's SDC check passes (20 of 20) once the channel's configuration gives the port budgets of
  the floorplan notes as ``[[timing.port]]`` entries (280 ps in func, 4 ns in shift, BUFx2 drivers,
  3 fF loads); without them it fails on every port.
- ``scripts/check_floorplan.tcl`` passes utilization, halos, bands, pins, memories and layers, and fails
  on the ten chains. On a DEF with the key memory turned to R0 and ``mac_valid`` moved to the south edge
  it also fails those three items, and on a missing DEF it fails at once.

Not checked here: hold (the clock is ideal until the tree is built), routing DRC and the full sign-off.
