c16 and t09: both levels routed, and the first whole sign-off of the channel
============================================================================

Both levels now run from synthesis to GDS under make in about five minutes on eight threads
(``make flow``), with the clock-tree, hold, routing, hand-off and GDS stages added this day. The RTL is
that of commit fc3dd2f with 18 scan chains a channel. The routed netlists of both levels were proved
equal to their synthesized netlists (``make equiv``), and the floorplan checks of both levels passed on
the placed designs.

Channel
-------

The root clock gate stays the root of the channel's tree, and the three memories hang on their own
buffers off the register tree::

    CTS root gate at (98.2, 98.5) um behind 2 buffers, clocking 19585 registers
    [INFO CTS-0901]  Latency 330.2 - 351.0 ps, skew 20.9 ps, largest slew at a register 49.2 ps

Hold at the fast corner needed its own session: with hold repaired only at the slow corner, 564 of 567
failing endpoints were memory inputs, whose typical-only hold stays while the registers feeding them
get faster. About 3,600 hold buffers fix it, in the bands that the floorplan keeps at the memories'
pin edges.

The first whole sign-off run of the channel took 45 minutes on four threads (``signoff run
signoff/msrx_channel.toml -j 4``)::

    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    FAIL  grid         fail pins: 6 supply pins are on no net of their kind: u_ram_key.u_macro_clock_buffer/VDD, ...
    ERROR ir           the current of u_ram_key.u_macro_clock_buffer, ... cannot be counted
    FAIL  gatesim      synth/test=workload: fails from seed2, ones: ERROR [0.355 ns, clk 0] channel 0:
                       completion TRUNCATED shown before its frame's tlast was accepted
    ERROR mutants      with no mutant on, run test=workload does not pass on the RTL as Yosys reads it
    FAIL  coverage     branches: 89.286 % (at least 90)
    figures: setup_slack_ns=0.027984 hold_slack_ns=0.006894 synth_cells=84268 die_area_um2=35245 power_mw=19.281
    SIGNOFF FAIL msrx_channel (not signed off): 22 passed; failed: coverage, mutants, gatesim, grid, ir, record

Causes and fixes:

- grid and ir: the memories' clock buffers were put in with insert_buffer after the grid and were tied
  to no rail. The clock-tree and routing stages now apply the grid's connection rules again (commit
  "Tie the channel's late buffers and fill to the rails"); the rebuilt route has no unconnected supply
  pin.
- mutants: a variable-base part-select in the staging registers was read by the mutation flow's front
  end as a write off the vector, so every key read 0. The staging words are now written through
  constant slices, and all twelve bench runs pass.
- gatesim: the testbench judges the completion stream from the first edge, before reset has acted, so
  a random or all-ones start state shows a completion. This is a testbench fault and is open.
- coverage: the channel's branches reach 89.3% through the top's bench. Open.
- record: the figures are recorded once the run is final.

.. list-table::
   :header-rows: 1

   * - figure
     - channel (c16)
     - channel after the supply fix (c17)
   * - cells after synthesis
     - 84,271 (19,835 registers)
     - 84,373
   * - routed cells without fill
     - 99,259
     - 100,071
   * - cell area, utilization
     - 19,383 um2, 58%
     - 19,422 um2, 58%
   * - setup, slow corner, routed and extracted
     - +20.3 ps (sign-off +28.0 ps)
     - +19.2 ps
   * - hold, fast corner
     - +7.6 ps (sign-off +6.9 ps)
     - +3.4 ps
   * - router DRC, overflow
     - 0, 0
     - 0, 0

Top
---

The top routed with 0 DRC and no overflow on the channel's routed views,
but misses timing: -30.7 ps setup at the slow corner (TNS -2,612 ps) and -34.5 ps hold at the fast one.
Its tree is balanced to the channel's internal latency of about 330 ps, which puts the top's registers
at about 806 ps of insertion and costs some 35 to 40 ps of OCV on each side of a path. Hold repair at
the fast corner then put chains of hold buffers on setup-critical paths, such as six buffers (about
180 ps) from ``g_lane[1].u_gearbox.read_pointer[2]`` to ``xfer_data[84]``. The top was not run through
sign-off.
