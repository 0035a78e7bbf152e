Design review
=============

The plan was reviewed against the requirements before design work, in passes for ordinary operation, for limits, errors and mode changes, and for the budgets. A second review of the plan added findings 10 to 12, the first full testbench runs found finding 13, and a review of the changes that followed found 14 and 15. Each finding below was shown with a failing case. Bench runs are named by their plusargs (``+test=NAME``) in the top-level testbench.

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
     - One association with a PN gap before every frame, 60-byte frames at 50G: each frame computes its own mask and waits at the interlock for the one before, about 24 cycles a frame against 19 on the wire. After about 25 frames the context slots are all held, and frames are cut and dropped with ``axis_tready`` high.
     - medium
     - Not fixed. Taking the context slot at the PN read would remove it. It needs every frame to arrive with an unexpected PN, so the specification states it as a limit of the channel (Where requests meet).
     - not covered by a bench run

Two points hold only under a condition, which the plan states. The top's 2.2% IR share holds if the top is fed through the straps under each bump pad rather than at one point a bump. Each SRAM input needs room for about five hold buffers at the macro's pin edge.
