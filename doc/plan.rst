lolo-msrx specification
=======================

lolo-msrx is the receive half of a MACsec engine (IEEE 802.1AE, cipher suite GCM-AES-256-XPN) for an automotive central-compute Ethernet controller. Six 50G zonal links each feed one channel partition, ``msrx_channel``, which is hardened once and placed six times as ``u_channel0`` to ``u_channel5``. The top, ``msrx_top``, merges the six plaintext streams onto one 256-bit AXI4-Stream to the receive DMA buffer, sends one verdict per frame on a completion stream, and holds the APB registers and the key-install path. The design is built in ASAP7 for 1.41 GHz (709 ps) at the slow corner (SS, 0.63 V, 100 C).

What is seen at the ports and registers is specified in the interface document (Interface of msrx_top). This document gives the structure behind it, its sizes and margins, and the floorplan and clocking.

Channel
-------

A channel takes 64-bit beats from its MAC without back-pressure, decrypts them and passes the plaintext to the top before the ICV is checked. The frame's verdict follows on a separate stream. The pipeline has these stages:

#. Wake stage. Always-clocked registers capture the MAC beat and any register request. The channel's root clock gate opens on a beat, on a pending request, on a change of the control word, during reset and for 16 cycles after it. It closes only when the channel has drained (no frame, no verdict or PN write-back pending, no credit owed, no table write).
#. SecTAG parser and SCI lookup. The SCI is looked up in a 16-entry table in flops, and the AN selects one of that secure channel's four associations.
#. Association read. The association index addresses the key memory, the SA memory and the PN table in one cycle. Their outputs are registered before any logic.
#. Replay check. The full PN is recovered, checked against the lowest acceptable PN and the next PN is advanced at once. The old value is kept with the frame until its verdict. A later frame on the same association reads the PN table once every frame before it on that association has written its advance (it follows them), and is checked again after their verdicts only in the rare case that a failure among them could change its recovered PN. Frames on other associations do not wait.
#. Keystream. Counter blocks are dispatched to the ``ROUND_UNITS`` round units in turn. Each unit computes one AES-256 round in two stages (S-box, then MixColumns and AddRoundKey) with on-the-fly key expansion, and holds two blocks, each with its own key.
#. Tag mask ahead. E(K, J0) for the next three PNs of an association is computed in free unit slots after each advance, after a NEXT_PN write and after a key install. The store holds eight masks, each with a level (1 for the association's next PN), and keeps the next PN of every association that sent a frame recently before the PNs after it.
#. Data path. Beats wait in the ingress FIFO for their keystream, are XORed and leave on the plaintext credit stream.
#. GHASH. A digit-serial multiply-accumulate hashes the AAD, the ciphertext and the lengths block. Each full block is hashed as it arrives, and the value before it is kept, so that a block found to hold ICV bytes can be undone and its ciphertext part rehashed.
#. ICV compare. E(K, J0) XOR ICV is formed ahead, so the cycle after the last GHASH result compares, registers the verdict and writes any restore.

Throughput
~~~~~~~~~~

At 50 Gb/s the link delivers 50 / 1.41 = 35.5 bits a cycle. A round unit finishes one block every 14 cycles, so ``ROUND_UNITS`` units give 128 x ``ROUND_UNITS`` / 14 bits a cycle:

.. list-table::
   :header-rows: 1

   * - round units
     - keystream (bits/cycle)
     - Gb/s at 1.41 GHz
     - link rate
   * - 2
     - 18.3
     - 25.8
     - 25G
   * - 3
     - 27.4
     - 38.7
     - 25G
   * - 4
     - 36.6
     - 51.6
     - 50G
   * - 5
     - 45.7
     - 64.5
     - 50G

Each frame also needs one block for its tag mask. A 1,518-byte frame takes 1,538 wire bytes, 347 cycles at 50G. Its 1,470 bytes of secure data need 92 blocks, 93 with the mask, against 347 x 4 / 14 = 99 blocks of capacity at 4 units, a margin of 6%. A 60-byte frame with an explicit SCI has 16 bytes of secure data, so it needs 2 blocks in its 19 cycles against a capacity of 5.4.

The GHASH digit is 16 x ``ROUND_UNITS`` bits, so a block takes 128 / (16 x ``ROUND_UNITS``) cycles, 2 cycles at 4 units. That hashes 64 bits a cycle against 35.5 arriving, so the hash keeps pace with the link and at most one block is pending after the last beat.

Verdict budget
~~~~~~~~~~~~~~

The verdict and the PN write-back of a frame must land within 8 cycles of its last beat at the channel's MAC pins (14 at 2 and 3 units), since the next frame's SecTAG can reach the replay check that soon. Counted at 4 units from the edge that samples the last beat:

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - 1
     - wake register
   * - 2
     - first gated stage, last ciphertext block formed
   * - 3, 4
     - last block hashed (or the undo and rehash of a block that held ICV bytes)
   * - 5, 6
     - lengths block hashed
   * - 7
     - compare, verdict register, PN restore written
   * - 8
     - spare

This needs E(K, J0) XOR ICV by cycle 6, so a frame's mask must be in its context slot by then. Counted from the edge s that samples the SecTAG beat of a 60-byte frame with an explicit SCI at line rate, its last beat comes at about s + 7, its PN is read at s + 3 and checked at s + 9, and its mask is needed by s + 13. A mask that goes to the round units at cycle a is in the slot at a + 30 (28 cycles of rounds, the result register and the slot). A frame that computes its own mask sends it two cycles after its check, so the mask arrives at about s + 41 and the verdict about 37 cycles after the last beat.

Masks ahead
~~~~~~~~~~~

A frame is in bound if its mask went to the round units at least 23 cycles before its last beat, which for a 60-byte frame is 16 cycles before its SecTAG beat. The table gives the cycle at which each class of frame can have its mask started, in the worst case at line rate (frames of one association 19 cycles apart, s as above), and what starts it:

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - frame
     - mask started
     - started by
   * - in order, one association, back to back
     - s - 29
     - the check of the frame two before (level 2)
   * - in order, k associations in turn
     - s - 29 or earlier
     - the check of the association's frame before (level 1, 19k cycles earlier), or two before
   * - one PN lost, back to back
     - s - 29
     - the check of the frame three PNs before (level 3)
   * - two PNs lost
     - s - 10 back to back, s - 29 with another association between
     - level 3 of the frame before
   * - reordered, inside the window
     - long before
     - a mask that was skipped stays in the store until its place is needed
   * - first frame after a NEXT_PN write or key install
     - w + 10
     - the write or install at w, which reads the key, the SA word and the PN table
   * - unexpected PN (a jump of 4 or more, or a PN below a mask that was dropped)
     - s + 11
     - its own check
   * - frame decided behind a late one
     - as its class
     - verdicts leave the channel in frame order

So the first frame after a NEXT_PN write or install is in bound when its SecTAG beat comes about 27 or more cycles after the write reaches the memory, and nothing earlier can start the mask, since the PN or key is not known before. A frame with an unexpected PN is in bound when its last beat comes at least 34 cycles after its SecTAG beat, which takes about 185 bytes with an explicit SCI. No design with these round units can do better than about 153 bytes, because the key is out of its memory at s + 3 and the rounds take 28 cycles, and our replay check adds the other 8 cycles, since it reads the PN table after the association read and the mask store acts a cycle after the check. A frame behind a late one waits for the late verdict, because the top pairs each channel's verdicts with its frames in order.

The store's eight entries are placed by level: a free entry, then a ready mask of a higher level, then a mask of an association that has asked for none while 15 others did. Masks behind an association's next PN are freed at once in the same way. Eight entries hold the next PN of up to eight associations in turn, two levels for up to four, and all three for two. An association that sends no frame while 15 frames of others ask for masks can lose its masks. Each entry costs about 230 flops and its read and compare logic, and the eight entries cost about 400 um2 of cells more than the four of before. The channel's outline and utilization are fixed, so the ingress FIFO was cut to pay for them (Ingress FIFO), and sixteen entries, which sixteen associations in turn would need, would cost about 800 um2 more than the channel can find.

In steady in-order traffic each frame asks for one new mask, so the round units' load is unchanged. A frame without a mask ahead asks for its own mask and two ahead, so a run of such frames costs three mask blocks a frame, 5 blocks in all for a 60-byte frame against a capacity of 5.4 in its 19 cycles. A frame's own mask goes to the round units ahead of any other block, and masks ahead go by level.

Frames that follow
~~~~~~~~~~~~~~~~~~

Until this revision a frame read the PN table only after every earlier frame on its association had its verdict. Frames that all compute their own mask then take about 40 cycles each from table read to verdict against 19 on the wire, so a run of them overflows the channel (design review finding 15). Taking the context slot later does not help, since the verdict, not the slot, sets the pace.

A frame now follows: it reads the table once every earlier waiting frame of its association has written its advance. The table then holds the largest of the committed next PN and every waiting frame's PN + 1. Each waiting frame keeps the committed value that it will need once the frames before it are decided. A failing frame restores the largest of its committed value and the PN + 1 of the frames that follow it, and a frame that follows is checked against the committed value too. If the two checks recover different PNs, which happens only for a PN near a 2^32 boundary of a frame that could fail, the frame waits for the verdicts before it and reads again. The pipeline model of the PN protocol holds these rules.

Ingress FIFO
~~~~~~~~~~~~

A beat can leave only when its keystream block is ready. A frame's first data block is dispatched after its replay check, about 10 cycles after the SecTAG beat, and is ready about 30 cycles later, during which about 22 beats arrive. This holds for every frame, with or without a mask ahead, since a frame's own mask takes one block and goes first. Until this revision a frame behind one without a mask ahead on its association also waited at the interlock for that frame's late verdict, and the FIFO then peaked at 39 beats, so it held 64. Frames now follow at the advance (Frames that follow), and in the top-level testbench's runs the FIFO peaked at 27 beats, in ``install``. The FIFO holds 48 beats, which leaves 21 beats (about 37 cycles at 4 beats in 7) for credit stalls from the top before a frame is cut, and saves about 380 um2 of the channel against the 64 of before, which pays for the larger mask store.

Credits
~~~~~~~

The plaintext stream runs on credits, so the channel never sends a beat that the top cannot store. The credit loop of the far column (channels 2 and 5 are nearest the merge, channels 0 and 3 furthest) is 9 cycles: the channel's output register, three pipeline stages to the east strip, the buffer write, the pop with its credit register, two stages back and the channel's credit counter. The middle column's loop is 7 cycles and the near column's 5. With 8 credits, one of which is kept for an end marker, a far channel can send 7 beats a loop, 0.78 a cycle, against 0.554 at 50G. The egress buffer therefore holds 8 beats (``PLAIN_CREDITS``, a power of two for the pointer wrap). When all six channels are loaded, the AXI4-Stream merge is the limit at any depth: one 256-bit transfer a cycle shared by six gives each 0.667 beats a cycle, so the merge is loaded to 83%. The verdict stream has 8 credits (``VERDICT_CREDITS``), enough for eight 60-byte frames whose ``axis_tlast`` is still in the egress path.

Overflow
~~~~~~~~

One FIFO entry, one egress credit and one verdict slot stay reserved for an end marker. When the FIFO fills because the top has stopped taking beats, the frame being received is cut, ended with the reserved entries and cancelled as TRUNCATED. Frames that start while the FIFO is still full are dropped whole at the wake stage, before the replay check, with no output and no completion, and are counted in DROPPED. This bounds the per-frame state under an AXI stall of any length.

Frames that all compute their own mask no longer run out of context slots at line rate. Each holds a slot from its association read to its verdict, about 43 cycles, so frames 19 cycles apart keep about 2.3 of the three slots in use. A reordered frame that reads again alone holds its slot and the PN read stage for a verdict more, and a link that alternates such frames with unexpected PNs at line rate still runs out (design review, finding 30).

Memories
--------

Each channel holds three macros, each behind a wrapper with its own simulation model, since the kit ships an empty stub for the 64x256 and a register-file model with the wrong ports.

.. list-table::
   :header-rows: 1

   * - wrapper
     - macro
     - size (um)
     - content
   * - ``msrx_ram_key``
     - fakeram7_64x256 (1RW)
     - 33.25 x 46.8
     - association keys
   * - ``msrx_ram_sa``
     - fakeram7_64x256 (1RW)
     - 33.25 x 46.8
     - H (128 bits), salt (96), SSCI (32)
   * - ``msrx_ram_pn``
     - fakeregfile_64x64 (1R1W)
     - 8.36 x 28.0
     - next PN

The 64x256 macros have no write mask, so key install writes whole words from a 256-bit staging register. A frame's read has priority over an install write, which waits for a free cycle. The PN table takes one write per cycle from the restore, the advance or software, in that order of priority, and a software write is granted only when no frame on that association owes a write-back. Read data is given 218 ps in the typical view only. We derate it by 10% and register it before any logic. The macros' pins all lie on one edge (M4), which faces the logic, with room for about five hold buffers at each input.

Top
---

- MAC input registers sit by the west pins, with further stages along the feed strips to the far channels.
- The APB bridge is the only logic in the ``pclk`` domain. It passes each access to the ``clk`` domain by a four-phase level handshake whose request and acknowledge rest at 0. Address and write data are held stable by the bridge and captured only after the synchronized request, so they cross as held data.
- A register slice beside each channel holds CTRL, STATUS and the nine verdict counters, and passes all other register accesses to its channel.
- Each channel has an egress buffer of 8 beats and a 64-to-256-bit gearbox. The AXI4-Stream merge interleaves channels at transfer granularity.
- Each channel's verdicts wait in a completion queue of 8 entries. The head is released only after its frame's ``axis_tlast`` transfer was accepted, and the six queues are merged onto the completion stream.

Clocks and resets
-----------------

- ``clk`` (709 ps) has one tree at the top, which reaches the six partition clock pins and the top's registers. Each partition gates its own tree at its root with an ICG cell, and synthesis adds register-group gates. The top's tree is balanced to the insertion delay that the partition views give.
- ``pclk`` (10 ns) is asynchronous to ``clk`` and clocks only the APB bridge. Its crossings are the request and acknowledge levels (two-flop synchronizers), the held address and data, and each domain's reset state.
- Registers use synchronous reset, because no ASAP7 scan flop has an asynchronous one. Only the reset synchronizers use asynchronous flops.
- In scan shift (mode ``shift``), both clocks run at 100 MHz. ``scan_mode`` bypasses the reset synchronizers and opens the clock gates through their test pins.

Reset lengths
~~~~~~~~~~~~~

``rst_n`` must stay low for at least 16 ``clk`` cycles. The synchronizer asserts its output at once and releases it after 2 cycles, the reset reaches each channel through a pipeline register, and the channel's deepest control pipeline (wake stage to verdict) needs 9 cycles with the clock gate held open. Sixteen cycles clears all of these with margin, and equals the time that the root gate stays open after release.

``presetn`` must stay low for at least 3 ``pclk`` cycles, which clears the bridge's two-stage synchronizers of the acknowledge and of the core reset state.

Power
-----

Idle power with links up and no frames must stay at or below 15% of full load. The root clock gate of each channel carries this, since an idle channel then clocks only its wake stage. SLVT cells are held to at most 28% of cells. The two-stage round leaves the round units enough slack to use LVT and RVT cells.

The IR-drop limit of 3% per rail is shared between the levels: 0.8% for the channel and 2.2% for the top.

Floorplan
---------

.. include:: floorplan.rst
   :start-line: 2
