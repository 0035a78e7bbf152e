PN replay models
================

Each channel keeps a next PN per association in its 64-entry PN table. A
frame reads it after the lookup, advances it at once to max(next PN, PN + 1)
and restores it at the verdict if the frame fails and had raised it
(lolo-msrx architecture, Channel pipeline items 2 to 4 and 9, and Memories).
Frames of one association may follow each other through the table read
before their verdicts, under the follow rule described below. Before it, a
frame read the table only when no frame of its association waited for a
verdict. Frames with unexpected PNs on one association were then decided
no faster than one per time from table read to verdict, which is longer
than a minimum frame on the wire (lolo-msrx design review, finding 15).

We checked this protocol in two Murphi models before the RTL, which also
cover findings 2 and 6 of the review. One covers the messages between the
sender, the replay state and software. The other covers the replay pipeline
cycle by cycle, with the follow rule. Both run under rumur 2025.02.02 (Debian
package ``rumur``, installed by the make target if missing) with

.. code-block:: sh

   make -f formal/Makefile.model model

which checks both clean models and all planted bugs, and fails if a clean
model fails or a planted bug gives no counterexample. Output goes to
``build/model_check/`` (``MODEL_OUT``), and ``MODEL_THREADS`` sets the
verifier threads (two by default).

Abstraction
-----------

Both models use a small PN space. The pipeline model's is smaller, so that
three frames of one association can wait for their verdicts within the run
time.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Message model
     - Pipeline model
   * - Values of the 32-bit PN field (low part)
     - 4
     - 3
   * - Values of the upper half
     - 3
     - 2
   * - PN that stands for 2^64 - 1
     - 11
     - 5
   * - Window, picked at reset
     - 0, 1 or 2
     - 0 or 2
   * - Next PN values written by software
     - 0, 7, 11
     - 0, 4, 5

- The window stays below the size of the low part, as XPN requires.
- Software values 7 and 4 lie past the first wrap of the low part.
- There are two associations, declared as a scalarset so that symmetric
  states are merged.
- The ICV result is a free choice at each verdict.

Both models reach the clamp at zero, the wrap of the low part, the carry out
of the top and the exhausted flag. A model PN of block b and low part l maps
to b x 2^32 + l on the chip. The bench cases below use real values with the
same relations.

Message model
-------------

``formal/murphi/msrx_pn_messages.m`` holds the table entries (next PN and
exhausted flag), up to three frames and one software write. Frames arrive
with an association and a 32-bit PN, read the table, are checked and get
their verdicts, each step in arrival order. The read and the check are
separate steps, so another write can fall between them. Each write reaches
the table entry as a message, and a message that the entry does not expect
in its present state is an error.

The model checks that

- no advance lands on an entry written after the frame read it,
- a restore lands only on an entry that still holds the advance of the same
  frame,
- no software write lands while a write-back is pending,
- next PN moves backward only by a restore or a software write, and stays at
  or above the highest passed PN + 1,
- no PN passes below the highest passed PN + 1 - W (with W = 0, no PN passes
  twice),
- the recovered PN equals a reference computed by modular arithmetic, or the
  frame is cancelled when that PN lies beyond 2^64 - 1,
- all frames and the software write can always complete (rumur liveness).

Pipeline model
--------------

``formal/murphi/msrx_pn_pipeline.m`` is clocked. A cycle takes all
decisions from the registers at its start and applies them at its end. It
holds:

- the lookup stage, the table read stage and the check stage (advance),
- three slots for checked frames waiting for their verdicts, with the
  verdict and restore in one cycle,
- the PN table as a register file with registered read data and no
  read-during-write bypass, plus the exhausted flags,
- one read port and one write port, with the arbitration below,
- one software write request from the register slice.

A SecTAG can enter the lookup stage in any cycle, and the oldest checked
frame can end with a pass or a fail in any cycle. The PN field of a frame is
picked when the frame reads the table, and the software value when the write
lands, because nothing looks at either before. Alongside the hardware, the
model keeps an in-order reference, which is the message model's next PN per
association after the frames decided so far. The reference takes each frame
at its verdict in arrival order, a failing frame leaves it unchanged, and a
software write sets it.

Follow rule
~~~~~~~~~~~

A frame is waiting from the cycle it enters the table read stage to its
verdict. The committed value c(A) of association A is the reference's next
PN, and the oldest waiting frame of A holds it. A frame F of A is handled as
follows.

#. **Read.** F enters the table read stage when no software write to A
   waits, every waiting frame of A has finished its check (its advance
   written, or nothing to write), none of them set the exhausted flag, and A
   has fewer than three waiting frames. The read itself waits a cycle while
   the frame decided in that cycle is of A and could restore.
#. **Committed value.** A frame that reads with no waiting frame of A takes
   the value it read as c. When the oldest waiting frame O of A is decided,
   the next waiting frame of A takes c = max(c(O), x(O) + 1) if O passed and
   c = c(O) if O failed, where x(O) is the recovered PN of O.
#. **Check.** F recovers x from the value v it read. If frames of A were
   waiting at F's read, F also recovers x_m from the c of the oldest waiting
   frame of A, which is F's own c once the frames ahead are decided. If x and
   x_m differ (the carry out included), F goes back and reads again once the
   read conditions hold and no other frame of A waits. The check of such a
   following frame holds if x equals x_m, F is not cancelled and x >= v. If
   a restore to A was written since F's read and F's check does not hold, F
   goes back and reads again once the read conditions hold, a waiting
   software write aside. Otherwise F writes x + 1 if x >= v (or sets the
   exhausted flag at 2^64 - 1) through the same write port with the same
   priorities.
#. **Verdict.** A frame O could restore if it is not cancelled and x(O) >=
   c(O). If it then fails, the verdict cycle writes R = max(c(O), x(N) + 1
   over every other checked, uncancelled waiting frame N of A), which clears
   the exhausted flag if O set it. A pass writes nothing.
#. **Software write.** It waits until no frame of A is waiting, and blocks
   new reads of A from its request on, as before.

The value that F reads assumes that every frame ahead passes, and c assumes
that every one fails, so the reference value at F's verdict lies between
them. When both give the same PN, so does every value between, which is why
F is recovered twice. Frames are decided in arrival order. A frame that goes
back stays in the check stage and reads from there, so the frames behind it
wait.

A restore by a failing frame ahead does not send back a following frame F
whose check holds. The restore value lies between the failing frame's c and
v, so it gives the same x, and because x >= v the advance max(next PN,
x + 1) is x + 1 from either value. A restore in F's check cycle takes the
write port, so F's advance waits a cycle. At that verdict the failing
frame's c passes to the next waiting frame of A, which is F itself when no
other frame is ahead of it, and F is checked against it in the next cycle.
Any other frame goes back after a restore, because the restore value leaves
out the frames not yet checked.

Properties
~~~~~~~~~~

The model checks these properties.

- **Data.** At the end of each cycle the table entry of A equals max(c(A),
  x(W) + 1 over the checked and uncancelled waiting frames W of A), which is
  c(A) when no frame of A waits. Here 2^64 stands for 2^64 - 1 with the
  exhausted flag set. The oldest waiting frame of A holds c(A).
- **Recovery.** At each check, the recovered PN and its cancel equal the
  reference for the frame at its place, for every verdict that the frames
  ahead can still get. At each verdict the recovered PN equals the
  reference. A cancelled frame keeps no PN field, so it is compared at its
  check only.
- **Ownership.** An advance is written only over the entry that the frame
  read. The one exception is a following frame whose check held after a
  restore to its association since its read, which may write over an entry
  no higher than the value it read. A software write lands only when no
  frame of the association is waiting.
- **Order.** No table read meets a write to the same entry in the same
  cycle, and no frame enters the read stage ahead of a waiting software
  write.
- **Replay.** The replay properties of the message model hold.
- **Progress.** The pipeline and the software write can always drain.

Frames complete in arrival order by construction in both models.

Results
-------

Both clean models hold with the rules above. Run times are for four verifier
threads.

.. list-table::
   :header-rows: 1

   * - Model
     - Frames at most
     - States
     - Run time
   * - messages
     - 3
     - 4,433,606
     - about 60 s
   * - pipeline
     - 6 (lookup, read, check, 3 slots)
     - 794,284
     - 93 s

Each planted bug gives a counterexample in under a second. The whole
``make model`` takes about four minutes with the C builds. Most of the
pipeline model's time goes to the liveness check, which rumur runs on one
thread after the search. With the default two threads the pipeline model
takes about 120 s.

We also ran the clean pipeline model once with a wider PN space, outside
``make model``. It held with 4 values of the low part (3,518,757 states,
about 9 minutes) and with 3 values of the upper half (1,821,394 states,
about 4 minutes).

What we decided
---------------

- **Write port.** The restore goes first, then the advance, then software. A
  restore is written in its verdict cycle and does not wait. An advance that
  meets a restore stalls the check stage for one cycle, and the stages behind
  it stall too. Software takes only a cycle with no restore and no advance.
- **Hold.** An association is held while any of its frames is between the
  table read stage and its verdict. This covers every frame, including
  frames that turn out cancelled or below next PN. The narrower rule (hold only while a
  write-back is pending) lets a software write land between the check and
  the verdict of a frame that wrote nothing (bug ``BUG_EARLY_RELEASE``
  below). On in-order traffic all frames advance, so the wider hold costs
  nothing there.
- **Release.** The lookup stage sees the frame decided in a cycle as gone in
  that cycle, for the count of waiting frames and for the exhausted flag, and
  so does a frame that waits to read on its own. A waiting frame therefore
  reads in the next cycle without a bubble. This keeps a cycle out of the
  interlock loop of finding 6. It is safe only because the restore does not
  wait for the port (``BUG_ADVANCE_FIRST``).
- **Software write against a pending write-back.** The write waits until
  every waiting frame of its association has its verdict and restore
  written, then lands, so the software value stands. A waiting software write
  also blocks new reads of its association, so it waits for at most the three
  frames that are already waiting. Frames of other associations go on until a
  blocked frame reaches the lookup stage.
- **Restore value.** A frame no longer holds the entry it read for its
  restore. A frame behind it may have raised the entry since, so the restore
  is computed from c and the recovered PNs of the frames behind.
- **Raised.** A frame could restore if its recovered PN is at least its c,
  compared in 65 bits, whatever its verdict turns out to be. A frame that
  wrote nothing, because a frame ahead had taken the entry past its PN, can
  still raise the entry above c once it is the oldest, since the restore of
  the frame ahead counts its PN. The read stage waits on this condition and
  not on the fail, so it does not depend on the ICV compare.
- **Restore in the check cycle.** A restore written in the cycle of a
  frame's check counts as written between its read and its check. The
  restore value leaves out that frame, and a frame that completed its check
  with nothing to write would be left above the table. With only earlier
  restores counted, the model failed (W = 2, next PN 0, a frame with PN 0
  advances to 1, its copy reads 1 and has nothing to write, and the first
  frame fails and restores 0 in the copy's check cycle).
- **Compare of the two recoveries.** x and x_m are compared as recovered
  PNs with the carry out. The exhausted flag is left to the read condition
  (``BUG_FOLLOW_EXHAUSTED``).
- **Committed value at the read.** A frame takes its c at its read when no
  earlier frame of its association waits, and otherwise from the verdict of
  the frame ahead. A frame in the table read stage holds no c yet.
- **Second read.** A frame that goes back stays in the check stage and uses
  the read port from there. The table read stage behind it is stalled in
  those cycles, so one read port is enough.
- **Waiting frames per association.** At most three, the number of context
  slots. The safety properties also hold without this limit, where a fourth
  frame waits in the check stage for a slot (1,454,893 states). The limit is
  therefore for the slots, and not for the protocol.
- **Reading on its own.** A frame whose two recoveries differ waits until
  no frame of its association waits. An earlier read is not wrong, but it
  reads the same value and goes back again. The safety properties hold
  without the wait, with the same state count, so the wait only keeps the
  read port free.
- **Top of the PN space.** PN 2^64 - 1 leaves next PN at 2^64 - 1 and sets
  the exhausted flag. A software write clears the flag.
- **Carry out of the top.** When the recovery needs the upper half plus one
  and the upper half is already all ones, the PN lies beyond 2^64 - 1. The
  frame is cancelled and writes nothing.

The follow rule was first checked as proposed, and two of its parts gave
counterexamples. The rule above has both changed.

- The read condition on a possible restore was tested when the frame entered
  the table read stage. The read comes a cycle or more later, so a restore
  could still meet it (W = 0, next PN 0, a frame with PN 0 advances to 1, a
  second frame enters the read stage in a cycle without a verdict, and the
  first frame fails and restores 0 in the second frame's read cycle). The
  condition is now tested in the read cycle. A restore in the cycle of entry
  lands before the read, so the entry needs no test.
- A waiting software write also held back a second read. The frame that
  reads again is already waiting, so the software write waits for it, and
  the two deadlocked (W = 0, next PN 0, a frame with PN 0 advances to 1, its
  copy reads 1 and is recovered as 3 against 0 from c, software requests a
  write to the association, and the first frame passes). A second read now
  ignores a waiting software write.

The models also showed four points that the RTL and the specification
should state.

- The recovered PN cannot be below the lowest acceptable PN, so the late test
  can fire only in the carry case. With XPN a replayed old frame is recovered
  as a PN about 2^32 ahead, fails its ICV and is restored. The restore is
  what stops replayed frames from pushing next PN forward.
- With W > 0, 802.1AE accepts a PN again inside the window. The replay
  property is therefore checked as "no pass below the highest passed PN +
  1 - W", which is "no PN passes twice" only at W = 0. A software write
  starts a new history for its association.
- With the wide hold, the "this frame changed it" condition on the restore
  is not needed for correctness. With the restore made unconditional (a local
  edit), the message model still holds with the same state count. We keep
  the condition because it saves a write port cycle, and because it becomes
  necessary if the hold is ever narrowed (it fails together with early
  release).
- The two recoveries of a following frame differ exactly when the PN
  recovered from c lies below the lowest acceptable PN after every frame
  ahead passes. That is a frame replayed or late against the frames ahead,
  such as a copy of one of them, so a frame with a PN above those ahead
  always follows. In the model's small PN space frames go back far more
  often than on the chip.

How the RTL carries the rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The channel's RTL takes the rule in a narrower form, so that no 64-bit
recovery or maximum has to be formed twice. The model was not run with the
narrower form.

- In place of the two recoveries, a following frame is tested on its own
  advance, which must be by less than 2^29 without crossing a multiple of
  2^32 (short_jump). Every frame that it follows must have written no
  advance or passed the same test, with REPLAY_WINDOW below 2^29. Then the
  recovery from c gives the same PN for up to three waiting frames, which is
  the model's test of x against x_m. Every following frame that writes no
  advance, or a longer one, goes back and reads alone, which is the model's
  path for a recovery that differs, taken more often.
- Since every following frame advanced past the frame ahead of it, R is the
  table's value whenever a checked follower exists, so a failing frame with
  a checked follower writes nothing, and one without writes c, as the model
  does.
- A following frame that passes the test is not sent back by a restore
  since its read, as in the model. A restore that lands after the read of a
  frame that follows none, including in the cycle of the table's read,
  sends the frame back to read, in place of the model's test in the read
  cycle. The RTL reads the table a cycle after the read decision.
- A frame that goes back waits for no software write (the deadlock above).
- The committed value passes from a failed frame to its follower a cycle
  after the verdict, which is before the follower can be decided. A
  follower not yet checked keeps that value at its check.

Planted bugs and bench cases
----------------------------

Each planted bug is a constant in its model, false by default, and
``make model`` runs each one with the constant set. The table lists what the
checker found. Some bugs break more than one property, and the search with
several threads may report either. Pipeline values are in its own PN space,
where 5 is the top.

.. list-table::
   :header-rows: 1
   :widths: 22 10 30 38

   * - Switch
     - Model
     - Property that failed
     - Counterexample
   * - ``BUG_NO_MAX``
     - both
     - next PN moved backward, table differs from the message model
     - W = 2, next PN 7, a frame with PN 5 writes 6
   * - ``BUG_NO_CLAMP``
     - messages
     - PN recovered wrongly
     - W = 2, next PN 0, a frame with PN 0 is recovered beyond the top and
       cancelled
   * - ``BUG_WRAP_AT_MAX``
     - messages
     - next PN moved backward
     - next PN 11, a frame with PN 11 stores 0
   * - ``BUG_NO_INTERLOCK``
     - both
     - advance over an unseen write, table read meets a write
     - two frames with PN 0 on one association read next PN 0 back to back
       (pipeline: the second reads while the first writes its advance)
   * - ``BUG_EARLY_RELEASE``
     - messages
     - next PN below a passed PN
     - W = 1, next PN 7, a frame with PN 6 is checked and writes nothing,
       software writes 0, the frame passes
   * - ``BUG_SW_IGNORES_HOLD``
     - both
     - software write during a pending write-back, or to an owned entry
     - a frame advances next PN from 0 to 1, and software writes before its
       verdict (pipeline: while the frame is in the read stage)
   * - ``BUG_HOLD_AT_CHECK``
     - pipeline
     - software write to an owned entry
     - the hold is not yet set while a frame is in the read stage, and
       software writes its entry in that cycle
   * - ``BUG_ADVANCE_FIRST``
     - pipeline
     - table read meets a write
     - frame 1 on X fails in the cycle of frame 2's advance on Y, its restore
       is deferred, and frame 3 on X reads X while the deferred restore
       writes it
   * - ``BUG_SW_NO_RESERVE``
     - pipeline
     - frame read ahead of a waiting software write
     - a software write and a frame on the same association are both waiting,
       and the frame reads first
   * - ``BUG_RESTORE_OWN_OLD``
     - pipeline
     - table differs from the committed value raised by the waiting frames
     - W = 0, next PN 0, a frame with PN 0 advances to 1, a frame with PN 1
       follows and advances to 2, and the first fails and writes back 0
   * - ``BUG_NO_RECHECK``
     - pipeline
     - PN recovered or cancelled unlike the in-order reference
     - W = 0, next PN 0, a frame with PN 0 advances to 1, and its copy is
       recovered as 3 while the first can still fail
   * - ``BUG_FOLLOW_EXHAUSTED``
     - pipeline
     - frame cancelled unlike the in-order reference
     - W = 0, next PN 4, a frame with PN 5 sets the exhausted flag, and its
       copy follows and is cancelled while the first can still fail
   * - ``BUG_STALE_ADVANCE``
     - pipeline
     - table below the committed value raised by the waiting frames
     - W = 2, next PN 0, a frame with PN 0 advances to 1, its copy reads 1
       and has nothing to write, and the first fails and restores 0 in the
       copy's check cycle
   * - ``BUG_NO_COMMIT_PASS``
     - pipeline
     - oldest frame does not hold the committed value (with that check
       removed, table below the committed value)
     - W = 0, next PN 0, a frame with PN 1 advances to 2, a frame with PN 2
       follows and advances to 3, the first passes, and the second fails and
       restores 0 instead of 2
   * - ``BUG_NO_HANDOVER``
     - pipeline
     - oldest frame does not hold the committed value
     - W = 0, next PN 0, a frame with PN 0 advances to 1, a frame with PN 1
       follows and reads 1, the first fails and restores 0 in the second's
       check cycle, and the second advances to 2 a cycle later with 1 as
       its committed value instead of 0

Each counterexample becomes a case for the top-level testbench. Next PN is
read back over APB after each case. "Bad ICV" means a frame with a corrupted
ICV.

#. **In-window frame writes nothing** (``BUG_NO_MAX``). Set W = 32 and write
   next PN 1,000. Send PN 980 with a good ICV, then PN 960. Expect PN 980 to
   pass and PN 960 to fail (recovered as 2^32 + 960), with next PN 1,000
   after each.
#. **New association below the window** (``BUG_NO_CLAMP``). Set W = 32 and
   write next PN 1. Send PN 1 and PN 2. Expect both to pass and next PN 3.
#. **Last PN** (``BUG_WRAP_AT_MAX``). Write next PN 2^64 - 1 and send
   PN 2^64 - 1 (PN field 0xFFFFFFFF). Expect a pass, next PN 2^64 - 1 with
   the exhausted flag set, and the next frame on that association cancelled.
   Write next PN 2^64 - 1 again and repeat with a bad ICV. Expect a fail, the
   flag clear and a following good frame with PN 2^64 - 1 to pass. Then set
   W = 32, write next PN 2^64 - 1 and send PN field 5. Expect it to be
   cancelled (carry out of the top) with no write.
#. **Back-to-back frames on one association** (``BUG_NO_INTERLOCK``). Set
   W = 0 and next PN 100. Send two minimum-size frames back to back at line
   rate, the second an exact copy of the first (PN 100). Expect a pass, then
   a fail (recovered as 2^32 + 100), and next PN 101. Repeat with PN 100 with
   a bad ICV followed by PN 101. Expect a fail, a pass and next PN 102.
#. **Software write while an in-window frame waits** (``BUG_EARLY_RELEASE``).
   Set W = 32 and next PN 1,000. Send PN 990 with a good ICV and write next
   PN 1 while it waits for its verdict. Expect the table write to land only
   after the verdict of the frame (the end state is the same either way, so
   the order is what this case checks), the frame to pass and next PN 1.
#. **Software write while a frame is in flight** (``BUG_SW_IGNORES_HOLD``,
   ``BUG_HOLD_AT_CHECK``). Set W = 0 and next PN 100. Send PN 100 and write
   next PN 500, moving the write over every cycle from the frame's SecTAG
   beat to its verdict, once with a good ICV and once with a bad one. Expect
   the write to land after the verdict and next PN 500 in all runs.
#. **Restore in the cycle of another association's advance**
   (``BUG_ADVANCE_FIRST``). Set W = 0, next PN 100 on X and 200 on Y. Send PN
   100 on X with a bad ICV, PN 200 on Y and PN 100 on X with a good ICV. Move
   the second frame so that the verdict of the first falls in the cycle of the
   second frame's advance (a short first frame without a tag mask ahead has a
   late verdict). Expect a fail, a pass and a pass, with next PN 101 on X and
   201 on Y. A third frame that read the unrestored value would be recovered
   as 2^32 + 100 and fail.
#. **Software write under load** (``BUG_SW_NO_RESERVE``). Send back-to-back
   minimum-size frames on X at line rate with increasing PNs and write next
   PN on X during the run. Expect the write to complete within the time from
   table read to verdict of the frames of X already waiting (at most three)
   plus a few cycles, and the first frame on X that reads the table after the
   request to be checked against the written value.

Cases 9 to 15 need frames of one association to read the table before the
verdict of the frame ahead. Each starts with a NEXT_PN write, and the frames
are minimum-size and back to back. The first frame after the write computes
its own tag mask, so its verdict comes late and the frames behind it follow.

9. **Follower of a failing frame** (``BUG_RESTORE_OWN_OLD``, and the restore
   condition of the follow rule as first proposed). Set W = 0 and write next
   PN 100. Send PN 100 with a bad ICV and PN 101 with a good ICV. Move the
   second frame so that the verdict of the first falls in each cycle from the
   second frame's SecTAG beat to a few cycles after its check. Expect a fail,
   a pass and next PN 102 in all runs. Then send PN 101 again and expect a fail (recovered as
   2^32 + 101).
10. **Copy of a failing frame** (``BUG_NO_RECHECK``). Set W = 0 and write
    next PN 100. Send PN 100 with a bad ICV and an exact copy with a good
    ICV. Expect a fail, a pass (the copy is recovered as 100, not as
    2^32 + 100) and next PN 101. Repeat after writing next PN 2^64 - 2 with
    PN field 0xFFFFFFFE, where a copy checked against the advanced value
    would be cancelled beyond 2^64 - 1. Expect a fail, a pass and next PN
    2^64 - 1 with the exhausted flag clear.
11. **Copy of a failing last PN** (``BUG_FOLLOW_EXHAUSTED``). Set W = 0 and
    write next PN 2^64 - 2. Send PN 2^64 - 1 with a bad ICV and an exact copy
    with a good ICV. Expect a fail, then a pass rather than a cancel, and
    next PN 2^64 - 1 with the exhausted flag set.
12. **In-window copy while the frame ahead fails** (``BUG_STALE_ADVANCE``).
    Set W = 32 and write next PN 100. Send PN 100 with a bad ICV and an exact
    copy with a good ICV. The copy reads 101, is recovered as 100 inside the
    window and has nothing to write. Move the copy so that the verdict of the
    first frame falls in each cycle from the copy's table read to its check.
    Expect a fail, a pass and next PN 101 in all runs.
13. **Pass ahead of a failing follower** (``BUG_NO_COMMIT_PASS``). Set W = 0
    and write next PN 100. Send PN 101 with a good ICV and PN 102 with a bad
    ICV. Expect a pass, a fail and next PN 102. Then send PN 101 again and
    expect a fail (recovered as 2^32 + 101).
14. **Software write behind a frame that reads again** (the software
    condition of the follow rule as first proposed). Set W = 0 and write next
    PN 100. Send PN 100 with a good ICV and an exact copy, and write next PN
    500 while the first frame waits for its verdict. Expect a pass, a fail
    (the copy recovered as 2^32 + 100), the write to land after the copy's
    verdict and next PN 500.
15. **Follower checked after a restore** (``BUG_NO_HANDOVER``). Set W = 0
    and write next PN 100. Send PN 100 and PN 101, both with a bad ICV. Move
    the second frame so that the verdict of the first falls in each cycle
    from the second frame's table read to its check. Expect two fails and
    next PN 100 in all runs. Then send PN 100 with a good ICV and expect a
    pass and next PN 101. The replay run sends this case at line rate as
    sixteen failing frames in order, each following the one before it.

What the models leave out
-------------------------

- Association enables, SCI lookup misses, bypass and malformed frames. None
  of them reads or writes the PN table.
- PN 0 is treated like any other PN, although a sender never uses it.
- Key install, the key and SA memories, and the tag mask ahead (including its
  discard on a next PN write).
- Window changes at run time, reset, and frames dropped at the wake stage.
- Frame lengths and the cycle budget of the verdict (lolo-msrx design
  review, finding 4). A verdict can come in any cycle after the check, so
  the pipeline model also allows timings that the wire cannot produce.
- The APB bridge and its clock crossing, reduced to one request register.
- The ICV itself. A frame can pass with any recovered PN, which is wider than
  the chip, where a frame passes only if the recovered PN is the sender's.
- More than two associations, three frames in the message model, or three
  slots for checked frames in the pipeline model. The PN space and the
  software values were cut to keep the run short. With a 16-value PN space
  and all 16 software values, the message model took 28 minutes for 75
  million states, and 13 minutes with symmetry reduction.
- W = 1 and more than 3 values of the low part in the pipeline model. W = 2
  covers the window and W = 0 the PN jumps. Three values of the low part
  leave little room between the value a frame reads and c, so frames read
  again far more often than on the chip. The model still reaches three
  waiting frames of one association that each raised the entry, a frame that
  reads on its own behind two others, a second read after a restore, and a
  restore raised by a frame behind.
- Throughput. The model shows that the follow rule keeps the replay state
  right, not that frames with unexpected PNs now keep up with the wire. The
  limit run of finding 15 measures that.
- Liveness is checked in rumur's form, where from every reachable state a
  drained state can be reached. This rules out deadlock but not starvation.
  Starvation of a software write is covered instead by the order check
  above.
