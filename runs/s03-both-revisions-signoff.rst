One make signoff of both revisions
==================================

``make signoff JOBS=6 NUM_CORES=4 SIGNOFF_FLAGS=--record`` ran at commit 602e9e5 in a clean work tree
with an empty build folder. It built every level of both revisions to GDS, the two ECOs included,
proved revision B's channel and top, ran ``signoff`` whole on revision A's channel and then on the
channel's ECO, then on both tops side by side, and ended with the flat timing and the own checks of
both revisions. The layouts are byte for byte those of the work that led to the commit, since every
stage repeats exactly at four threads.

What changed before the run
---------------------------

Channel views. The channel's Liberty and SPEF, which the top's sign-off reads, came from the layout
tool's own extraction, which reads clock nets about 15% light (t13). The slow corner's finish session
now writes the routed DEF and has openroad extract it with the vias' resistance, as the top's stages do,
and every corner's view is timed on that SPEF. The channel's own slow setup slack reads 25.0 ps on it,
against 25.3 ps at sign-off and 19.2 ps on the old extraction. The top was synthesized, placed and
routed again on the new views.

Scan controls. On that top, sign-off failed the slew limit on 20 clock-gate SE pins (322.8 ps against
320) while the flow read 65 ps there. ``scan_en`` and ``scan_mode`` are constants under case analysis
in both modes, and the layout tool gives the driver of a constant net no slew, where sign-off's timer
still does. The top's ECO stage now repairs those trees with the case analysis lifted (4 cells resized,
3 buffers), and the electrical check passed.

Revision B's top. It is now revision A's routed top with revision B's channel views, not a second
synthesis and layout. ``make revb-top-gds`` checks that the channel's LEF is the same in both revisions
(it is, byte for byte; a LEF with one size changed fails the target), extracts the routes again with
revision B's abstract and runs the top's ECO stage on revision B's views: 16 cells added, 14 resized,
none moved or removed. The equivalence checker proves revision B's top RTL against revision A's
synthesized top, with that synthesis's hints, and the routed top against the same netlist register by
register. ``signoff/msrx_top_b.toml`` has a frozen table against revision A's routed top (pins,
outline, placement, clock tree) and goals of 102 cells added, since the change as a whole may add 150
and the channel's ECO adds 48, and 400 moved.

Flat timing. Outside a flow session the SDC took the reference register of the port budgets from
every register of the flat netlist, the channels' included, and landed 43 ps (slow) and 29 ps (fast)
away from the one that the top's sign-off uses, so port paths read -73.7 ps setup and -24.2 ps hold and
were only reported. The flat script now reads each port's reference register from the top's sign-off
run of the same layout (checked by the DEF's digest) and judges every interface against its budget.
A budget tightened by 50 ps, a missing or foreign sign-off run and a missing register each fail it.

Completion latency. The interface specification now bounds it at 86 cycles for in-order frames and
230 for the others, with both ready signals high, and the testbench fails any frame over it (a planted
32-cycle delay fires it). The receive DMA buffer that follows is in the integration notes.

Results
-------

r1 at commit 602e9e5 (JOBS=6; about 3 hours, the two tops side by side for 70 minutes)::

    SIGNOFF PASS msrx_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS msrx_channel_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    FAIL  clocks       15 of 16 items passed
            fail port_skew/func/SS/clk: 0.038052 ns (at most 0.03545), g_lane[1].u_mac_pipe.stage[28]$_DFF_P_/CLK
            at 0.5927, mean 0.5546; 51 of 760 port registers over
    OPEN  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught
    SIGNOFF FAIL msrx_top (not signed off): 27 passed; failed: clocks; open: mutants
    SIGNOFF FAIL msrx_top_b (not signed off): 28 passed; failed: mutants, clocks

Both channels' figures equal those of the earlier runs (setup +25.3 ps, hold +2.1 ps, 18.984 and
18.986 mW, IR drop 0.44% on VDD and 0.42% on VSS), since their layouts are unchanged. The tops' levels
checks passed against the channels' runs in the same build folder. Revision B's top took its frozen
table (pins, outline, placement, clock tree against revision A's routed top) and goals: 16 cells added,
none removed or moved, 14 resized. Both tops read setup +6.3/+6.4 ps at the slow corner, hold +12.1 ps
at the fast corner, 130.18 mW and an IR drop of 0.83% on VDD and 0.73% on VSS; their mutants caught
the same 25 of 30. Revision B's mutants had no pending row then; they have one now.

Flat timing passed on both revisions at every corner and mode: register paths setup +25.0 ps and hold
+2.2 ps (revision B +2.3 ps), port paths setup +6.5 ps (MAC inputs, slow) and hold +16.3 ps (APB inputs,
fast). The own checks passed on both revisions: SLVT 8.6% of 651,375 cells (channel 8.7%, top 7.5%),
utilization 57.7% (revision B 57.8%), the floorplan checks, idle-to-load power 3.09% (revision B 4.18%,
on its routed netlists, since the ECO has no placed stage), no unknown control output after reset in
3,496 samples, and the scan shift through all 123 chains (140,091 bits, revision B 141,045, none wrong).
The whole target took 201 minutes and exited 2, for the two tops.

Port skew
---------

The failing item is new with the rebuilt top. Sign-off takes each register's clock arrival midway
between early and late and holds the registers on MAC, stream and completion port paths within 5% of
the period of the mean over all registers. After routing, the branch to the north MAC pipes in the far
corner read about 50 ps after the clock-gated east strip, where the tree builder had balanced both
within 15 ps on its estimates. Attempts, each judged by the same measure in the flow, which matched
sign-off to 0.1 ps:

.. list-table::
   :header-rows: 1

   * - attempt
     - latest port register after the mean, slow corner
   * - none (r1)
     - 38.1 ps, 49 late
   * - ECO stage: size up the tree buffers above the late registers, leaves first, 6 rounds
     - 38 ps, the late set moving about
   * - tree stage: skew limit 20 ps, or the clock wires estimated on M3
     - 38.1 ps, the same tree
   * - ECO stage: every repeater of the late branches to BUFx16f
     - 43.0 ps (each larger input loads its driver's long wire)
   * - route stage: a delay buffer at the root of the largest branch wholly before the mean, twice
     - 23.8 ps

The last one landed (commit 461ac26). It delays 7,293 and then 3,329 registers, which raises the mean,
before the route stage's hold and setup repairs, so those repairs see the final tree. In p1 sign-off's
clocks check passed on both tops (16 of 16; port skew at most 24.2 ps in func mode, over the three corners), with slack and electrical: setup +9.8 ps and hold +5.9 ps on
revision A's top, +10.9 and +6.0 ps on revision B's, whose ECO added 26 cells and moved none (frozen
passed). Flat timing on the landed layouts passed: port paths setup +9.9 ps and hold +5.8 ps (revision
B +10.8 and +5.9), register paths as before. The landed top, routed:

.. image:: s03_top_route.png
   :width: 600

w3: whole runs of the landed tops
---------------------------------

The landed tops (commit 6b983c4, the same layouts as p1) were run whole from the work tree that built
them, with the channels' r1 reports beside them for the levels check. Revision A's run was killed by the
kernel ten minutes in, when memory ran out with CI and r1's own checks running beside it (0.4 GB left), and
there was no time to run it again before this record. Revision B's run, on the same tree with its 26
ECO cells, started once CI had ended and ran alone (71 minutes on six threads)::

    PASS  frozen       4 of 4 items passed, 153 s
    PASS  slack        42 of 42 items passed, 558 s
    PASS  lvs          7 of 7 items passed, 882 s
    PASS  gatesim      24 of 24 items passed, 1378 s
    PASS  ir           2 of 2 items passed, 1434 s
    PASS  clocks       16 of 16 items passed, 1716 s
    OPEN  mutants      1 of 2 items passed, 2430 s
    PASS  drc          3 of 3 items passed, 4279 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF OPEN msrx_top_b (not signed off): 29 passed; open: mutants; not applicable: antenna, rebuilt, faults, record

Only the mutants bar is open, as listed. The run is the whole-run evidence for the route stage's
branch delay: its clocks, gate-level, IR drop, DRC and LVS checks ran on the landed tree, with setup
+10.9 ps, hold +6.0 ps, 26 cells added and none moved, 130.15 mW and an IR drop of 0.83% on VDD and
0.73% on VSS. Revision A's landed top differs from it by the ECO's 26 cells only.

Mutants at the top
------------------

The top's mutants check caught 25 of 30 against a bar of 26 in this run too, with survivors 9, 10, 11,
13 and 19, and stays open in ``signoff/pending`` after three attempts: tests for two earlier survivors
(97 and 101, now caught), the completion latency bound, which survivor 9 stays inside (at most 5
cycles more at 50 Gb/s), and a search for any test of survivor 9 that the specification supports. That
mutant holds a counter block back only while the round units are nearly full. It costs them at most 2%
of their rate against 4.5% to spare at 50 Gb/s, a frame alone takes 42 to 55 cycles by its length so no
latency figure separates it, and it misses the bound only with frames paced back to back with no line
time between them, where the unchanged design misses it too (88 cycles against 86). That probe is
review finding 21: the receive-stream rules now count 24 bytes of line time for each frame.

CI
--

``.ci/run`` now runs make's CI targets three at a time. A fresh clone of commit 6b983c4 with an empty HOME
passed in 37 minutes, with a whole sign-off run of the top and this run's own checks beside it, and one
of commit 459d7a7 in 33 minutes beside this run's flow and the channel's whole run. One target at a time
it had taken 50 to 64 minutes.

Not checked
-----------

- Revision A's landed top has had the clocks, slack and electrical checks and flat timing only (its whole
  run w3 was killed for memory); its other checks ran on r1's layout. Revision B's landed top was run
  whole (w3).
- The own checks ran on r1's layouts; the landed tops differ by the route stage's two delay buffers and
  the repairs after them.
- No ``--release`` run: not every level passes.
- Findings 15, 19 and 20 stay open as listed, with no RTL change tried at their cause.
