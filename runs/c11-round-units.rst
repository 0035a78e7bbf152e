c11: channel size against ROUND_UNITS
======================================

The channel was synthesized once for each accepted number of round units, with the settings of c10b
(register-group gates on). Each run read a copy of the RTL of c10 with ``CHANNEL_ROUND_UNITS`` changed in
``msrx_pkg.sv``. In that RTL the channel's own ``ROUND_UNITS`` defaulted to 4 instead of following the
package, so the copies also set it back to ``CHANNEL_ROUND_UNITS``. Synthesis only: the placed count is
the synthesized one grown by the 1.105 that c10b gained in placement (taps, port and repair buffers),
and the total adds the top's 36,908 placed cells of t06.

.. list-table::
   :header-rows: 1

   * - units
     - decryption rate
     - cells
     - flops
     - clock gates
     - area with memories
     - synthesis estimate
     - chains of 1,200
     - placed cells, implied
     - six channels and top
   * - 2
     - 25.8 Gb/s
     - 56,904
     - 14,703
     - 734
     - 12,385.1 um2
     - +1 ps
     - 13
     - 62,900
     - 414,200
   * - 3
     - 38.7 Gb/s
     - 67,726
     - 16,004
     - 764
     - 13,918.2 um2
     - +4 ps
     - 14
     - 74,800
     - 486,000
   * - 4
     - 51.6 Gb/s
     - 77,554
     - 17,240
     - 790
     - 15,289.4 um2
     - +2 ps
     - 15
     - 85,704 (placed)
     - 551,100
   * - 5
     - 64.5 Gb/s
     - 88,118
     - 18,573
     - 822
     - 16,794.4 um2
     - +2 ps
     - 16
     - 97,400
     - 621,200

Each unit adds about 10,400 cells and 1,300 flops. Every size meets the clock by the estimate of
synthesis.

The specification's rule takes the size nearest 52,000 cells a channel and 335,000 in all, among those
that carry the link. Only 4 and 5 units reach 50 Gb/s, and 4 is the nearer, so ``ROUND_UNITS`` stays at
4. It stands 49% over the channel estimate and 65% over the total. Two units come nearest on size
(+9% and +24%), but they decrypt only 25.8 Gb/s.

Not checked: placement of the sizes other than 4, and the function of the copies, which were not
simulated.
