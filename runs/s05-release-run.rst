One make signoff with the release bars
======================================

Run r2 is ``make -j 2 signoff JOBS=6 NUM_CORES=4 SIGNOFF_FLAGS=--release`` at commit 77bbbb7, in a
fresh clone with an empty build folder (started 19:55, ended 00:03, 248 minutes). It built every
level of both revisions to GDS, the ECOs included, proved revision B's channel and top, ran ``signoff``
whole with ``--release`` on revision A's channel, the channel's ECO, revision A's top and revision B's
top, one at a time, and then the flat timing and the own checks of both revisions. Nothing else large ran
on the machine while a top ran; the most memory in use during the run was 29.2 GB of 47.

What changed before the run
---------------------------

Keystream buffer. The unit now asserts its own flow control (``room_matches_places``): a counter block
is offered a place exactly when one is free, with the places counted from the reserved count and the head
register rather than from the ``held`` sum that feeds the registered room flag. On the unchanged design
it holds in every bench run (sign-off's bench check on both levels). A planted copy of the surviving
mutant's logic (``tests/faults/room_matches_places.patch``) fires it in ``verdicts``; ``make
assertion-faults`` passed with all 15 planted faults fired and every control run passing (commit 77bbbb7's
tree, 15 minutes). The assertion adds no logic: the channel synthesized from the RTL before (3995328)
and after the change gives the same netlist, sha256 e9b1577964b2…af9c070c07, so the layouts of both
revisions stand (the routed DEFs of this run equal those landed before, byte for byte), and both patches
in ``eco/`` apply unchanged.

Idle-to-load power. Both revisions now take the workload's activity from the routed netlists with their
clock trees (the top's final netlist and the channel's routed one), and each level's power from its
final DEF with the SPEF that openroad extracted from it. Before, revision A read its placed netlists
with placement estimates and no tree above the clock gates (3.09%), and revision B its routed netlists
with estimates (4.18%).

Flags. ``--record`` and ``--release`` together were refused by the command: ``SIGNOFF ERROR: CI and
releases compare figures with the record; write it in a run of your own`` (a second start of r2 at the
same commit; a first start, at eight jobs a run instead of six, was stopped in the flow to keep memory
headroom). r2 therefore ran with ``--release`` alone, and its record check compared every
figure with ``runs/signoff.csv`` as it stood (r1's rows) and passed on all four configurations, each
figure within 2% (a slack within 2% of the period). ``runs/signoff.csv`` was not renewed. ``--release`` wrote no file into the work tree
(``git status`` was clean in the clone after the run).

Results
-------

r2, the last line of each whole run::

    SIGNOFF PASS msrx_channel: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS msrx_channel_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF FAIL msrx_top (not signed off): 28 passed; failed: mutants; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF FAIL msrx_top_b (not signed off): 29 passed; failed: mutants; not applicable: lock, antenna, rebuilt, faults

Both channel configurations pass with the release bars. Both tops fail only their mutants check, which
the release bars fail since it is open::

    FAIL  mutants      1 of 2 items passed, 2548 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
            note: survivors were not tried for differences that no output uses: the design is too large
            note: survivor 9 (all): rtl/channel/msrx_keystream.sv:95: u_channel4.u_keystream.head_load stuck at 0
                  in 'count - 5'(head_load)', in the logic of u_channel4.u_keystream.held

The survivors are the same five as before (9, 10, 11, 13 and 19), and control logic is caught 18 of 20.
Survivor 9's repeat command (``mutants/runs/9.log.cmd``, the ``stall`` run of the mutated design) still
ends in ``BENCH PASS``: the mutated netlist that sign-off simulates is the RTL as Yosys reads it, without
assertions (``room_matches_places`` does not occur in ``mutated.v``), and the bench may not reach inside
the design, so the unit's new assertion cannot catch the mutant there.

Lock. The clone lay outside the work area that holds the locked limits, so each run's lock check was
not applicable (nothing to compare). ``signoff lock`` and ``signoff run --only lock`` on each of the four
configurations, in the main work tree at the same commit (k1), passed (``LOCK PASS``, 0 of 2 locked
files missing or changed).

Figures of r2 (slow corner setup, fast corner hold, func mode; power at the typical corner on the
workload)::

    msrx_channel      setup +25.3 ps  hold +2.1 ps  power 18.98 mW  IR VDD 0.44% VSS 0.42%  port skew 16.8 ps  DRC 0
    msrx_channel_eco  setup +25.3 ps  hold +2.1 ps  power 18.99 mW  IR VDD 0.44% VSS 0.42%  48 added, 4 removed, 0 moved
    msrx_top          setup +9.8 ps   hold +5.9 ps  power 130.15 mW IR VDD 0.83% VSS 0.73%  port skew 23.7 ps (clk, SS)  DRC 0
    msrx_top_b        setup +10.9 ps  hold +6.0 ps  power 130.15 mW IR VDD 0.83% VSS 0.73%  port skew 23.7 ps (clk, SS)  DRC 0
                      26 added, 15 resized, 0 moved, 0 removed; frozen pins, outline, placement, clock tree: 0 changes

Revision A's top's worst paths: setup ``mac3_data[40]`` into ``g_lane[3].u_mac_pipe.stage[40]``
(+9.8 ps), hold ``axis_tready`` into ``u_stream_merge.frame_sent[0]`` (+5.9 ps). Coverage at the top 99.1%
of lines and branches; gate-level runs 24 of 24; the levels check passed against the channel's run in the
same build folder.

Flat timing (both levels of each revision in one session a corner, each port counted from the reference
register of the top's run above), all passing::

    revision A  SS func  register setup +25.0 ps; port setup +9.9 ps (MAC inputs, budget 280 ps)
                FF func  register hold +2.2 ps;   port hold +5.8 ps (axis_tready)
    revision B  SS func  register setup +25.0 ps; port setup +10.8 ps
                FF func  register hold +2.3 ps;   port hold +5.9 ps

Own checks of both revisions, all passing (``make own-checks``, ``make own-checks-revb``)::

    SLVT share              A 8.6% of 651,021 cells (channel 8.7%, top 7.3%)   B 8.6% of 651,311 cells
    placed cells in all     A 651,039 (top 50,613, six channels of 100,071)    B 651,329 (50,639, 100,115)
    utilization             A 57.7%                                            B 57.8%
    floorplan checks        gaps, outline, pins, halos, layers: 0 failures on both
    idle-to-load power, TT  A 4.45% (load 347.668 mW, idle 15.485 mW)          B 4.45% (347.746, 15.486)
                            top alone 40.32%, channel alone 0.78%, on both
    four-state after reset  3,496 samples, 0 unknown outputs, RTL and netlists, both
    scan shift              A 123 chains, 140,091 bits, 0 wrong                B 123 chains, 141,045 bits, 0 wrong

The idle-to-load figure is now on one basis for both revisions: revision A's 3.09% of r1 came from
placed netlists without the tree above the clock gates, which keeps toggling with the links up and no
frames; on the routed netlists it reads 4.45%, as revision B does. The top's tree and its ungated
registers are most of the idle power (13.0 mW of 15.5).

The layout picture of r2's revision A top is byte for byte ``runs/s03_top_route.png`` (the same
layout), so it is not committed again.

Limit runs (l2, ``make bench-limits`` at the same commit in the main work tree, outside the make
signoff): the verdict bound holds at 8 cycles (write-back 6) for in-order traffic and is missed for the
listed classes (37 after a NEXT_PN write, a key install, a PN jump or on a third association; 152 after a
context-slot wait; 19 for a frame one PN past the expected one, where the channel's bound assertion
fires); minimum frames with unexpected PNs at line rate are cut 16 of 40 and dropped 3 from the sixth
frame on, none at 40 cycles a frame or slower. Both are the listed rows ``verdict_bound`` and
``unexpected_pn``, unchanged.

What did not run or was not checked
-----------------------------------

- ``--record``: refused together with ``--release``; the record was not renewed (see Flags).
- The lock check inside the four runs (see Lock).
- Antenna rules: the kit has none.
- Proofs for the mutants: none settled within the proof's time limit; a longer limit was not tried.
