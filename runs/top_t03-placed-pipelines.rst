t03 to t05: fixed pipeline registers, setup repair and a denser M7 grid
=======================================================================

These runs follow the failed first placements (``top_t01-first-placement.rst``). The channel's views
now give an outline of 190.080 x 176.580 um, so the die is 641.088 x 400.680 um with 19.44 um feed
strips and a 57.9 um east strip. The top netlist has 56,173 cells, 16,295 of them registers.

t03: pipeline registers fixed at waypoints
------------------------------------------

The floorplan places 2,546 pipeline registers at waypoints along their strips (the MAC, register and
stream pin spans of each channel, and the east strip's entry) and fixes them. All other cells are free.

.. code-block:: text

   worst slack max -623.5
   tns max -15381.2
   Total         15583734       1432492            9.19%             0 /  0 /  0

The completion queues and merges now stay in the east strip, and global routing no longer overflows. The
worst paths were test paths timed in the functional mode (``scan_in`` to the first flops of the top's
chains, -623 ps) and the channels' ``rst_n`` pins (-184 ps). Of the top's own paths, the worst ran from
``cpl_ready`` into the completion queues (-88 ps) and inside the egress gearboxes (-65 ps), with chains
of small repair buffers on 100 to 200 um of wire.

t04: setup repair, reset registers placed
-----------------------------------------

Setup repair was added after the design rule repair. A first try left -88 ps between the core reset
synchronizer and the south channels' reset pipelines, some 600 um of buffered wire in one cycle, because
those registers were still free. The core reset synchronizer, the two-register reset pipeline of every
channel (the first half-way, in the row gap for the south row), the east strip's reset copy and the port
reset synchronizer were then placed like the pipelines.

.. code-block:: text

   top registers to top registers      31666      31.0         0.0
   inputs to top registers              1115      34.8         0.0
   top registers to channel rst_n          6    -212.8     -1053.1
   Worstcase IR drop: 1.46e-02 V     (VDD, 2.09 %)
   Worstcase IR drop: 1.87e-02 V     (VSS, 2.67 %)

Every path of the top's own now met. The drop estimate, with the channels at their design power of
47.5 mW, read 2.67% on VSS, over the specification's 2.2%. The worst cells were in the densest clusters
(the east strip's middle and above channel 1), and their drop changed from row to row by several mV,
so it was in the M1 and M2 rails between two via stacks to M7, 10.8 um apart.

t05: M7 straps at 5.4 um
------------------------

The M7 strap pitch was halved to 5.4 um, the pitch of the channels' M6 pins.

.. code-block:: text

   kind                                 ends    wns_ps      tns_ps
   top registers to top registers      31666      41.7         0.0
   inputs to top registers              1115      53.3         0.0
   top registers to outputs              352     109.6         0.0
   top registers to channel inputs       702      43.3         0.0
   top registers to channel rst_n          6    -180.5     -1004.2
   channel outputs to top registers      786      32.2         0.0
   scan_in (test, functional mode)        69    -266.1     -3883.1
   scan_out (test, functional mode)       69    -333.7     -6375.2
   Worstcase IR drop: 6.05e-03 V     (VDD, 0.86 %)
   Worstcase IR drop: 6.96e-03 V     (VSS, 0.99 %)
   M2             2005414        287268           14.32%             1 /  0 /  1

The via stacks take 3 to 11% more of the M3 to M6 resources, and one gcell edge is one track over
(17 of 16 on M2), at (246, 381) beside channel 1's MAC pins, where the fixed MAC registers fill the
rows next to the channel.

.. list-table::
   :header-rows: 1

   * - run
     - worst slack, all (ps)
     - worst slack, top's own (ps)
     - overflowing edges
     - VDD / VSS drop
   * - t03
     - -623.5
     - -88.4
     - 0
     -
   * - t04
     - -333.9
     - +31.0
     - 0
     - 2.09% / 2.67%
   * - t05
     - -333.7
     - +41.7
     - 1
     - 0.86% / 0.99%

Strip utilization after t05: north 15.6%, south 14.4%, east 31.9%, row gap 4.8%. The worst cut through
a feed strip between two channels carries 335 nets against the 340 counted for its height.

Open
----

- ``rst_n`` of every channel misses by 180 to 213 ps because the channel's view asks 737 to 748 ps of
  setup at that pin, more than the period. The channel's own budget allows it 408 ps.
- The functional mode times ``scan_in`` and ``scan_out`` at 40% of the period, and the top's chains and
  the north channels' chains cross the die to the south edge: -266 and -334 ps.
- The top's nine chains hold 1,810 flops each, over 1,200, so ``make top-check`` fails.
- Five pins exceed the slew limit of 320 ps, by 35 ps at most, after the design rule repair.
- Timing is at the slow corner with ideal clocks. Hold, the clock tree and its balance to the channel
  views' latency are not done, nor is the global route repeated with the tree. The drop figures are
  estimates with the channels at their design power.
