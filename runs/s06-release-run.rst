Release 1.0: the survivors' proofs, the record and the release run
===================================================================

Both tops caught 25 of 30 drawn mutants against a bar of 26 in r2, and the mutants check reported "0
others proved equivalent". We read why the survivors' proofs ended, measured what they need, renewed the
run record at the released code and ran ``make signoff`` with the release bars once more (r3).

Why no proof settles at the top
-------------------------------

For each survivor, sign-off writes a proof model (the design as Yosys reads it, with memories, clock
gates and other instances cut out and their inputs compared) and runs ABC on it under ``prlimit
--cpu=20``. In r2 every proof log at both tops is empty: each process was stopped before it printed a
line. We ran the same proof command on r2's proof model of each top without the limit, one process a
survivor (ABC is single-threaded), beside other work:

.. list-table::
   :header-rows: 1

   * - survivor
     - change
     - proof result (revision A's top)
     - processor time
   * - 10
     - bit 2 of ``skip + 1`` stuck at 0 in ``msrx_egress``
     - equivalent (revision B's top: equivalent, 1,372 s)
     - 1,351 s
   * - 13
     - channel 5's reset stuck high as the condition of ``clock_open``
     - not equivalent: the miter's output is asserted in the second cycle
     - 548 s
   * - 19
     - the SA memory's clock inverted in channel 0
     - not equivalent: a difference at once, before any register
     - 22 s
   * - 11
     - ``kept[0]`` stuck at 1 in channel 0's mask store
     - no answer, stopped after two hours
     - about 7,100 s
   * - 9
     - ``head_load`` stuck at 0 in channel 4's keystream buffer
     - no answer, stopped after two hours
     - about 7,100 s

The failed proof of survivor 19 still took 22 s, almost all of it reading the model (about 820,000 generic cells), so at this size no proof can end inside 20 s, whatever its outcome.

The differences found are at cut-out cells, not at the ports. Survivor 19's is the memory's clock pin
itself. Survivor 13's is the enable of channel 5's root clock gate: when a reset starts with the gate
closed, the mutant opens it one cycle later, so the gated registers see one reset edge fewer. At the
ports this shows only for a channel reset of one or two cycles; the interface specification requires 16
cycles of ``rst_n``, and the top's reset pipeline passes every cycle of it on. Neither is a test gap that
the specification allows us to fill.

Patience
--------

The configuration key ``patience`` multiplies the command's time-outs for a large design. It does not
reach the proofs. A run of the channel's mutants check with ``patience = 70`` in a configuration that
includes ``signoff/msrx_channel.toml`` (a file in the build folder, not committed) gave every survivor's
proof ``prlimit --cpu=20`` again (52 proof commands), and the spread proofs ``--cpu=30`` (13 commands).
Survivor 10 needs 1,351 s, which would be patience 68 if it applied. We therefore set no patience in the
tops' configurations: it would lengthen every other time-out and settle nothing. The mutants rows in
``signoff/pending`` now start with ``tool:``.

The smallest own check that stands in is ``make mutant-proofs``: survivor 10's change written as a patch
into ``msrx_egress`` (``tests/mutants/first_secure_bit2.patch``), the changed unit synthesized and
proved against the unchanged unit's RTL at the unit's ports by the equivalence checker. It passes in
about 2 s. A control patch that clears bit 1 instead, which does change the output, comes out not
equivalent, as it must (``first_secure_bit1``); with the checker replaced by ``true``, both cases fail
the target. Survivors 11 and 9 were not tried at their units: by our reading, 11's change is masked only by
what the rest of the channel does at an install, and 9 changes timing at the ports.

Had the proof of survivor 10 settled, the check would have drawn a replacement and judged it like any
other mutant; the bar (26 of 30) would then need that replacement caught as well. That remains unknown.

The record
----------

``runs/signoff.csv`` held r1's figures (commit 602e9e5). We renewed it with ``signoff run --record
--only bench,size,placement,routing,power,slack,constrained,exceptions`` (the checks whose figures the
record holds) on the four configurations, on r2's build of commit 77bbbb7, whose RTL, constraints, flow
and configurations are those released (later commits change records, documents, the pending list and the
own proof target). The channels' rows came out the same, byte for byte. The tops' rows moved from r1's
layout to the landed one:

.. list-table::
   :header-rows: 1

   * - figure
     - top A, r1
     - top A, recorded
     - top B, r1
     - top B, recorded
   * - setup slack
     - 6.3 ps
     - 9.8 ps
     - 6.4 ps
     - 10.9 ps
   * - hold slack
     - 12.1 ps
     - 5.9 ps
     - 12.1 ps
     - 6.0 ps
   * - cell area
     - 7,517.9 um2
     - 7,478.7 um2
     - 7,519.1 um2
     - 7,480.7 um2
   * - wire length
     - 779,442 um
     - 777,243 um
     - 779,447 um
     - 777,278 um
   * - power
     - 130.18 mW
     - 130.15 mW
     - 130.18 mW
     - 130.15 mW

The four recording runs took 22 to 25 minutes each (channels with six jobs, tops with four).

Release run
-----------

Run r3 is ``make -j 2 signoff JOBS=6 NUM_CORES=4 SIGNOFF_FLAGS=--release`` at commit 67b6fab, in a
fresh clone placed beside the main work tree, so that the locked limits were found and the lock check
applied, with an empty build folder (started 02:31, ended 06:26, 233 minutes). The tops ran one after
the other, with nothing else large on the machine while a top ran. The most memory in use was 34.2 GB of
47, during the channel's ECO run, while the last proofs above were still running. The routed DEFs of all
four levels equal r2's byte for byte, and ``git status`` was clean in the clone after the run.

The last line of each whole run::

    SIGNOFF PASS msrx_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS msrx_channel_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL msrx_top (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF FAIL msrx_top_b (not signed off): 30 passed; failed: mutants; not applicable: antenna, rebuilt, faults

The lock check passed in all four (``PASS  lock  2 of 2 items passed`` at each top), and the record check
passed against the renewed record (21 items at each channel, 22 at each top). Both tops fail only the
mutants check, which the release bars fail since it is open::

    FAIL  mutants      1 of 2 items passed, 2046 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
            note: survivors were not tried for differences that no output uses: the design is too large

The survivors are the same five (9, 10, 11, 13 and 19), and control logic is caught 18 of 20.

Figures of r3 (slow corner setup, fast corner hold, func mode; power at the typical corner on the
workload), the same as r2's::

    msrx_channel      setup +25.3 ps  hold +2.1 ps  power 18.98 mW  IR 0.44%  port skew 16.8 ps  DRC 0
    msrx_channel_eco  setup +25.3 ps  hold +2.1 ps  power 18.99 mW  IR 0.44%  48 added, 0 moved
    msrx_top          setup +9.8 ps   hold +5.9 ps  power 130.15 mW IR 0.83%  port skew 23.7 ps (func, SS)  DRC 0
    msrx_top_b        setup +10.9 ps  hold +6.0 ps  power 130.15 mW IR 0.83%  26 added, 0 moved, frozen 0 changes

Flat timing across both levels: port paths setup +9.9 ps and hold +5.8 ps on revision A, +10.8 and +5.9
ps on revision B; register paths setup +25.0 ps, hold +2.2 and +2.3 ps; no endpoint fails in either mode
or corner. Own checks of both revisions: SLVT 8.6% (A), utilization 57.7% and 57.8%, idle-to-load 4.45%
on both (load 347.7 mW, idle 15.5 mW), four-state run with 0 unknown outputs after reset, scan shift
through 123 chains with 0 wrong bits. ``make mutant-proofs``::

    MUTANT PROOF first_secure_bit2 (msrx_egress): expected equivalent, checker exit 0 EQUIVALENT: pass
    MUTANT PROOF first_secure_bit1 (msrx_egress): expected different, checker exit 1 NOT-EQUIVALENT: pass

The target ``make signoff`` ended with an error, since both top runs failed.

Limit runs (l3, ``make bench-limits`` at commit 67b6fab in the main work tree with a fresh build
folder, 234 s): the same figures as l2. The verdict bound holds at 8 cycles (write-back 6) for in-order
traffic and is missed for the listed classes (37 after a NEXT_PN write, a key install, a PN jump or on a
third association; 152 after a context-slot wait; 19 for a frame one PN past the expected one, where the
channel's bound assertion fires); minimum frames with unexpected PNs at line rate are cut 16 of 40 and
dropped 3 from the sixth frame on, none at 40 cycles a frame or slower. Both runs end in ``BENCH FAIL``
as the listed rows ``verdict_bound`` and ``unexpected_pn``.

What did not run or was not checked
-----------------------------------

- The proofs of survivors 9 and 11 were stopped after two hours each without an answer.
- Revision B's top: only survivors 10 and 11 were run without the limit; its design differs from revision
  A's only by the channel's revision B change.
- Antenna rules: the kit has none.
