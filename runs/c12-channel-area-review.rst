c12: where the channel's cells go
=================================

The channel synthesized to 91,423 cells and 15,623 flops at four round units (RTL of 19:35, before c10),
against the 52,000 cells and 8,500 flops of the architecture's estimate. We synthesized each submodule in
place (hierarchy kept, timing of the whole channel) and shared the cells of each module out over the
registers and pins they feed. Synthesis only: nothing here was simulated, placed or proved.

.. list-table::
   :header-rows: 1

   * - module
     - cells
     - flops
     - main consumers
   * - round units (4)
     - 22,960
     - 3,828
     - 20 S-boxes and 957 flops a unit, 512 of them key state
   * - GHASH unit
     - 18,580
     - 703
     - the 128 x 64 AND plane and its XOR tree
   * - channel glue
     - 16,038
     - 2,961
     - two context slots (6,279), eight frame records (3,757), PN write port and exhausted flags (1,818)
   * - ingress FIFO
     - 7,336
     - 2,064
     - 32 x 64-bit beats in flops with hold muxes, 32:1 read mux
   * - GHASH feed
     - 6,460
     - 1,269
     - block queue and ICV swap register
   * - keystream buffer and dispatch
     - 5,527
     - 1,334
     - 10 x 128-bit places
   * - SCI table
     - 5,129
     - 1,040
     - 16 x 64-bit entries, compare banks, read-back mux
   * - mask store
     - 3,957
     - 834
     - 4 masks and their PNs
   * - config, replay, egress, wake
     - 6,406
     - 1,590
     - install stages, 64-bit PN arithmetic, output register

The crypto cores and the storage that the plan itself sizes (FIFO, SCI table, keystream buffer, install
stages, masks and slots) come to about 50,000 cells before any control logic, so the 52,000-cell estimate
cannot hold at four units. The largest single item was the hold multiplexer on every loaded register,
since ASAP7 has no enable flop: register-group clock gates removed 17,193 cells (19%) in this analysis,
and the flow adopted them in c10. Seven smaller RTL changes were measured at a further 3,830 cells and
1,227 flops (frame records derived from the length, the GHASH queue as a ring, fewer replay copies, one
tag compare, inverted install stages, keystream selection by slot, no result register in the units).
They are not made yet, and with them the channel would reach about 70,000 cells. We therefore expect
about 68,000 cells and 13,500 to 14,500 flops at four units, and the plan's estimate should be raised
to that at RTL freeze.
