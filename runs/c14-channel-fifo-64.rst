c14 and c15: restores in the verdict cycle, and a 64-beat ingress FIFO
======================================================================

Both runs are synthesis and placement of the channel at the slow corner with scan, clock gates, OCV
and uncertainty, as ``make channel-place`` builds it with four threads.

c14 is the RTL of commit e52964f. The closing GHASH block now skips the head register and takes its
subkey from the SA memory's output register, which brings explicit-SCI frames of 61 to 72 bytes from
edge 9 to edge 8. A restore is written into the PN table in the cycle of its verdict: only the write
enable depends on the ICV compare, and the address and data are selected a cycle ahead. The new path
from the compare to the table's enable pin did not become critical (the worst path is still the GHASH
accumulate). The top bench then passed 9 of its 12 runs.

Two of the three left were real misses. After a core reset the first frame on an association has no
tag mask ahead and is decided about 27 cycles late. The next frame on the association waits for that
verdict at the interlock, and with its own keystream latency about 30 beats wait in the FIFO before
the first one leaves. With 32 places, a 260-byte frame (``core_reset``) and a 232-byte frame
(``reset_random``, seed 2) were cut as TRUNCATED with ``axis_tready`` high::

    channel 0 frame 5 (260 bytes, PN 186a2, sof clk 11762, last beat clk 11820): verdict TRUNCATED
    assoc 0 length 88, expected PASS assoc 0 length 228

c15 sets ``INGRESS_BEATS`` to 64, which the specification now derives (Ingress FIFO) and the review
table lists as finding 13. Both runs then keep every frame. ``core_reset`` stops later on a testbench
read just after a reset ends, where the specification allows PSLVERR, and stays listed.

.. list-table::
   :header-rows: 1

   * - figure
     - c13 (dc748ad)
     - c14 (e52964f)
     - c15 (64 beats)
   * - cells after synthesis
     - 81,252
     - 82,687 (17,772 flops)
     - 85,502 (19,823 flops)
   * - placed cells, taps included
     - 89,538
     - 91,098
     - 94,192
   * - cell area after placement
     - 
     - 17,664 um2
     - 18,602 um2
   * - die
     - 187.1 x 173.9 um
     - 190.5 x 177.1 um
     - 195.7 x 181.4 um
   * - worst setup slack, placed, slow corner
     - +14.9 ps
     - +13.8 ps
     - +18.2 ps
   * - SLVT share
     - 15.6%
     - 12.7%
     - 13.1%

The outline still follows the synthesized area, as it will until the RTL is frozen. Hold and routing
were not part of these runs. With ``VERDICT_BOUND`` set to 7 in a scratch copy, the assertion failed
the ``core_reset`` run, so it is seen to fire on a tighter bound.
