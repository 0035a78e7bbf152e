t10 and t11: the top closed on the routed channel
=================================================

t09 routed the top on the channel's routed views at -30.7 ps setup (slow corner) and -34.5 ps hold
(fast corner). Two causes were found in its paths and clock reports.

The tree builder reached the six channel clock pins through ten levels, about 500 ps, and then delayed
every top register by the channel's internal latency of about 330 ps, so the top's registers sat at
about 806 ps of insertion. The 5% derates on 700 to 800 ps of clock cost 35 to 40 ps on each side of a
path, and port paths get no credit for a common clock path. Hold repair at the fast corner then put
chains of hold buffers on setup-critical paths::

    g_lane[1].u_gearbox.read_pointer[2] -> xfer_data[84]: six hold buffers, about 180 ps, -30.7 ps

t10 (commit "Close the top's timing on the routed channel") hangs the channel pins on a hand-built,
matched branch from the ``clk`` port (270 to 276 ps at the slow corner), builds the registers' tree
without them and holds that tree back at its root until it balances with the midpoint of the channel
view's latency. Hold is repaired before the last setup repair on the extracted wires, the shared nets
of the ``axis_tready`` cone are kept out of hold repair, and a few ends get a pad on their own pin.

That left ``axis_tready`` itself. It reached the arbiter, the channels' take signals and the D pins of
292 output registers with a 0 ps minimum input delay, so its short paths needed 30 to 45 ps of hold
that broke setup on its long ones. t11 (commit 52f9998) gives the merge a third output entry, so that
grants depend on registered occupancy only, and loads the output data through a clock gate whose
enable is the only wide load of ``axis_tready``. The bench passes all runs at the same 49.997 Gb/s.

.. list-table::
   :header-rows: 1

   * - figure
     - t09
     - t10 (separate build)
     - t11 (make, commit 0481b40)
   * - register insertion, slow corner
     - 806 ps
     - 629 ps
     - about 677 ps (held back 175.7 ps by 13 buffers)
   * - setup, slow corner, extracted
     - -30.7 ps (TNS -2,612)
     - +18.2 ps
     - +5.0 ps
   * - hold, fast corner, extracted
     - -34.5 ps (TNS -3,397)
     - +5.6 ps
     - +0.1 ps
   * - router DRC, unrouted nets
     - 0, 0
     - 0, 0
     - 0, 0
   * - top cells without fill, taps included
     - 
     - 
     - 51,480

The flat timing of both routed levels (``make flat-timing``) passes on every path between registers:

.. list-table::
   :header-rows: 1

   * - corner and mode
     - setup
     - hold
     - ports, for reference (setup, hold)
   * - slow, func
     - +19.2 ps
     - +20.9 ps
     - -23.9 ps, +1.9 ps
   * - slow, shift
     - +9,280.7 ps
     - +20.9 ps
     - +4,706.1 ps, +1.9 ps
   * - fast, func
     - +227.8 ps
     - +3.4 ps
     - +154.7 ps, -17.0 ps
   * - fast, shift
     - +9,518.8 ps
     - +3.4 ps
     - +5,328.5 ps, -17.0 ps

In the flat netlist the port budgets count from the register nearest the mean clock arrival, which
there can be a channel register with no clock path in common with the top's registers. Port paths are
therefore judged by the top's own sign-off, and the flat figures for them are a reference only. The hold
margin of 0.1 ps at the top's fast corner is thin; the sign-off run's own extraction decides it.
