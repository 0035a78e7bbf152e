c02: channel placement after the combinational loops were removed
==================================================================

The RTL's combinational loops in the decision logic of ``msrx_channel`` are gone, and the decision and
replay paths are shorter. The flow and its settings are those of c01.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - c01
     - c02
   * - cells after synthesis
     - 92,645
     - 91,427
   * - worst setup slack, synthesis estimate
     - -1,217 ps
     - -369 ps
   * - worst setup slack, placed
     - -1,003.6 ps
     - -330.5 ps
   * - total negative slack, placed
     - -882,354 ps
     - -884,082 ps
   * - utilization, placed
     - 56.0%
     - 56.0%
   * - global route overflow
     - 0
     - 0
   * - SLVT share
     - 0%
     - 0% (LVT 13.4%, RVT 86.6%)

The total negative slack did not fall, because the worst paths now end at many more registers (6,247
failing endpoints).

Failing paths
-------------

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - gates
     - from
     - to
   * - -330.5
     - 17 to 22
     - port ``rst_n``
     - ``pn_write_*``, ``u_masks.*``, ``slot_*``, ``rec_*``, ``exhausted``, ``verdict_status``
   * - -296.8
     - 26
     - ``u_replay.stage2_next``
     - ``u_replay.advance``
   * - -278.4
     - 25
     - ``rec_hdr_bad``
     - ``u_fifo.count``, ``u_egress.plain_data``, ``u_egress.credits``
   * - -256.2
     - 12
     - ``u_ghash_feed.u_ghash.block_q``
     - ``u_ghash_feed.u_ghash.accumulator_q``, ``base_q``

``rst_n`` arrives 280 ps into the cycle by the port budget and then passes 17 to 22 gates, about 500 ps of
logic, before it reaches the registers of the decision logic and the mask store. The port budget is not
the cause: with a budget of 0 ps on ``rst_n``, synthesis still misses by 234 ps on the paths below, and a
reset that fans out to 15,542 flops needs a buffer tree of its own.

A synthesis with ``rst_n`` at 0 ps (in the build folder only) shows the paths that come next::

    Path from u_ghash_feed.entry_frame[0][2]/QN to u_masks.state[0][1]/D: slack -233.518 (36 gates)
    Path from mac_valid to u_ghash_feed.entry_text[2][0]/D: slack -181.248
    Path from exhausted[58]/QN to status_word[1]: slack -57.332

Diagnosis and what follows
--------------------------

These are RTL matters, in ``rtl/channel/msrx_channel.sv`` unless named:

- ``rst_n`` must reach the registers only as their synchronous reset, or be registered once inside the
  channel and distributed from that register, so that the reset has a full cycle for its buffer tree.
- ``mac_valid && mac_eof`` goes straight from the ports to ``msrx_ghash_feed`` (``next_is_last``, line
  378). Every MAC port should feed only the wake stage's registers, as the architecture states.
- ``status_word`` is formed from a 64-bit OR of ``exhausted`` without a register (line 1476). The output
  ports should come from registers, since the top registers them at once and gives the channel 280 ps.
- The path from ``u_ghash_feed.entry_frame`` through the mask store to ``u_masks.state``, the replay
  check's compare into ``u_replay.advance``, and ``rec_hdr_bad`` into the FIFO and egress counters each
  need a pipeline stage or a precomputed term.
- The GHASH accumulate (12 gates, 512 ps of logic, 111 ps of wire) is the architecture's known risk. It
  should be judged again once synthesis no longer relaxes the clock for the paths above.
- The ten scan chains still hold 1,554 flops each.

The global route of the placement has no overflow. Its tightest gcell, at 113% of what detailed routing
can fill, lies at the pin edge of the SA memory, (155.0, 8.0) um, which routing must watch.
