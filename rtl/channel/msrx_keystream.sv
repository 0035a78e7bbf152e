// Round units, their dispatch and the keystream buffer.
module msrx_keystream #(
  parameter int ROUND_UNITS = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  // TAG MASK REQUESTS
  input  logic         mask_valid,
  input  logic         mask_own,
  input  logic [3:0]   mask_index,       // slot for its own mask, entry for a mask ahead
  input  logic [255:0] mask_key,
  input  logic [127:0] mask_block,
  output logic         mask_take,

  // COUNTER BLOCKS
  input  logic         counter_valid,
  input  logic [2:0]   counter_frame,
  input  logic [255:0] counter_key,
  input  logic [127:0] counter_block,
  output logic         counter_take,

  // KEYSTREAM OUT
  output logic         stream_valid,
  output logic [2:0]   stream_frame,
  output logic [127:0] stream_block,
  input  logic         stream_pop,

  // TAG MASKS OUT
  output logic         own_valid,
  output logic [1:0]   own_slot,
  output logic         ahead_valid,
  output logic [3:0]   ahead_entry,
  output logic [127:0] result_block,

  output logic         busy
);

  localparam int DEPTH = 2 * ROUND_UNITS + 2;
  localparam int TAG_W = 6;
  localparam logic [1:0] KIND_STREAM = 2'd0;
  localparam logic [1:0] KIND_AHEAD  = 2'd1;
  localparam logic [1:0] KIND_OWN    = 2'd2;

  logic [ROUND_UNITS-1:0] unit_ready;
  logic [ROUND_UNITS-1:0] unit_valid;
  logic [ROUND_UNITS-1:0] unit_done;
  logic [ROUND_UNITS-1:0] unit_idle;
  logic [127:0]           unit_block [ROUND_UNITS];
  logic [TAG_W-1:0]       unit_tag   [ROUND_UNITS];

  logic                   any_ready;
  logic [ROUND_UNITS-1:0] chosen;
  logic                   room;
  logic                   mask_first;
  logic                   pick_mask;
  logic                   dispatch;
  logic [255:0]           dispatch_key;
  logic [127:0]           dispatch_block;
  logic [TAG_W-1:0]       dispatch_tag;

  logic [127:0]           done_block;
  logic [TAG_W-1:0]       done_tag;
  logic                   done_valid;

  logic [3:0]             write_pointer;
  logic [3:0]             read_pointer;
  logic [4:0]             count;
  logic                   filled [DEPTH];
  logic [2:0]             frame  [DEPTH];
  logic [127:0]           blocks [DEPTH];
  logic                   next_filled;
  logic [2:0]             next_frame;
  logic [127:0]           next_block;
  logic                   arriving;
  logic                   head_opens;
  logic                   head_load;
  logic [4:0]             held;             // places in use after this cycle, less a block taken now

  // UNIT CHOICE
  always_comb begin
    chosen    = '0;
    any_ready = 1'b0;
    for (int u = 0; u < ROUND_UNITS; u++) begin
      if (unit_ready[u] && !any_ready) begin
        chosen[u] = 1'b1;
        any_ready = 1'b1;
      end
    end
  end

  // Mask requests and counter blocks alternate when both wait, so that neither starves. A
  // frame's own mask goes ahead of counter blocks, since its verdict waits for it.
  // A place stays taken until its block has left the head. Room is registered, and counts a
  // block taken in the cycle it is computed.
  assign held = count - 5'(head_load) + 5'(head_load || (stream_valid && !stream_pop));
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room <= 1'b1;
    end else begin
      room <= counter_take ? (held + 5'd1 < 5'(DEPTH)) : (held < 5'(DEPTH));
    end
  end

  assign pick_mask = mask_valid && (mask_first || mask_own || !(counter_valid && room));
  assign dispatch  = any_ready && (pick_mask || (counter_valid && room));

  assign mask_take    = dispatch && pick_mask;
  assign counter_take = dispatch && !pick_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask_first <= 1'b1;
    end else if (dispatch && mask_valid && counter_valid && room) begin
      mask_first <= !pick_mask;
    end
  end

  assign dispatch_key   = pick_mask ? mask_key : counter_key;
  assign dispatch_block = pick_mask ? mask_block : counter_block;
  assign dispatch_tag   = pick_mask ? {mask_own ? KIND_OWN : KIND_AHEAD, mask_index}
                                    : {KIND_STREAM, write_pointer};
  assign unit_valid     = dispatch ? chosen : '0;

  // ROUND UNITS
  for (genvar u = 0; u < ROUND_UNITS; u++) begin : g_unit
    msrx_aes_unit #(
      .TAG_W (TAG_W)
    ) u_aes (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (unit_valid[u]),
      .in_ready  (unit_ready[u]),
      .in_key    (dispatch_key),
      .in_block  (dispatch_block),
      .in_tag    (dispatch_tag),
      .out_valid (unit_done[u]),
      .out_block (unit_block[u]),
      .out_tag   (unit_tag[u]),
      .idle      (unit_idle[u])
    );
  end

  // Units have one fixed latency and take at most one block a cycle between them, so
  // at most one finishes in any cycle.
  // The results are merged and registered once before they fan out to the buffer and the masks.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= |unit_done;
    end
  end

  always_ff @(posedge clk) begin
    logic [127:0] block;
    logic [TAG_W-1:0] tag;
    block = '0;
    tag   = '0;
    for (int u = 0; u < ROUND_UNITS; u++) begin
      if (unit_done[u]) begin
        block = block | unit_block[u];
        tag   = tag | unit_tag[u];
      end
    end
    if (|unit_done) begin
      done_block <= block;
      done_tag   <= tag;
    end
  end

  assign own_valid    = done_valid && (done_tag[5:4] == KIND_OWN);
  assign own_slot     = done_tag[1:0];
  assign ahead_valid  = done_valid && (done_tag[5:4] == KIND_AHEAD);
  assign ahead_entry  = done_tag[3:0];
  assign result_block = done_block;

  // KEYSTREAM BUFFER
  // A place is reserved at dispatch and filled by the tag, so the order of results does not matter.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      for (int i = 0; i < DEPTH; i++) begin
        filled[i] <= 1'b0;
      end
    end else begin
      if (counter_take) begin
        write_pointer <= (write_pointer == 4'(DEPTH - 1)) ? 4'd0 : write_pointer + 4'd1;
      end
      if (head_load) begin
        read_pointer <= (read_pointer == 4'(DEPTH - 1)) ? 4'd0 : read_pointer + 4'd1;
      end
      count <= count + 5'(counter_take) - 5'(head_load);
      for (int i = 0; i < DEPTH; i++) begin
        if (head_load && (read_pointer == 4'(i))) begin
          filled[i] <= 1'b0;
        end else if (done_valid && (done_tag[5:4] == KIND_STREAM) && (done_tag[3:0] == 4'(i))) begin
          filled[i] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (counter_take && (write_pointer == 4'(i))) begin
        frame[i] <= counter_frame;
      end
      if (done_valid && (done_tag[5:4] == KIND_STREAM) && (done_tag[3:0] == 4'(i))) begin
        blocks[i] <= done_block;
      end
    end
  end

  // OUTPUT HEAD
  // The oldest block waits in a head register, which keeps the buffer read off the output's
  // decisions. A block that arrives for an empty head goes there at once.
  always_comb begin
    next_filled = 1'b0;
    next_frame  = '0;
    next_block  = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_pointer == 4'(i)) begin
        next_filled = next_filled | filled[i];
        next_frame  = next_frame | frame[i];
        next_block  = next_block | blocks[i];
      end
    end
    arriving = done_valid && (done_tag[5:4] == KIND_STREAM) && (done_tag[3:0] == read_pointer);
  end

  assign head_opens = !stream_valid || stream_pop;
  assign head_load  = head_opens && (count != '0) && (next_filled || arriving);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_valid <= 1'b0;
    end else if (head_opens) begin
      stream_valid <= head_load;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      stream_frame <= next_frame;
      stream_block <= next_filled ? next_block : done_block;
    end
  end

  assign busy = (count != '0) || stream_valid || done_valid || !(&unit_idle);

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

  one_result_a_cycle: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) (unit_done & (unit_done - 1'b1)) == '0)
    else $error("two round units finished in one cycle");
  no_buffer_overrun: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) count <= 5'(DEPTH))
    else $error("keystream buffer overrun");
  // A counter block is offered a place exactly when one is free. The places in use are the reserved
  // ones and the head register, counted here from those registers and not from held. Room is
  // registered, so in any cycle it answers for the count and the head as they stand in that cycle.
  room_matches_places: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      room == ((count + 5'(stream_valid)) < 5'(DEPTH)))
    else $error("keystream buffer room disagrees with its free places");

endmodule
