Test plan
=========

The top-level testbench, ``msrx_tb``, drives ``msrx_top`` only through its ports, from the interface document (Interface of msrx_top). It builds every frame with the GCM reference package (``msrx_tb_gcm_pkg``), predicts each frame's stream bytes and completion from a model of each channel's registers, and checks every byte, flag and field that the design puts out. It uses no DPI, writes no files and sets no parameter of the design. A run is chosen by ``+test=NAME`` and ``+seed=N``, and ``+period_ns`` sets the ``clk`` period (0.709 ns unless given). The last line of a passing run is ``BENCH PASS``.

Stimulus
--------

- ``clk`` runs at the given period and ``pclk`` at 10 ns, started at a phase that the seed sets, so the two clocks never keep a fixed relation.
- Each link sends at 50 Gb/s. A frame costs its bytes plus 24 on the wire (FCS 4, preamble 8, gap 12), so a 1,518-byte frame sends 1,514 bytes at the pins and costs 1,538. A byte budget paces the beats, and a second rule keeps them to 4 in any 7 cycles. The testbench also counts the beats it drove and fails itself if it broke that rule.
- Protected frames are built at the moment their first beat is driven, with the keys that the far end holds at that moment. This lets a run change keys on both sides while traffic flows.
- Both resets start high and fall a quarter ``clk`` period after time zero, ahead of the first edge of either clock, so the reset synchronizers assert on an edge as they would in silicon. No output is judged before its reset has acted. The stream and completion ports count from the second ``clk`` edge with ``rst_n`` low, and ``apb_pready`` from the fall of ``presetn`` (or from the first ``pclk`` edge with ``presetn`` low, if it never fell). This is what lets every run start from random or all-ones register and memory contents.
- The APB master resets with ``presetn``: it drops an access at once and starts none while ``presetn`` is low.
- Random numbers come from the testbench's own generator, seeded by ``+seed``, so a run repeats exactly on the same simulator. Processes that wake on the same edge (the MAC drivers, the traffic streams, the ready drivers and the test itself) draw from that one generator and share the transmit queues in an order that the simulator chooses, so another simulator can give other stimulus for the same seed.

Reference
---------

Each channel has a model of its SCI table, window, enables and associations, which follows every APB write that the run makes. A frame's expected stream bytes and completion are computed by the reference package when its first beat is driven, against the model as it stands then, so frames meet the model in the order that the channel sees them.

In revision B, the model also follows the two features that revision B adds to CTRL. With BURN set, a frame given ICV_FAIL keeps its advance, so the model's next PN moves on. The fail lockout is followed at each completion, in frame order. A PASS returns the run of ICV failures to 0 and other verdicts leave it, the eighth failure sets LOCKED, and every later completion of the channel must be CANCELLED with the frame's own association and length. COUNT leaves CANCELLED out. STATUS is read only once a channel's frames have completed, and LOCKED and FAILS must agree with the model.

Where the specification allows more than one outcome, the testbench accepts each allowed one and no other:

- Writes that change an association, the SCI table or the enables while frames arrive open a window that starts 64 cycles before the first write and ends when the last write completes. The channel can act on a write at any point of its access, and a frame held at the interlock reads its association well after its first beat, so a frame that starts in the window may follow the old or the new configuration, completely. Once a frame has followed the new one, a later frame that follows the old one fails the run. Frames outside the window must follow the configuration of their time.
- The far end changes its key when the install is acknowledged, so every frame in an install's window is sent under the old key. It either passes with its plaintext, or is read after the install and fails its ICV with the bytes that the new key gives and its PN restored. The model's next PN follows the outcome that was seen.
- A frame that starts while the channel is disabled must leave no trace and is counted in DROPPED. One that starts while a CTRL write that changes ENABLE is under way may leave no trace or complete in any way, and its outcome is printed.
- A frame in flight during a CTRL write that changes CLEAR may see the old or the new value, and once one frame has seen the new value every later frame must too. The model keeps every lockout state that the completions so far allow, for each CLEAR value since reset. A frame in flight while CLEAR is set may be CANCELLED or given its own verdict, and a failure in flight while CLEAR returns to 0 may or may not be counted. A STATUS read narrows the states to the one it shows. BURN is changed only between frames.
- While a run holds ``axis_tready`` or ``cpl_ready`` low, and for a margin around it, a frame may be delivered whole, cut (TRUNCATED, with bytes that are a prefix of what it would have delivered) or dropped without trace. The frames that left no trace must equal DROPPED.
- A frame longer than 2,000 bytes must end TRUNCATED with a prefix of its plaintext. The specification does not say where the stream ends.
- An APB access that meets ``rst_n`` may end normally or with PSLVERR. After an error, only a memory (keys, SA, next PN) may have changed.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - rule
   * - stream bytes
     - every byte of every delivered frame equals the reference, and each frame ends with ``axis_tlast``
   * - transfers
     - ``axis_tid`` names a channel, ``axis_tkeep`` is contiguous from byte 0 and full except on the last transfer
   * - AXI4-Stream
     - a transfer held with ``axis_tready`` low keeps ``axis_tvalid``, ``axis_tkeep``, ``axis_tlast``, ``axis_tid`` and its kept bytes
   * - completions
     - channel, association, verdict and length equal the reference, in frame order for each channel, and ``cpl_length`` equals the bytes delivered
   * - completion after tlast
     - ``cpl_valid`` rises only after the cycle in which the frame's ``axis_tlast`` transfer was accepted
   * - shares
     - while every channel is backed up behind the stream or the completions, each channel gets at least half of an even share of the transfers and of the completions taken, since both merges are round-robin
   * - completion hold and rate
     - ``cpl_valid`` and the fields hold while ``cpl_ready`` is low, and no two completions are taken in consecutive cycles
   * - registers
     - reads return the model's values; COUNT and DROPPED equal the testbench's counts once traffic has drained
   * - resets
     - ``axis_tvalid`` and ``cpl_valid`` are low from the second edge of ``rst_n`` low, ``apb_pready`` is low while ``presetn`` is low, and frames that start before the core leaves reset (4 cycles after ``rst_n`` rises) leave no trace
   * - hangs
     - every APB access completes within 3,000 ``pclk`` cycles, every expected frame completes, and a watchdog ends a run at about twice its passing length

The completion latency (cycles from the edge that samples a frame's last beat at the pins to the first edge that samples its ``cpl_valid``) is held to the bound of the interface document, section Completion latency: 86 cycles for in-order frames and 230 for the others. It is judged for every frame that met no back-pressure from the time the engine last held no frame, which the testbench takes as the last cycle in which no frame of any channel was outstanding. The testbench follows the in-order class as the document defines it, with the two associations of each channel that received frames last and the run of in-order frames on the channel, and a frame over its bound fails the run. Each run prints ``FIGURE completion_cycles``, the largest value over frames that met no back-pressure, and the worst of each channel for in-order frames and for the others. The largest latencies judged are 62 cycles for in-order frames and 168 for the others, both in ``minsize``, the latter a frame that waited for a context slot. The 8-cycle verdict bound for in-order traffic is asserted inside the channel. The runs that keep it busy at line rate are ``minsize`` and ``residue``.

Runs
----

Revision B's testbench is revision A's with the patch in ``eco/`` applied. It models both features of CTRL in every run and adds the cases that the table below gives after "Then", "Last" or "Revision B" for BURN, CLEAR, LOCKED and FAILS. Revision A's testbench runs the rest of each row.

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - run
     - content
     - covers
   * - ``workload``
     - All six channels configured, 12 back-to-back 1,518-byte frames on each link, then 3,000 cycles with links up and no frames. Prints ``FIGURE rx_gbps`` (the slowest link, 1,538 bytes a frame, counted between its second and last completions) and the load and idle window markers.
     - throughput goal of 49.5 Gb/s, activity for power
   * - ``minsize``
     - Back-to-back 60-byte frames at line rate (one in about 19 cycles) on one association with explicit SCI, a PN jump, then four associations in turn, then all six links at once. Then on every link a frame nine PNs ahead, whose mask is computed for it, and right behind it a frame six below that, which reads the PN table again alone after the first frame's verdict (with a window of 0 it is recovered 2^32 ahead and fails). No frame may be cut and DROPPED must stay 0. Last, six frames with unexpected PNs on channel 5, whose later frames wait for a context slot and read their association late. These may be cut or dropped, as the specification allows, and in-order frames follow.
     - design review findings 4, 6 and 10, completion rate, a frame that reads the PN table again, association read after a slot wait
   * - ``residue``
     - Sizes 60 to 92 bytes in every combination of encrypted or integrity-only and explicit or implied SCI, so that the secure data length takes every residue modulo 16 and the last beat every length, then ES and SCB with implied SCI and random sizes up to 124. All at line rate on one association, which the last PN then exhausts.
     - findings 5 and 11, SL boundaries 47 and 48
   * - ``verdicts``
     - ICV failures (ICV, ciphertext, header and integrity-only data corrupted), each followed by the same PN passing. MAC errors on protected, untagged and malformed frames. Every malformed rule, NO_SA by unknown explicit and implied SCI, invalid entry and disabled association, LATE, untagged frames, frames of 2,000 and 2,040 bytes, the lowest of two equal SCI entries, EXHAUSTED, and all nine counters. Three times, an advance on association 2 held behind a late verdict on association 0 while a frame on association 3 reads the PN table, with both next PNs read back. Then BURN clear and set: the failure's next PN, MAC errors and over-length frames still restored, a replay that moves next PN past the sender until NEXT_PN is written, and PN 2^64 - 1 failing with its exhausted flag kept. Seven failures among frames of every other verdict, then a pass. Eight failures followed by frames of every verdict, all CANCELLED, with next PN, COUNT and STATUS read and channel 0 unaffected. Ten failures with CLEAR set. Eight failures decided while ``cpl_ready`` is low. A pass on one association ending a run on the other, and eight failures split across two associations.
     - frame format, verdict order, restore on failure, PN write port, BURN, fail lockout
   * - ``replay``
     - Window 32 and next PN 1,000: a reordered frame, a replay below the lowest PN (ICV_FAIL, since it is recovered into the next 2^32 range), the lowest PN itself. A new association with next PN 1 (PN 0 is LATE). XPN recovery across 2^32. PN 2^64 - 1 failing, then passing, the exhausted flag in EXHAUSTED and STATUS, its clearing by NEXT_PN. A recovery that wraps past 2^64 - 1 (LATE). NEXT_PN written while a 1,518-byte frame on the association owes its verdict, passing and failing. NEXT_PN reads after a low word alone. Three pairs of a frame 16 PNs ahead and a frame 6 below it inside the window, back to back, the second reading the table again after the first's verdict.
     - finding 2, PN table rules
   * - ``install``
     - Key and SA installs, SA alone, key alone, association enable off and on, and SCI entry changes, all while frames on three associations of the same channel arrive. The same three installs between in-order 60- to 92-byte frames, whose tag masks computed ahead under the old key must be dropped. CTRL written during a frame, while disabled, and back on, and its reserved bits. Then CLEAR written while frames arrive at line rate: set and cleared during passes behind eight failures, returned to 0 during a run of failures, and set and cleared during failures on a locked channel. Last, the eighth failure starts at 16 offsets, 3 cycles apart, around the write that sets CLEAR.
     - key install, SCI table and control word rules, CLEAR with frames in flight
   * - ``stall``
     - Minimum frames on one channel and 1,518-byte frames on another. ``axis_tready`` low for 2,000 cycles, then ``cpl_ready`` low for 2,000 cycles, then both at random, each followed by recovery. At least one frame must be cut or dropped in the first stall, and counters and DROPPED must match at the end. Then all six channels carry 60- to 200-byte frames on three associations in turn, so that no frame finds a tag mask ahead, with next PNs from 1, 2^30 and 2^40 and 30% of the frames integrity-only, corrupted or on an unknown SCI. ``axis_tready`` is high in 40% of cycles for 2,800 cycles and then ``cpl_ready`` in 10%, and the shares are counted over the last 2,500 of each. Three stalls of 300 cycles under 60-byte frames follow, then 60-byte integrity-only frames, whose last transfer leaves before their verdict, with ``cpl_ready`` at random. One in-order frame on every association closes the run, and its next PN is read back.
     - finding 8, back-pressure rules, merge shares, association reads and PN write-back while frames queue for context slots
   * - ``core_reset``
     - ``rst_n`` for 16 cycles in mid-traffic during a register write. Reset values of every register, keys kept over the reset. ``rst_n`` across a frame, with a frame and an APB write starting in the first cycle after release. ``rst_n`` for 400 cycles with accesses inside it (PSLVERR). Traffic resumes. Last, ``rst_n`` with one channel locked under BURN and another at three failures clears CTRL, LOCKED and FAILS, and the lockout sets again after eight failures.
     - finding 3, ``rst_n`` rules, lockout reset
   * - ``apb_reset``
     - ``presetn`` for 3 ``pclk`` cycles with nothing in flight, during a write and during a read, each followed by an access in the first cycle after. A NEXT_PN write waiting on a 1,518-byte frame's verdict is cut by ``presetn``, and the next write to another register must wait, be performed and read back, while the cut write still lands. Last, ``presetn`` with the channel locked under BURN, and again with three failures, leaves CTRL, LOCKED and FAILS, and frames stay CANCELLED.
     - findings 3 and 12, ``presetn`` rules
   * - ``reset_random +seed=1``, ``+seed=2``
     - Every input at random, APB included, with both resets released, then both resets at their minimum length at random offsets. ``rst_n`` starting in each ``clk`` cycle of a register write, ``presetn`` starting in each ``pclk`` cycle of one, both together at random points, each followed by an access. The reset value of every register of every channel, with SCI entries 0 and 15, is read after the first resets. Traffic then resumes on a channel idle since the reset.
     - findings 1 and 3, random start state
   * - ``idle_config``
     - STATUS shows every channel's clock stopped after reset. A channel idle since reset is configured, read back and carries frames, with its clock running during a 1,518-byte frame and stopped after it. It is configured again, with an association above 31, and frames sent after CTRL is cleared are dropped. A channel that never saw a frame gets PN table and SCI table writes. ID, CONFIG, every kind of address outside the map, and the reserved CTRL bits of every channel. A locked channel at rest, and one at three failures, is cleared with its clock stopped, and STATUS reads 0 once the write completes. Last, every word of every SCI table is written with its own value and read back, and after a 16-cycle ``rst_n`` every word reads 0.
     - finding 1, address decoding, SCI table reset, CLEAR at rest

Limits
------

Two runs measure what sign-off does not hold the design to, and they are not part of sign-off. ``make bench-limits`` builds both with Verilator under ``build/bench_limits``, runs them, prints their ``FIGURE`` lines and fails if either run fails.

``+test=unexpected_pn`` of the top-level testbench sends 40 minimum frames on one association of channel 0, each with a PN that the channel did not expect, with ``axis_tready`` high (design review finding 15). It does so at line rate and with frame starts 24, 32, 40, 48 and 56 cycles apart. Cut and dropped frames are accepted by the scoreboard, which still checks their bytes, and each spacing prints ``FIGURE unexpected_pn_cut_S``, ``unexpected_pn_dropped_S`` and ``unexpected_pn_first_lost_S`` (the first frame lost, counted from 0, or -1). The run fails if any frame was cut or dropped.

The channel testbench ``msrx_channel_bound_tb`` (in ``tests/unit/channel``) drives one channel at 50 Gb/s, where each frame also takes 24 bytes of line time. Credits come back three cycles after each beat and verdict, except where ``slot_wait`` holds them back. The testbench checks every verdict and every plaintext byte against the GCM reference package. Any frame may be cut as TRUNCATED, and only a prefix of its output is then checked. The channel restores the next PN of a cut frame and never sees a dropped one, so once the traffic has drained the testbench writes NEXT_PN of such a frame's association again. For each class it prints

- ``FIGURE verdict_cycles_CLASS``, the largest number of cycles from the edge that samples a frame's last beat to the edge that registers ``verdict_valid``,
- ``FIGURE writeback_cycles_CLASS``, the same count to the edge that writes the frame's advance or restore into the PN table, or -1 when no frame of the class writes after its last beat (a long frame writes its advance before it, and a reordered frame writes nothing),
- ``FIGURE cut_CLASS`` and ``FIGURE dropped_CLASS``, the frames of the class that were cut and dropped,
- ``class CLASS: N frames measured``, where the cut and dropped frames are not counted. Of ``slot_wait`` only the frames that waited for a context slot are measured.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - class
     - frames
   * - ``in_order``
     - in order on one association, then on two in turn, 60 to 92 bytes, after the first 8 of each
   * - ``next_pn_write``
     - the first frame after a NEXT_PN write of the expected value
   * - ``key_install``
     - the first frame after a key and SA install
   * - ``pn_jump``
     - a frame 100 PNs ahead of the expected one
   * - ``third_association``
     - three associations in turn, each in order
   * - ``slot_wait``
     - frames that waited for a context slot under back-pressure. In 11 runs the plaintext credits are held back for 200 to 400 cycles, in steps of 20, while a 400-byte frame and then minimum frames arrive on one association, each 11 PNs above the last. Frames go on for 200 cycles after the credits return.
   * - ``after_failure``
     - the in-order frame after one that failed its ICV
   * - ``pn_skip``
     - a frame one PN past the expected one
   * - ``in_order_K``
     - minimum frames in order at line rate on K associations in turn (K is 1, 2, 3, 4, 8 or 16), which are AN 0 of secure channels 0 to K - 1. One run has explicit SCIs and one implied SCIs, each with 2 + max(8, 32 / K) rounds. ``in_order_1`` also has a run of 18 frames of 1,518 bytes.
   * - ``in_order_mixed_K``
     - as many frames as one ``in_order_K`` run, and 160 for K = 4, 60 to 200 bytes long, on associations taken at random, with explicit or implied SCIs at random (``+seed=N``, 1 unless given). For K up to 4 every association first sends once in random order, and after that an association that has seen 14 frames of others since its own last frame sends next.
   * - ``in_order_mixed_4_loose``
     - 160 more such frames on the same four associations, without the limit of 14
   * - ``warm_up``
     - the first two frames of each association in every ``in_order_K`` and ``in_order_mixed`` run
   * - ``pn_gap_1``, ``pn_gap_100``
     - minimum frames in order at line rate on association 4, alone or in turn with association 8, and then the first frame G PNs past the expected one (G is 1 or 100), after which traffic goes on in order from the new PN. Each case runs with explicit and with implied SCIs.
   * - ``pn_gap_2_alone``
     - the same with G = 2 on association 4 alone
   * - ``pn_gap_2_between``
     - the same with G = 2 in turn with association 8, so that a frame of association 8 comes between
   * - ``after_gap``
     - the 8 frames on the channel after each ``pn_gap`` frame
   * - ``reordered``
     - with a replay window of 32, PN n + 1 is sent before n among minimum frames in order on one association. The late frame n is measured, and both must pass.
   * - ``behind_late_same``
     - the frame right behind a frame 10 PNs past the expected one on the same association, in traffic on one association and on two in turn
   * - ``behind_late_other``
     - the frame right behind such a frame, on the other of two associations in turn
   * - ``unexpected_every_frame``
     - 40 minimum frames on one association at line rate, each with a PN 10 above the last one sent (design review finding 15 at the channel)
   * - ``unexpected_every_frame_S``
     - the same with frame starts S cycles apart (S is 24, 32 or 40)
   * - ``unexpected_long``
     - runs of 12 frames of 200 to 400 bytes at line rate on association 4, alone or in turn with association 8, each 10 to 200 PNs above the last one sent on its association. Each case runs with explicit and with implied SCIs.
   * - ``after_next_pn_write_S``
     - the first frame after a NEXT_PN write of the expected value, whose beat 1 (with the TCI) is sampled S cycles after the edge that acknowledges the write (S is 0 or 40)
   * - ``after_key_install_S``
     - the same after the write to INSTALL of a new key
   * - ``after_core_reset_S``
     - the same after a core reset of 16 cycles, once the SCI table, the enables and, last, REPLAY_WINDOW have been written again. The key, SA and PN memories keep their contents.
   * - ``follower_pointer``
     - a frame 10 PNs ahead on association 4 and the next frame behind it, whose first beat comes 40 to 44 cycles after the first frame's, so that one placement reads the PN table in the cycle of the first frame's verdict. A forged frame (bad ICV, 1000 PNs ahead) on association 4 or 8 follows each pair, and next PN is read back.
   * - ``mac_error_jump``
     - a 60-byte MAC_ERROR frame 100 PNs ahead, decided before its own mask is in. Then, with the plaintext credits held and a frame of 328 to 376 bytes on association 8 filling the ingress FIFO, such a MAC_ERROR frame and the frame behind it, which claims the mask that the first asked for and is cut after its PN beat. Next PN is read back after each case.
   * - ``install_wait``
     - an install of association 4 requested 22 to 62 cycles after the start of a frame 2^29 PNs ahead, in steps of 8. The next frame behind it reads its key early and waits for the first frame's verdict before its PN read. A frame under the new key follows, and next PN is read back.
   * - ``install_ask``
     - an in-order frame on association 4 with an install requested 0 to 16 cycles after its start, and two frames under the new key. Next PN is read back.
   * - ``prime_cut``
     - a NEXT_PN write of the expected value to association 4, swept over 9 cycles, while association 8 sends minimum frames at line rate, and the first frame on association 4, whose beat 1 is sampled 40 or more cycles after the access completes
   * - ``bursts_four``
     - minimum frames on associations 0, 4, 8 and 12 in turn, two back to back on each, in 6 rounds of which the first two are ``warm_up``, with explicit and with implied SCIs
   * - ``reorder_after_jump``
     - 40 pairs at line rate on association 4: a frame 10 PNs ahead, then a frame 6 below it inside the window of 64

For ``after_next_pn_write_S``, ``after_key_install_S`` and ``after_core_reset_S`` the access is made once alone to learn its latency and then again beside the frame, and the run fails if beat 1 misses its cycle. In the same way an ``unexpected_long`` frame fails the run if its last beat is sampled fewer than 34 cycles after its beat 1. For the 1,518-byte run of ``in_order_1`` and for ``unexpected_every_frame``, the testbench counts the mask and counter blocks that the keystream unit takes and prints them as a share of the round units' capacity of 4 blocks in 14 cycles (``FIGURE round_unit_load_CLASS``, in percent).

Each random run prints the longest run of frames of others that an association saw between two of its own, and a run with the limit fails if it is over 14. The loose run is there to show what a longer wait costs, and it need not break the limit for every seed.

A context slot is freed only once its frame's counter blocks have gone to the round units, and they wait for room in the keystream buffer, which empties as plaintext leaves. In ``slot_wait`` the long frame's blocks fill that buffer while the credits are held, so the frames behind it keep their slots and later frames wait. With minimum frames alone the ingress FIFO fills first, and frames are cut or dropped and seldom wait. Cut and dropped frames are allowed in this class.

The classes held to the 8-cycle bound are those that "Output" in Interface of msrx_top holds to it. They are listed in one table at the top of the testbench:

- ``in_order``, ``third_association``, ``after_failure`` and ``pn_skip``,
- ``in_order_K`` for K up to 8 and ``in_order_mixed_K`` for K up to 4,
- ``pn_gap_1``, ``pn_gap_2_between`` and ``reordered``,
- ``after_next_pn_write_40``, ``after_key_install_40`` and ``prime_cut``,
- ``unexpected_long`` and ``bursts_four``.

The other classes are measured and printed only. A frame of a held class must be decided within the bound and must be neither cut nor dropped. If it raises its association's next PN it must also write its advance within the bound. As "Output" allows, frames decided behind a late frame of another class, a cut frame or a frame that waited for a context slot can miss the bound until a frame is in bound again, for at most 8 frames. These are let through, and their number is printed for each held class. The class figures include them.

A held class that the channel is known to miss is a listed miss, in a second table of the testbench. Its frames over the bound are counted and printed (``class CLASS: listed miss, N frames over the bound``) and do not fail the run, but a listed class found in bound does, so that the table follows the design. ``bursts_four`` is the only listed miss. In every round after the warm-up the second frame of association 0 is decided 21 or 22 cycles after its last beat, or 17 or 18 with implied SCIs. Association 0 starts the run with one mask ahead, so its second frame claims a mask that is still being computed. That entry is freed only when the mask arrives, the frame's own ask for PN + 2 then finds no place in the full store, and every later round starts the same way.

The directed runs ``follower_pointer``, ``mac_error_jump``, ``install_wait`` and ``install_ask`` check exact verdicts, plaintext and next PN, and their timing is printed only. Each of them must also reach the situation that it is there for, or the run fails: a PN read in the verdict cycle of a frame of its association, a MAC_ERROR frame and a cut frame restoring before their mask is in, an install between a frame's key read and its verdict, and installs on both sides of a frame's key read. In the same way ``prime_cut`` fails the run if the masks asked for the written association never wait for a frame of association 8. A frame sent under the old key gets the verdict of the key that its association read. The testbench sees the channel's key and SA read and the install's write, and a frame that read after the install must fail its ICV with the bytes that the new key gives. Next PN is then taken from the verdicts seen, each frame that passed raising it past its PN. ``reorder_after_jump`` is a limit of the channel (Where requests meet, in Interface of msrx_top), and its cut and dropped frames are printed only.

The testbench prints ``BENCH FAIL`` if a held frame misses the bound or is lost, if a held class has no frames or any class has no measured frame, or if a verdict, a byte or a next PN read back is wrong. It also fails if a frame misses its placement, a random run goes over its limit, a directed run misses its situation or a listed miss is in bound. ``make bench-limits`` also fails the run if the channel's verdict-bound assertion fires. The run goes on past the assertion, so that every class is measured. ``+verbose`` prints the edges of every frame at the end.

Self-check
----------

Each check has been seen to fail. Traffic and APB faults were seen on the design itself during its bring-up. The rest can be shown with ``+inject=WHAT``, which corrupts one expectation or one observation:

.. list-table::
   :header-rows: 1

   * - ``+inject=``
     - what fails
   * - ``expected_byte``
     - a stream byte of the first frame
   * - ``expected_status``
     - the verdict of the first frame
   * - ``register``
     - the first register read
   * - ``counter``
     - the PASS counter
   * - ``tkeep``
     - the ``axis_tkeep`` of the first transfer
   * - ``tlast_late``
     - the completion-after-tlast rule
   * - ``axis_hold``
     - the AXI4-Stream hold rule

The install checks were also seen to fail on two faulty copies of the design: one whose install never writes the key memory, and one that keeps the tag masks computed ahead under the old key. Faulty copies showed the later checks too:

- a stream merge with fixed priority fails the transfer shares, and a completion merge with fixed priority the completion shares,
- a NEXT_PN read that returns association 5 for association 4 fails the read-back after the loaded phase of ``stall``,
- a completion queue that keeps its head ready after releasing its last verdict fails on the integrity-only frames of ``stall``,
- a channel that takes the association's hit flag from the SCI compare of the current beat fails on the queued frames of ``stall``,
- an SCI table whose reset write to one entry is inverted fails the table check that ends ``idle_config``,
- a channel whose BURN also keeps the advance of a MAC error fails the next PN read in ``verdicts``, and one whose clock stays stopped for a CLEAR write fails the STATUS read at rest in ``idle_config``,
- a completion queue that sees each frame sent 32 cycles late fails the completion bound on in-order frames in ``minsize`` (``tests/faults``).

The keystream buffer asserts its own flow control beside the unit's other assertions
(``room_matches_places``): a counter block is offered a place exactly when one is free, with the places
counted from the reserved count and the head register, not from the ``held`` sum that feeds the
registered room flag. A copy whose ``held`` keeps counting a block that leaves for the head, the logic
of the sign-off mutant that survives in that buffer, fires it in ``verdicts`` (``tests/faults``); on
the unchanged design it holds in every run. Sign-off's mutants are simulated on the RTL as Yosys reads
it, without assertions, and the bench may not reach inside the design, so this assertion does not
count against that mutant there (see the mutants row of the pending list).

``make assertion-faults`` plants one design fault for each of the channel's assertions and for the
completion bound, and each must fire in its run while the unchanged design passes the same runs. On the
channel of 63e3497 the GHASH queue's fault (``queue_not_overrun``: the queue takes one block more) no
longer fires in ``stall`` or any other run of the top-level testbench. The queue fills only while a frame
waits for its context slot's hash subkey, and frames that follow at the advance no longer wait for
slots in those runs. It is a listed miss until a run reaches a slot wait with the queue full.

Sign-off proves a surviving mutant equivalent only within 20 s of processor time a proof, which at the
top is about the time that the proof's model takes to load, so no proof there settles. ``make
mutant-proofs`` proves such a survivor at its own unit instead: the patch in ``tests/mutants`` writes the
mutant's change into the unit, which is synthesized and proved against the unchanged RTL at the unit's
ports. ``first_secure_bit2`` is the survivor in ``msrx_egress`` whose ``skip + 1`` loses bit 2, which is
never set since ``skip`` is 1 or 2. ``first_secure_bit1`` clears bit 1 instead, which changes the output,
and must come out not equivalent.

The revision B checks fail on revision A in ``verdicts``, ``install``, ``core_reset``, ``apb_reset`` and ``idle_config``.

``+verbose`` prints every frame start, transfer and completion.

Not covered
-----------

- Frames shorter than 12 bytes plus the SecTAG plus 16 cannot be sent, since the MAC delivers at least 60 bytes.
- The bounds for 2 or 3 round units, since the design is built with 4.
- Findings 7 and 9 concern timing and the floorplan, and are covered by sign-off, not by simulation.
- BURN changed while frames are in flight, since the model takes it at a frame's start.
- Minimum frames failing back to back on one PN. Each takes the channel about 42 cycles, so at line rate they queue for context slots and are cut, on both revisions. Runs of failures use 240-byte frames.
