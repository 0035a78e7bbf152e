// Tag masks E(K, J0) computed ahead for the next packet numbers of recent associations.
module msrx_mask_store #(
  parameter  int ENTRIES = 8,
  localparam int IW      = $clog2(ENTRIES)
) (
  input  logic          clk,
  input  logic          rst_n,

  // LOOKUP, one cycle before the frame acts
  input  logic          lookup,
  input  logic [5:0]    lookup_assoc,
  input  logic [63:0]   lookup_pn,
  output logic          found,
  output logic          claimed,          // a ready mask was taken in the cycle before
  output logic [1:0]    claimed_slot,
  output logic [127:0]  claimed_mask,
  output logic [IW-1:0] claimed_entry,

  // FRAME ACTIONS
  input  logic          act,
  input  logic [1:0]    act_slot,
  input  logic [5:0]    act_assoc,
  input  logic          claim,            // take the found mask now or on arrival
  input  logic          own_request,      // compute E(K, J0) for the frame itself

  // MASKS AHEAD
  input  logic          ask,              // masks for ask_pn and the PNs after it
  input  logic [1:0]    ask_slot,         // whose key and salt compute them
  input  logic [5:0]    ask_assoc,
  input  logic [63:0]   ask_pn,
  input  logic [1:0]    ask_count,        // 1 to 3
  output logic          asking,

  // SOFTWARE CHANGES
  input  logic          invalidate,
  input  logic [5:0]    invalidate_assoc,
  input  logic          release_slot,
  input  logic [1:0]    released_slot,
  input  logic          revive,           // a frame that took this mask failed
  input  logic [5:0]    revive_assoc,
  input  logic [63:0]   revive_pn,
  input  logic [IW-1:0] revive_entry,     // the entry that the frame took its mask from

  // DISPATCH
  output logic          request_valid,
  output logic          request_own,
  output logic [1:0]    request_slot,
  output logic [IW-1:0] request_entry,
  output logic [63:0]   request_pn,
  input  logic          request_take,
  output logic [2:0]    slot_requests,    // a request still needs the slot's key

  // RESULTS
  input  logic          result_valid,
  input  logic [IW-1:0] result_entry,
  input  logic [127:0]  result_block,
  output logic          deliver,
  output logic [1:0]    deliver_slot,
  output logic [127:0]  deliver_mask,
  output logic [IW-1:0] deliver_entry,
  output logic          busy
);

  localparam logic [1:0] FREE    = 2'd0;
  localparam logic [1:0] PENDING = 2'd1;
  localparam logic [1:0] READY   = 2'd2;
  localparam logic [1:0] STALE   = 2'd3;
  localparam int         IDLE    = 2 * ENTRIES - 1;   // asks of others after which a mask may go

  logic [1:0]   state    [ENTRIES];
  logic         owned    [ENTRIES];
  logic [1:0]   owner    [ENTRIES];   // the frame's slot that waits for the result
  logic         queued   [ENTRIES];   // not yet dispatched
  logic [1:0]   key_slot [ENTRIES];   // the slot whose key computes it
  logic [1:0]   level    [ENTRIES];   // 1 for the next expected PN of its association
  logic [IW:0]  age      [ENTRIES];   // asks of other associations since its own, up to IDLE
  logic         kept     [ENTRIES];   // free, and its mask was taken by a frame under the current key
  logic [5:0]   assoc    [ENTRIES];
  logic [63:0]  pn       [ENTRIES];
  logic [127:0] mask     [ENTRIES];

  logic [5:0]          compare_assoc;
  logic [63:0]         compare_pn;
  logic [ENTRIES-1:0]  match;
  logic                match_any;
  logic [IW-1:0]       match_index;
  logic                held_hit;
  logic [IW-1:0]       held_index;
  logic                found_ready;
  logic                claim_ready;
  logic                claim_pending;
  logic [IW-1:0]       claimed_index;

  logic                ask_active;
  logic                ask_compared;       // the compare of the current ask is registered
  logic [1:0]          ask_level;
  logic [1:0]          ask_last;
  logic [1:0]          ask_key_slot;
  logic [5:0]          ask_association;
  logic [63:0]         ask_value;
  logic                ask_known;
  logic [IW-1:0]       ask_known_at;
  logic                ask_step;
  logic                ask_cancel;
  logic                ask_start;
  logic [ENTRIES-1:0]  usable;
  logic [ENTRIES-1:0]  spare;              // may be taken: ready, or queued and not yet sent, held by no frame
  logic [ENTRIES-1:0]  evictable;
  logic [ENTRIES-1:0]  idle;               // ready masks of an association without recent frames
  logic [ENTRIES-1:0]  choice;
  logic                place_found;
  logic [IW-1:0]       place_index;
  logic                place;
  logic                promote;
  logic [IW-1:0]       victim;

  logic [2:0]          own_wanted;
  logic [ENTRIES-1:0]  waiting [3];        // queued entries by level
  logic                best_found;
  logic [IW-1:0]       best_index;
  logic                pick_valid;         // the best queued entry, a cycle old
  logic [IW-1:0]       pick_index;
  logic                pick_ready;
  logic [1:0]          own_pick;
  logic [ENTRIES-1:0]  revived;
  logic                deliver_held;

  // CAM PORT
  // A frame's lookup takes the compare; an ask uses it in any other cycle.
  assign compare_assoc = lookup ? lookup_assoc : ask_association;
  assign compare_pn    = lookup ? lookup_pn : ask_value;

  always_comb begin
    match_any   = 1'b0;
    match_index = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      match[i] = ((state[i] == READY) || (state[i] == PENDING))
               && !owned[i]
               && (assoc[i] == compare_assoc)
               && (pn[i] == compare_pn);
      if (match[i]) begin
        match_any   = 1'b1;
        match_index = IW'(i);
      end
    end
  end

  // LOOKUP
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_hit <= 1'b0;
    end else if (lookup) begin
      held_hit <= match_any;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup) begin
      held_index <= match_index;
    end
  end

  // An install between the lookup and the action may have dropped the entry.
  assign found       = held_hit
                     && !owned[held_index]
                     && ((state[held_index] == READY) || (state[held_index] == PENDING));
  assign found_ready = found && (state[held_index] == READY);

  assign claim_ready   = act && claim && found_ready;
  assign claim_pending = act && claim && found && !found_ready;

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

  // ASKS
  // The asks of one action are taken one at a time, each in two cycles: its compare is
  // registered, then it promotes the entry that holds its PN or takes a place. A new action
  // or a change of the association ends the asks still open. An ask never takes a place in
  // the cycle of a lookup, since the entry that the lookup matches would change under it.
  assign ask_cancel = invalidate && (invalidate_assoc == ask_association);
  assign ask_step   = ask_active && ask_compared && !ask_cancel && !lookup;
  assign ask_start  = ask && !(invalidate && (invalidate_assoc == ask_assoc));
  assign asking     = ask_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ask_active   <= 1'b0;
      ask_compared <= 1'b0;
    end else if (ask_start) begin
      ask_active   <= 1'b1;
      ask_compared <= 1'b0;
    end else if (ask_cancel) begin
      ask_active   <= 1'b0;
      ask_compared <= 1'b0;
    end else if (ask_step) begin
      ask_active   <= (promote || place) && (ask_level != ask_last);
      ask_compared <= 1'b0;
    end else if (ask_active && !lookup) begin
      ask_compared <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (ask_start) begin
      ask_level       <= 2'd1;
      ask_last        <= ask_count;
      ask_key_slot    <= ask_slot;
      ask_association <= ask_assoc;
      ask_value       <= ask_pn;
    end else if (ask_step) begin
      ask_level       <= ask_level + 2'd1;
      ask_value       <= ask_value + 64'd1;
    end
    if (ask_active && !ask_compared && !lookup) begin
      ask_known    <= match_any;
      ask_known_at <= match_index;
    end
  end

  // A place is a free entry, then a ready or unsent mask of a lower level that no frame holds,
  // then one whose association has asked for none while IDLE others did. The entry that the
  // last lookup found is kept for the frame that acts on it, and no place is taken in the
  // lookup's own cycle.
  // Nothing but an ask takes a place, so a free or ready entry stays so until the ask uses it.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      usable[i]    = state[i] == FREE;
      spare[i]     = !owned[i] && !(held_hit && (held_index == IW'(i)))
                   && ((state[i] == READY)
                       || ((state[i] == PENDING) && queued[i] && !(request_take && !request_own && (pick_index == IW'(i)))));
      evictable[i] = spare[i] && (level[i] > ask_level);
      idle[i]      = spare[i] && (age[i] == (IW + 1)'(IDLE));
    end
    choice = (usable != '0) ? usable : ((evictable != '0) ? evictable : idle);
    place_found = 1'b0;
    place_index = '0;
    for (int o = ENTRIES - 1; o >= 0; o--) begin
      if (choice[IW'(o) + victim]) begin
        place_found = 1'b1;
        place_index = IW'(o) + victim;
      end
    end
  end

  // A known PN may have lost its entry since the compare, in which case the ask ends.
  assign promote = ask_step && ask_known
                && ((state[ask_known_at] == READY) || (state[ask_known_at] == PENDING))
                && !owned[ask_known_at];
  assign place   = ask_step && !ask_known && place_found;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim <= '0;
    end else if (place) begin
      victim <= place_index + IW'(1);
    end
  end

  // A failed frame gives its mask back, for a frame that repeats the PN, while the entry it
  // came from is still free and unchanged. An entry freed any other way, or touched by an
  // install or NEXT_PN write since, holds no mask that may come back.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      revived[i] = revive
                && (revive_entry == IW'(i))
                && (state[i] == FREE)
                && kept[i]
                && (assoc[i] == revive_assoc)
                && (pn[i] == revive_pn)
                && !(place && (place_index == IW'(i)));
    end
  end

  // ENTRY STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < ENTRIES; i++) begin
        state[i]  <= FREE;
        owned[i]  <= 1'b0;
        queued[i] <= 1'b0;
        kept[i]   <= 1'b0;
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

        if (result_valid && (result_entry == IW'(i))) begin
          if (state[i] == PENDING) begin
            if (owned[i] || (claim_pending && (held_index == IW'(i)))) begin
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
        end else if (claim_pending && (held_index == IW'(i))) begin
          next_owned = 1'b1;
        end

        if (claim_ready && (held_index == IW'(i))) begin
          next_state = FREE;
          next_kept  = 1'b1;
        end

        if (revived[i]) begin
          next_state = READY;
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

        // A dropped mask that was never dispatched gets no result to wait for.
        if ((next_state == STALE) && queued[i] && !(request_take && !request_own && (pick_index == IW'(i)))) begin
          next_state = FREE;
        end

        if (place && (place_index == IW'(i))) begin
          next_state = PENDING;
          next_owned = 1'b0;
          next_kept  = 1'b0;
        end

        state[i] <= next_state;
        owned[i] <= next_owned;
        kept[i]  <= next_kept;

        if (place && (place_index == IW'(i))) begin
          queued[i] <= 1'b1;
        end else if ((request_take && !request_own && (pick_index == IW'(i))) || (next_state != PENDING)) begin
          queued[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (claim_pending && (held_index == IW'(i))) begin
        owner[i] <= act_slot;
      end
      if (place && (place_index == IW'(i))) begin
        assoc[i]    <= ask_association;
        pn[i]       <= ask_value;
        key_slot[i] <= ask_key_slot;
      end
      if ((place && (place_index == IW'(i))) || (promote && (ask_known_at == IW'(i)))) begin
        level[i] <= ask_level;
      end
      // The asks of an association renew the masks that they name and leave the rest of its
      // masks, which lie behind its next PN, free to be taken.
      if ((place && (place_index == IW'(i))) || (promote && (ask_known_at == IW'(i)))) begin
        age[i] <= '0;
      end else if (ask_start && (assoc[i] == ask_assoc)) begin
        age[i] <= (IW + 1)'(IDLE);
      end else if (ask_start && (age[i] != (IW + 1)'(IDLE))) begin
        age[i] <= age[i] + 1'b1;
      end
      if (result_valid && (result_entry == IW'(i)) && (state[i] == PENDING)) begin
        mask[i] <= result_block;
      end
    end
  end

  // A result for an entry that a frame holds goes straight to that frame.
  assign deliver_held  = result_valid && (state[result_entry] == PENDING) && owned[result_entry];
  assign deliver       = deliver_held
                      || (result_valid && (state[result_entry] == PENDING)
                          && claim_pending && (held_index == result_entry));
  assign deliver_slot  = deliver_held ? owner[result_entry] : act_slot;
  assign deliver_mask  = result_block;
  assign deliver_entry = result_entry;

  // DISPATCH
  // A frame's own mask goes first, since its verdict waits for it. Masks ahead follow by
  // level, so the next PN of an association is computed before the ones after it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      own_wanted <= '0;
    end else begin
      for (int s = 0; s < 3; s++) begin
        if (act && own_request && (act_slot == 2'(s))) begin
          own_wanted[s] <= 1'b1;
        end else if (request_take && request_own && (own_pick == 2'(s))) begin
          own_wanted[s] <= 1'b0;
        end
      end
    end
  end

  assign own_pick = own_wanted[0] ? 2'd0 : (own_wanted[1] ? 2'd1 : 2'd2);

  // The choice among queued masks is registered, which keeps it off the round units' input.
  always_comb begin
    for (int l = 0; l < 3; l++) begin
      for (int i = 0; i < ENTRIES; i++) begin
        waiting[l][i] = queued[i] && (state[i] == PENDING) && (level[i] == 2'(l + 1))
                      && !(request_take && !request_own && (pick_index == IW'(i)));
      end
    end
    best_found = 1'b0;
    best_index = '0;
    for (int l = 2; l >= 0; l--) begin
      if (waiting[l] != '0) begin
        best_found = 1'b1;
        for (int i = ENTRIES - 1; i >= 0; i--) begin
          if (waiting[l][i]) begin
            best_index = IW'(i);
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= best_found;
    end
  end

  always_ff @(posedge clk) begin
    pick_index <= best_index;
  end

  assign pick_ready = pick_valid && queued[pick_index] && (state[pick_index] == PENDING);

  assign request_valid = (own_wanted != '0) || pick_ready;
  assign request_own   = own_wanted != '0;
  assign request_slot  = request_own ? own_pick : key_slot[pick_index];
  assign request_entry = pick_index;
  assign request_pn    = pn[pick_index];

  always_comb begin
    slot_requests = own_wanted;
    for (int i = 0; i < ENTRIES; i++) begin
      if (queued[i] && (state[i] == PENDING)) begin
        slot_requests[key_slot[i]] = 1'b1;
      end
    end
    if (ask_active) begin
      slot_requests[ask_key_slot] = 1'b1;
    end
  end

  always_comb begin
    busy = (own_wanted != '0) || ask_active;
    for (int i = 0; i < ENTRIES; i++) begin
      if ((state[i] == PENDING) || (state[i] == STALE)) begin
        busy = 1'b1;
      end
    end
  end

endmodule
