s07: the channel changed at the cause of the late verdicts, laid out in trial runs
====================================================================================

The limit runs of release 1.0 (l3, ``make bench-limits`` at 67b6fab) held the 8-cycle verdict bound only
for in-order traffic on two associations, decided a frame one PN past the expected one after 19 cycles,
and cut 16 of 40 minimum frames with unexpected PNs while the top took every beat (review findings 15,
19 and 20). The plan now budgets each class of frame (Verdict budget, Masks ahead, Frames that follow),
and the channel was changed at the causes (commits 69782ba to 268a5b9). This record covers the trial
layout runs of the changed channel, revision B's ECO redone on it, and the limit run l4. None of them
is a sign-off run: ``make signoff`` has not been run on this RTL.

Cause and change
----------------

- Finding 15. A frame read the PN table only after the frame before it on its association had its
  verdict, and a frame with an unexpected PN has its verdict about 40 cycles after its read, so such
  frames were decided one per 40 cycles against one per 19 on the wire. Taking the context slot later
  would not have helped, since the verdict sets the pace. A frame now follows: it reads once the earlier
  frames have written their advances, and the restore and committed value rules keep every outcome the
  same as one-at-a-time checking. The pipeline model of the PN protocol was changed with these rules.
- Findings 19 and 20. Masks ahead were kept for two PNs of two associations. The store now keeps eight,
  for the next three PNs of each association, by level and age, and NEXT_PN writes and installs start
  the masks of their association. A frame's own mask goes to the round units first.
- The cells. Eight entries and the follow logic cost about 400 um2 of synthesized area, which the frozen
  outline does not have. The ingress FIFO went from 64 to 48 beats (the interlock wait that set 64 is
  gone, and the top bench's runs peak at 27 beats), the round units lost their result registers (512
  flops) and the replay check two copies of 64 bits.
- Revision B's top-level testbench then found that a frame decided without its ICV (a MAC error) whose
  own mask had not arrived restored the PN table with the wrong value, since the port selected the
  restore only for frames that held their mask. Fixed in 268a5b9, and revision A's channel bench and
  top bench gained no case for it (listed in the review table).

Trial layout runs
-----------------

Each run is ``make channel-place`` or ``make channel-gds`` with ``CHANNEL=build/ch7x`` and 4 or 8
threads, from the RTL of its time, under the frozen outline and the unchanged constraints.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - result
   * - ch7a
     - eight-entry store, FIFO 64
     - floorplan refused: "the cells need a core of 192.67 x 178.74 um, over the frozen 190.512 x 176.58 um"
   * - ch7c
     - with follow and prime, FIFO 48
     - placed, WNS -58.5 ps: a 64-bit subtract for the follow rule's jump test (``u_replay.jump``), and
       paths from the check's decision into the eight store entries (-33 ps)
   * - ch7d
     - jump tested on the lower half, store acting a cycle after the check
     - placed, WNS -14.1 ps (GHASH accumulator to ``verdict_credits``)
   * - ch7e
     - round units without result registers, replay copies cut
     - placed +11.7 ps; routed, slow setup +15.8 ps, fast hold +4.0 ps, 0 DRC, 19,310 um2
   * - ch7f
     - 268a5b9
     - routed, slow setup +23.8 ps, fast hold +2.6 ps, 0 DRC, 19,342 um2 (57.5%), 101,158 cells without fill
   * - ch7g
     - 63e3497, with the review's fixes
     - routed, slow setup +24.2 ps, fast hold +5.9 ps, 0 DRC, 19,204 um2 (57.1%)

::

    ch7f  OUTLINE cells 13182.9 scan +1379.5 grown 16018.6 macros 3346.3 core for 58%: 190.08 x 176.04
    ch7f  FINISH slow failing setup endpoints 0, hold endpoints 0     worst slack max 23.8
    ch7f  FINISH fast failing setup endpoints 0, hold endpoints 0     worst slack min 2.6

Release 1.0's channel (r3) routed at +25.3 ps and +2.1 ps with 19,422 um2 (57.7%).

.. image:: s07_channel_route.png
   :width: 500

Revision B's ECO on ch7f and ch7g
---------------------------------

The patch needed a rebase, and two parts of the change needed revision B's keep too: a failure that
BURN keeps must restore nothing (the follower's advance stands) and must hand no committed value to its
follower. The ECO stage (``make revb-channel-eco`` with ``CHANNEL=build/ch7f``) took four runs:

.. list-table::
   :header-rows: 1

   * - run
     - cells added
     - result
   * - revb7
     - 49
     - -70.2 ps from ``ctrl_word[2]`` (CLEAR) to the lockout flops: five gates and the wire from the port,
       with the lockout flops on a leaf 57 ps earlier than the port's reference
   * - revb8
     - 51
     - CLEAR registered first (patch and ECO): setup -16.9 ps from the ICV compare through the counter's
       enable, hold -9.1 ps on the new CLEAR flop at the fast corner
   * - revb9
     - 52
     - hold buffer before the CLEAR flop and stronger counter cells: setup met, hold -2.7 ps on the CLEAR
       flop's scan input, stitched after a flop on a leaf 36 ps earlier
   * - revb10
     - 58
     - a buffer before each new flop's scan input: setup and hold met at all three corners, 0 moved,
       equivalent to the synthesized patched RTL
   * - revb11
     - 58
     - on ch7g, with the patch rebased on the review's fixes: met at all three corners, 0 moved, equivalent

::

    ECO cells added 58, removed 4, moved 0, resized 0, nets rerouted 90
    FINISH slow failing setup endpoints 0, hold endpoints 0
    FINISH fast failing setup endpoints 0, hold endpoints 0

The equivalence verdicts of the ECO runs are among the tool log excerpts (``tools/logs``).

Verdict and write-back cycles by class
--------------------------------------

``make bench-limits`` at eebe147 (l4, the channel of 268a5b9) against l3 at 67b6fab. The largest cycles
from the last beat to ``verdict_valid`` of each class; held classes are those that the interface
specification holds to the bound. Classes new in l4 have no l3 figure.

.. list-table::
   :header-rows: 1

   * - class
     - l3
     - l4
     - held
   * - in order on 1 and 2 associations
     - 8
     - 8
     - yes
   * - in order, 3 associations in turn
     - 37
     - 8
     - yes
   * - in order, 4 and 8 associations in turn
     - 
     - 8
     - yes
   * - in order, 16 associations in turn
     - 
     - 37
     - no (store size)
   * - random order on 4, each association within 15 frames
     - 
     - 8
     - yes
   * - random order on 8
     - 
     - 37
     - no (store size)
   * - one PN lost
     - 19
     - 8
     - yes
   * - two PNs lost, another association between
     - 
     - 8
     - yes
   * - two PNs lost, back to back
     - 
     - 25
     - no
   * - reordered inside the window
     - 
     - 8
     - yes
   * - first frame 40 cycles after a NEXT_PN write or install
     - 37
     - 8
     - yes
   * - first frame right after a NEXT_PN write or install
     - 37
     - 29
     - no (arithmetic)
   * - first frame after a core reset and enables alone
     - 
     - 37
     - no
   * - minimum frame with a PN jump
     - 37
     - 37
     - no (arithmetic)
   * - unexpected PN, 200 to 400 bytes
     - 
     - 7
     - yes
   * - unexpected PN on every frame at line rate
     - 152, 16 of 40 cut
     - 38, none cut
     - no (arithmetic)
   * - frames behind a late one
     - 
     - 22
     - no (frame order)
   * - waited for a slot under withheld credits
     - 152
     - 47
     - no

l5 (``make bench-limits`` at c9676e6, with the review's cases as classes) passes both runs as well,
with ``bursts_four`` (finding 27, 22 cycles) a listed miss and ``reorder_after_jump`` measured (finding
30, frames cut).

The top-level testbench's ``unexpected_pn`` run cuts and drops no frame at any spacing (l3: 16 cut and 3
dropped at line rate). The round units accept a block in 94.6% of their capacity with 1,518-byte frames
at line rate, and in 80.8% with minimum frames that all carry unexpected PNs (own mask and two ahead a
frame). The workload run gives 49.997 Gb/s on every channel, as before.

The review
----------

A review of the change (design review, findings 22 to 31) worked cases through it in a bench of its
own and found six faults in the RTL, two of them high: a follower's pointer left set when its
predecessor was decided in the cycle of its read, after which a forged frame restored nothing, and the
MAC-error restore above. Both and three medium ones (masks across an install, priming cut short) are
fixed in 63e3497, and the channel bench's classes made from the review's cases pass on it and fail on
each planted fault. The fourth medium one (bursts of two on four associations, 22 cycles) was not fixed
by the change tried for it and is listed. The pipeline model
of the PN protocol, changed for the follow rule, found a deadlock between a frame that reads again and
a waiting software write, fixed in the same commit. One limit stays: a reordered frame after every
frame with an unexpected PN at line rate (16 of 80 cut).

What was not run
----------------

- ``make signoff`` on this RTL: no sign-off run of the channel, the ECO or the tops, no mutants at the
  channel, no record, no flat timing or own checks, no scan shift or four-state run.
- The tops were not laid out in a trial run of their own. The CI run of the landed commit builds both
  tops from the new channel (see the README).
