// GHASH block assembly, block queue and hash unit control for each frame.
module msrx_ghash_feed #(
  parameter int ROUND_UNITS = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  // BEATS OF THE ARRIVING FRAME
  input  logic         beat_seen,        // a beat is offered, which moves the assembly registers
  input  logic         beat,             // pushed beat of a frame that is hashed
  input  logic [2:0]   beat_frame,
  input  logic [7:0]   beat_index,
  input  logic [63:0]  beat_data,
  input  logic         beat_last,
  input  logic [3:0]   beat_bytes,
  input  logic         beat_final,       // write the closing blocks at this last beat
  input  logic         encrypted,
  input  logic         explicit_sci,
  input  logic         next_is_last,     // MAC pins show the last beat in this cycle
  input  logic [3:0]   next_bytes,       // and its byte count
  input  logic         closing,          // last beat of a hashed frame, unless it is cut
  input  logic [2:0]   open_frame,       // the frame of a beat that is not its first
  input  logic         beat_go,          // the status shows the open frame free to hash
  output logic         room,

  // FRAME STATUS FOR THE HEAD OF THE QUEUE
  output logic [2:0]   head_frame,
  output logic         head_valid,
  input  logic         head_go,
  input  logic         head_skip,
  input  logic [1:0]   head_slot,
  input  logic [127:0] hash_key,         // of the frame at the head

  // RESULTS
  output logic         icv_valid,
  output logic [1:0]   icv_slot,
  output logic [2:0]   icv_frame,
  output logic [127:0] icv,
  output logic         final_valid,
  output logic [1:0]   final_slot,
  output logic [2:0]   final_frame,
  output logic [127:0] final_hash,
  output logic         busy
);

  localparam int DIGIT = 16 * ROUND_UNITS;
  localparam logic [1:0] KIND_DATA = 2'd0;
  localparam logic [1:0] KIND_LAST = 2'd1;
  localparam logic [1:0] KIND_LEN  = 2'd2;

  function automatic logic [63:0] reverse_bytes(input logic [63:0] value);
    for (int k = 0; k < 8; k++) begin
      reverse_bytes[63 - 8 * k -: 8] = value[8 * k +: 8];
    end
  endfunction

  function automatic logic [127:0] keep_bytes(input logic [127:0] value, input logic [4:0] count);
    logic [127:0] keep;
    keep = ~({128{1'b1}} >> (8 * count));
    keep_bytes = value & keep;
  endfunction

  // ASSEMBLY STATE
  logic [95:0]  pending;
  logic [3:0]   pending_count;
  logic [5:0]   offset;            // 8 x (next beat) - 16 - (frame offset of the first pending byte)
  logic [10:0]  aad_base;          // 8 x (next beat) - 16
  logic [10:0]  text_base;         // aad_base less the AAD of an encrypted frame
  logic [127:0] last_block;
  logic         last_held;
  logic [63:0]  history1;
  logic [63:0]  history2;

  logic [63:0]  ordered;
  logic         block_done;
  logic [127:0] block;
  logic [95:0]  next_pending;
  logic [3:0]   next_count;
  logic [5:0]   next_offset;
  logic         hold_block;

  logic [5:0]   keep_signed;
  logic [5:0]   offset_after;
  logic [5:0]   keep_ahead;
  logic [4:0]   count_ahead;
  logic [4:0]   keep_count_q;
  logic         ends_pending;      // the last beat, now at the pins, ends among the pending bytes
  logic         from_pending;
  logic [4:0]   keep_count;
  logic [127:0] partial;
  logic         need_last;
  logic         need_undo;
  logic [10:0]  aad_length;
  logic [10:0]  text_length;
  logic [191:0] tail_bytes;
  logic [127:0] received_icv;
  logic [63:0]  unused_tail;

  logic         write_a;
  logic [1:0]   write_a_kind;
  logic [127:0] write_a_data;
  logic         write_a_undo;
  logic         write_a_first;     // the frame's first block
  logic         write_b;

  // QUEUE AND HEAD
  localparam int QUEUE = 4;
  logic [2:0]   queue_frame [QUEUE];
  logic         queue_undo  [QUEUE];
  logic         queue_first [QUEUE];
  logic [1:0]   queue_type  [QUEUE];
  logic [127:0] queue_data  [QUEUE];
  logic [10:0]  queue_aad   [QUEUE];
  logic [10:0]  queue_text  [QUEUE];
  logic [1:0]   queue_read;
  logic [1:0]   queue_write;
  logic [2:0]   queue_count;

  logic         head_loaded;
  logic [1:0]   head_type;
  logic [2:0]   head_frame_q;
  logic         head_undo;
  logic         head_first;
  logic [127:0] head_data;
  logic [127:0] head_icv;
  logic [10:0]  head_aad;
  logic [10:0]  head_text;
  logic [127:0] head_block;
  logic [127:0] closing_block;

  // HASH UNIT CONTROL
  logic         clean;             // Y is zero and no frame is under way
  logic [2:0]   hashing_frame;
  logic         waiting_final;
  logic [1:0]   waiting_slot;
  logic [2:0]   waiting_frame;
  logic         unit_busy;
  logic         unit_ready;
  logic [127:0] unit_y;
  logic         unit_clear;
  logic         unit_valid;
  logic         unit_undo;
  logic         unit_start;
  logic         pop;
  logic         accept;
  logic         accept_length;
  logic         switch_needed;
  logic         bypass;
  logic [127:0] length_block;

  // BLOCK ASSEMBLY
  assign ordered = reverse_bytes(beat_data);

  always_comb begin
    block_done   = 1'b0;
    block        = {pending[95:32], ordered};
    next_pending = pending;
    next_count   = pending_count;
    next_offset  = offset + 6'd8;
    if (beat_index == 8'd0) begin
      next_pending = {ordered, 32'b0};
      next_count   = 4'd8;
      next_offset  = -6'sd8;
    end else if (beat_index == 8'd1) begin
      block_done   = 1'b1;
      next_count   = 4'd0;
      next_offset  = -6'sd16;
    end else if (encrypted && explicit_sci && (beat_index == 8'd2)) begin
      next_pending = {ordered, 32'b0};
      next_count   = 4'd8;
      next_offset  = -6'sd8;
    end else if (encrypted && explicit_sci && (beat_index == 8'd3)) begin
      block_done   = 1'b1;
      block        = {pending[95:32], ordered[63:32], 32'b0};
      next_pending = {ordered[31:0], 64'b0};
      next_count   = 4'd4;
      next_offset  = -6'sd12;
    end else if (encrypted && (beat_index == 8'd2)) begin
      block_done   = 1'b1;
      block        = {ordered[63:32], 96'b0};
      next_pending = {ordered[31:0], 64'b0};
      next_count   = 4'd4;
      next_offset  = -6'sd12;
    end else if (encrypted && (pending_count == 4'd4)) begin
      next_pending = {pending[95:64], ordered};
      next_count   = 4'd12;
    end else if (encrypted) begin
      block_done   = 1'b1;
      block        = {pending, ordered[63:32]};
      next_pending = {ordered[31:0], 64'b0};
      next_count   = 4'd4;
      next_offset  = offset - 6'd8;
    end else if (pending_count == 4'd0) begin
      next_pending = {ordered, 32'b0};
      next_count   = 4'd8;
    end else begin
      block_done   = 1'b1;
      next_count   = 4'd0;
      next_offset  = offset - 6'd8;
    end
  end

  // A block that completes just before the last beat is held back, because it holds ICV
  // bytes and would otherwise need an undo that does not fit the verdict budget.
  assign hold_block = block_done && next_is_last;

  // CLOSING BLOCKS AT THE LAST BEAT
  // The last two beats are all ICV, so the hashed bytes end among the pending bytes or in the
  // last completed block. If that block was hashed already, it is undone and rehashed short.
  // The offsets are kept beat by beat, so that only the byte count is added here.
  assign keep_signed  = offset + {2'b00, beat_bytes};

  // Where the hashed bytes end is worked out from the pins a cycle ahead, because the undo
  // and the block selects reach every register of the hash unit and the queue.
  assign offset_after = beat_seen ? next_offset : offset;
  assign keep_ahead   = offset_after + {2'b00, next_bytes};
  assign count_ahead  = keep_ahead[5] ? 5'(keep_ahead + 6'd16) : keep_ahead[4:0];

  always_ff @(posedge clk) begin
    ends_pending <= !keep_ahead[5];
    keep_count_q <= count_ahead;
  end

  assign from_pending = ends_pending;
  assign keep_count   = keep_count_q;
  assign partial      = from_pending ? keep_bytes({pending, 32'b0}, keep_count)
                                     : keep_bytes(last_block, keep_count);
  assign need_undo    = !from_pending && !last_held;
  assign need_last    = keep_count != 5'd0;
  assign aad_length   = encrypted ? (explicit_sci ? 11'd28 : 11'd20) : aad_base + {7'b0, beat_bytes};
  assign text_length  = encrypted ? text_base + {7'b0, beat_bytes} : 11'd0;

  assign tail_bytes   = {history2, history1, ordered} << (8 * beat_bytes);
  assign received_icv = tail_bytes[191:64];
  assign unused_tail  = tail_bytes[63:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_held <= 1'b0;
    end else if (beat) begin
      if (beat_last || (beat_index == 8'd0)) begin
        last_held <= 1'b0;
      end else if (block_done) begin
        last_held <= hold_block;
      end
    end
  end

  // The assembly registers move on every offered beat. Beats of dropped or cut frames leave
  // them with values that the first beat of the next frame overwrites.
  always_ff @(posedge clk) begin
    if (beat_seen) begin
      pending       <= next_pending;
      pending_count <= next_count;
      offset        <= next_offset;
      aad_base      <= {beat_index, 3'b000} - 11'd8;
      text_base     <= {beat_index, 3'b000} - (explicit_sci ? 11'd36 : 11'd28);
      history2      <= history1;
      history1      <= ordered;
      if (block_done) begin
        last_block <= block;
      end
    end
  end

  // QUEUE WRITES
  // The data selects use only registers, so that the decision to write stays off them.
  assign write_a_data  = !beat_last ? block : (need_last ? partial : received_icv);
  assign write_a_first = !beat_last && (beat_index == 8'd1);

  always_comb begin
    write_a      = 1'b0;
    write_a_kind = KIND_DATA;
    write_a_undo = 1'b0;
    write_b      = 1'b0;
    if (beat && beat_last && beat_final) begin
      if (need_last) begin
        write_a      = 1'b1;
        write_a_kind = KIND_LAST;
        write_a_undo = need_undo;
        write_b      = 1'b1;
      end else begin
        write_a      = 1'b1;
        write_a_kind = KIND_LEN;
      end
    end else if (beat && !beat_last && block_done && !hold_block) begin
      write_a = 1'b1;
    end
  end

  assign room = queue_count < 3'(QUEUE - 1);

  // HASH UNIT CONTROL
  assign head_frame    = head_frame_q;
  assign head_valid    = head_loaded;
  // A frame's first block restarts the unit, so only a later block of another frame needs a
  // clear first.
  assign switch_needed = !clean && (hashing_frame != head_frame_q) && !head_first;

  // A closing block that the unit is free to take skips the head register, so that both
  // closing blocks fit the verdict budget. The condition avoids the frame start and queue
  // write logic, because it reaches every register of the hash unit.
  assign bypass = closing
               && !head_loaded
               && (queue_count == '0)
               && !waiting_final
               && (clean || (hashing_frame == open_frame))
               && beat_go
               && unit_ready;

  assign length_block  = {50'b0, aad_length, 3'b000, 50'b0, text_length, 3'b000};
  assign closing_block = need_last ? partial : length_block;
  assign head_block    = (head_type == KIND_LEN) ? {50'b0, head_aad, 3'b000, 50'b0, head_text, 3'b000}
                                                 : head_data;

  assign unit_clear = !unit_busy
                    && (waiting_final
                        || (head_loaded && !head_skip && head_go && switch_needed));

  always_comb begin
    pop        = 1'b0;
    unit_valid = 1'b0;
    unit_undo  = 1'b0;
    unit_start = 1'b0;
    if (bypass) begin
      unit_valid = 1'b1;
      unit_undo  = write_a_undo;
    end else if (!waiting_final && head_loaded && head_skip) begin
      pop = 1'b1;
    end else if (!waiting_final && head_loaded && head_go && !switch_needed) begin
      unit_valid = 1'b1;
      unit_undo  = head_undo;
      unit_start = head_first;
      pop        = unit_ready;
    end
  end

  assign accept        = unit_valid && unit_ready;
  assign accept_length = accept && (bypass ? (write_a_kind == KIND_LEN) : (head_type == KIND_LEN));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clean         <= 1'b1;
      waiting_final <= 1'b0;
    end else begin
      if (unit_clear) begin
        clean <= 1'b1;
      end else if (accept) begin
        clean <= 1'b0;
      end
      if (waiting_final && !unit_busy) begin
        waiting_final <= 1'b0;
      end else if (accept_length) begin
        waiting_final <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept && (clean || unit_start)) begin
      hashing_frame <= bypass ? beat_frame : head_frame_q;
    end
    if (accept_length) begin
      waiting_slot  <= head_slot;
      waiting_frame <= bypass ? beat_frame : head_frame_q;
    end
  end

  assign icv_valid   = accept_length;
  assign icv_slot    = head_slot;
  assign icv_frame   = head_loaded ? head_frame_q : beat_frame;
  assign icv         = head_loaded ? head_icv : received_icv;
  assign final_valid = waiting_final && !unit_busy;
  assign final_slot  = waiting_slot;
  assign final_frame = waiting_frame;
  assign final_hash  = unit_y;

  msrx_ghash_unit #(
    .DIGIT (DIGIT)
  ) u_ghash (
    .clk       (clk),
    .rst_n     (rst_n),
    .hash_key  (hash_key),
    .clear     (unit_clear),
    .blk_valid (unit_valid),
    .blk_ready (unit_ready),
    .blk_data  (head_loaded ? head_block : closing_block),
    .blk_start (unit_start),
    .undo      (unit_undo),
    .busy      (unit_busy),
    .y         (unit_y)
  );

  // QUEUE AND HEAD STATE
  // The head drives the hash unit. With the queue empty, a new block goes straight to the
  // head, and a length block is built as it enters the head while its ICV waits beside it.
  // When the unit takes a closing block past the head, the length block behind it goes to
  // the head at once.
  logic head_opens;
  logic direct;
  logic length_direct;
  logic replace;

  assign head_opens    = !head_loaded || pop;
  assign direct        = head_opens && (queue_count == '0) && write_a;
  assign length_direct = bypass && write_b;

  // A closing block that would undo the block still waiting in the head takes its place.
  assign replace = write_a
                && (write_a_kind == KIND_LAST)
                && write_a_undo
                && head_loaded
                && !pop
                && (queue_count == '0)
                && (head_type == KIND_DATA)
                && (head_frame_q == beat_frame);

  // A hashed beat writes its block to the place at the write pointer and a length block to
  // the place after it, both always free because the intake keeps two places in hand. The
  // pointers then count only what was written. A block that goes straight to the head leaves
  // its place unused, and the read pointer steps over it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_loaded <= 1'b0;
      queue_count <= '0;
      queue_read  <= '0;
      queue_write <= '0;
    end else begin
      if (head_opens) begin
        head_loaded <= (queue_count != '0) || (write_a && !bypass) || length_direct;
      end
      queue_read  <= queue_read
                   + 2'(head_opens && (queue_count != '0))
                   + 2'(direct)
                   + 2'(length_direct)
                   + 2'(replace);
      queue_count <= queue_count
                   + 3'(write_a && !direct && !replace) + 3'(write_b && !length_direct)
                   - 3'(head_opens && (queue_count != '0));
      queue_write <= queue_write + 2'(write_a) + 2'(write_b);
    end
  end

  always_ff @(posedge clk) begin
    if (beat && room) begin
      queue_type[queue_write]         <= write_a_kind;
      queue_frame[queue_write]        <= beat_frame;
      queue_undo[queue_write]         <= write_a_undo;
      queue_first[queue_write]        <= write_a_first;
      queue_data[queue_write]         <= write_a_data;
      queue_aad[queue_write]          <= aad_length;
      queue_text[queue_write]         <= text_length;
      queue_type[queue_write + 2'd1]  <= KIND_LEN;
      queue_frame[queue_write + 2'd1] <= beat_frame;
      queue_undo[queue_write + 2'd1]  <= 1'b0;
      queue_first[queue_write + 2'd1] <= 1'b0;
      queue_data[queue_write + 2'd1]  <= received_icv;
      queue_aad[queue_write + 2'd1]   <= aad_length;
      queue_text[queue_write + 2'd1]  <= text_length;
    end
  end

  always_ff @(posedge clk) begin
    if (head_opens && (queue_count != '0)) begin
      head_type    <= queue_type[queue_read];
      head_frame_q <= queue_frame[queue_read];
      head_undo    <= queue_undo[queue_read];
      head_first   <= queue_first[queue_read];
      head_data    <= queue_data[queue_read];
      head_icv     <= queue_data[queue_read];
      head_aad     <= queue_aad[queue_read];
      head_text    <= queue_text[queue_read];
    end else if (direct) begin
      head_type    <= bypass ? KIND_LEN : write_a_kind;
      head_frame_q <= beat_frame;
      head_undo    <= write_a_undo && !bypass;
      head_first   <= write_a_first && !bypass;
      head_data    <= write_a_data;
      head_icv     <= received_icv;
      head_aad     <= aad_length;
      head_text    <= text_length;
    end else if (replace) begin
      head_type <= KIND_LAST;
      head_undo <= 1'b0;
      head_data <= write_a_data;
    end
  end

  assign busy = head_loaded || (queue_count != '0) || waiting_final || unit_busy;

  // CHECKS
  // The checks judge from the first reset of at least eight edges that reaches this unit,
  // as the channel's own checks do.
  logic       reset_seen;
  logic [3:0] reset_edges;   // consecutive edges with the reset low, up to 8

  initial begin
    reset_seen  = 1'b0;
    reset_edges = '0;
  end

  always @(posedge clk) begin
    if (rst_n == 1'b0) begin
      reset_edges <= reset_edges + {3'b000, reset_edges != 4'd8};
    end else begin
      reset_edges <= '0;
    end
    if (reset_edges == 4'd8) begin
      reset_seen <= 1'b1;
    end
  end

  // A block held back at the beat before the last one always holds ICV bytes.
  held_block_used: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
                                    !(beat && beat_last && beat_final && last_held && from_pending))
    else $error("held GHASH block not closed by the last beat");
  closing_matches: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
                                   !(closing && beat) || (write_a && beat_last && (beat_frame == open_frame)))
    else $error("closing beat differs from the queue write");
  ending_predicted: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
                                     !(beat && beat_last)
                                     || ((ends_pending == !keep_signed[5])
                                         && (keep_count_q == (keep_signed[5] ? 5'(keep_signed + 6'd16)
                                                                             : keep_signed[4:0]))))
    else $error("last beat ends elsewhere than the pins showed");
  queue_not_overrun: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) queue_count <= 3'(QUEUE))
    else $error("GHASH block queue overrun");

endmodule
