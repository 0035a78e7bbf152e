Design review
=============

The plan was reviewed against the requirements before design work, in passes for ordinary operation, for limits, errors and mode changes, and for the budgets. A second review of the plan added findings 10 to 12, the first full testbench runs found finding 13, and a review of the changes that followed found 14 and 15. A review of the revision B specification against its RTL patch and the reference model found 16 to 18, and the limit runs of the testbench found 19 and 20. A review of the channel's change at the cause of findings 15, 19 and 20 (masks ahead in an eight-entry store, frames that follow at the advance) found 22 to 31. Runs at the ports of ``msrx_top`` found 32 to 34, and power and IR drop taken at full load found 35. Each finding below was shown with a failing case. Bench runs are named by their plusargs (``+test=NAME``) in the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 4 26 8 32 30

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - At power-up the root clock gate sees gated flops reading "drained" and stays shut through ``rst_n``, so no gated flop is reset. With links up and no frames, a key install reaches unclocked flops and APB never completes.
     - high
     - The gate opens on a MAC beat, on a register request captured in the always-clocked stage, on a control word change, during reset and for 16 cycles after it.
     - ``idle_config``, ``reset_random``, the four-state simulation after reset
   * - 2
     - Next PN 1,000, window 32: a reordered frame with PN 980 writes 981, so a replay of PN 960 passes. Next PN 1 with window 32 wraps the lowest PN to 2^64 - 31. PN 2^64 - 1 stores 0 as next PN.
     - high
     - Advance to the larger of next PN and PN + 1, no write or restore below next PN, lowest PN clamped at 0, exhausted flag at 2^64 - 1.
     - PN protocol models, ``replay``
   * - 3
     - A toggle handshake flips on a ``presetn`` pulse after an odd number of accesses, and the core side performs a phantom write. ``rst_n`` alone leaves a stale request that runs after release.
     - high
     - Four-phase level handshake resting at 0. Each side waits to see the other at 0 after either reset. PSLVERR while the core domain is in reset or the handshake is not at rest.
     - ``core_reset``, ``apb_reset``, ``reset_random``
   * - 4
     - Counting wake (1), gated stage (2), last block (3, 4), lengths (5, 6), compare (7), verdict register (8) and PN write (9) gives 9 of 8 cycles at 4 and 5 units.
     - high
     - E(K, J0) XOR ICV formed ahead, and compare, verdict register and PN write in one cycle after the last GHASH result (7 of 8).
     - the channel's verdict-bound assertion, active in every run, with ``minsize`` and ``residue`` at line rate
   * - 5
     - A 64-byte frame with an explicit SCI: the block at bytes 28 to 43 cannot be hashed until the last beat shows where the ICV starts, so two blocks and the lengths remain after the last beat.
     - high
     - Hash each full block at once, keep the value before it, undo and rehash its ciphertext part if it held ICV bytes. At most one block pending.
     - ``residue`` (every residue of the ciphertext length modulo 16 and 8)
   * - 6
     - A 64-byte frame needs E(K, J0) about 31 cycles after the SecTAG beat, while its last beat comes 7 cycles after it. Back-to-back 64-byte frames on one association loop 20 cycles against 18.95 on the wire, and the FIFO overflows.
     - high
     - Tag mask ahead for recently used associations, interlock only between frames on one association. A frame without a mask ahead is correct but late, and is a measured miss.
     - ``minsize``, PN protocol models
   * - 7
     - One AES round (S-box of 16 or more XOR levels, MixColumns, AddRoundKey) takes about 680 ps in LVT against 571 ps left after flop, uncertainty and OCV.
     - high
     - Two-stage round, two blocks in each unit, still one block every 14 cycles per unit.
     - placed timing of the channel at the slow corner, SLVT share on the placed netlist
   * - 8
     - TREADY low for 2,000 cycles with 64-byte frames arriving: about 105 truncated frames each need an end marker and a verdict, and the completion queue blocks or pairs verdicts with the wrong frames.
     - high
     - One credit and one verdict slot reserved for an end marker. Frames that start while the FIFO is full are dropped whole before the replay check and counted.
     - ``stall``
   * - 9
     - (8,000 + 3,346) um2 over 19,430 um2 is 58.4% before scan, tree and hold buffers. A 15 um feed strip gives about 410 tracks against 425 to 680 wires. The arrangement needed 485 x 308 um on a 480 x 300 die.
     - high
     - Partition sized at 58% of its routed area, register slices beside each channel, strip height from a track count, die about 530 x 330 um.
     - first synthesis count, floorplan utilization and track count, global-route overflow at both levels
   * - 10
     - Back-to-back 60-byte frames on one association, in order: a mask one PN ahead starts after the advance (about cycle 7 after the SecTAG beat) and is ready at about 35, but the next frame needs it by 32. The verdict comes about 10 cycles after the last beat.
     - high
     - Masks two PNs ahead: each advance starts the mask for the PN after the next expected one, two masks kept per association.
     - ``minsize`` with the channel's verdict-bound assertion
   * - 11
     - Integrity-only frames (E = 0, C = 0) are hashed with the user data as ciphertext and XORed with keystream, so every such valid frame fails its ICV.
     - high
     - For E = 0 and C = 0, the whole frame up to the ICV is AAD, the ciphertext length is 0, and the keystream XOR is bypassed.
     - ``residue``, reference model tests
   * - 12
     - After a ``presetn``-only pulse during a NEXT_PN write that waits about 350 core cycles, both handshake levels read 0. A new write raises the request, and the old access's acknowledge completes it although it was never performed.
     - high
     - If the request falls before the acknowledge, the core side finishes the old access without acknowledging it, accepts no new request until then, and acknowledges only the access it captured.
     - ``apb_reset``
   * - 13
     - After a core reset, the first frame on an association has no mask ahead and is decided about 27 cycles late. A 260-byte frame behind it waits at the interlock, about 30 of its beats and the ones before it wait for keystream, and the 32-beat FIFO fills with ``axis_tready`` high, so the frame is cut as TRUNCATED.
     - high
     - The ingress FIFO holds 64 beats, sized for the own-mask latency, the interlock wait behind a late frame and the credit stalls of the top.
     - ``core_reset``, ``reset_random`` (seed 2 cut a 232-byte frame with 32 beats)
   * - 14
     - Three associations of one channel, in-order 60-byte frames in turn at 50G: the four-entry mask store serves two associations, every frame computes its own mask and is decided 37 cycles after its last beat, and the bound assertion let every frame through as one without a mask ahead.
     - high
     - The specification holds the bound for in-order traffic on at most two associations of a channel at a time and names the third association as a frame without a mask ahead. The assertion now holds every frame that found a mask ahead, ready or still pending.
     - the channel's verdict-bound assertion in every run
   * - 15
     - One association with a PN gap before every frame, 60-byte frames at 50G: each frame computes its own mask and waits at the interlock for the one before, about 24 cycles a frame against 19 on the wire. The first frame that waits for a context slot fills the 3-block GHASH queue and is cut, with ``axis_tready`` high. Measured: from the sixth frame on, 16 of 40 frames cut and 3 dropped at line rate, 7 cut at 32 cycles a frame, none at 40 or more. The same cut reached a frame on another association behind two such frames.
     - medium
     - Frames that follow: a frame reads the PN table once the earlier frames of its association have written their advances, not after their verdicts, so such frames are decided one per 19 cycles. Taking the context slot later would not have helped, since the verdict set the pace.
     - ``+test=unexpected_pn`` under ``make bench-limits``: no frame cut or dropped at any spacing; the channel bench's ``unexpected_every_frame`` classes
   * - 16
     - BURN set, window 0, one association in order from PN 1,000. One replay of the frame with PN 1,000 fails and is burned, and next PN becomes 2^32 + 1,001. The sender's frames 1,001 to 1,007 are recovered into that range and fail as well, and 1,007 is the eighth failure in a row. LOCKED sets about seven frame times after the replay, and from then on every completion of the channel is CANCELLED, untagged frames and the other associations included. The specification says only that the association's later frames fail until software writes NEXT_PN.
     - medium
     - Not fixed in the RTL. The Burn section of the specification now states that with the lockout on, one replayed frame locks the channel after seven more frames on its association, long before software can write NEXT_PN, so software that sets BURN treats LOCKED as a replay alarm and writes NEXT_PN before it clears the lock. Leaving uncounted a failure whose PN was recovered into the next 2^32 range would avoid the lock and is the alternative.
     - The reference model gives this sequence (PASS, ICV_FAIL for the replay, seven ICV_FAIL, then CANCELLED on both associations and for an untagged frame). The revision B bench must cover it: one replay with BURN set, then in-order frames, an untagged frame and a frame on a second association.
   * - 17
     - FAILS at 7 with CTRL at ENABLE and BURN, and CTRL written to ENABLE and CLEAR so that the channel first sees it in the verdict cycle of an eighth failing frame. BURN comes from the copy registered a cycle earlier and CLEAR is read at the verdict, so the frame keeps its advance (next PN 1,010 rather than 1,009) and is not counted. A failure decided under BURN whose completion entry is still waiting when the write lands ends the same way, which under back-pressure can be hundreds of cycles after its decision. The specification lets a frame in flight see the old or the new values, and the reference model, which changes CTRL between frames, gives either burned and locked or restored and not counted.
     - low
     - The specification now states that BURN is read when the frame is decided and CLEAR when its verdict is given, so a frame in flight during a CTRL write can take each bit old or new on its own. No RTL change.
     - Not covered. The revision B bench must cover it: one CTRL write that changes BURN and CLEAR together, landing in the verdict cycle of a failing frame and again while a decided failure waits for a completion entry, with each such frame accepted under any pair of old and new values.
   * - 18
     - BURN and CLEAR at 0, one ICV failure on an idle channel: STATUS reads 0x10 on revision B and 0 on revision A. The specification says that with BURN clear revision B differs from revision A only once eight failures in a row have been given, but FAILS counts from the first failure.
     - low
     - The sentence now names FAILS in STATUS as the other difference.
     - The reference model test of seven failures and a pass reads FAILS in STATUS. The revision B bench must cover it: STATUS after one failure with BURN and CLEAR at 0.
   * - 19
     - One association in order, then a frame whose PN skips one (expected n, frame n + 1). The mask computed ahead for n + 1 is still pending for the PN after the expected one, the channel takes it as a mask ahead, and the frame is decided 19 cycles after its last beat. The specification lets a frame whose PN was not expected through the 8-cycle bound, but the channel's bound assertion counts it as held and fires. The same was seen with PNs stepping by two and after a MAC_ERROR frame.
     - medium
     - Masks are kept for the next three PNs of an association, so the mask of the PN after the expected one was started a frame earlier (8 cycles). The assertion now judges every frame by when its mask went to the round units.
     - The channel bench's ``pn_skip`` and ``pn_gap_1`` classes, held to the bound
   * - 20
     - The 8-cycle bound holds for in-order traffic on at most two associations of a channel (8 cycles, PN write-back 6, measured). The first frame after a NEXT_PN write or a key install waits for its own mask (37 cycles), as does a PN jump (37), a frame on a third interleaved association (37, write-back 18) and a frame that waited for a context slot (152, write-back 121).
     - low
     - An eight-entry store with levels, and masks started by NEXT_PN writes and installs. The plan budgets each class, and the specification leaves out only what that budget leaves (the channel bench's figures by class are in its Limits section).
     - The channel bench under ``make bench-limits``, which holds each class that the specification holds and prints every class's figures
   * - 21
     - The receive-stream rule of 4 beats in any 7 cycles allows frames back to back with no time for their FCS, preamble and gap. With 2,000-byte frames on all six links paced so, channel 0 gave an in-order completion 88 cycles after its last beat, over the bound of 86, although the design is within it at the 50 Gb/s line rate.
     - low
     - The specification now counts 24 bytes of line time for each frame in the receive-stream rules, as the testbench's driver always has, so the completion bound is stated for traffic that a 50 Gb/s link can deliver.
     - A probe run of the top's testbench with the faster pacing (not part of the bench).
   * - 22
     - A frame that follows reads the PN table in the cycle of its predecessor's verdict. Its predecessor pointer is set and never cleared, since that verdict has passed, and a later frame that takes the predecessor's slot and fails is taken as followed and restores nothing. A forged frame (bad ICV, PN next + 1000) on association 4 left next PN at 0x561 instead of 0x178, about 500 cycles later.
     - high
     - No pointer to a frame decided in the cycle of the read, the pointer cleared when its slot is released, and the followed test qualified by the follower's slot being busy and pending.
     - The channel bench's ``follower_pointer`` class: the follower's start swept over its predecessor's verdict, then a forged frame on the same and on another association, next PN read back.
   * - 23
     - A MAC_ERROR frame with a PN jump, decided before its own mask arrives, restored the PN table with the port's pending advance value (association 4 at 0x0b, PN 0x6f: next PN 0x70). The restore select waited for the frame's mask. Revision B's testbench found the same (``burn_lockout``).
     - high
     - The restore select waits for the mask only for frames that need their ICV.
     - Revision B's ``verdicts`` run, and the channel bench's ``mac_error_jump`` class: a MAC_ERROR frame with a PN jump, and a cut frame whose mask is not yet in, next PN read back after each.
   * - 24
     - A frame that read its key before an install of its association claimed a mask that the install's new priming had computed with the new key, and failed its ICV (13 of 13 install placements 4 to 28 cycles after the frame's key read).
     - medium
     - A frame whose slot went stale claims no mask and asks for none, and computes its own with the key it read.
     - The channel bench's ``install_wait`` class, installs swept over the wait of a frame that has read its key.
   * - 25
     - A frame that read the old key asked for masks in the cycle after the install's invalidate, since the stale mark is registered, and placed masks with the old key for the next PNs, which the first frames under the new key then failed with (2 of 31 placements).
     - medium
     - The ask is dropped when the frame's slot is stale or a change of its association falls in the act cycle, and an ask that meets an invalidate of its association does not start.
     - The channel bench's ``install_ask`` class. The frames under the new key must pass, and a frame whose association read comes after the install must fail its ICV with the new key's bytes.
   * - 26
     - The masks started by a NEXT_PN write were cut short when a frame of another association asked a cycle later, and the association's first frame 46 cycles after the access took 38 cycles (1 of 20 placements).
     - medium
     - Masks for a written association are asked for only while no frame is between its PN read and its check and the ask engine is free, and read again otherwise.
     - The channel bench's ``prime_cut`` class, held to the bound.
   * - 27
     - Four associations, bursts of two back-to-back 60-byte frames in turn: a level-3 mask held an entry, and the second frame of one association found no place for its level-2 mask (22 cycles, every round).
     - medium
     - Tried in 63e3497: an ask may take an entry of a higher level that is queued and not yet sent, and the entry that the last lookup found is kept for its frame. Not enough: the second frame of one association claims a mask that is still being computed, that entry stays until the mask arrives, and the frame's ask for PN + 2 finds the eight entries full. Not fixed. Listed with the verdict bound.
     - The channel bench's ``bursts_four`` class, a listed miss. The second frame of association 0 still takes 21 or 22 cycles in every round (17 or 18 with implied SCIs), as the review's own bench also measured on the fixed RTL.
   * - 28
     - The specification held a frame with an unexpected PN to the bound from 35 cycles between its SecTAG beat and its last beat (about 190 bytes). With an explicit SCI the own mask goes 15 cycles after the SecTAG beat, so a 182-byte frame took 11 cycles.
     - low
     - The specification states the measured threshold: 41 cycles and about 200 bytes with an explicit SCI, 38 cycles and 182 bytes with an implied one.
     - The channel bench's ``unexpected_long`` class (200 to 400 bytes), and the review's own bench (``jumpsize``)
   * - 29
     - The verdict-bound assertion lets through every frame whose mask went late. A frame of a held class whose mask was late because of a fault (cases 26 and 27) passes it.
     - medium
     - The specification says what the assertion checks (the mask's lead) and that the channel bench holds each class to the bound.
     - The channel bench, which holds each class, with ``prime_cut`` for case 26 and ``bursts_four`` for case 27, a listed miss
   * - 30
     - Pairs on one association at 50G: a frame with a PN jump, then a frame 6 below it inside the window. The second follows, does not advance and waits for the first frame's verdict alone, holding the PN read stage and a slot, and 16 of 80 frames were cut with ``axis_tready`` high. With a 200-byte frame on another association after each pair, the FIFO peaked at 40 of 48.
     - medium
     - Not fixed. The specification states it as a limit of the channel (Where requests meet), and the figure is listed with the verdict bound.
     - The channel bench's ``reorder_after_jump`` class, measured only (15 of 80 frames cut).
   * - 31
     - The channel bench failed at the RTL that it was written against (no frame of the slot_wait class), since frames that follow no longer wait for a slot.
     - low
     - The slot_wait class comes from withheld plaintext credits.
     - ``make bench-limits``
   * - 32
     - A frame that stops hashing part of the way (MAC error, cut at 2,000 bytes, cancelled as LATE) leaves its partial hash in the GHASH unit. Eight frames on, a valid frame with the same frame record continues from it and fails its ICV with correct plaintext; a frame with another record first spends a cycle on a clear and is decided 9 cycles after its last beat.
     - high
     - A frame's first block starts the hash from zero, with the frame's key, whatever the unit holds.
     - ``verdicts``, the GHASH unit testbench
   * - 33
     - An ask for masks ahead (NEXT_PN write, install) takes a place in the entry that a frame's lookup matches in the same cycle, and the frame then takes another association's pending mask: ICV_FAIL on a valid frame, about once in a few dozen writes.
     - high
     - No ask takes a place in the cycle of a lookup.
     - ``install``
   * - 34
     - In a run of frames with bad ICVs in order, each failing frame restores next PN while its follower has read but is not checked, and the restore sends the follower back to read alone: 15 cycles a frame, and the bound assertion fires after eight late frames.
     - medium
     - A follower whose check holds is not sent back by the restore of the frame ahead and keeps the committed value handed over from it.
     - ``replay``, PN pipeline model (``BUG_NO_HANDOVER``)
   * - 35
     - Power and IR drop were taken over the whole workload run, about 12% of it at load (19 mW a channel). At full load the channel draws 78.6 mW and its register file's pin dropped 1.44% against 0.8%.
     - medium
     - Power and IR drop over the workload's load window at both levels; M5 straps every 1.08 um over each memory (0.72%).
     - sign-off ``power`` and ``ir`` at both levels

Two points hold only under a condition, which the plan states. The top's 2.2% IR share holds if the top is fed through the straps under each bump pad rather than at one point a bump. Each SRAM input needs room for about five hold buffers at the macro's pin edge.
