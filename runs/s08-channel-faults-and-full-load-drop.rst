s08: three channel faults mended, power and IR drop at full load, both levels laid out again
=============================================================================================

Three faults of the channel RTL were seen at the ports of ``msrx_top`` on both revisions, and the
power and IR drop of both levels had been taken over the whole workload run, of which about 12% is
load. This record covers the mends and their tests, the power grid change that full load needed, the
tops' rebuild on the relaid channel and the sign-off runs of the result.

Faults and tests
----------------

Each fault got a test in the top-level testbench, written from the failing case and the interface
specification, inside an existing run since the bench already has its twelve. Each was run on the RTL
before the mend (snapshot of 94acf1c) and after.

.. list-table::
   :header-rows: 1

   * - fault (design review)
     - cause and mend
     - run
     - before
     - after
   * - 32: a frame that stopped hashing leaves its partial hash
     - the GHASH unit was cleared only after a length block or at a switch of frame record; a frame's
       first block now starts from zero with its own key (29de24d)
     - ``verdicts``
     - ICV_FAIL on valid frames with correct plaintext (channel 2 frame 10, PN 4), then the
       ``verdict_in_bound`` assertion (27 of 27 gap cases fire when run on)
     - pass
   * - 33: a mask placed in the cycle of a frame's lookup
     - an ask could take the entry that the same cycle's lookup matched; asks now wait out a lookup's
       cycle (26da5b4)
     - ``install``
     - ICV_FAIL on valid frames of association 0, 3 of 190 writes with the default seed (seeds 1 to 13:
       1 to 8 each)
     - pass
   * - 34: each failing frame of a run sends its follower back
     - a restore sent a follower back whenever it was not yet checked; a follower whose check holds now
       keeps the committed value handed over to it (152e8a1)
     - ``replay``
     - ``verdict_in_bound`` assertion on channel 4 (6 times when run on)
     - pass
   * - 35: power and IR drop at a third of the load current
     - see below
     - sign-off ``power``, ``ir``
     - 1.44% (ir1)
     - 0.72% (ir2)

The GHASH unit's own testbench now drives first blocks at random against its model; it was seen to fail
with either half of the unit's change taken out (the zero base, or the key load with a first block).
The pipeline model of the PN protocol takes the new follow rule: its ownership property admits exactly
the follower's advance over a restored entry, a planted bug for a follower that keeps the value it read
(``BUG_NO_HANDOVER``) gives a counterexample, and ``make model`` passes with all 20 runs (the pipeline
model holds at 794,284 states in 93 s).

All twelve runs pass on the mended RTL for revision A and, with the rebased patches, for revision B.
``make bench-limits`` on the mended RTL (l6, RTL of 152e8a1) passes both runs with the same class
figures as l5: every class that the specification holds is in bound, ``bursts_four`` stays a listed
miss at 22 cycles (finding 27), ``unexpected_pn`` cuts and drops nothing at any spacing, and the round
units' load is 94.6% with 1,518-byte frames and 80.8% with unexpected PNs on every frame.

Revision B
----------

The RTL patch needed only its comment hunk moved. The bench patch now runs the lockout tests ahead of
the new tests in the same runs, since those reset the core. On the relaid channel, synthesis gave the
return of a failed frame's mask (``revive_mask``) a load of ``dec_advanced`` of its own, which the ECO
left unmasked, and the routed netlist was not equivalent; the ECO stage now masks every functional load
of ``dec_advanced``, each of which must reach the PN table's write enable or that flop. Result: 58 cells
added of 150, 4 removed, none moved, met at all three corners, equivalent.

Power and IR drop at full load
------------------------------

The configurations of all four levels now take power and IR drop over the workload's window of
back-to-back 1,518-byte frames on every link (``load_start_ns`` to ``load_end_ns``), and the tops take
each channel at its own sign-off power in that window. Runs are ``signoff run --only power,ir`` on
layouts of this change, 4 to 6 threads.

.. list-table::
   :header-rows: 1

   * - run
     - layout
     - power
     - drop, VDD / VSS
     - at
   * - release 1.0 (r3)
     - channel, whole-run mean
     - 18.98 mW
     - 0.44% / 0.42%
     - 
   * - ir1
     - channel, core straps only
     - 78.57 mW (memories 23.1)
     - 1.44% / 1.35%
     - the register file's pin
   * - ir2
     - channel, M5 straps every 1.08 um over the memories
     - 76.49 mW
     - 0.72% (worst rail)
     - 
   * - ir3
     - top, channels at 78.57 mW each
     - 505.24 mW
     - 1.88% (worst rail)
     - 

In ir1 the standard cells dropped at most 0.67%; the memories' pins set the figure, since each draws 7
to 9 mW into a few M4 bars that the core's M5 straps at 5.4 um crossed once or twice. The memory grid
now has M5 straps of its own over each memory. The top's grid needed no change.

The tops' register tree
-----------------------

Rebuilt on the relaid channel's views, the top's default placement draw gave the register tree 804 to
824 ps of insertion against about 640 ps for the channels' branch and views, and the tree stage can only
hold the register tree back. Every port path into the channels missed setup, worst -24.5 ps at
``u_channel0/rst_n``. The cause is in the tree builder's response to the placement, not in the channel's
views: the same placement with release 1.0's channel views gave the same tree, while the channel's
``rst_n`` setup arc moved by only 17 ps. Placement draws 2 and 3 gave 603 and 529 ps, and the placement
now takes draw 3. The tree stage stops with an error when the two cannot be balanced within 30 ps; on
the default draw it stops at -181.5 ps (slow) and -128.0 ps (fast). In the build of the sign-off runs
(4 threads, as in CI) the register tree is held back 99.1 ps by 7 buffers, and the top's ECO stage
reads +3.6 ps setup and +0.1 ps hold.

Sign-off runs
-------------

Runs s8 are ``signoff run --record`` whole on each configuration, in a clone of commit 622b17e placed
beside the work area, on that clone's build (``make flow revb-flow`` at four threads, as CI builds it).
The channel and the top ran side by side, then the ECO channel and revision B's top. Last lines::

    SIGNOFF PASS msrx_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS msrx_channel_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL msrx_top (not signed off): 27 passed; failed: levels; open: mutants; not applicable: frozen, antenna, rebui...

The top's ``levels`` check ran at the start of its run, while the channel's run that judges the channel's
GDS had not ended ("no run of its own has judged this GDS"); ``signoff run --only levels`` afterwards
passed, 1 of 1. Revision B's top started before the ECO channel's run ended and will meet the same.

.. list-table::
   :header-rows: 1

   * - figure
     - channel
     - channel ECO
     - top
   * - setup, slow corner (func)
     - +23.0 ps
     - +23.0 ps
     - +4.0 ps
   * - hold, fast corner
     - +3.1 ps
     - +3.0 ps
     - +8.6 ps
   * - power at full load
     - 76.50 mW
     - 76.51 mW
     - 490.75 mW (channels at 76.492 mW each, from ir2)
   * - IR drop, worst rail
     - 0.72% (bar 0.8)
     - 0.72%
     - 1.83% (bar 2.2)
   * - mutants, all / control
     - 26 of 30 / 16 of 20
     - 26 of 30 / 16 of 20
     - 24 of 30 (listed) / 14 of 20
   * - DRC, router violations
     - 0, 0
     - 0, 0
     - 0, 0
   * - ECO
     - 
     - 58 added, 4 removed, none moved
     - 

In the first s8 channel run, on a build before 622b17e, ``electrical`` failed: 9 pins of the scan_en tree
over the 320 ps slew limit (348 ps, an INVx1 driving eight buffers). Both scan nets are constant under
case analysis in both modes, so the flow's repair saw no slew on them; the route stage now repairs them
with the case analysis lifted, and the same check reads 368 ps before and no violation after.

What was not run
----------------

- Revision B's top: its whole run had not ended when this record was written.
- ``make signoff`` as one target: the flat timing of both revisions, the own checks (SLVT share, placed
  cells, partition utilization, idle-to-load ratio, four-state run, scan shift), ``make mutant-proofs``
  and ``make assertion-faults`` were not run on this code.
- No ``--release`` run; release 1.1 is not made.
