c05: reset budget and placement density
========================================

Two changes, each aimed at a kind of failing path that c04 showed.

Reset budget
------------

In c04 the reset port led the failing paths::

    -89.9  10 gates  logic 306.3 ps  wire 67.6 ps  rst_n -> slot_ok
    -71.7   6 gates  logic 169.2 ps  wire 113.5 ps  rst_n -> u_ghash_feed.u_ghash.base_q

The port budget gave the top 280 ps of the cycle on every input, but ``rst_n`` comes from the last
register of the top's reset pipeline, which stands at the channel pin and drives nothing else. Its side
is a clock-to-output at the slow corner (about 90 ps with the pin and a short wire) and the 30 ps of skew
that sign-off allows, so we gave it 150 ps and the channel the other 130 ps. In the runs that followed no
reset path failed. The channel's sign-off configuration needs an entry for ``rst_n`` ahead of the one
for all ports.

Placement density
-----------------

On the RTL of this run the failing paths spent 20 to 35% of their time on wire, up to 247 ps from the
dispatch counter into the four round units, while the global route used 21% of the tracks and had no
overflow. The global placement's target density was the utilization plus 10 points, 0.64, which left
the units spread out in loose clumps. We placed the same netlist again at 0.78.

.. list-table::
   :header-rows: 1

   * - figure
     - density 0.64 (c05a)
     - density 0.78 (c05b)
   * - worst setup slack, placed
     - -175.4 ps
     - -144.4 ps
   * - total negative slack, placed
     - -30,756 ps
     - -10,205 ps
   * - failing endpoints
     - 1,232
     - 546
   * - ``disp_count`` into the round units
     - -175.4 ps, 247 ps of wire
     - off the list
   * - global route
     - no overflow, 20.96% of tracks
     - no overflow, 19.60% of tracks
   * - tightest gcell
     - 103%
     - 101%

The denser placement is better on every figure, wire length included, so ``place.tcl`` now places at
0.78. A higher effort of synthesis was also tried on the RTL before: it kept its medium build, which it
rated 8.2% better, so the effort stays at medium.

The worst path left at 0.78 runs from ``disp_seq`` into ``u_keystream.mask_first``, 18 gates and 149 ps of
wire, and belongs to the RTL.
