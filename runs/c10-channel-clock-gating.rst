c10: register-group clock gates, channel and top
=================================================

Up to c09 synthesis used no clock gate but the root gate of the RTL's wrapper. ASAP7 has no flop with an
enable, so every register with a load condition kept a hold multiplexer on its D pin and a buffered
enable to every bit. The architecture has synthesis add register-group gates, and from this run it does,
at both levels:

- Synthesis may use ICGx1 (``CLOCK_GATE_CELL``) and gates every enable of 16 register bits or more
  (``CLOCK_GATE_MIN_BITS``). It writes the hints of the run, which the equivalence check of synthesis
  now reads, with clock gates read as enables.
- The scan swap moves the test pin of every inferred gate from its tie cell onto ``scan_mode`` and
  removes tie cells left without loads. It stops the flow on a test pin tied high or driven by logic.
- The equivalence check of the placed netlist holds ``scan_mode`` at 0 beside ``scan_en``.
- Both floorplan checks fail a clock gate whose test pin ``scan_mode`` does not reach through buffers.
  Each was seen to fail on a copy of its placed DEF with one gate's test pin moved onto a tie cell.
- The top has its own equivalence check of synthesis (``top-equiv``), which was seen to fail with
  one AND gate of the netlist made an OR.

The runs were made in a copy of the repository with a build folder of its own, from a clean start, on
the RTL of 20:36. c10a is the same flow with gating turned off (``CLOCK_GATE_CELL=``).

Channel
-------

.. list-table::
   :header-rows: 1

   * - figure
     - without group gates (c10a)
     - with group gates (c10b)
   * - cells after synthesis
     - 96,353
     - 77,554
   * - flops, clock gates
     - 17,240, 1
     - 17,240, 790
   * - synthesis area with memories
     - 16,790.1 um2
     - 15,289.4 um2
   * - synthesis estimate
     - +4 ps
     - +2 ps
   * - die
     - 195.264 x 181.440 um
     - 187.056 x 173.880 um
   * - placed cells, taps included
     - 105,175
     - 85,704
   * - worst setup slack, placed
     - +23.7 ps
     - +18.1 ps
   * - total negative slack
     - 0
     - 0
   * - SLVT share, placed
     - 4.9%
     - 12.6%
   * - global route
     - no overflow, 18.8% of tracks
     - no overflow, 18.3% of tracks

Gates replace the multiplexers of 12,385 register bits, and 1,016 bits in sets under 16 keep them. No
path needed a fix: the worst placed path of c10b is inside a round unit, and the gate enables, which
placement times against the ideal clock, have 149 ps to spare at the worst.

The power of both placed netlists was taken with the activity of channel 0 in the bench's workload test,
load and idle windows apart, from a simulation of the whole top with each netlist in all six channels.
Both pass the workload with the same figures as the RTL (49.997 Gb/s). The table and the decision to
keep the gates are in ``doc/floorplan.rst``. In short, at the typical corner load power falls from
65.35 to 44.50 mW and idle power from 0.354 to 0.211 mW, and idle is 0.47% of load.

A scan shift simulation of the placed c10b netlist, with ``scan_en`` and ``scan_mode`` at 1 and random
data into all 14 chains for 2,600 cycles, returned every bit at the chain's length. With the test pins
of the 789 inferred gates tied low instead, every chain gave X from the first bit out.

The check of the floorplan::

    ok   utilization 55.1% (at most 58.0%)
    ok   SLVT 12.6% of 85704 cells (at most 28.0%)
    FAIL 14 chains cannot hold 17240 scan flops at 1200 each
    FAIL chain 0 holds 1231 flops, over 1200
    ok   all 17240 scan flops on exactly one chain
    ok   scan_en reaches all 17240 scan flops
    ok   scan_mode reaches the test pins of all 790 clock gates

Both equivalence proofs of the channel pass, synthesis against the RTL and placement against
synthesis.

Top (t06)
---------

The top's synthesis falls from 37,153 to 24,415 cells with 620 gates. On the channel views of c10b the
die is 632.448 x 395.280 um with 19.44 um feed strips and a 58.3 um east strip, and the placed top has
36,908 cells, taps included::

    kind                                 ends    wns_ps      tns_ps
    top registers to top registers      22588      33.0         0.0
    inputs to top registers               823      71.6         0.0
    top registers to outputs              352     103.5         0.0
    top registers to channel inputs       702     140.8         0.0
    top registers to channel rst_n          6      72.6         0.0
    channel outputs to top registers      786     121.4         0.0
    scan_in (test, functional mode)        99    -310.9     -5734.1
    scan_out (test, functional mode)       99    -244.9     -6956.1

Every path of the top's own meets, and the channels' ``rst_n`` pins now meet too (-180.5 ps in t05).
Global routing has no overflow at 8.8% of the tracks, and the drop estimate reads 0.48% on VDD and 0.38%
on VSS. ``top-check`` passes, with ``scan_mode`` on the test pins of all 620 gates, and so does the
top's equivalence check.

Open
----

- ``channel-check`` fails: the RTL now holds 17,240 flops in 14 chains, 1,232 a chain. Fifteen chains
  (``CHANNEL_SCAN_CHAINS``) give 1,150.
- The gated netlist keeps more SLVT cells after setup repair (10,764 against 5,154), so its leakage is
  higher, which costs 14% of idle power at the slow corner.
- The top's scan ports timed in the functional mode still miss by up to 311 ps, and seven pins miss
  the 320 ps slew limit by up to 11 ps, as in t05.
- Not checked: hold, the clock tree, and the gate enables against a built tree, which takes the
  subtree behind each gate from their margin.
