// Tag masks E(K, J0) computed ahead for the next packet numbers of recent associations.
module msrx_mask_store (
  input  logic         clk,
  input  logic         rst_n,

  // LOOKUP, one cycle before the frame acts
  input  logic         lookup,
  input  logic [5:0]   lookup_assoc,
  input  logic [63:0]  lookup_pn,
  output logic         found,
  output logic         claimed,          // a ready mask was taken in the cycle before
  output logic [1:0]   claimed_slot,
  output logic [127:0] claimed_mask,
  output logic [1:0]   claimed_entry,

  // FRAME ACTIONS
  input  logic         act,
  input  logic [1:0]   act_slot,
  input  logic [5:0]   act_assoc,
  input  logic         claim,          // take the found mask now or on arrival
  input  logic         own_request,    // compute E(K, J0) for the frame itself
  input  logic         ahead_first,
  input  logic [63:0]  ahead_first_pn,
  input  logic         ahead_second,
  input  logic [63:0]  ahead_second_pn,
  output logic         own_room,

  // SOFTWARE CHANGES
  input  logic         invalidate,
  input  logic [5:0]   invalidate_assoc,
  input  logic         release_slot,
  input  logic [1:0]   released_slot,
  input  logic         revive,         // a frame that took this mask failed
  input  logic [5:0]   revive_assoc,
  input  logic [63:0]  revive_pn,
  input  logic [1:0]   revive_entry,   // the entry that the frame took its mask from

  // DISPATCH
  output logic         request_valid,
  output logic         request_own,
  output logic [1:0]   request_slot,
  output logic [1:0]   request_entry,
  output logic [63:0]  request_pn,
  input  logic         request_take,
  output logic [2:0]   slot_requests,  // a queued request still needs the slot

  // RESULTS
  input  logic         result_valid,
  input  logic [1:0]   result_entry,
  input  logic [127:0] result_block,
  output logic         deliver,
  output logic [1:0]   deliver_slot,
  output logic [127:0] deliver_mask,
  output logic [1:0]   deliver_entry,
  output logic         busy
);

  localparam logic [1:0] FREE    = 2'd0;
  localparam logic [1:0] PENDING = 2'd1;
  localparam logic [1:0] READY   = 2'd2;
  localparam logic [1:0] STALE   = 2'd3;
  localparam int ENTRIES = 4;
  localparam int QUEUE   = 4;

  logic [1:0]   state    [ENTRIES];
  logic         owned    [ENTRIES];
  logic [1:0]   owner    [ENTRIES];
  logic [5:0]   assoc    [ENTRIES];
  logic [63:0]  pn       [ENTRIES];
  logic [127:0] mask     [ENTRIES];

  logic [ENTRIES-1:0] hit;
  logic               hit_any;
  logic [1:0]         hit_index;
  logic               held_hit;
  logic [1:0]         held_index;

  logic [ENTRIES-1:0] usable;
  logic [ENTRIES-1:0] evictable;
  logic [ENTRIES-1:0] first_choice;
  logic [ENTRIES-1:0] second_choice;
  logic               first_found;
  logic               second_found;
  logic [1:0]         first_index;
  logic [1:0]         second_index;
  logic               claim_ready;
  logic               found_ready;
  logic [1:0]         claimed_index;
  logic               claim_pending;
  logic               take_first;
  logic               take_second;
  logic               alloc_first;
  logic               pick_first;
  logic [1:0]         pick_first_at;
  logic               pick_second;
  logic [1:0]         pick_second_at;
  logic               alloc_second;
  logic [1:0]         alloc_slot;
  logic [5:0]         alloc_assoc;
  logic [63:0]        alloc_first_pn;
  logic [63:0]        alloc_second_pn;
  logic               deliver_held;
  logic [1:0]         victim;             // next ready entry to give up
  logic               first_known;
  logic               second_known;
  logic [1:0]         first_known_at;
  logic [1:0]         second_known_at;
  logic [ENTRIES-1:0] revived;
  logic [ENTRIES-1:0] kept;               // free, and its mask was taken by a frame under the current key

  logic               queue_own   [QUEUE];
  logic [1:0]         queue_slot  [QUEUE];
  logic [1:0]         queue_entry [QUEUE];
  logic [2:0]         queue_count;
  logic               queue_filled;       // queue_count is not zero, as a register
  logic [2:0]         queue_room;
  logic [1:0]         queue_head;
  logic [1:0]         queue_tail;
  logic [1:0]         push_count;

  // LOOKUP
  always_comb begin
    hit_any   = 1'b0;
    hit_index = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      hit[i] = ((state[i] == READY) || (state[i] == PENDING))
             && !owned[i]
             && (assoc[i] == lookup_assoc)
             && (pn[i] == lookup_pn);
      if (hit[i]) begin
        hit_any   = 1'b1;
        hit_index = 2'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_hit <= 1'b0;
    end else if (lookup) begin
      held_hit <= hit_any;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup) begin
      held_index <= hit_index;
    end
  end

  // An install between the lookup and the action may have dropped the entry.
  assign found       = held_hit
                     && !owned[held_index]
                     && ((state[held_index] == READY) || (state[held_index] == PENDING));
  assign found_ready = found && (state[held_index] == READY);

  // A ready mask reaches its frame a cycle after the claim. The entry is free by then, but
  // its mask stays until a new result arrives, which takes far longer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claimed <= 1'b0;
    end else begin
      claimed <= claim_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (claim_ready) begin
      claimed_slot  <= act_slot;
      claimed_index <= held_index;
    end
  end

  assign claimed_mask  = mask[claimed_index];
  assign claimed_entry = claimed_index;

  assign claim_ready   = act && claim && found_ready;
  assign claim_pending = act && claim && found && !found_ready;

  // ALLOCATION
  // Masks ahead are placed a cycle after the frame acts, in the entries picked when it acts.
  // Free entries go first, with the one the frame takes now, then ready masks that no frame
  // holds, oldest first. Nothing else allocates, so the picks are still free or ready a
  // cycle later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_first  <= 1'b0;
      alloc_second <= 1'b0;
    end else begin
      alloc_first  <= act && ahead_first;
      alloc_second <= act && ahead_first && ahead_second;
    end
  end

  always_ff @(posedge clk) begin
    if (act) begin
      alloc_slot      <= act_slot;
      alloc_assoc     <= act_assoc;
      alloc_first_pn  <= ahead_first_pn;
      alloc_second_pn <= ahead_second_pn;
      pick_first      <= first_found;
      pick_first_at   <= first_index;
      pick_second     <= second_found;
      pick_second_at  <= second_index;
    end
  end

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      usable[i]    = (state[i] == FREE) || (claim_ready && (held_index == 2'(i)));
      evictable[i] = (state[i] == READY) && !owned[i] && !(claim_ready && (held_index == 2'(i)));
    end
    first_choice  = (usable != '0) ? usable : evictable;
    first_found   = 1'b0;
    first_index   = '0;
    for (int o = ENTRIES - 1; o >= 0; o--) begin
      if (first_choice[2'(o) + victim]) begin
        first_found = 1'b1;
        first_index = 2'(o) + victim;
      end
    end
    second_choice = usable & ~(ENTRIES'(1) << first_index);
    if (second_choice == '0) begin
      second_choice = evictable & ~(ENTRIES'(1) << first_index);
    end
    second_found  = 1'b0;
    second_index  = '0;
    for (int o = ENTRIES - 1; o >= 0; o--) begin
      if (second_choice[2'(o) + victim]) begin
        second_found = 1'b1;
        second_index = 2'(o) + victim;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim <= '0;
    end else if (take_second) begin
      victim <= pick_second_at + 2'd1;
    end else if (take_first) begin
      victim <= pick_first_at + 2'd1;
    end
  end

  // An ask for a mask that an entry already holds or computes is not repeated, and the entry
  // is not overwritten by the other ask of the pair.
  always_comb begin
    first_known     = 1'b0;
    second_known    = 1'b0;
    first_known_at  = '0;
    second_known_at = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (((state[i] == READY) || (state[i] == PENDING))
          && !owned[i]
          && !(claim_ready && (held_index == 2'(i)))
          && (assoc[i] == alloc_assoc)) begin
        if (pn[i] == alloc_first_pn) begin
          first_known    = 1'b1;
          first_known_at = 2'(i);
        end
        if (pn[i] == alloc_second_pn) begin
          second_known    = 1'b1;
          second_known_at = 2'(i);
        end
      end
    end
  end

  assign queue_room = 3'(QUEUE) - queue_count;

  // An ask that finds no entry or no queue room is dropped.
  assign take_first  = alloc_first
                    && pick_first
                    && !first_known
                    && !(second_known && (second_known_at == pick_first_at))
                    && (queue_room != 3'd0);
  assign take_second = alloc_second
                    && pick_second
                    && !second_known
                    && !(first_known && (first_known_at == pick_second_at))
                    && (queue_room > 3'(take_first));

  // A failed frame gives its mask back, for a frame that repeats the PN, while the entry it
  // came from is still free and unchanged. An entry freed any other way, or touched by an
  // install or NEXT_PN write since, holds no mask that may come back.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      revived[i] = revive
                && (revive_entry == 2'(i))
                && (state[i] == FREE)
                && kept[i]
                && (assoc[i] == revive_assoc)
                && (pn[i] == revive_pn);
    end
  end

  // ENTRY STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < ENTRIES; i++) begin
        state[i] <= FREE;
        owned[i] <= 1'b0;
        kept[i]  <= 1'b0;
      end
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        logic [1:0] next_state;
        logic       next_owned;
        logic       next_kept;
        next_state = state[i];
        next_owned = owned[i];
        next_kept  = kept[i];

        // A released slot gives up its entries before any claim in the same cycle.
        if (release_slot && owned[i] && (owner[i] == released_slot)) begin
          next_owned = 1'b0;
        end

        if (result_valid && (result_entry == 2'(i))) begin
          if (state[i] == PENDING) begin
            if (owned[i] || (claim_pending && (held_index == 2'(i)))) begin
              next_state = FREE;
              next_owned = 1'b0;
              next_kept  = 1'b1;
            end else begin
              next_state = READY;
            end
          end else if (state[i] == STALE) begin
            next_state = FREE;
            next_kept  = 1'b0;
          end
        end else if (claim_pending && (held_index == 2'(i))) begin
          next_owned = 1'b1;
        end

        if (claim_ready && (held_index == 2'(i))) begin
          next_state = FREE;
          next_kept  = 1'b1;
        end

        if (revived[i]) begin
          next_state = READY;
          next_kept  = 1'b0;
        end

        if ((take_first && (pick_first_at == 2'(i))) || (take_second && (pick_second_at == 2'(i)))) begin
          next_state = PENDING;
          next_owned = 1'b0;
          next_kept  = 1'b0;
        end

        if (invalidate && (assoc[i] == invalidate_assoc)) begin
          next_kept = 1'b0;
        end

        if (invalidate && !next_owned && (assoc[i] == invalidate_assoc)) begin
          if (next_state == READY) begin
            next_state = FREE;
          end else if (next_state == PENDING) begin
            next_state = STALE;
          end
        end

        state[i] <= next_state;
        owned[i] <= next_owned;
        kept[i]  <= next_kept;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (claim_pending && (held_index == 2'(i))) begin
        owner[i] <= act_slot;
      end
      if (take_first && (pick_first_at == 2'(i))) begin
        assoc[i] <= alloc_assoc;
        pn[i]    <= alloc_first_pn;
      end
      if (take_second && (pick_second_at == 2'(i))) begin
        assoc[i] <= alloc_assoc;
        pn[i]    <= alloc_second_pn;
      end
      if (result_valid && (result_entry == 2'(i)) && (state[i] == PENDING)) begin
        mask[i] <= result_block;
      end
    end
  end

  // A result for an entry that a frame holds goes straight to that frame.
  assign deliver_held = result_valid && (state[result_entry] == PENDING) && owned[result_entry];
  assign deliver      = deliver_held
                     || (result_valid && (state[result_entry] == PENDING)
                         && claim_pending && (held_index == result_entry));
  assign deliver_slot = deliver_held ? owner[result_entry] : act_slot;
  assign deliver_mask  = result_block;
  assign deliver_entry = result_entry;

  // REQUEST QUEUE
  assign push_count = 2'(act && own_request) + 2'(take_first) + 2'(take_second);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count  <= '0;
      queue_filled <= 1'b0;
      own_room     <= 1'b1;
      queue_head   <= '0;
      queue_tail   <= '0;
    end else begin
      queue_count  <= queue_count + 3'(push_count) - 3'(request_take);
      queue_filled <= (queue_count + 3'(push_count) - 3'(request_take)) != 3'd0;
      own_room     <= (queue_count + 3'(push_count) - 3'(request_take)) != 3'(QUEUE);
      queue_tail  <= queue_tail + push_count;
      if (request_take) begin
        queue_head <= queue_head + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    logic [1:0] position;
    position = queue_tail;
    if (act && own_request) begin
      queue_own[position]   <= 1'b1;
      queue_slot[position]  <= act_slot;
      queue_entry[position] <= '0;
      position = position + 2'd1;
    end
    if (take_first) begin
      queue_own[position]   <= 1'b0;
      queue_slot[position]  <= alloc_slot;
      queue_entry[position] <= pick_first_at;
      position = position + 2'd1;
    end
    if (take_second) begin
      queue_own[position]   <= 1'b0;
      queue_slot[position]  <= alloc_slot;
      queue_entry[position] <= pick_second_at;
    end
  end

  assign request_valid = queue_filled;
  assign request_own   = queue_own[queue_head];
  assign request_slot  = queue_slot[queue_head];
  assign request_entry = queue_entry[queue_head];
  assign request_pn    = pn[queue_entry[queue_head]];

  always_comb begin
    slot_requests = '0;
    for (int q = 0; q < QUEUE; q++) begin
      if (3'(2'(q - int'(queue_head))) < queue_count) begin
        slot_requests[queue_slot[q]] = 1'b1;
      end
    end
  end

  always_comb begin
    busy = queue_count != '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if ((state[i] == PENDING) || (state[i] == STALE)) begin
        busy = 1'b1;
      end
    end
  end

endmodule
