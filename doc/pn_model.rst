PN replay models
================

Each channel keeps a next PN per association in its 64-entry PN table. A
frame reads it after the lookup, advances it at once to max(next PN, PN + 1)
and restores it at the verdict if the frame fails and had changed it
(lolo-msrx architecture, Channel pipeline items 2 to 4 and 9, and Memories).
We checked this protocol in two Murphi models before the RTL, which also
cover findings 2 and 6 of the lolo-msrx design review. One covers the
messages between the sender, the replay state and software. The other covers
the replay pipeline cycle by cycle. Both run under rumur 2025.02.02 (Debian
package ``rumur``, installed by the make target if missing) with

.. code-block:: sh

   make -f formal/Makefile.model model

which checks both clean models and all planted bugs, and fails if a clean
model fails or a planted bug gives no counterexample. Output goes to
``build/model_check/``.

Abstraction
-----------

Both models use the same small PN space.

- The 32-bit PN field of the SecTAG has 4 values and the upper half has 3, so
  the PN space holds 12 values and PN 11 stands for 2^64 - 1.
- The window is picked at reset from 0, 1 and 2, which keeps it below the
  size of the low part as XPN requires.
- Software writes next PN values 0, 7 or 11 (7 lies past the first wrap of
  the low part).
- There are two associations, declared as a scalarset so that symmetric
  states are merged.
- The ICV result is a free choice at each verdict.

This reaches the clamp at zero, the wrap of the low part, the carry out of
the top and the exhausted flag. A model PN of block b and low part l maps to
b x 2^32 + l on the chip. The bench cases below use real values with the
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
- two slots for checked frames waiting for their verdicts, with the verdict
  and restore in one cycle,
- the PN table as a register file with registered read data and no
  read-during-write bypass, plus the exhausted and hold flops,
- one write port with the arbitration below,
- one software write request from the register slice.

A SecTAG can enter the lookup stage in any cycle, and the oldest checked
frame can end with a pass or a fail in any cycle. Alongside the hardware, the
model keeps the message model's next PN per association and updates it at
each check, verdict and software write.

The model checks these properties.

- **Ownership.** An advance is written only when no older frame of the
  association waits for a verdict. A restore is written only over the advance
  of the same frame. A software write lands only when no frame of the
  association is between its table read and its verdict.
- **Data.** The registered read data at the check equals the next PN of the
  message model, and so does the table at the end of each cycle.
- **Order.** No table read meets a write to the same entry in the same cycle,
  and no frame reads ahead of a waiting software write to its association.
- **Replay.** The replay properties of the message model hold.
- **Progress.** The pipeline and the software write can always drain.

Frames complete in arrival order by construction in both models.

Results
-------

Both clean models hold. Run times are for two verifier threads.

.. list-table::
   :header-rows: 1

   * - Model
     - Frames at most
     - States
     - Run time
   * - messages
     - 3
     - 4,433,606
     - about 70 s
   * - pipeline
     - 5 (lookup, read, check, 2 waiting)
     - 2,266,350
     - about 40 s

Each planted bug gives a counterexample in under a second. The whole
``make model`` takes about two and a half minutes with the C builds.

What we decided
---------------

- **Write port.** The restore goes first, then the advance, then software. A
  restore is written in its verdict cycle and does not wait. An advance that
  meets a restore stalls the check stage for one cycle, and the stages behind
  it stall too. Software takes only a cycle with no restore and no advance.
- **Hold.** The hold on an association is set when a frame enters the table
  read stage and cleared by that frame's verdict. It covers every frame,
  including frames that turn out cancelled or below next PN. The narrower
  rule (hold only while a write-back is pending) lets a software write land
  between the check and the verdict of a frame that wrote nothing (bug
  ``BUG_EARLY_RELEASE`` below). On in-order traffic all frames advance, so
  the wider hold costs nothing there.
- **Release.** The lookup stage sees the release in the verdict cycle itself,
  so a waiting frame reads in the next cycle without a bubble. This keeps a
  cycle out of the interlock loop of finding 6. It is safe only because the
  restore does not wait for the port (``BUG_ADVANCE_FIRST``).
- **Software write against a pending write-back.** The write waits until the
  frame's verdict and its restore are written, then lands, so the software
  value stands. A waiting software write also blocks new reads of its
  association, so it waits for at most one frame of that association. Frames
  of other associations go on until a blocked frame reaches the lookup stage.
- **Held value.** A frame holds the entry as its table read returned it, next
  PN and exhausted flag together, and not the max. Because of the hold, this
  is the table value just before the frame's advance. An exhausted entry
  cancels its frames, so a frame that advanced read the flag clear, and
  writing the pair back clears the flag only when this frame set it.
- **Changed.** A frame changed the entry if its recovered PN is at least the
  next PN it read, compared in 65 bits. A frame with PN 2^64 - 1 on an entry
  at 2^64 - 1 therefore counts, since it sets the exhausted flag.
- **Top of the PN space.** PN 2^64 - 1 leaves next PN at 2^64 - 1 and sets
  the exhausted flag. A software write clears the flag.
- **Carry out of the top.** When the recovery needs the upper half plus one
  and the upper half is already all ones, the PN lies beyond 2^64 - 1. The
  frame is cancelled and writes nothing.

The models also showed three points that the RTL and the specification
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

Planted bugs and bench cases
----------------------------

Each planted bug is a constant in its model, false by default, and
``make model`` runs each one with the constant set. The table lists what the
checker found.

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
   PN on X during the run. Expect the write to complete within one frame's
   time from table read to verdict plus a few cycles, and the first frame on
   X that reads the table after the request to be checked against the
   written value.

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
- More than two associations, three frames in the message model, or two
  waiting frames in the pipeline model. The PN space and the software values
  were cut to keep the run short. With a 16-value PN space and all 16
  software values, the message model took 28 minutes for 75 million states,
  and 13 minutes with symmetry reduction.
- Liveness is checked in rumur's form, where from every reachable state a
  drained state can be reached. This rules out deadlock but not starvation.
  Starvation of a software write is covered instead by the order check
  above.
