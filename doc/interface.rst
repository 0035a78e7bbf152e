Interface of msrx_top
=====================

lolo-msrx receives MACsec frames (IEEE 802.1AE, GCM-AES-256-XPN) from six 50G links, one channel each, and writes their plaintext to one 256-bit AXI4-Stream. Every delivered frame gets one completion that carries its verdict. Plaintext leaves before the ICV has been checked, so the receive DMA must keep a frame until its completion arrives and drop it unless the verdict is PASS or UNTAGGED. Software configures the engine through APB.

All signals of the ``clk`` domain are sampled on the rising edge of ``clk``. Bytes are numbered from the first octet of the frame on the wire, and byte k of a bus lies in bits 8k+7 to 8k.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 1.41 GHz (709 ps)
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asserted asynchronously, released through a synchronizer
   * - ``pclk``
     - in
     - 1
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - APB reset, active low, asserted asynchronously, released through a synchronizer
   * - ``mac<c>_valid``
     - in
     - 1
     - beat valid on link c (c = 0 to 5), and the link's other MAC inputs are ignored while it is low
   * - ``mac<c>_sof``
     - in
     - 1
     - first beat of a frame
   * - ``mac<c>_eof``
     - in
     - 1
     - last beat of a frame
   * - ``mac<c>_data``
     - in
     - 64
     - frame bytes, byte 0 of the beat in bits 7 to 0
   * - ``mac<c>_bytes``
     - in
     - 4
     - valid bytes of the last beat, 1 to 8, ignored on other beats (which carry 8)
   * - ``mac<c>_err``
     - in
     - 1
     - the MAC found a bad FCS, on the last beat, ignored on other beats
   * - ``axis_tvalid``, ``axis_tready``
     - out, in
     - 1, 1
     - AXI4-Stream handshake
   * - ``axis_tdata``
     - out
     - 256
     - plaintext bytes, byte 0 in bits 7 to 0
   * - ``axis_tkeep``
     - out
     - 32
     - valid bytes, contiguous from byte 0
   * - ``axis_tlast``
     - out
     - 1
     - last transfer of a frame
   * - ``axis_tid``
     - out
     - 3
     - channel of the transfer
   * - ``cpl_valid``, ``cpl_ready``
     - out, in
     - 1, 1
     - completion handshake
   * - ``cpl_channel``
     - out
     - 3
     - channel of the frame
   * - ``cpl_assoc``
     - out
     - 6
     - association index {SC index, AN}, 0 where there is none (UNTAGGED, MALFORMED, NO_SA); either the index or 0 for TRUNCATED
   * - ``cpl_status``
     - out
     - 4
     - verdict (table below)
   * - ``cpl_length``
     - out
     - 11
     - bytes of the frame delivered on the AXI4-Stream
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - APB control
   * - ``apb_paddr``
     - in
     - 16
     - byte address
   * - ``apb_pwdata``, ``apb_prdata``
     - in, out
     - 32, 32
     - APB data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1, 1
     - APB completion and error
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     - scan shift enable and test mode, 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 123, 123
     - scan chains of at most about 1,200 flops: 18c to 18c + 17 in channel c, 108 to 122 in the top (122 on ``pclk``)

Time budgets at the ports, against ``clk``: MAC inputs arrive 280 ps after the edge, ``axis_*`` outputs must be valid 355 ps before it and ``axis_tready`` arrives 355 ps after it, ``cpl_*`` 320 ps both ways, and APB 4 ns against ``pclk``.

Receive streams
---------------

Each MAC writes beats without back-pressure. A frame arrives without its FCS, starts with a beat that has ``sof`` set and ends with one that has ``eof`` set, and its beats may be separated by idle cycles. At 50 Gb/s no more than 4 beats arrive in any 7 cycles, and each frame also takes the line for 24 bytes that the MAC strips (FCS 4, preamble 8, minimum gap 12). A frame's first beat comes no sooner than the line time of the frame before it (its bytes and 24 more at 50 Gb/s) after that frame's first beat. At most one frame in six of a link advances its association's PN by 2^29 or more. Frames are 60 to 2,000 bytes long. A longer frame is cut at 2,000 bytes and cancelled as TRUNCATED. The engine never stalls a MAC, so it takes the beats of a frame that starts while the link's buffer is full, counts the frame in DROPPED and gives it no output and no completion.

Frame format
------------

A frame is MACsec when its EtherType (bytes 12 and 13) is 0x88E5. The SecTAG follows:

.. list-table::
   :header-rows: 1

   * - bytes
     - field
   * - 12, 13
     - EtherType 0x88E5
   * - 14
     - TCI and AN: V (bit 7), ES (6), SC (5), SCB (4), E (3), C (2), AN (1 to 0)
   * - 15
     - SL: bits 7 and 6 zero, short length in bits 5 to 0
   * - 16 to 19
     - low 32 bits of the packet number, most significant byte first
   * - 20 to 27
     - SCI, present only when SC is set

Secure data follows the SecTAG, and the last 16 bytes of the frame are the ICV. A frame is malformed when V is set, when SC is set together with ES or SCB, when E and C differ, when SL is 48 or more, when SL lies in 1 to 47 and differs from the secure data length, when SL is 0 and the secure data is shorter than 48 bytes, or when the frame is shorter than 12 bytes plus the SecTAG plus 16. Note that the last rule cannot be met by a frame of 60 bytes or more, and it is kept only for completeness.

Without an explicit SCI the SCI is the source address followed by port number 0x0001. Each channel looks the SCI up in its 16-entry SCI table, where the lowest valid matching entry wins. The entry's index and the AN give the association, {SC index, AN}, one of 64. A frame with no valid matching entry, or whose association is not enabled, has no SA.

Processing
----------

Each association holds a 256-bit key, a hash subkey H, a 96-bit salt, a 32-bit short SCI (SSCI), a 64-bit next PN, an enable and an exhausted flag.

The packet number is recovered as XPN prescribes. The lowest acceptable PN L is next PN minus the channel's replay window, or 0 where that would be negative. The full PN is {L[63:32], PN[31:0]} when PN[31:0] is at least L[31:0], and {L[63:32] + 1, PN[31:0]} otherwise. A frame whose full PN is below L, or is 0, is late. Otherwise next PN becomes the larger of next PN and PN + 1 at once. A frame with PN 2^64 - 1 cannot advance next PN and sets the association's exhausted flag instead. If the frame then fails (ICV_FAIL, MAC_ERROR or TRUNCATED) and it had moved next PN or set the flag, the old value is restored. A frame whose PN is below next PN changes nothing.

Note that the recovery never gives a full PN below L unless the upper half wraps, so a replay of an old PN is recovered into the next 2^32 range, advances next PN, fails its ICV (its IV differs from the one it was sent with) and is restored. It is reported as ICV_FAIL, not LATE. LATE is given for a full PN of 0 and for a recovery whose upper half wraps past 2^64 - 1.

The IV is the salt XOR {SSCI, full PN}. J0 is the IV followed by 0x00000001, and the keystream starts at the IV followed by 0x00000002. The expected ICV is E(K, J0) XOR GHASH(H, A, C).

- With E and C set the frame is encrypted. A is bytes 0 to 11 and the SecTAG, C is the secure data, and the secure data is decrypted.
- With E and C clear the frame is only integrity-protected. A is the whole frame up to the ICV, C is empty, and the secure data passes unchanged.

Output
------

A delivered frame is written to the AXI4-Stream as bytes 0 to 11 followed by the plaintext of its secure data, without SecTAG and ICV. An untagged frame is delivered whole and unchanged. A frame cancelled before decryption (MALFORMED, NO_SA, EXHAUSTED or LATE) delivers only bytes 0 to 11. A frame cut by a full buffer, or at 2,000 bytes, delivers a prefix of its output, up to a point that the specification leaves free.

Transfers carry up to 32 bytes, and only the last transfer of a frame (``axis_tlast``) may be partial. Bytes outside ``axis_tkeep`` are undefined. ``axis_tid`` names the channel. Transfers of different channels interleave in any order, and those of one frame come in order. The stream keeps to the AXI4-Stream rules: once ``axis_tvalid`` is asserted, it and the transfer's signals hold until ``axis_tready`` is sampled high.

A completion is given for every delivered frame, and only in a cycle after the one in which the frame's ``axis_tlast`` transfer was accepted. Completions of one channel come in frame order, and those of different channels in any order (round-robin in this design). At most one completion is given every two cycles, which is over 1.5 times the rate of minimum-size frames on all six links. ``cpl_valid`` and the completion's fields hold until ``cpl_ready`` is sampled high.

.. list-table:: Verdicts
   :header-rows: 1

   * - code
     - name
     - meaning
   * - 0
     - PASS
     - the ICV matched
   * - 1
     - UNTAGGED
     - no SecTAG, delivered unchanged and unchecked
   * - 2
     - ICV_FAIL
     - the ICV did not match
   * - 3
     - LATE
     - the PN is below the lowest acceptable PN
   * - 4
     - NO_SA
     - no SCI table entry matched, or the association is not enabled
   * - 5
     - MALFORMED
     - the SecTAG or the frame length breaks the rules above
   * - 6
     - EXHAUSTED
     - the association's exhausted flag is set
   * - 7
     - MAC_ERROR
     - the MAC flagged a bad FCS
   * - 8
     - TRUNCATED
     - the frame was cut by a full buffer or at 2,000 bytes

Where several apply, the first in this order is given: TRUNCATED, MAC_ERROR, UNTAGGED, MALFORMED, NO_SA, EXHAUSTED, LATE, ICV_FAIL, PASS.

The channel makes a frame's verdict and its PN write-back within 8 cycles of the edge that samples the frame's last beat at the channel, or 14 with 2 or 3 round units. This bound lets the next frame on the association pass the replay check without waiting, and it is checked by an assertion inside the channel. It needs the frame's tag mask E(K, J0), which takes 28 cycles in a round unit, to have gone to the round units at least 23 cycles before that edge. The channel computes masks ahead for the next three PNs of each association after each frame, NEXT_PN write and key install, and keeps eight of them, so the bound holds for these frames:

- frames in order on an association (each PN one above the last), on up to eight associations of a channel in turn, and on up to four where frames of one association also come back to back, as long as each association sends a frame before 15 frames of others have asked for masks,
- the first frame after one frame was lost (a PN two above the last), and after two were lost when a frame of another association comes between,
- a frame that arrives late inside the replay window, while the mask of its PN, computed ahead when it was skipped, is still kept,
- the first frame on an association after a NEXT_PN write or a key install whose SecTAG beat comes 40 cycles or more after the access completes,
- a frame with any other PN whose last beat comes at least 41 cycles after its SecTAG beat with an explicit SCI (about 200 bytes or more), or 38 cycles with an implied SCI (about 182 bytes), since its own mask is started right after its replay check.

These frames are decided correctly but are not held to the bound:

- a frame whose mask went to the round units later than that, as above: a frame with an unexpected PN that is shorter (a PN three or more above the last, or below a mask that was dropped), the first frame on an association after a core reset that software did not follow with an install or NEXT_PN write, and frames of more associations than the store keeps,
- a truncated frame,
- a frame that waited for a free context slot, which happens only while back-pressure from the top holds up the frames before it,
- the frames decided after one of the above until a frame that needs its ICV is decided in bound again, at most 8 after the last of the above, since verdicts leave the channel in frame order.

No design with four round units can hold a minimum frame with an unexpected PN to the bound. Its key leaves the key memory 3 cycles after its SecTAG beat and the rounds take 28 cycles more, while its last beat comes 7 to 9 cycles after that beat. The channel's assertion holds every frame whose mask went to the round units 23 cycles or more before its last beat, besides cut frames, frames that waited for a slot and the frames decided behind them, and any such frame that misses the bound fails the run. The channel's testbench holds each class of the first list (Test plan, section Limits).

Completion latency
~~~~~~~~~~~~~~~~~~

A completion waits for both the frame's verdict and its ``axis_tlast`` transfer. Its latency is counted in ``clk`` cycles from the edge that samples the frame's last beat (the one with ``eof``) at the MAC pins to the first edge that samples ``cpl_valid`` high with that frame's completion. The latency is at most 86 cycles for an in-order frame and 230 cycles for any other frame, provided that

- every link keeps to the rules of "Receive streams" (a frame cut at 2,000 bytes counts among the others), and
- ``axis_tready`` and ``cpl_ready`` have been high in every cycle from the last time the engine held no frame, or from the end of a core reset, until the completion. The engine holds no frame when every frame that has started has been completed or dropped whole.

An in-order frame has a PN one above that of the frame before it on its association, which passed, with no NEXT_PN write, key install or core reset on the association in between. It is on one of the two associations of its channel that received frames last, it is given PASS or ICV_FAIL, and the 8 frames before it on the channel were in-order frames too. A frame that starts while a write to its channel's configuration is under way counts among the others.

The bound is the sum of the parts below, for 4 round units per channel, where c is the channel's column (0 for channels 0 and 3, 1 for channels 1 and 4, 2 for channels 2 and 5):

.. list-table:: Completion latency bound
   :header-rows: 1
   :widths: 64 12 12

   * - part of the path
     - in order
     - others
   * - MAC pipeline to the channel's input register
     - 1 + c
     - 1 + c
   * - resolution of the replay check, 2 cycles ahead of the verdict, which comes within 8 cycles for an in-order frame and within 152 for the others (the worst that the channel's bound testbench measures, for a frame that waited for a context slot, Test plan, section Limits)
     - 6
     - 150
   * - last keystream block: record copy and counter register (2), a tag mask dispatched first (1), the load (1), 28 round stages, then the result, keystream head and plaintext output registers (3)
     - 35
     - 35
   * - plaintext pipeline to the east strip (3 - c), then the egress buffer, transfer register, merge selection, output register and the accepting edge (5)
     - 8 - c
     - 8 - c
   * - egress buffer and stream merge: up to 7 beats ahead of the last one and a transfer waiting, so three transfers that each wait for at most 5 other channels
     - 24
     - 24
   * - completion queue head, completion register and the sampling edge
     - 3
     - 3
   * - completion merge: 5 other channels first, at one completion every two cycles
     - 9
     - 9
   * - total
     - 86
     - 230

The verdict path is shorter. A verdict reaches the completion queue 4 - c cycles after the channel gives it, so it sets at most 24 cycles for an in-order frame and 168 for the others. For a long frame the last keystream block waits instead for its first beat, which arrives at least one cycle before the last beat and so leaves 6 cycles for a round unit to free a place within the in-order figure. A frame behind a backlog in its ingress FIFO, which holds at most 48 beats and is cleared by the round units at 8 beats in 14 cycles (84 cycles), stays within the figure for the others.

Back-pressure is not covered by the bound. While ``axis_tready`` or ``cpl_ready`` is low, every frame in flight waits, and the buffers behind the ports fill: up to 8 beats in each egress buffer, up to 48 beats in each ingress FIFO and up to 8 completions in each completion queue. Once both are high again, these drain only as fast as the engine outpaces the links, which at line rate can take thousands of cycles. Until the engine has held no frame, a frame can therefore exceed the bound by the cycles in which either ready was low and by the time to clear what lies ahead of it: up to 84 cycles for a full ingress FIFO and 84 cycles for 7 completions ahead of it in its queue, since the completion merge serves each channel at least once in every 12 cycles.

The testbench holds every frame that meets the conditions to these figures and reports the largest latency of each run.

Registers
---------

The APB address selects a block by bits 14 to 12 (channels 0 to 5, and 7 for the global block) and a 32-bit register by bits 9 to 2. Addresses with bit 15 set, bits 11 and 10 not zero, bits 1 and 0 not zero, or block 6, and words that the tables below do not list, read 0, ignore writes and complete without error outside a core reset. Write-only words read 0. Multi-byte values are written most significant byte first, so bits 31 to 24 of a word hold its first byte.

.. list-table:: Channel registers
   :header-rows: 1
   :widths: 14 20 8 58

   * - offset
     - name
     - access
     - content
   * - 0x000
     - CTRL
     - rw
     - bit 0 enables the channel (reset 0), and frames that start while it is clear are dropped whole and counted in DROPPED; bits 31 to 1 are reserved, read back as written and passed to the channel
   * - 0x004
     - STATUS
     - ro
     - bit 0 the channel's clock is running, bit 1 some association is exhausted; other bits 0. The clock stops in the cycle after the channel has drained (no frame, verdict, PN write-back, owed credit or table write left), and a STATUS read does not start it
   * - 0x008
     - REPLAY_WINDOW
     - rw
     - replay window, 32 bits, reset 0
   * - 0x010, 0x014
     - ASSOC_ENABLE
     - rw
     - one enable per association, 0 to 31 then 32 to 63, reset 0
   * - 0x018
     - SCI_VALID
     - rw
     - one valid bit per SCI table entry, bit i for entry i, bits 31 to 16 read 0, reset 0
   * - 0x01C, 0x020
     - EXHAUSTED
     - ro
     - exhausted flags, associations 0 to 31 then 32 to 63
   * - 0x024
     - DROPPED
     - ro
     - frames dropped whole, wraps
   * - 0x040 + 8i
     - SCI_TABLE
     - rw
     - entry i: SCI bits 31 to 0 at +0, bits 63 to 32 at +4
   * - 0x100 to 0x11C
     - KEY_STAGE
     - wo
     - key bytes 0 to 31, four to a word
   * - 0x120 to 0x13C
     - SA_STAGE
     - wo
     - H bytes 0 to 15 (0x120 to 0x12C), salt bytes 0 to 11 (0x130 to 0x138), SSCI (0x13C)
   * - 0x140
     - INSTALL
     - wo
     - bits 5 to 0 association, bit 8 writes KEY_STAGE to its key, bit 9 writes SA_STAGE to its H, salt and SSCI
   * - 0x180 + 4v
     - COUNT
     - ro
     - verdicts v (0 to 8) given by the channel, 32 bits, wrap; a verdict is counted when the channel gives it, which can be before its completion is released
   * - 0x200 + 8a
     - NEXT_PN
     - rw
     - association a: bits 31 to 0 at +0, bits 63 to 32 at +4

.. list-table:: Global registers (block 7)
   :header-rows: 1

   * - offset
     - name
     - access
     - content
   * - 0x000
     - ID
     - ro
     - 0x4D535258
   * - 0x004
     - CONFIG
     - ro
     - bits 7 to 0 channels (6), bits 15 to 8 round units per channel

Writing the low word of NEXT_PN only stages it, in one staging register per channel (reset 0), so software writes the low and then the high word of one association. KEY_STAGE and SA_STAGE keep their contents after an install. Writing the high word writes both halves to the PN table, clears the association's exhausted flag and discards any tag mask computed ahead for it. INSTALL discards them too. A read of NEXT_PN returns the table's current word.

An APB access is held with ``apb_pready`` low until the core clock domain has performed it. A key install completes once both memories are written, and a NEXT_PN write once the table is written.

Where requests meet
-------------------

- PN table. An advance, a restore and a software write can fall in one cycle. The restore goes first and is always written in its verdict cycle. An advance that meets it waits one cycle, and a software write takes only a cycle with neither. An association is held from the cycle its frame reads the PN table until that frame's verdict, for every frame, including frames that are cancelled or write nothing. A later frame on a held association reads the table once every earlier frame of the association that holds it has been checked and has written its advance, and is checked against the value so written. If one of those earlier frames fails, its restore leaves the table at the largest of the value before it and the advances of the frames that follow it, so the outcome of every frame is the one that it would have if frames were checked one at a time in arrival order. A later frame waits for the verdicts before it instead, and reads again if it read too early, when it does not advance the PN, when it or a frame before it advances the PN by 2^29 or more or past a multiple of 2^32, when a frame before it set the exhausted flag, when REPLAY_WINDOW is 2^29 or more, or, if it followed no frame at its read, when a restore landed after its read. A frame that follows is not sent back by the restore of a frame before it, since it then advances by less than 2^29 and its PN is the same from the restored value, and it takes that frame's committed value over. A software write to a held association waits for the verdicts and any restore and then lands, so the software value stands. While it waits, no new frame on that association reads the table, so it waits for the frames that hold it at most. Software sees the write done when its APB access completes.
- Key and SA install against a frame's read. The frame's read goes first and sees the old contents. An install waits for a cycle in which no frame reads, so a frame uses either the old or the new key, never a mix. Frames whose association was read before the install completes are decrypted with the old key.
- Control word. A change of CTRL takes effect at the next frame start, never inside a frame.
- A frame at or below the PN of an earlier frame of its association that waits for its verdict (a reordered frame) does not advance the PN, so it reads the table again alone after that verdict, and the frames behind it on the channel wait for its read. A frame behind one that set its association's exhausted flag reads again in the same way. Reordered frames behind frames with unexpected PNs can cost frames of any association of the channel at line rate, although the top takes every beat.
- Completion against AXI back-pressure. A completion waits for its frame's ``axis_tlast`` to be accepted. While ``axis_tready`` is low, each channel's buffer fills. The frame being received is then cut, ended and cancelled as TRUNCATED, and frames that start while the buffer is still full are dropped whole and counted in DROPPED. One buffer entry and one completion entry stay reserved for the end of a cut frame, so every delivered frame is ended and gets its completion, in order.
- APB against either reset. See below.

Resets
------

``rst_n`` resets the whole core clock domain: every control register, KEY_STAGE, SA_STAGE and the NEXT_PN staging register, the SCI table, the enables, the exhausted flags, CTRL, REPLAY_WINDOW, the counters, the buffers and all frames in flight. The key, SA and PN memories keep their contents, which are undefined after power-up, so software installs every association that it enables, and an install after a core reset needs KEY_STAGE and SA_STAGE written again. While the core domain is in reset, no MAC beat is taken, ``axis_tvalid`` and ``cpl_valid`` are low from the first ``clk`` edge after ``rst_n`` falls, and every APB access, to unmapped addresses and the global block too, completes with ``apb_pslverr`` set. The core domain leaves reset 4 ``clk`` cycles after ``rst_n`` rises.

The outcome of an APB access that overlaps the edges of ``rst_n`` depends on the synchronizers, and either outcome is allowed. An access near the start of the reset can complete normally. One that completes with ``apb_pslverr`` can still have written a memory (key install, SA install or NEXT_PN), since the memories are not reset. An access in the first cycle after the reset ends completes normally or with ``apb_pslverr``. An access still waiting when the reset starts completes with ``apb_pslverr`` within 13 ``pclk`` cycles after ``rst_n`` falls, however short the reset. A MAC frame that is under way when the reset ends is ignored up to its next ``sof``. A frame whose first beat reaches the MAC pins in the 4 cycles after ``rst_n`` rises is either taken or ignored.

``presetn`` resets the APB bridge alone. While it is low, ``apb_pready`` is low. An access that the reset cut off is still completed in the core domain, without an acknowledge, and a new access waits until it is done and is then performed as its own. An access that ``presetn`` cut off before the core domain captured it is not performed. An access that starts before the core domain has seen the request fall (a few cycles after ``presetn`` rises) completes with ``apb_pslverr`` and no effect. A later access waits, with ``apb_pready`` low, until any cut-off access is done, and is then performed as its own.

Minimum reset lengths, with both clocks running:

- ``rst_n``: 16 ``clk`` cycles. This clears the reset synchronizer (2 cycles), the reset pipeline to the channels (2 cycles) and the channel's own pipeline, and the channel's clock gate stays open for 16 cycles after release.
- ``presetn``: 3 ``pclk`` cycles, which clears the bridge's synchronizers of the acknowledge and of the core reset state.

Revision B
----------

Revision B is the next stepping of the engine, and both revisions ship. It adds two features to each channel: a burn bit in CTRL, which keeps the PN advance of a frame that fails its ICV, and a fail lockout, which cancels every completion of the channel after eight ICV failures in a row until software clears it. Both use reserved bits of CTRL and STATUS. The channel takes its bits from its control word and reports the lockout in its status word, and the top is the same in both revisions. With BURN clear, revision B differs from revision A in the FAILS field of STATUS, which counts from the first failure, and in the completions once a channel has given eight ICV failures in a row. With CLEAR also set it behaves as revision A.

Revision A reads these bits as reserved. It stores CTRL bits 2 and 1 and reads them back as written, with no effect, its STATUS bits 6 to 2 read 0, and it never gives code 9.

.. list-table:: Revision B bits of the channel registers
   :header-rows: 1
   :widths: 14 10 10 8 58

   * - register
     - bits
     - name
     - access
     - content
   * - CTRL
     - 1
     - BURN
     - rw
     - a frame given ICV_FAIL keeps its PN advance (reset 0)
   * - CTRL
     - 2
     - CLEAR
     - rw
     - while set, FAILS and LOCKED are held at 0 and the lockout is off (reset 0)
   * - CTRL
     - 31 to 3
     -
     - rw
     - reserved, read back as written
   * - STATUS
     - 2
     - LOCKED
     - ro
     - the fail lockout holds, and every verdict the channel gives is CANCELLED
   * - STATUS
     - 6 to 4
     - FAILS
     - ro
     - ICV failures given in a row, 0 to 7
   * - STATUS
     - 3, 31 to 7
     -
     - ro
     - 0

.. list-table:: Revision B verdict
   :header-rows: 1

   * - code
     - name
     - meaning
   * - 9
     - CANCELLED
     - the channel's fail lockout holds, and it replaces every other verdict

The rule for CTRL in "Where requests meet" applies to ENABLE alone. The channel reads BURN when it decides a frame and CLEAR, which it registers first, in the cycle before it gives the frame's verdict, which under back-pressure on the completions can be hundreds of cycles later. A frame that starts after the APB write of CTRL has completed sees the new values. A frame in flight during the write, or decided and waiting for a completion entry, can see each of the two bits old or new on its own.

Neither feature moves a verdict, a PN write-back or a completion by a cycle. BURN is registered ahead of the verdict and only masks the restore's write, and the lockout replaces the code in the verdict's output register. The 8-cycle bound of "Output" therefore holds for the same frames as in revision A.

Burn
~~~~

With BURN set, a frame given ICV_FAIL is not restored. Next PN stays at the larger of next PN and PN + 1, and a frame with PN 2^64 - 1 leaves the association's exhausted flag set. Later frames on the association are then cancelled as EXHAUSTED until software writes NEXT_PN. A frame given MAC_ERROR or TRUNCATED is restored as before, because its ICV was never checked. A failing frame that changed nothing writes nothing in either case.

BURN changes only the frame's own restore. The advance, the hold on the association and the PN write port's order are those of revision A. The port still keeps the restore's cycle free, and a NEXT_PN write that waits for the frame's verdict lands after it, where the software value stands.

Note that BURN also keeps the advance of a replayed frame. XPN recovers an old PN about 2^32 ahead (see "Processing"), and a single replayed or forged frame with a failing ICV therefore moves next PN past the sender's PNs. Every later frame on the association then fails its ICV until software writes NEXT_PN. With the fail lockout on, seven such frames after the replay make eight failures in a row, and the channel locks long before software can write NEXT_PN. Software that sets BURN therefore treats LOCKED as a replay alarm, and writes NEXT_PN of the association before it clears the lockout.

Fail lockout
~~~~~~~~~~~~

Each channel counts the ICV failures that it gives in a row, in FAILS, while CLEAR is 0. A verdict is counted when the channel gives it, at the same moment as the COUNT registers count it, and verdicts are given in frame order.

.. list-table:: Verdicts and the fail count
   :header-rows: 1

   * - verdict
     - FAILS
   * - ICV_FAIL
     - adds 1, and the eighth failure in a row sets LOCKED
   * - PASS
     - returns to 0
   * - UNTAGGED, LATE, NO_SA, MALFORMED, EXHAUSTED, MAC_ERROR, TRUNCATED
     - unchanged
   * - frame dropped whole (counted in DROPPED)
     - unchanged, since the frame gets no verdict

Only a PASS ends a run, because every other verdict can be had without the key. A replay of an old PN is given ICV_FAIL and counts, while a LATE frame does not.

The eighth failure in a row sets LOCKED and returns FAILS to 0. Its own completion carries ICV_FAIL. Every verdict that the channel gives after it, while LOCKED stays set, is CANCELLED (code 9). Since verdicts are given in frame order, these are exactly the frames that follow the eighth failure on the channel, including frames that had been decided and were waiting for a completion entry. A cancelled completion keeps the frame's channel, association and length, and the frame's plaintext is delivered as usual. The receive DMA drops the frame as it does for any verdict other than PASS and UNTAGGED. While LOCKED is set, FAILS stays at 0 and nothing is counted. The COUNT registers have no word for code 9, so a cancelled verdict is counted in none of them.

The lockout changes only the code that is given. The replay check, the advance, the restore and BURN act on each frame's own verdict as they would without the lockout, and next PN moves as usual while LOCKED is set. Other channels are not affected.

Software clears the lockout by writing CTRL with CLEAR set and then with CLEAR at 0, with ENABLE and BURN as before. While CLEAR is set, FAILS and LOCKED are held at 0 and no verdict is counted in FAILS or cancelled, so leaving CLEAR set turns the lockout off. The COUNT registers count as in revision A. The clear reaches a channel whose clock is stopped, and it has taken effect by the time its APB write completes. A STATUS read after the write returns LOCKED and FAILS at 0. Counting starts again from 0 once CLEAR returns to 0.

- A frame that starts after the write that sets CLEAR has completed is given its own verdict. A frame in flight during that write can be given CANCELLED or its own verdict.
- A failure given while the write that returns CLEAR to 0 is in flight may or may not be counted.
- A clear and a setting can meet when the eighth failure is given in the first cycle in which the channel sees CLEAR set. The clear wins: the failure is given as ICV_FAIL, it is not counted and LOCKED stays clear.

Only the verdicts, CLEAR and ``rst_n`` change FAILS and LOCKED. ``rst_n`` resets CTRL, which returns BURN and CLEAR to 0, and clears FAILS and LOCKED, so the lockout is on and counting from 0 after every core reset. ``presetn`` resets the APB bridge alone and leaves CTRL, FAILS and LOCKED as they are. A NEXT_PN write, a key or SA install and clearing ENABLE leave them as they are too.
