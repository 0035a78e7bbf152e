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
#. Replay check. The full PN is recovered, checked against the lowest acceptable PN and the next PN is advanced at once. The old value is kept with the frame until its verdict. A later frame on the same association waits before it reads the PN table while a write-back is pending (the interlock). Frames on other associations do not wait.
#. Keystream. Counter blocks are dispatched to the ``ROUND_UNITS`` round units in turn. Each unit computes one AES-256 round in two stages (S-box, then MixColumns and AddRoundKey) with on-the-fly key expansion, and holds two blocks, each with its own key.
#. Tag mask ahead. E(K, J0) for the next two expected PNs of an association is computed in free unit slots after each advance. The store holds four masks, so it serves the two associations that received frames last (one secure channel across a key change, or two secure channels).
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

This needs E(K, J0) XOR ICV by cycle 6. E(K, J0) takes about 31 cycles after the SecTAG beat when it is computed for the frame itself (lookup, memory read and 28 cycles of rounds), so only frames of about 144 bytes and up meet the bound that way. Shorter frames rely on the tag mask computed ahead.

For back-to-back 60-byte frames (one every 19 cycles) on one association, the mask for the next PN can only start after the advance, about 7 cycles after the SecTAG beat, and is ready about 35 cycles after that beat. The next frame's last beat arrives 26 cycles after the SecTAG beat, and its mask is needed by cycle 32. A mask one PN ahead is therefore late by about 3 cycles. The channel works two PNs ahead: at each advance it starts the mask for the PN after the next expected one, and keeps two masks per recently used association. Steady load stays one extra block per frame, and the mask for PN + 2 has a whole frame time (19 cycles or more) of extra lead.

A frame whose PN was not expected (a gap, a reordered frame, the first frame after a key install, a NEXT_PN write or a core reset) computes its mask first. It gets the correct verdict, but late, and the frames decided after it wait for it. The interface specification lists exactly which frames are not held to the bound.

Ingress FIFO
~~~~~~~~~~~~

A beat can leave only when its keystream block is ready. The first data block is dispatched with the frame's own mask when no mask was computed ahead, and is ready about 33 cycles after the SecTAG beat, during which 33 x 0.554 = 18.3 beats arrive. A frame that follows a frame without a mask ahead on the same association also waits at the interlock for that frame's late verdict, up to about 20 cycles at line rate. In simulation the FIFO then peaked at 39 beats (a late 60-byte frame after a NEXT_PN write, followed by 1,518-byte frames), and the backlog drains slowly, because four round units make keystream only a little faster than the MAC's fastest pacing of 4 beats in 7 cycles. The FIFO holds 64 beats (a power of two for the pointer wrap), which leaves 25 beats (about 44 cycles at 4 beats in 7) for credit stalls from the top before a frame is cut. With 32 beats, frames of 232 bytes and more behind such a late frame were cut while the top took every beat.

Credits
~~~~~~~

The plaintext stream runs on credits, so the channel never sends a beat that the top cannot store. The credit loop of the far column (channels 2 and 5 are nearest the merge, channels 0 and 3 furthest) is 9 cycles: the channel's output register, three pipeline stages to the east strip, the buffer write, the pop with its credit register, two stages back and the channel's credit counter. The middle column's loop is 7 cycles and the near column's 5. With 8 credits, one of which is kept for an end marker, a far channel can send 7 beats a loop, 0.78 a cycle, against 0.554 at 50G. The egress buffer therefore holds 8 beats (``PLAIN_CREDITS``, a power of two for the pointer wrap). When all six channels are loaded, the AXI4-Stream merge is the limit at any depth: one 256-bit transfer a cycle shared by six gives each 0.667 beats a cycle, so the merge is loaded to 83%. The verdict stream has 8 credits (``VERDICT_CREDITS``), enough for eight 60-byte frames whose ``axis_tlast`` is still in the egress path.

Overflow
~~~~~~~~

One FIFO entry, one egress credit and one verdict slot stay reserved for an end marker. When the FIFO fills because the top has stopped taking beats, the frame being received is cut, ended with the reserved entries and cancelled as TRUNCATED. Frames that start while the FIFO is still full are dropped whole at the wake stage, before the replay check, with no output and no completion, and are counted in DROPPED. This bounds the per-frame state under an AXI stall of any length.

Frames without a mask ahead can also run out of context slots. Each one waits at the interlock for the one before it on its association while it holds a context slot, and back-to-back 60-byte frames that each need their own mask take about 24 cycles a frame against 19 on the wire. After about 25 such frames every slot is held, the next frame cannot be hashed and is cut, and when the frame records run out, frames are dropped. This needs every frame on an association to arrive with an unexpected PN (a PN gap before every frame), which in-order traffic never shows. Taking the context slot at the PN read instead of the SA read would remove it, and is left for a later revision.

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
