// One receive channel: SecTAG parse, replay check, AES-GCM decryption and ICV check.
module msrx_channel
  import msrx_pkg::*;
#(
  parameter int ROUND_UNITS = CHANNEL_ROUND_UNITS
) (
  input  logic                           clk,
  input  logic                           rst_n,            // synchronized at the top
  input  logic                           scan_en,
  input  logic                           scan_mode,
  input  logic [CHANNEL_SCAN_CHAINS-1:0] scan_in,
  output logic [CHANNEL_SCAN_CHAINS-1:0] scan_out,

  // MAC STREAM
  input  logic                           mac_valid,
  input  logic                           mac_sof,
  input  logic                           mac_eof,
  input  logic [63:0]                    mac_data,
  input  logic [3:0]                     mac_bytes,        // valid bytes on the last beat, 1 to 8
  input  logic                           mac_err,          // bad FCS, on the last beat

  // PLAINTEXT CREDIT STREAM
  output logic                           plain_valid,
  output logic                           plain_sof,
  output logic                           plain_eof,
  output logic [63:0]                    plain_data,
  output logic [3:0]                     plain_bytes,
  input  logic                           plain_credit,

  // VERDICT CREDIT STREAM
  output logic                           verdict_valid,
  output logic [5:0]                     verdict_assoc,
  output logic [3:0]                     verdict_status,
  output logic [10:0]                    verdict_length,
  input  logic                           verdict_credit,

  // REGISTER ACCESS
  input  logic                           cfg_valid,
  input  logic                           cfg_write,
  input  logic [7:0]                     cfg_addr,
  input  logic [31:0]                    cfg_wdata,
  output logic                           cfg_ack,
  output logic [31:0]                    cfg_rdata,
  input  logic [31:0]                    ctrl_word,
  output logic [31:0]                    status_word
);

  // rst_n low for one clk cycle resets the channel: that edge opens the root clock gate and
  // loads the local reset register, which resets the gated flops at the next edge.

  localparam int          RECORDS    = FRAME_RECORDS;
  localparam int          SLOTS      = 3;   // frames that hold association data at once
  localparam int          MASK_IW    = $clog2(MASK_ENTRIES);
  localparam logic [7:0]  CUT_BEAT   = 8'(MAX_FRAME_BYTES / 8);   // this beat would pass the longest frame
  localparam logic [15:0] MACSEC_TYPE = 16'h88E5;

  typedef logic [3:0] sequence_t;   // record index and one wrap bit

  // SIGNALS
  logic        gclk;
  logic        reset_n;
  logic        w_valid;
  logic        w_sof;
  logic        w_eof;
  logic [63:0] w_data;
  logic [63:0] w_lookup;          // the same beat, for the SCI compare
  logic [63:0] w_hash;            // the same beat, for the GHASH blocks
  logic [3:0]  w_bytes;
  logic        w_err;
  logic        request_valid;
  logic        request_write;
  logic [7:0]  request_address;
  logic [31:0] request_data;
  logic        frame_enable;
  logic        clock_open;
  logic        busy;

  logic        rec_valid      [RECORDS];
  logic        rec_parsed     [RECORDS];
  logic        rec_tagged     [RECORDS];
  logic        rec_explicit   [RECORDS];
  logic        rec_encrypted  [RECORDS];
  logic        rec_hdr_bad    [RECORDS];
  logic [1:0]  rec_an         [RECORDS];
  logic [31:0] rec_pn         [RECORDS];
  logic        rec_sci_done   [RECORDS];
  logic        rec_sci_hit    [RECORDS];
  logic [3:0]  rec_sci        [RECORDS];
  logic [7:0]  rec_beats      [RECORDS];
  logic        rec_end        [RECORDS];
  logic        rec_cut        [RECORDS];
  logic        rec_mac_err    [RECORDS];
  logic [10:0] rec_length     [RECORDS];
  logic        rec_len_done   [RECORDS];
  logic        rec_len_bad    [RECORDS];
  logic [7:0]  rec_ks_limit   [RECORDS];
  logic        rec_found      [RECORDS];   // the SCI matched and the association is enabled
  logic        rec_has_slot   [RECORDS];
  logic [1:0]  rec_slot       [RECORDS];
  logic        rec_holds_slot [RECORDS];
  logic        rec_loaded     [RECORDS];
  logic        rec_resolved   [RECORDS];
  logic        rec_cancel     [RECORDS];
  logic [3:0]  rec_code       [RECORDS];
  logic [5:0]  rec_assoc      [RECORDS];
  logic        rec_pending    [RECORDS];
  logic        rec_advanced   [RECORDS];
  logic        rec_followable [RECORDS];   // checked, and later frames may read behind it
  logic        rec_set_exh    [RECORDS];
  logic        rec_ks_done    [RECORDS];
  logic        rec_decided    [RECORDS];
  logic [3:0]  rec_verdict    [RECORDS];
  logic [10:0] rec_delivered  [RECORDS];
  logic        rec_sent       [RECORDS];
  logic        rec_out_done   [RECORDS];

  sequence_t   rec_head;
  sequence_t   rec_tail;
  sequence_t   live;

  logic        in_frame;
  logic        in_drop;
  logic        in_cut;
  logic [7:0]  in_index;
  logic        in_at_type;        // the next beat is beat 1, which holds the EtherType
  logic [2:0]  in_record;
  logic        in_tagged;
  logic        in_explicit;
  logic        in_encrypted;
  logic        in_hdr_bad;
  logic [1:0]  in_an;
  logic [5:0]  in_sl;
  logic        in_len_done;
  logic [15:0] source_tail;       // SA octets 4 and 5, the head of an implied SCI
  logic [15:0] sci_partial;
  logic [31:0] dropped;

  logic        fifo_full;
  logic        fifo_empty;
  logic        ghash_room;
  logic        beat_start;
  logic        beat_open;
  logic        admit;
  logic        record_room;
  logic        drop_new;
  logic        cut_now;
  logic        push;
  logic [7:0]  index;
  logic [2:0]  target;            // record written by this beat

  logic [15:0] ether_type;
  logic [7:0]  tci;
  logic [7:0]  sl_octet;
  logic        header_bad;
  logic        at_type;
  logic        cur_tagged;
  logic        cur_explicit;
  logic        cur_encrypted;
  logic        cur_hdr_bad;
  logic [5:0]  cur_sl;
  logic        hashed;

  logic [31:0] upper_operand;
  logic [31:0] lower_operand;
  logic [15:0] upper_match;
  logic [15:0] lower_match;
  logic [15:0] sci_hits;
  logic        sci_resolve;
  logic        sci_pending;
  logic [2:0]  sci_record;
  logic [15:0] sci_hits_q;
  logic [1:0]  sci_an;
  logic [15:0] sci_lowest;
  logic [15:0] sci_enabled;
  logic        sci_found;
  logic [3:0]  sci_index;

  logic [10:0] frame_length;
  logic [10:0] check_length;      // the length as received, or up to a cut
  logic [11:0] secure_length;     // may be negative on a short frame
  logic [11:0] secure_base;       // secure length up to the next beat, less the ICV
  logic [11:0] next_base;
  logic        length_bad;
  logic        threshold;
  logic        threshold_bad;
  logic        stream_step;
  logic [7:0]  stream_blocks;

  logic         fifo_pop;
  logic [63:0]  fifo_data;

  logic [2:0]   head_frame;
  logic         head_valid;
  logic         head_record_valid;
  logic         head_go;
  logic         head_skip;
  logic         icv_valid;
  logic [1:0]   icv_slot;
  logic [2:0]   icv_frame;
  logic [127:0] icv;
  logic         final_valid;
  logic [1:0]   final_slot;
  logic [2:0]   final_frame;
  logic [127:0] final_hash;
  logic         ghash_busy;

  logic [255:0] slot_key   [SLOTS];
  logic [127:0] slot_hash  [SLOTS];
  logic [95:0]  slot_salt  [SLOTS];
  logic [31:0]  slot_ssci  [SLOTS];

  logic       status_valid;
  logic [2:0] status_next;
  logic [2:0] status_frame;
  logic       status_go;
  logic       status_skip;
  logic [1:0] status_slot;
  logic [1:0] head_slot;
  logic [127:0] hash_key;
  logic [2:0]   sa_record2;       // the frame whose association data arrives now
  logic         key_direct;       // the status frame's association data arrives now
  logic [127:0] unit_key;

  sequence_t   sa_seq;
  logic [2:0]  sa_record;
  logic        sa_has;
  logic [5:0]  sa_assoc;
  logic        sa_bypass;         // the SCI result is one cycle old and not yet in the record
  logic        sa_known;
  logic        sa_hit;
  logic        sa_settle;         // resolve without a read
  logic [3:0]  sa_code;
  logic        sa_wants;
  logic        sa_read;
  logic        slot_busy [SLOTS];
  logic [1:0]  free_slot;
  logic        any_free;
  logic        sa_wait1;
  logic        sa_wait2;
  logic [1:0]  sa_slot1;
  logic [1:0]  sa_slot2;
  logic [63:0] assoc_enable;
  logic [5:0]  memory_address;

  sequence_t   pn_seq;
  logic [2:0]  pn_record;
  logic        pn_has;
  logic        pn_busy;           // one frame from the PN read to its resolution
  logic        pn_skip;
  logic        pn_wants;
  logic        interlock;
  logic        interlock_held;    // the interlock of the frame next for the PN read, a cycle old
  logic        follows;           // an earlier frame of the association waits for its verdict
  logic        pn_follower;       // the frame in the replay check read after such a frame
  logic        pn_stale;          // a restore to its association landed since its read
  logic        retry;             // it may not be checked against what it read
  logic        retry_wait;        // it waits to read again once no frame before it waits
  logic        retry_hold;
  logic        retry_held;
  logic        retry_read;
  logic        short_jump;
  logic        window_small;
  logic        slot_last  [SLOTS]; // its frame read last of those of its association
  logic        pred_found;
  logic        handover_valid [SLOTS];
  logic        slot_handed    [SLOTS];  // its committed value came from the frame it follows
  logic [1:0]  pred_found_slot;
  logic        pred_valid [SLOTS];
  logic [1:0]  pred_slot  [SLOTS];
  logic        followed_next;     // a frame that follows the one at the verdict next cycle has advanced
  logic        dec_followed;
  logic        handover;          // the frame decided in the cycle before failed
  logic [1:0]  handover_slot;
  sequence_t   pn_seq_next;
  logic        pn_read;
  logic        software_read;
  logic [2:0]  pn_frame_record;
  logic        pn_exhausted;
  logic        read_stage1;
  logic        read_stage2;
  logic        read_software1;
  logic        read_software2;
  logic        replay_start;
  logic        software_read_done;
  logic [63:0] pn_data;
  logic [63:0] pn_macro_data;
  logic [63:0] exhausted;
  logic [31:0] window;
  logic [5:0]  pn_read_address;

  logic        replay_valid;
  logic        lookup_valid;
  logic [63:0] lookup_pn;
  logic [63:0] recovered;
  logic        late;
  logic        advance;
  logic        last_pn;
  logic [63:0] advanced_pn;
  logic [63:0] old_pn;
  logic        resolve;
  logic        resolve_stall;
  logic        resolve_go;
  logic        advance_write;
  logic        set_exhausted;
  logic [2:0]  r4_record;
  logic [1:0]  r4_slot;
  logic [5:0]  r4_assoc;
  logic        restore_write;
  logic        advance_held;      // an advance waits for the PN write port
  logic [2:0]  advance_record;
  logic [5:0]  advance_address;
  logic [63:0] advance_value;

  logic         mask_found;
  logic         mask_claimed;
  logic [1:0]   mask_claimed_slot;
  logic [127:0] mask_claimed_mask;
  logic [MASK_IW-1:0] mask_claimed_entry;
  logic [2:0]   mask_slot_requests;
  logic         slot_stale [SLOTS];

  logic         own_valid;
  logic [1:0]   own_slot;
  logic         ahead_valid;
  logic [MASK_IW-1:0] ahead_entry;
  logic [3:0]   ahead_entry_tag;
  logic [127:0] result_block;
  logic         deliver;
  logic [1:0]   deliver_slot;
  logic [127:0] deliver_mask;
  logic [MASK_IW-1:0] deliver_entry;
  logic         mask_busy;
  logic         request_valid_mask;
  logic         request_own;
  logic [1:0]   request_slot;
  logic [MASK_IW-1:0] request_entry;
  logic [63:0]  request_pn;
  logic         mask_take;
  logic         invalidate;
  logic [5:0]   invalidate_assoc;
  logic         release_slot;
  logic [1:0]   released_slot;

  logic [2:0]   slot_record  [SLOTS];
  logic [63:0]  slot_pn      [SLOTS];
  logic [63:0]  slot_old     [SLOTS];
  logic [127:0] slot_tag     [SLOTS];   // ICV xor E(K, J0) xor GHASH, zero on a pass
  logic         slot_has_icv [SLOTS];
  logic         slot_has_mask[SLOTS];
  logic         slot_has_hash[SLOTS];
  logic         slot_complete[SLOTS];
  logic         slot_result  [SLOTS];
  logic         slot_ok      [SLOTS];
  logic         slot_own     [SLOTS];   // its own E(K, J0) is being computed
  logic         slot_taken   [SLOTS];   // its mask came from the mask store
  logic [MASK_IW-1:0] slot_entry [SLOTS]; // and from this entry
  logic [MASK_IW-1:0] revive_entry;
  logic         frame_ask;
  logic         act;              // the frame checked in the cycle before acts on the masks
  logic         act_ask;
  logic [1:0]   act_slot;
  logic [5:0]   act_assoc;
  logic         act_stale;
  logic         prime_start;      // an install or NEXT_PN write has landed
  logic [5:0]   prime_start_assoc;
  logic         prime_pending;    // masks to start for a written association
  logic [5:0]   prime_assoc;
  logic         prime_read;       // its key and SA word are read into a free slot
  logic         prime_loading;    // from that read until its PN is read
  logic         prime_pn_read;
  logic         prime_wait1;
  logic         prime_wait2;
  logic         read_prime1;
  logic         read_prime2;
  logic         prime_data;       // its PN is in pn_data
  logic         prime_ask;
  logic         mask_asking;
  logic         prime_cancel;
  logic         prime_fresh;      // the write that started it shows as a change now
  logic [1:0]   prime_slot;
  logic         slot_prime   [SLOTS]; // the slot serves masks ahead, not a frame
  logic         revive_mask;
  logic [5:0]   revive_assoc;
  logic [63:0]  revive_pn;
  logic         slot_free    [SLOTS];
  logic         slot_done    [SLOTS];
  logic         slot_now     [SLOTS];   // result known this cycle
  logic         slot_now_ok  [SLOTS];
  logic [255:0] key_macro_data;
  logic [255:0] sa_macro_data;
  logic         change;           // install or next-PN write this cycle
  logic [5:0]   change_assoc;

  sequence_t    disp_seq;
  logic [2:0]   disp_record;
  logic [7:0]   disp_count;
  logic         disp_has;
  logic         disp_go;
  sequence_t    disp_copy_seq;
  logic         disp_present;
  logic         disp_current;     // the copy below belongs to disp_seq
  logic         disp_resolved;
  logic         disp_end;
  logic [7:0]   disp_limit;
  logic         disp_finish;
  logic         counter_valid;
  logic         counter_take;
  logic [1:0]   disp_slot;
  logic [95:0]  disp_iv;
  logic [95:0]  mask_iv;
  logic [63:0]  mask_pn;
  logic         stream_valid;
  logic [2:0]   stream_frame;
  logic [127:0] stream_block;
  logic         stream_pop;
  logic         keystream_busy;

  sequence_t   dec_seq;
  logic [2:0]  dec_record;
  logic        dec_has;
  logic        dec_ready;
  logic        dec_ready_next;
  logic        restore_next;       // the frame at the verdict next cycle may restore
  logic        restore_soon;       // and its ICV result can be known then
  logic        restore_window;     // restore_soon, a cycle later
  logic        dec_mask_in;        // the next frame at the verdict has or gets its mask now
  logic        dec_icv_next;       // and needs its ICV
  logic [1:0]  dec_slot;
  logic        dec_needs_icv;
  logic        dec_advanced;
  logic        dec_set_exh;
  logic [5:0]  dec_assoc;
  logic [3:0]  dec_base_code;
  logic        dec_cancel;
  logic        dec_fire;
  logic [3:0]  dec_code;
  logic [10:0] dec_delivered;
  logic        dec_fail;
  logic        dec_restore;

  logic        pn_write_request;
  logic        pn_write_grant;
  logic [5:0]  pn_assoc;
  logic [63:0] pn_write_data;
  logic        pn_read_request;
  logic        pn_read_grant;
  logic        software_conflict;
  logic        software_take;
  logic        restore_possible;
  logic        software_held;
  logic        software_fresh;    // taken in the cycle before
  logic [5:0]  software_address;
  logic [63:0] software_value;
  logic        pn_write;
  logic [5:0]  pn_write_address;
  logic [63:0] pn_write_value;
  logic        pn_write_now;
  logic [5:0]  pn_write_now_address;
  logic [63:0] pn_write_now_value;
  logic        pn_read_q;

  logic [255:0] key_stage;
  logic [255:0] sa_stage;
  logic [5:0]   install_assoc;
  logic         key_request;
  logic         sa_request;
  logic         key_grant;
  logic         sa_grant;
  logic         memory_read;
  logic         key_write;
  logic         sa_write;

  sequence_t   emit_seq;
  logic [2:0]  emit_record;
  logic        emit_has;
  logic        emit_ready;
  logic [3:0]  emit_code;
  logic [10:0] emit_length;
  logic [5:0]  emit_assoc;
  logic        emit;
  logic [3:0]  verdict_credits;

  sequence_t   out_seq;
  logic [2:0]  out_record;
  logic        out_present;
  sequence_t   out_copy_seq;
  logic        out_parsed;
  logic        out_tagged;
  logic        out_explicit;
  logic        out_encrypted;
  logic        out_resolved;
  logic        out_cancel;
  logic        out_end;
  logic        out_cut;
  logic [10:0] out_length;
  logic [7:0]  out_beats;
  logic        out_done;
  logic        egress_busy;

  logic free_head;

  logic        sci_write;
  logic [3:0]  sci_write_index;
  logic        sci_write_high;
  logic [31:0] sci_write_data;
  logic        sci_valid_write;
  logic [31:0] sci_read_word;
  logic [15:0] sci_valid;
  logic        config_busy;

  logic [30:0]                    unused_ctrl;
  logic [CHANNEL_SCAN_CHAINS:0]   unused_scan;

  // WAKE STAGE

  msrx_wake u_wake (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_mode       (scan_mode),
    .mac_valid       (mac_valid),
    .mac_sof         (mac_sof),
    .mac_eof         (mac_eof),
    .mac_data        (mac_data),
    .mac_bytes       (mac_bytes),
    .mac_err         (mac_err),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .ctrl_enable     (ctrl_word[0]),
    .busy            (busy),
    .beat_valid      (w_valid),
    .beat_sof        (w_sof),
    .beat_eof        (w_eof),
    .beat_data       (w_data),
    .lookup_data     (w_lookup),
    .hash_data       (w_hash),
    .beat_bytes      (w_bytes),
    .beat_err        (w_err),
    .request_valid   (request_valid),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .frame_enable    (frame_enable),
    .clock_open      (clock_open),
    .core_reset_n    (reset_n),
    .gated_clk       (gclk)
  );

  // FRAME RECORDS

  assign live = rec_tail - rec_head;

  // INTAKE

  // MAC fields of the EtherType beat
  assign ether_type = {w_data[39:32], w_data[47:40]};
  assign tci        = w_data[55:48];
  assign sl_octet   = w_data[63:56];
  assign header_bad = tci[7]
                    | (tci[5] & (tci[6] | tci[4]))
                    | (tci[3] != tci[2])
                    | (sl_octet >= 8'd48);

  assign beat_start = w_valid && w_sof;
  assign beat_open  = w_valid && !w_sof && in_frame && !in_cut;
  assign index      = beat_start ? 8'd0 : in_index;
  assign at_type    = in_at_type && !w_sof;

  assign cur_tagged    = at_type ? (ether_type == MACSEC_TYPE) : in_tagged;
  assign cur_explicit  = at_type ? tci[5] : in_explicit;
  assign cur_encrypted = at_type ? tci[3] : in_encrypted;
  assign cur_hdr_bad   = at_type ? header_bad : in_hdr_bad;
  assign cur_sl        = at_type ? sl_octet[5:0] : in_sl;
  // Beats 0 and 1 are hashed before the frame is known to carry a SecTAG, and the blocks of
  // a frame that does not are dropped from the queue later.
  assign hashed        = (index <= 8'd1) || (in_tagged && !in_hdr_bad);

  // A frame is taken only at its first beat, with the enable and room as they are then. A
  // first beat inside an open frame cuts that frame and drops the new one.
  assign admit    = beat_start && !in_frame && frame_enable && !fifo_full && record_room;
  assign drop_new = beat_start && !admit;
  assign cut_now  = beat_open && (fifo_full || (in_index == CUT_BEAT) || (hashed && !ghash_room));
  assign push     = admit || (beat_open && !cut_now);
  assign target   = admit ? rec_tail[2:0] : in_record;

  // Room for a record is registered, so a record freed in this cycle is used from the next.
  always_ff @(posedge gclk) begin
    if (!reset_n) begin
      record_room <= 1'b1;
    end else begin
      record_room <= live + sequence_t'(admit) < sequence_t'(RECORDS);
    end
  end

  always_ff @(posedge gclk) begin
    if (!reset_n) begin
      in_at_type <= 1'b0;
      in_frame <= 1'b0;
      in_drop  <= 1'b0;
      in_cut   <= 1'b0;
      in_index <= '0;
      dropped  <= '0;
    end else begin
      if (beat_start) begin
        in_at_type <= 1'b1;
      end else if (push) begin
        in_at_type <= 1'b0;
      end
      if (beat_start) begin
        in_frame <= admit && !w_eof;
        in_drop  <= !admit && !w_eof;
        in_cut   <= 1'b0;
        in_index <= 8'd1;
      end else if (w_valid && (in_frame || in_drop)) begin
        if (push) begin
          in_index <= in_index + 8'd1;
        end
        if (cut_now) begin
          in_cut <= 1'b1;
        end
        if (w_eof) begin
          in_frame <= 1'b0;
          in_drop  <= 1'b0;
          in_cut   <= 1'b0;
        end
      end
      if (drop_new) begin
        dropped <= dropped + 32'd1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (admit) begin
      in_record <= rec_tail[2:0];
    end
    if (push && at_type) begin
      in_an        <= tci[1:0];
      in_tagged    <= cur_tagged;
      in_explicit  <= cur_explicit;
      in_encrypted <= cur_encrypted;
      in_hdr_bad   <= cur_hdr_bad;
      in_sl        <= cur_sl;
    end
    if (push) begin
      in_len_done <= (index == 8'd0) ? 1'b0 : (in_len_done || threshold);
    end
    if (w_valid) begin
      secure_base <= beat_start ? 12'd8 - 12'd36
                   : (cur_explicit ? next_base - 12'd8 : next_base);
    end
    if (push && (index == 8'd0)) begin
      source_tail <= {w_data[55:48], w_data[63:56]};
    end
    if (w_valid && (in_index == 8'd2)) begin
      sci_partial <= upper_match;
    end
  end

  // SCI LOOKUP
  // An implied SCI is complete at beat 1 and an explicit one at beat 3, so the table is
  // compared in two 32-bit halves as the octets arrive.
  // The operands are chosen by the registered beat count alone, because only beats that
  // resolve the SCI use the result.
  assign upper_operand = in_at_type ? {source_tail, w_lookup[7:0], w_lookup[15:8]}
                                    : {w_lookup[39:32], w_lookup[47:40], w_lookup[55:48], w_lookup[63:56]};
  assign lower_operand = in_at_type ? {w_lookup[23:16], w_lookup[31:24], 16'h0001}
                                    : {w_lookup[7:0], w_lookup[15:8], w_lookup[23:16], w_lookup[31:24]};
  assign sci_hits      = in_at_type ? (upper_match & lower_match) : (sci_partial & lower_match);
  assign sci_resolve   = push && ((at_type && !tci[5]) || ((index == 8'd3) && in_explicit));

  // The hit vector is registered, and its lowest hit is taken in the next cycle, where the
  // association read can use it before the record has it.
  always_ff @(posedge gclk) begin
    if (!reset_n) begin
      sci_pending <= 1'b0;
    end else begin
      sci_pending <= sci_resolve;
    end
  end

  always_ff @(posedge gclk) begin
    if (w_valid) begin
      sci_hits_q <= sci_hits;
      sci_an     <= at_type ? tci[1:0] : in_an;
      sci_record <= target;
    end
  end

  // The association enable is sampled here, with the lookup: the lowest matching SCI picks
  // the secure channel, and a disabled association then counts as no match.
  always_comb begin
    sci_index = '0;
    for (int i = 15; i >= 0; i--) begin
      if (sci_hits_q[i]) begin
        sci_index = 4'(i);
      end
    end
    sci_lowest = sci_hits_q & ~(sci_hits_q - 16'd1);
    for (int i = 0; i < 16; i++) begin
      sci_enabled[i] = assoc_enable[{4'(i), sci_an}];
    end
    sci_found = (sci_lowest & sci_enabled) != 16'd0;
  end

  // LENGTH RULES
  // Past 12 + SecTAG + 64 octets a frame is long enough that only a non-zero SL can fail, so
  // its secure data may go out before the last beat. A cut frame is checked at the length
  // it was cut to, with its last 16 octets taken as the ICV.
  assign next_base     = {1'b0, in_index + 8'd1, 3'b000} - 12'd36;
  assign frame_length  = {index, 3'b000} + {7'b0, w_bytes};
  assign check_length  = cut_now ? {in_index, 3'b000} : frame_length;
  assign secure_length = secure_base + (cut_now ? 12'd0 : {8'b0, w_bytes});
  assign length_bad    = secure_length[11]
                       || ((in_sl != 6'd0) && (secure_length != {6'b0, in_sl}))
                       || ((in_sl == 6'd0) && (secure_length < 12'd48));
  assign threshold     = !w_eof && (index == (in_explicit ? 8'd11 : 8'd10));
  assign threshold_bad = in_sl != 6'd0;

  // A counter block starts at beat s + 1 + 2i, where s is 2 with an explicit SCI and 1 without.
  assign stream_step   = in_tagged && in_encrypted
                       && (index >= (in_explicit ? 8'd3 : 8'd2))
                       && (index[0] == in_explicit);
  assign stream_blocks = secure_length[11] ? 8'd0 : 8'((secure_length + 12'd15) >> 4);

  // FIFO AND GHASH FEED

  msrx_ingress_fifo #(
    .DEPTH (INGRESS_BEATS)
  ) u_fifo (
    .clk       (gclk),
    .rst_n     (reset_n),
    .offer     (w_valid),
    .push      (push),
    .push_data (w_data),
    .pop       (fifo_pop),
    .head_data (fifo_data),
    .empty     (fifo_empty),
    .full      (fifo_full)
  );

  msrx_ghash_feed #(
    .ROUND_UNITS (ROUND_UNITS)
  ) u_ghash_feed (
    .clk            (gclk),
    .rst_n          (reset_n),
    .beat_seen      (w_valid),
    .beat           (push && hashed),
    .beat_frame     (target),
    .beat_index     (index),
    .beat_data      (w_hash),
    .beat_last      (w_eof),
    .beat_bytes     (w_bytes),
    .beat_final     ((index >= 8'd2) && in_tagged && !in_hdr_bad && !w_err),
    .encrypted      (in_encrypted),
    .explicit_sci   (in_explicit),
    .next_is_last   (mac_valid && mac_eof),
    .next_bytes     (mac_bytes),
    .closing        (beat_open && w_eof && (in_index >= 8'd2) && in_tagged && !in_hdr_bad && !w_err),
    .open_frame     (in_record),
    .beat_go        (status_valid && (status_frame == in_record) && status_go && !status_skip),
    .room           (ghash_room),
    .head_frame     (head_frame),
    .head_valid     (head_valid),
    .head_go        (head_go),
    .head_skip      (head_skip),
    .head_slot      (head_slot),
    .hash_key       (unit_key),
    .icv_valid      (icv_valid),
    .icv_slot       (icv_slot),
    .icv_frame      (icv_frame),
    .icv            (icv),
    .final_valid    (final_valid),
    .final_slot     (final_slot),
    .final_frame    (final_frame),
    .final_hash     (final_hash),
    .busy           (ghash_busy)
  );

  // A frame stops hashing once it cannot pass, and its blocks are dropped from the queue. The
  // status is registered for the frame at the head and holds while that frame stays there.

  always_ff @(posedge gclk) begin
    if (!reset_n) begin
      status_valid <= 1'b0;
    end else begin
      status_valid <= 1'b1;
    end
  end

  // With the queue empty, the status follows the arriving frame, whose blocks come next.
  assign status_next = head_valid ? head_frame : in_record;

  always_ff @(posedge gclk) begin
    status_frame <= status_next;
    status_slot  <= rec_slot[status_next];
    status_skip  <= !rec_valid[status_next]
                 || rec_hdr_bad[status_next]
                 || rec_cut[status_next]
                 || rec_mac_err[status_next]
                 || rec_len_bad[status_next]
                 || (rec_resolved[status_next] && (rec_cancel[status_next] || !rec_has_slot[status_next]));
    status_go    <= rec_loaded[status_next]
                 || (sa_wait2 && (slot_record[sa_slot2] == status_next))
                 || (sa_wait1 && (slot_record[sa_slot1] == status_next));
    key_direct   <= sa_wait1 && (slot_record[sa_slot1] == status_next);
  end

  // The hash subkey follows the frame of the status. In the cycle that the association read
  // arrives, the hash unit takes it straight from the memory's output register, so that the
  // first block can start a cycle earlier.
  always_ff @(posedge gclk) begin
    sa_record2 <= slot_record[sa_slot1];
  end

  always_ff @(posedge gclk) begin
    if (sa_wait2 && (sa_record2 == status_next)) begin
      hash_key <= sa_macro_data[255:128];
    end else begin
      hash_key <= slot_hash[rec_slot[status_next]];
    end
  end

  assign unit_key  = key_direct ? sa_macro_data[255:128] : hash_key;

  assign head_skip = status_valid && (status_frame == head_frame) && status_skip;
  assign head_go   = status_valid && (status_frame == head_frame) && status_go && !status_skip;
  assign head_slot = status_slot;

  // ASSOCIATION READ
  // Key and SA words are read as soon as the SCI is known and a slot is free. The PN is read
  // later, after the interlock, so that the hash subkey never waits for an earlier frame.

  assign sa_has    = sa_seq != rec_tail;
  assign sa_record = sa_seq[2:0];
  assign sa_bypass = !rec_sci_done[sa_record] && sci_pending && (sci_record == sa_record);
  assign sa_known  = rec_sci_done[sa_record] || sa_bypass;
  assign sa_hit    = sa_bypass ? sci_found : rec_sci_hit[sa_record];
  assign sa_assoc  = {sa_bypass ? sci_index : rec_sci[sa_record], rec_an[sa_record]};
  assign any_free  = !slot_busy[0] || !slot_busy[1] || !slot_busy[2];
  assign free_slot = !slot_busy[0] ? 2'd0 : (!slot_busy[1] ? 2'd1 : 2'd2);

  always_comb begin
    sa_settle = 1'b0;
    sa_wants  = 1'b0;
    sa_code   = VERDICT_PASS;
    if (sa_has && (rec_parsed[sa_record] || rec_end[sa_record])) begin
      if (!rec_tagged[sa_record]) begin
        sa_settle = 1'b1;
      end else if (rec_hdr_bad[sa_record]) begin
        sa_settle = 1'b1;
        sa_code   = VERDICT_MALFORMED;
      end else if (rec_cut[sa_record] || (rec_end[sa_record] && !sa_known)) begin
        sa_settle = 1'b1;
        sa_code   = VERDICT_TRUNCATED;
      end else if (sa_known) begin
        if (!sa_hit) begin
          sa_settle = 1'b1;
          sa_code   = VERDICT_NO_SA;
        end else begin
          sa_wants = 1'b1;
        end
      end
    end
  end

  assign sa_read = sa_wants && any_free;

  // MASKS FOR A WRITTEN ASSOCIATION
  // After an install or a NEXT_PN write, the association's key and SA word are read into a
  // free slot in a cycle that no frame wants, then its PN table entry, and the masks for its
  // next three PNs are asked for. A second write before that replaces the first, and a write
  // to the association while it runs drops it, since a later write starts it again.
  assign prime_start       = pn_write_grant
                          || (key_grant && !(sa_request && !sa_grant))
                          || (sa_grant && !(key_request && !key_grant));
  assign prime_start_assoc = pn_write_grant ? software_address : install_assoc;
  assign prime_read        = prime_pending && !prime_loading && !sa_wants && any_free
                          && !key_request && !sa_request;
  assign prime_pn_read     = prime_loading && !prime_wait1 && !pn_read && !retry_read && !software_read && !read_prime1
                          && !read_prime2 && !prime_data;
  assign prime_cancel      = prime_start || (change && (change_assoc == prime_assoc) && !prime_fresh);
  assign prime_ask         = prime_data && !act && !pn_busy && !mask_asking;

  // The PN waits in pn_data for one cycle only, so a frame's ask in that cycle sends the
  // entry to be read again.
  always_ff @(posedge gclk) begin
    if (!reset_n) begin
      prime_pending <= 1'b0;
      prime_loading <= 1'b0;
      prime_fresh   <= 1'b0;
      prime_wait1   <= 1'b0;
      prime_wait2   <= 1'b0;
      read_prime1   <= 1'b0;
      read_prime2   <= 1'b0;
      prime_data    <= 1'b0;
    end else begin
      prime_fresh <= prime_start;
      prime_wait1 <= prime_read;
      prime_wait2 <= prime_wait1;
      read_prime1 <= prime_pn_read && !prime_cancel;
      read_prime2 <= read_prime1 && !prime_cancel;
      prime_data  <= read_prime2 && !prime_cancel && !exhausted[prime_assoc];
      if (prime_start) begin
        prime_pending <= 1'b1;
      end else if (prime_ask || prime_cancel || (read_prime2 && exhausted[prime_assoc])) begin
        prime_pending <= 1'b0;
      end
      if (prime_cancel || prime_ask || (read_prime2 && exhausted[prime_assoc])) begin
        prime_loading <= 1'b0;
      end else if (prime_read) begin
        prime_loading <= 1'b1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (prime_start) begin
      prime_assoc <= prime_start_assoc;
    end
    if (prime_read) begin
      prime_slot <= free_slot;
    end
  end

  always_ff @(posedge gclk) begin
    if (!reset_n) begin
      sa_wait1 <= 1'b0;
      sa_wait2 <= 1'b0;
    end else begin
      sa_wait1 <= sa_read;
      sa_wait2 <= sa_wait1;
    end
  end

  always_ff @(posedge gclk) begin
    sa_slot1 <= free_slot;
    sa_slot2 <= sa_slot1;
  end

  // PN READ AND REPLAY CHECK

  assign pn_has    = pn_seq != sa_seq;
  assign pn_record = pn_seq[2:0];
  assign pn_skip   = pn_has && (!rec_has_slot[pn_record] || rec_cut[pn_record]);
  // With an implied SCI the association can be read before the PN field has arrived.
  assign pn_wants  = pn_has && rec_has_slot[pn_record] && (rec_beats[pn_record] > 8'd2)
                  && !rec_cut[pn_record] && !pn_busy;

  // A later frame on the same association reads once every earlier frame of the association
  // that waits for its verdict has been checked and has written its advance (it follows them).
  // It waits for their verdicts instead while one of them may not be followed, while the
  // replay window is 2^29 or more, and behind a NEXT_PN write to the association from the
  // request on. A restore that reaches the table after the frame's read sends it back to
  // read again (pn_stale). The compare with every
  // pending frame is registered, so a frame waits one cycle after it becomes next for the PN
  // read. A frame that starts to hold the interlock in this cycle is the one that just read,
  // which pn_busy already stops, and a software write is never taken in the cycle a frame on
  // its association reads.
  assign window_small = window[31:29] == 3'd0;

  always_comb begin
    interlock = pn_write_request && (pn_assoc == rec_assoc[pn_record]);
    follows   = 1'b0;
    for (int k = 0; k < RECORDS; k++) begin
      if (rec_valid[k] && rec_pending[k] && (rec_assoc[k] == rec_assoc[pn_record])) begin
        follows = 1'b1;
        if (!rec_resolved[k] || !rec_followable[k] || !window_small
            || (advance_held && (advance_record == 3'(k)))) begin
          interlock = 1'b1;
        end
      end
    end
  end

  // A frame sent back from the check reads again only when no other frame of its association
  // waits for its verdict. A software write to the association waits for this frame, so the
  // frame does not wait for it.
  always_comb begin
    retry_hold = 1'b0;
    for (int k = 0; k < RECORDS; k++) begin
      if (rec_valid[k] && rec_pending[k] && (rec_assoc[k] == r4_assoc) && (3'(k) != r4_record)) begin
        retry_hold = 1'b1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (!reset_n) begin
      retry_held <= 1'b1;
    end else begin
      retry_held <= retry_hold || !retry_wait || retry_read;
    end
  end

  assign retry_read = retry_wait && !retry_held;

  always_ff @(posedge gclk) begin
    if (!reset_n) begin
      interlock_held <= 1'b1;
    end else begin
      interlock_held <= interlock || (pn_seq_next != pn_seq) || !pn_has;
    end
  end

  assign pn_seq_next = pn_seq + sequence_t'(pn_skip || pn_read);
  assign pn_read     = pn_wants && !interlock_held;

  always_ff @(posedge gclk) begin
    if (!reset_n) begin
      read_stage1        <= 1'b0;
      read_stage2        <= 1'b0;
      read_software1     <= 1'b0;
      read_software2     <= 1'b0;
      replay_start       <= 1'b0;
      software_read_done <= 1'b0;
    end else begin
      read_stage1        <= pn_read || retry_read;
      read_stage2        <= read_stage1;
      read_software1     <= software_read;
      read_software2     <= read_software1;
      replay_start       <= read_stage2;
      software_read_done <= read_software2;
    end
  end

  always_ff @(posedge gclk) begin
    if (pn_read) begin
      pn_frame_record <= pn_record;
      r4_slot         <= rec_slot[pn_record];
      r4_assoc        <= rec_assoc[pn_record];
    end
    // Nothing can change this flag between the read and here, because the frame holds the interlock.
    if (read_stage1) begin
      pn_exhausted <= exhausted[pn_read_address];
    end
    if (read_stage2 || read_software2 || read_prime2) begin
      pn_data <= pn_macro_data;
    end
  end

  msrx_replay u_replay (
    .clk          (gclk),
    .rst_n        (reset_n),
    .start        (replay_start),
    .next_pn      (pn_data),
    .window       (window),
    .pn_low       (rec_pn[pn_frame_record]),
    .take         (resolve || retry),
    .lookup_valid (lookup_valid),
    .lookup_pn    (lookup_pn),
    .result_valid (replay_valid),
    .recovered    (recovered),
    .late         (late),
    .advance      (advance),
    .last_pn      (last_pn),
    .advanced_pn  (advanced_pn),
    .short_jump   (short_jump),
    .old_pn       (old_pn)
  );

  // RESOLUTION AND ADVANCE

  assign r4_record     = pn_frame_record;
  // PN 2^64 - 1 only marks the association exhausted, and the table keeps its value.
  assign resolve_go    = !pn_exhausted && !late;
  assign advance_write = resolve_go && advance && !last_pn;
  assign set_exhausted = resolve_go && last_pn;
  assign resolve_stall = advance_write && advance_held;

  // A frame that follows is checked against the table as the frames before it left it. If one
  // of them fails, the committed value is lower, and the check still holds if the frame
  // advances by less than 2^29 and so did each frame that it follows, since the recovery then
  // gives the same PN from the lower value. This holds whether the failing frame's restore
  // lands before or after the check, and the follower takes the committed value over from it.
  // Any other frame that follows, and a frame that follows none but whose association was
  // restored since its read, is sent back to read again without the frames before it.
  assign retry   = replay_valid && (pn_follower ? !(advance_write && short_jump) : pn_stale);
  assign resolve = replay_valid && !resolve_stall && !retry;

  always_ff @(posedge gclk) begin
    if (!reset_n) begin
      pn_busy     <= 1'b0;
      retry_wait  <= 1'b0;
      pn_follower <= 1'b0;
      pn_stale    <= 1'b0;
    end else begin
      if (pn_read) begin
        pn_busy <= 1'b1;
      end else if (resolve) begin
        pn_busy <= 1'b0;
      end
      if (retry) begin
        retry_wait <= 1'b1;
      end else if (retry_read) begin
        retry_wait <= 1'b0;
      end
      if (pn_read) begin
        pn_follower <= follows;
      end else if (retry_read) begin
        pn_follower <= 1'b0;
      end
      if (pn_read || retry_read) begin
        pn_stale <= 1'b0;
      end else if (restore_write && (dec_assoc == r4_assoc) && pn_busy) begin
        pn_stale <= 1'b1;
      end
    end
  end

  // The frame that follows another keeps which slot it follows. When that frame fails, the
  // committed value is the failed frame's, and the follower takes it over. When it passes,
  // the follower already holds the right value, which it read.
  always_comb begin
    pred_found      = 1'b0;
    pred_found_slot = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_busy[s] && slot_last[s] && !slot_prime[s] && rec_pending[slot_record[s]]
          && (rec_assoc[slot_record[s]] == rec_assoc[pn_record]) && !(dec_fire && (dec_slot == 2'(s)))) begin
        pred_found      = 1'b1;
        pred_found_slot = 2'(s);
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (!reset_n) begin
        slot_last[s] <= 1'b0;
      end else if (pn_read && (rec_slot[pn_record] == 2'(s))) begin
        slot_last[s] <= 1'b1;
      end else if (retry_read && (r4_slot == 2'(s))) begin
        slot_last[s] <= 1'b1;
      end else if (pn_read && (rec_assoc[slot_record[s]] == rec_assoc[pn_record])) begin
        slot_last[s] <= 1'b0;
      end
    end
  end

  // The follower of a failed frame takes over its committed value a cycle after the verdict,
  // which is before the follower can be decided. A follower not yet checked keeps that value
  // at its check.
  always_ff @(posedge gclk) begin
    if (!reset_n) begin
      handover <= 1'b0;
    end else begin
      handover <= dec_fail;
    end
  end

  always_ff @(posedge gclk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (!reset_n) begin
        slot_handed[s] <= 1'b0;
      end else if ((pn_read && (rec_slot[pn_record] == 2'(s))) || (retry_read && (r4_slot == 2'(s)))) begin
        slot_handed[s] <= 1'b0;
      end else if (handover && handover_valid[s]) begin
        slot_handed[s] <= 1'b1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    handover_slot <= dec_slot;
    for (int s = 0; s < SLOTS; s++) begin
      handover_valid[s] <= pred_valid[s] && slot_busy[s] && (pred_slot[s] == dec_slot);
    end
  end

  always_ff @(posedge gclk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (!reset_n) begin
        pred_valid[s] <= 1'b0;
      end else if (pn_read && (rec_slot[pn_record] == 2'(s))) begin
        pred_valid[s] <= pred_found;
      end else if (retry_read && (r4_slot == 2'(s))) begin
        pred_valid[s] <= 1'b0;
      end else if ((dec_fire && (pred_slot[s] == dec_slot)) || (release_slot && (released_slot == 2'(s)))) begin
        pred_valid[s] <= 1'b0;
      end
      if (pn_read && (rec_slot[pn_record] == 2'(s))) begin
        pred_slot[s] <= pred_found_slot;
      end
    end
  end

  assign frame_ask = resolve && resolve_go && advance_write && !slot_stale[r4_slot];

  // The mask store acts a cycle after the check, which keeps the check's decision off its
  // entries. No other frame reaches its lookup before then. A frame that read its key before an
  // install of its association takes no mask from the store and asks for none, and computes
  // its own with the key that it read.
  always_ff @(posedge gclk) begin
    if (!reset_n) begin
      act     <= 1'b0;
      act_ask <= 1'b0;
    end else begin
      act     <= resolve && resolve_go;
      act_ask <= frame_ask;
    end
  end

  always_ff @(posedge gclk) begin
    act_slot  <= r4_slot;
    act_assoc <= r4_assoc;
  end

  assign act_stale = slot_stale[act_slot] || (change && (change_assoc == act_assoc));

  msrx_mask_store #(
    .ENTRIES (MASK_ENTRIES)
  ) u_masks (
    .clk              (gclk),
    .rst_n            (reset_n),
    .lookup           (lookup_valid),
    .lookup_assoc     (r4_assoc),
    .lookup_pn        (lookup_pn),
    .found            (mask_found),
    .claimed          (mask_claimed),
    .claimed_slot     (mask_claimed_slot),
    .claimed_mask     (mask_claimed_mask),
    .claimed_entry    (mask_claimed_entry),
    .act              (act),
    .act_slot         (act_slot),
    .act_assoc        (act_assoc),
    .claim            (!act_stale),
    .own_request      (!mask_found || act_stale),
    .ask              ((act_ask && !act_stale) || prime_ask),
    .ask_slot         (act_ask ? act_slot : prime_slot),
    .ask_assoc        (act_ask ? act_assoc : prime_assoc),
    .ask_pn           (act_ask ? advanced_pn : pn_data),
    .ask_count        ((act_ask && !mask_found) ? 2'd2 : 2'd3),
    .asking           (mask_asking),
    .invalidate       (invalidate),
    .invalidate_assoc (invalidate_assoc),
    .release_slot     (release_slot),
    .revive           (revive_mask),
    .revive_assoc     (revive_assoc),
    .revive_pn        (revive_pn),
    .revive_entry     (revive_entry),
    .released_slot    (released_slot),
    .request_valid    (request_valid_mask),
    .request_own      (request_own),
    .request_slot     (request_slot),
    .request_entry    (request_entry),
    .request_pn       (request_pn),
    .request_take     (mask_take),
    .slot_requests    (mask_slot_requests),
    .result_valid     (ahead_valid),
    .result_entry     (ahead_entry),
    .result_block     (result_block),
    .deliver          (deliver),
    .deliver_slot     (deliver_slot),
    .deliver_mask     (deliver_mask),
    .deliver_entry    (deliver_entry),
    .busy             (mask_busy)
  );

  // CONTEXT SLOTS
  // Each frame that reads its association holds one of the slots until its verdict, its
  // keystream and its tag masks are done.

  // The usual case compares the final GHASH value with ICV xor E(K, J0), formed earlier, in the
  // cycle after the last GHASH register. A mask that arrives later is compared as it arrives,
  // and the verdict follows a cycle after that.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_now[s]    = slot_result[s]
                    || (final_valid && (final_slot == 2'(s)) && (slot_record[s] == final_frame)
                        && slot_has_icv[s] && slot_has_mask[s]);
      slot_now_ok[s] = slot_result[s] ? slot_ok[s] : ((final_hash ^ slot_tag[s]) == 128'd0);
    end
  end

  always_ff @(posedge gclk) begin
    if (!reset_n) begin
      for (int s = 0; s < SLOTS; s++) begin
        slot_busy[s] <= 1'b0;
      end
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if ((sa_read || prime_read) && (free_slot == 2'(s))) begin
          slot_busy[s] <= 1'b1;
        end else if (release_slot && (released_slot == 2'(s))) begin
          slot_busy[s] <= 1'b0;
        end
      end
    end
  end

  // The flags of a slot clear when it is released, and the tag counts as zero until the
  // first piece arrives, so a new frame needs no clearing on the association read path.
  always_ff @(posedge gclk) begin
    for (int s = 0; s < SLOTS; s++) begin
      logic icv_event;
      logic hash_event;
      logic mask_event;
      icv_event  = icv_valid && slot_busy[s] && (icv_slot == 2'(s)) && (slot_record[s] == icv_frame);
      hash_event = final_valid && slot_busy[s] && (final_slot == 2'(s)) && (slot_record[s] == final_frame);
      mask_event = (mask_claimed && (mask_claimed_slot == 2'(s)))
                 || (own_valid && (own_slot == 2'(s)))
                 || (deliver && (deliver_slot == 2'(s)));
      if (!reset_n || (release_slot && (released_slot == 2'(s)))) begin
        slot_has_icv[s]  <= 1'b0;
        slot_has_mask[s] <= 1'b0;
        slot_has_hash[s] <= 1'b0;
        slot_complete[s] <= 1'b0;
        slot_result[s]   <= 1'b0;
        slot_own[s]      <= 1'b0;
        slot_taken[s]    <= 1'b0;
      end else begin
        if ((mask_claimed && (mask_claimed_slot == 2'(s))) || (deliver && (deliver_slot == 2'(s)))) begin
          slot_taken[s] <= 1'b1;
        end
        if (icv_event) begin
          slot_has_icv[s] <= 1'b1;
        end
        if (hash_event) begin
          slot_has_hash[s] <= 1'b1;
        end
        if (mask_event) begin
          slot_has_mask[s] <= 1'b1;
        end
        // A late piece is compared from the tag a cycle after it arrives.
        slot_complete[s] <= (slot_has_icv[s] || icv_event)
                         && (slot_has_hash[s] || hash_event)
                         && (slot_has_mask[s] || mask_event);
        if (slot_complete[s] && !slot_result[s]) begin
          slot_result[s] <= 1'b1;
          slot_ok[s]     <= slot_tag[s] == 128'd0;
        end
        if (act && (!mask_found || act_stale) && (act_slot == 2'(s))) begin
          slot_own[s] <= 1'b1;
        end else if (own_valid && (own_slot == 2'(s))) begin
          slot_own[s] <= 1'b0;
        end
      end
      slot_tag[s] <= ((slot_has_icv[s] || slot_has_mask[s] || slot_has_hash[s]) ? slot_tag[s] : 128'd0)
                   ^ (icv_event ? icv : 128'd0)
                   ^ (hash_event ? final_hash : 128'd0)
                   ^ ((mask_claimed && (mask_claimed_slot == 2'(s))) ? mask_claimed_mask : 128'd0)
                   ^ ((own_valid && (own_slot == 2'(s))) ? result_block : 128'd0)
                   ^ ((deliver && (deliver_slot == 2'(s))) ? deliver_mask : 128'd0);
      if ((sa_read || prime_read) && (free_slot == 2'(s))) begin
        slot_prime[s] <= prime_read;
      end
      if (sa_read && (free_slot == 2'(s))) begin
        slot_record[s] <= sa_record;
        slot_stale[s]  <= 1'b0;
      end else if (change && slot_busy[s] && (rec_assoc[slot_record[s]] == change_assoc)) begin
        // A frame that read its association before an install keeps its old key, but the
        // masks it would compute ahead for later frames are skipped.
        slot_stale[s] <= 1'b1;
      end
      if ((sa_wait2 || prime_wait2) && (sa_slot2 == 2'(s))) begin
        slot_key[s]  <= key_macro_data;
        slot_hash[s] <= sa_macro_data[255:128];
        slot_salt[s] <= sa_macro_data[127:32];
        slot_ssci[s] <= sa_macro_data[31:0];
      end
      // These hold still while the result waits, so they need not wait for the resolution.
      if (replay_valid && (r4_slot == 2'(s))) begin
        slot_pn[s] <= recovered;
      end
      if (handover && handover_valid[s]) begin
        slot_old[s] <= slot_old[handover_slot];
      end else if (replay_valid && (r4_slot == 2'(s)) && !slot_handed[s]) begin
        slot_old[s] <= old_pn;
      end
    end
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_free[s] = slot_busy[s]
                   && (slot_prime[s] ? !((prime_loading || prime_data) && (prime_slot == 2'(s)))
                                     : (rec_decided[slot_record[s]] && rec_ks_done[slot_record[s]]))
                   && !mask_slot_requests[s]
                   && !slot_own[s]
                   && !((sa_wait1 || prime_wait1) && (sa_slot1 == 2'(s)))
                   && !((sa_wait2 || prime_wait2) && (sa_slot2 == 2'(s)));
    end
  end

  // A finished slot is released a cycle after it is found free.
  always_ff @(posedge gclk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (!reset_n) begin
        slot_done[s] <= 1'b0;
      end else begin
        slot_done[s] <= slot_free[s] && !(release_slot && (released_slot == 2'(s)));
      end
    end
  end

  assign release_slot  = slot_done[0] || slot_done[1] || slot_done[2];
  assign released_slot = slot_done[0] ? 2'd0 : (slot_done[1] ? 2'd1 : 2'd2);

  // KEYSTREAM

  assign disp_has    = disp_seq != rec_tail;
  assign disp_record = disp_seq[2:0];

  // The record of the frame at the dispatcher is copied into registers a cycle ahead, and the
  // request to the round units is registered too, so a change of frame or limit shows a
  // cycle later.
  always_ff @(posedge gclk) begin
    disp_copy_seq <= disp_seq;
    disp_present  <= disp_has;
    disp_resolved <= rec_resolved[disp_record];
    disp_go       <= rec_resolved[disp_record]
                  && rec_tagged[disp_record]
                  && rec_encrypted[disp_record]
                  && !rec_cancel[disp_record]
                  && !rec_len_bad[disp_record];
    disp_end      <= rec_end[disp_record];
    disp_limit    <= rec_ks_limit[disp_record];
    disp_slot     <= rec_slot[disp_record];
  end

  assign disp_current = disp_present && (disp_copy_seq == disp_seq);
  assign disp_finish  = disp_current && disp_resolved
                     && (!disp_go || (disp_end && (disp_count >= disp_limit)));

  always_ff @(posedge gclk) begin
    if (!reset_n) begin
      counter_valid <= 1'b0;
    end else begin
      counter_valid <= disp_current && disp_go && !disp_finish
                    && (counter_take ? (disp_count + 8'd1 < disp_limit) : (disp_count < disp_limit));
    end
  end

  assign disp_iv = slot_salt[disp_slot] ^ {slot_ssci[disp_slot], slot_pn[disp_slot]};
  assign mask_pn = request_own ? slot_pn[request_slot] : request_pn;
  assign mask_iv = slot_salt[request_slot] ^ {slot_ssci[request_slot], mask_pn};

  always_ff @(posedge gclk) begin
    if (!reset_n) begin
      disp_count <= '0;
    end else if (disp_finish) begin
      disp_count <= '0;
    end else if (counter_take) begin
      disp_count <= disp_count + 8'd1;
    end
  end

  msrx_keystream #(
    .ROUND_UNITS (ROUND_UNITS)
  ) u_keystream (
    .clk           (gclk),
    .rst_n         (reset_n),
    .mask_valid    (request_valid_mask),
    .mask_own      (request_own),
    .mask_index    (request_own ? 4'(request_slot) : 4'(request_entry)),
    .mask_key      (slot_key[request_slot]),
    .mask_block    ({mask_iv, 32'd1}),
    .mask_take     (mask_take),
    .counter_valid (counter_valid),
    .counter_frame (disp_record),
    .counter_key   (slot_key[disp_slot]),
    .counter_block ({disp_iv, 24'd0, disp_count + 8'd2}),
    .counter_take  (counter_take),
    .stream_valid  (stream_valid),
    .stream_frame  (stream_frame),
    .stream_block  (stream_block),
    .stream_pop    (stream_pop),
    .own_valid     (own_valid),
    .own_slot      (own_slot),
    .ahead_valid   (ahead_valid),
    .ahead_entry   (ahead_entry_tag),
    .result_block  (result_block),
    .busy          (keystream_busy)
  );

  assign ahead_entry = ahead_entry_tag[MASK_IW-1:0];

  // DECIDE AND WRITE BACK

  assign dec_has       = dec_seq != rec_tail;
  assign dec_record    = dec_seq[2:0];
  assign dec_cancel    = rec_cancel[dec_record] || rec_hdr_bad[dec_record] || rec_len_bad[dec_record];

  // Everything that the verdict needs beside the ICV result is copied into registers a cycle
  // ahead, so that the compare leads straight to the verdict and the restore. A frame is not
  // decided while its own advance still waits for the PN table.
  assign dec_ready_next = dec_has
                        && !dec_fire
                        && !(advance_held && (advance_record == dec_record))
                        && rec_end[dec_record]
                        && rec_resolved[dec_record]
                        && (!rec_tagged[dec_record] || rec_len_done[dec_record]);
  assign restore_next   = dec_ready_next && rec_advanced[dec_record];

  // A frame decided next cycle that needs its ICV can restore then only if its mask is in by
  // then, which it is when it holds the mask or receives it now. A frame that waits for its own
  // mask does not hold up the advances of the frames behind it. A frame decided without its ICV
  // (a MAC error or a cut frame) may restore at any time.
  assign dec_mask_in  = slot_has_mask[rec_slot[dec_record]]
                     || (mask_claimed && (mask_claimed_slot == rec_slot[dec_record]))
                     || (own_valid && (own_slot == rec_slot[dec_record]))
                     || (deliver && (deliver_slot == rec_slot[dec_record]));
  assign dec_icv_next = rec_tagged[dec_record] && !dec_cancel && !rec_cut[dec_record] && !rec_mac_err[dec_record];
  assign restore_soon = restore_next && (!dec_icv_next || dec_mask_in);

  always_ff @(posedge gclk) begin
    if (!reset_n) begin
      restore_window <= 1'b0;
    end else begin
      restore_window <= restore_soon;
    end
  end

  always_ff @(posedge gclk) begin
    if (!reset_n) begin
      dec_ready <= 1'b0;
    end else begin
      dec_ready <= dec_ready_next;
    end
  end

  // A failing frame that another has followed restores nothing, since the follower advanced
  // past it and its own advance is the table's value. Advances wait while a restore is
  // possible, so a follower's advance lands either before this copy or after the verdict.
  always_comb begin
    followed_next = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      if (pred_valid[s] && slot_busy[s] && rec_pending[slot_record[s]]
          && (pred_slot[s] == rec_slot[dec_record]) && rec_resolved[slot_record[s]]
          && !(advance_held && (advance_record == slot_record[s]))) begin
        followed_next = 1'b1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    dec_followed  <= followed_next;
    dec_slot      <= rec_slot[dec_record];
    dec_needs_icv <= dec_icv_next;
    dec_advanced  <= rec_advanced[dec_record];
    dec_set_exh   <= rec_set_exh[dec_record];
    dec_assoc     <= rec_assoc[dec_record];
    if (rec_cut[dec_record]) begin
      dec_base_code <= VERDICT_TRUNCATED;
    end else if (rec_mac_err[dec_record]) begin
      dec_base_code <= VERDICT_MAC_ERROR;
    end else if (!rec_tagged[dec_record]) begin
      dec_base_code <= VERDICT_UNTAGGED;
    end else if (rec_hdr_bad[dec_record] || rec_len_bad[dec_record]) begin
      dec_base_code <= VERDICT_MALFORMED;
    end else begin
      dec_base_code <= rec_code[dec_record];
    end
    if (!rec_tagged[dec_record]) begin
      dec_delivered <= rec_length[dec_record];
    end else if (dec_cancel) begin
      dec_delivered <= (rec_length[dec_record] < 11'd12) ? rec_length[dec_record] : 11'd12;
    end else begin
      dec_delivered <= rec_length[dec_record] - (rec_explicit[dec_record] ? 11'd32 : 11'd24);
    end
  end

  assign dec_fire    = dec_ready && (!dec_needs_icv || slot_now[dec_slot]);
  assign dec_code    = !dec_needs_icv ? dec_base_code
                     : slot_now_ok[dec_slot] ? VERDICT_PASS : VERDICT_ICV_FAIL;
  assign dec_fail    = dec_fire && (dec_code != VERDICT_PASS);
  assign dec_restore = dec_fail && dec_advanced && !dec_followed;
  assign restore_write = dec_restore;

  // A frame that restores the next PN returns its tag mask to the store a cycle after the
  // verdict, so that a frame repeating the PN finds it.
  always_ff @(posedge gclk) begin
    if (!reset_n) begin
      revive_mask <= 1'b0;
    end else begin
      revive_mask <= dec_restore && slot_taken[dec_slot] && !slot_stale[dec_slot];
    end
  end

  always_ff @(posedge gclk) begin
    revive_assoc <= dec_assoc;
    revive_pn    <= slot_pn[dec_slot];
    revive_entry <= slot_entry[dec_slot];
  end

  always_ff @(posedge gclk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (mask_claimed && (mask_claimed_slot == 2'(s))) begin
        slot_entry[s] <= mask_claimed_entry;
      end else if (deliver && (deliver_slot == 2'(s))) begin
        slot_entry[s] <= deliver_entry;
      end
    end
  end

  // PN WRITE PORT
  // One write a cycle: a restore goes first, then an advance, then software.

  // A software write is taken into a buffer once no frame on its association holds the PN
  // table or reads it in this cycle. New reads on the association wait from the request on,
  // so the write waits for one frame at most.
  always_comb begin
    software_conflict = pn_read && (rec_assoc[pn_record] == pn_assoc);
    for (int k = 0; k < RECORDS; k++) begin
      if (rec_valid[k] && rec_pending[k] && (rec_assoc[k] == pn_assoc)) begin
        software_conflict = 1'b1;
      end
    end
  end

  assign software_take  = pn_write_request && !software_held && !software_conflict;
  // A restore is written in the cycle of its verdict, so that it reaches the table at the same
  // edge. While the frame at the verdict could restore, the port selects the restore data and
  // other writes are not issued, so that only the enable depends on the ICV compare.
  assign restore_possible = restore_window;
  assign pn_write_grant   = software_held && !restore_soon && !advance_held;

  always_ff @(posedge gclk) begin
    if (!reset_n) begin
      software_held  <= 1'b0;
      software_fresh <= 1'b0;
    end else begin
      software_fresh <= software_take;
      if (software_take) begin
        software_held <= 1'b1;
      end else if (pn_write_grant) begin
        software_held <= 1'b0;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (software_take) begin
      software_address <= pn_assoc;
      software_value   <= pn_write_data;
    end
  end
  assign pn_read_grant  = pn_read_request && !pn_read && !retry_read;
  assign software_read  = pn_read_grant;

  always_ff @(posedge gclk) begin
    if (!reset_n) begin
      pn_write  <= 1'b0;
      pn_read_q <= 1'b0;
    end else begin
      pn_write  <= (!restore_soon && advance_held) || pn_write_grant;
      pn_read_q <= pn_read || retry_read || software_read || prime_pn_read;
    end
  end

  always_ff @(posedge gclk) begin
    if (advance_held) begin
      pn_write_address <= advance_address;
      pn_write_value   <= advance_value;
    end else if (pn_write_grant) begin
      pn_write_address <= software_address;
      pn_write_value   <= software_value;
    end
    if (pn_read) begin
      pn_read_address <= rec_assoc[pn_record];
    end else if (retry_read) begin
      pn_read_address <= r4_assoc;
    end else if (software_read) begin
      pn_read_address <= pn_assoc;
    end else if (prime_pn_read) begin
      pn_read_address <= prime_assoc;
    end
  end

  assign pn_write_now         = pn_write || restore_write;
  assign pn_write_now_address = restore_possible ? dec_assoc : pn_write_address;
  assign pn_write_now_value   = restore_possible ? slot_old[dec_slot] : pn_write_value;

  msrx_ram_pn u_ram_pn (
    .clk           (gclk),
    .read          (pn_read_q),
    .read_address  (pn_read_address),
    .read_data     (pn_macro_data),
    .write         (pn_write_now),
    .write_address (pn_write_now_address),
    .write_data    (pn_write_now_value)
  );

  // An advance goes through a one-place buffer, so that a restore in the same cycle never
  // holds up the resolution. The frame is not decided until its advance is written.
  always_ff @(posedge gclk) begin
    if (!reset_n) begin
      advance_held <= 1'b0;
    end else if (resolve && advance_write) begin
      advance_held <= 1'b1;
    end else if (!restore_soon) begin
      advance_held <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (resolve && advance_write) begin
      advance_record  <= r4_record;
      advance_address <= r4_assoc;
      advance_value   <= advanced_pn;
    end
  end

  // EXHAUSTED FLAGS
  always_ff @(posedge gclk) begin
    if (!reset_n) begin
      exhausted <= '0;
    end else begin
      if (resolve && set_exhausted) begin
        exhausted[r4_assoc] <= 1'b1;
      end
      if (dec_fail && dec_set_exh) begin
        exhausted[dec_assoc] <= 1'b0;
      end
      if (software_fresh) begin
        exhausted[software_address] <= 1'b0;
      end
    end
  end

  // KEY AND SA MEMORIES
  // A frame read takes the port and an install write waits for a cycle without one.

  assign key_grant = key_request && !sa_read;
  assign sa_grant  = sa_request && !sa_read;

  always_ff @(posedge gclk) begin
    if (!reset_n) begin
      memory_read <= 1'b0;
      key_write   <= 1'b0;
      sa_write    <= 1'b0;
    end else begin
      memory_read <= sa_read || prime_read;
      key_write   <= key_grant;
      sa_write    <= sa_grant;
    end
  end

  always_ff @(posedge gclk) begin
    if (sa_read) begin
      memory_address <= sa_assoc;
    end else if (prime_read) begin
      memory_address <= prime_assoc;
    end else if (key_grant || sa_grant) begin
      memory_address <= install_assoc;
    end
  end

  msrx_ram_key u_ram_key (
    .clk        (gclk),
    .read       (memory_read),
    .write      (key_write),
    .address    (memory_address),
    .write_data (key_stage),
    .read_data  (key_macro_data)
  );

  msrx_ram_sa u_ram_sa (
    .clk        (gclk),
    .read       (memory_read),
    .write      (sa_write),
    .address    (memory_address),
    .write_data (sa_stage),
    .read_data  (sa_macro_data)
  );

  // Installs and next-PN writes drop the masks of their association a cycle or two later. No
  // frame that read the new values reaches its mask lookup that soon.
  always_ff @(posedge gclk) begin
    if (!reset_n) begin
      change <= 1'b0;
    end else begin
      change <= key_grant || sa_grant || software_fresh;
    end
  end

  always_ff @(posedge gclk) begin
    change_assoc <= software_fresh ? software_address : install_assoc;
  end

  assign invalidate       = change;
  assign invalidate_assoc = change_assoc;

  // VERDICT OUTPUT

  assign emit_has    = emit_seq != rec_tail;
  assign emit_record = emit_seq[2:0];
  assign emit_ready  = emit_has && ((emit_seq == dec_seq) ? dec_fire : rec_decided[emit_record]);
  assign emit_code   = (emit_seq == dec_seq) ? dec_code : rec_verdict[emit_record];
  assign emit_length = (emit_seq == dec_seq) ? dec_delivered : rec_delivered[emit_record];
  assign emit_assoc  = (rec_found[emit_record] && !rec_hdr_bad[emit_record] && !rec_len_bad[emit_record])
                     ? rec_assoc[emit_record] : 6'd0;

  // The last verdict credit is kept for a truncated frame.
  assign emit = emit_ready
             && ((verdict_credits >= 4'd2)
                 || ((verdict_credits == 4'd1) && (emit_code == VERDICT_TRUNCATED)));

  always_ff @(posedge gclk) begin
    if (!reset_n) begin
      verdict_valid   <= 1'b0;
      verdict_credits <= 4'(VERDICT_CREDITS);
    end else begin
      verdict_valid   <= emit;
      verdict_credits <= verdict_credits + 4'(verdict_credit) - 4'(emit);
    end
  end

  always_ff @(posedge gclk) begin
    if (emit) begin
      verdict_assoc  <= emit_assoc;
      verdict_status <= emit_code;
      verdict_length <= emit_length;
    end
  end

  // EGRESS

  assign out_record = out_seq[2:0];

  // The record of the frame at the output is copied into registers a cycle ahead, which keeps
  // the record multiplexers off the output decisions. A new frame waits one cycle for its copy.
  always_ff @(posedge gclk) begin
    if (!reset_n) begin
      out_present <= 1'b0;
    end else begin
      out_present <= out_seq != rec_tail;
    end
  end

  always_ff @(posedge gclk) begin
    out_copy_seq  <= out_seq;
    out_parsed    <= rec_parsed[out_record];
    out_tagged    <= rec_tagged[out_record];
    out_explicit  <= rec_explicit[out_record];
    out_encrypted <= rec_encrypted[out_record];
    out_resolved  <= rec_resolved[out_record] && (!rec_tagged[out_record] || rec_len_done[out_record]);
    out_cancel    <= rec_cancel[out_record] || rec_hdr_bad[out_record] || rec_len_bad[out_record];
    out_end       <= rec_end[out_record];
    out_cut       <= rec_cut[out_record];
    out_length    <= rec_length[out_record];
    out_beats     <= rec_beats[out_record];
  end

  msrx_egress u_egress (
    .clk             (gclk),
    .rst_n           (reset_n),
    .frame_valid     (out_present && (out_copy_seq == out_seq)),
    .frame_index     (out_record),
    .frame_age       (out_seq - rec_head),
    .record_head     (rec_head[2:0]),
    .record_live     (live),
    .frame_parsed    (out_parsed),
    .frame_tagged    (out_tagged),
    .frame_explicit  (out_explicit),
    .frame_encrypted (out_encrypted),
    .frame_resolved  (out_resolved),
    .frame_cancel    (out_cancel),
    .frame_end       (out_end),
    .frame_cut       (out_cut),
    .frame_length    (out_length),
    .frame_beats     (out_beats),
    .frame_done      (out_done),
    .fifo_data       (fifo_data),
    .fifo_pop        (fifo_pop),
    .stream_valid    (stream_valid),
    .stream_frame    (stream_frame),
    .stream_block    (stream_block),
    .stream_pop      (stream_pop),
    .plain_valid     (plain_valid),
    .plain_sof       (plain_sof),
    .plain_eof       (plain_eof),
    .plain_data      (plain_data),
    .plain_bytes     (plain_bytes),
    .plain_credit    (plain_credit),
    .busy            (egress_busy)
  );

  // RECORD UPDATES

  assign free_head = (live != '0)
                   && rec_sent[rec_head[2:0]]
                   && rec_out_done[rec_head[2:0]]
                   && rec_ks_done[rec_head[2:0]]
                   && !rec_holds_slot[rec_head[2:0]];

  always_ff @(posedge gclk) begin
    if (!reset_n) begin
      rec_head <= '0;
      rec_tail <= '0;
      sa_seq   <= '0;
      pn_seq   <= '0;
      disp_seq <= '0;
      dec_seq  <= '0;
      emit_seq <= '0;
      out_seq  <= '0;
      for (int r = 0; r < RECORDS; r++) begin
        rec_valid[r] <= 1'b0;
      end
    end else begin
      if (admit) begin
        rec_tail <= rec_tail + 4'd1;
      end
      if (free_head) begin
        rec_head <= rec_head + 4'd1;
      end
      if (sa_settle || sa_read) begin
        sa_seq <= sa_seq + 4'd1;
      end
      if (pn_skip || pn_read) begin
        pn_seq <= pn_seq + 4'd1;
      end
      if (disp_finish) begin
        disp_seq <= disp_seq + 4'd1;
      end
      if (dec_fire) begin
        dec_seq <= dec_seq + 4'd1;
      end
      if (emit) begin
        emit_seq <= emit_seq + 4'd1;
      end
      if (out_done) begin
        out_seq <= out_seq + 4'd1;
      end
      for (int r = 0; r < RECORDS; r++) begin
        if (admit && (rec_tail[2:0] == 3'(r))) begin
          rec_valid[r] <= 1'b1;
        end else if (free_head && (rec_head[2:0] == 3'(r))) begin
          rec_valid[r] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int r = 0; r < RECORDS; r++) begin
      // intake
      if (admit && (rec_tail[2:0] == 3'(r))) begin
        rec_parsed[r]     <= 1'b0;
        rec_tagged[r]     <= 1'b0;
        rec_explicit[r]   <= 1'b0;
        rec_encrypted[r]  <= 1'b0;
        rec_hdr_bad[r]    <= 1'b0;
        rec_sci_done[r]   <= 1'b0;
        rec_sci_hit[r]    <= 1'b0;
        rec_beats[r]      <= 8'd1;
        rec_end[r]        <= w_eof;
        rec_cut[r]        <= 1'b0;
        rec_mac_err[r]    <= w_eof && w_err;
        rec_length[r]     <= {7'b0, w_bytes};
        rec_len_done[r]   <= w_eof;
        rec_len_bad[r]    <= 1'b0;
        rec_ks_limit[r]   <= '0;
        rec_has_slot[r]   <= 1'b0;
        rec_holds_slot[r] <= 1'b0;
        rec_loaded[r]     <= 1'b0;
        rec_resolved[r]   <= 1'b0;
        rec_cancel[r]     <= 1'b0;
        rec_pending[r]    <= 1'b0;
        rec_advanced[r]   <= 1'b0;
        rec_followable[r] <= 1'b0;
        rec_set_exh[r]    <= 1'b0;
        rec_ks_done[r]    <= 1'b0;
        rec_decided[r]    <= 1'b0;
        rec_sent[r]       <= 1'b0;
        rec_out_done[r]   <= 1'b0;
      end
      if (beat_open && (in_record == 3'(r))) begin
        if (cut_now) begin
          rec_end[r]      <= 1'b1;
          rec_cut[r]      <= 1'b1;
          rec_length[r]   <= check_length;
          rec_ks_limit[r] <= stream_blocks;
          if (!in_len_done) begin
            rec_len_done[r] <= 1'b1;
            rec_len_bad[r]  <= rec_tagged[r] && length_bad;
          end
        end else begin
          rec_beats[r] <= in_index + 8'd1;
          if (at_type) begin
            rec_parsed[r]    <= 1'b1;
            rec_tagged[r]    <= cur_tagged;
            rec_explicit[r]  <= cur_explicit;
            rec_encrypted[r] <= cur_encrypted;
            rec_hdr_bad[r]   <= cur_hdr_bad;
            rec_an[r]        <= tci[1:0];
          end
          if (index == 8'd2) begin
            rec_pn[r] <= {w_data[7:0], w_data[15:8], w_data[23:16], w_data[31:24]};
          end
          if (w_eof) begin
            rec_end[r]      <= 1'b1;
            rec_mac_err[r]  <= w_err;
            rec_length[r]   <= frame_length;
            rec_ks_limit[r] <= stream_blocks;
            if (!in_len_done) begin
              rec_len_done[r] <= 1'b1;
              rec_len_bad[r]  <= rec_tagged[r] && length_bad;
            end
          end else begin
            if (stream_step) begin
              rec_ks_limit[r] <= rec_ks_limit[r] + 8'd1;
            end
            if (threshold && !in_len_done) begin
              rec_len_done[r] <= 1'b1;
              rec_len_bad[r]  <= rec_tagged[r] && threshold_bad;
            end
          end
        end
      end
      if (beat_start && in_frame && !in_cut && (in_record == 3'(r))) begin
        rec_end[r]      <= 1'b1;
        rec_cut[r]      <= 1'b1;
        rec_length[r]   <= {in_index, 3'b000};
        rec_ks_limit[r] <= '0;
        rec_len_done[r] <= 1'b1;
        rec_len_bad[r]  <= rec_tagged[r] && !in_len_done;
      end

      if (sci_pending && (sci_record == 3'(r))) begin
        rec_sci_done[r] <= 1'b1;
        rec_sci_hit[r]  <= sci_found;
        rec_sci[r]      <= sci_index;
      end

      // association read
      if ((sa_settle || sa_read) && (sa_record == 3'(r))) begin
        rec_assoc[r] <= sa_assoc;
        rec_found[r] <= sa_read;
      end
      if (sa_settle && (sa_record == 3'(r))) begin
        rec_resolved[r] <= 1'b1;
        rec_cancel[r]   <= rec_tagged[r];
        rec_code[r]     <= sa_code;
      end
      if (sa_read && (sa_record == 3'(r))) begin
        rec_has_slot[r]   <= 1'b1;
        rec_holds_slot[r] <= 1'b1;
        rec_slot[r]       <= free_slot;
      end
      if (sa_wait2 && (slot_record[sa_slot2] == 3'(r))) begin
        rec_loaded[r] <= 1'b1;
      end
      if (release_slot && (slot_record[released_slot] == 3'(r))) begin
        rec_holds_slot[r] <= 1'b0;
      end

      // PN read and resolution
      if (pn_skip && rec_has_slot[pn_record] && (pn_record == 3'(r))) begin
        rec_resolved[r] <= 1'b1;
        rec_cancel[r]   <= 1'b1;
        rec_code[r]     <= VERDICT_TRUNCATED;
      end
      if (pn_read && (pn_record == 3'(r))) begin
        rec_pending[r] <= 1'b1;
      end
      if (resolve && (r4_record == 3'(r))) begin
        rec_resolved[r] <= 1'b1;
        rec_cancel[r]   <= !resolve_go;
        rec_code[r]     <= pn_exhausted ? VERDICT_EXHAUSTED : VERDICT_LATE;
        rec_advanced[r] <= advance_write;
        rec_followable[r] <= !set_exhausted && (!advance_write || short_jump);
        rec_set_exh[r]  <= set_exhausted;
      end

      // keystream
      if (disp_finish && (disp_record == 3'(r))) begin
        rec_ks_done[r] <= 1'b1;
      end

      // verdict
      if (dec_fire && (dec_record == 3'(r))) begin
        rec_decided[r]   <= 1'b1;
        rec_verdict[r]   <= dec_code;
        rec_delivered[r] <= dec_delivered;
        rec_pending[r]   <= 1'b0;
      end
      if (emit && (emit_record == 3'(r))) begin
        rec_sent[r] <= 1'b1;
      end
      if (out_done && (out_record == 3'(r))) begin
        rec_out_done[r] <= 1'b1;
      end
    end
  end

  // REGISTERS

  msrx_config u_config (
    .clk              (gclk),
    .rst_n            (reset_n),
    .request_valid    (request_valid),
    .request_write    (request_write),
    .request_address  (request_address),
    .request_data     (request_data),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata),
    .window           (window),
    .assoc_enable     (assoc_enable),
    .exhausted        (exhausted),
    .dropped          (dropped),
    .sci_write        (sci_write),
    .sci_index        (sci_write_index),
    .sci_high         (sci_write_high),
    .sci_data         (sci_write_data),
    .sci_valid_write  (sci_valid_write),
    .sci_read_word    (sci_read_word),
    .sci_valid        (sci_valid),
    .key_stage        (key_stage),
    .sa_stage         (sa_stage),
    .install_assoc    (install_assoc),
    .key_request      (key_request),
    .sa_request       (sa_request),
    .key_grant        (key_grant),
    .sa_grant         (sa_grant),
    .pn_assoc         (pn_assoc),
    .pn_write_data    (pn_write_data),
    .pn_write_request (pn_write_request),
    .pn_write_grant   (pn_write_grant),
    .pn_read_request  (pn_read_request),
    .pn_read_grant    (pn_read_grant),
    .pn_read_done     (software_read_done),
    .pn_read_data     (pn_data),
    .busy             (config_busy)
  );

  msrx_sci_table u_sci_table (
    .clk           (gclk),
    .rst_n         (reset_n),
    .write         (sci_write),
    .write_index   (sci_write_index),
    .write_high    (sci_write_high),
    .write_data    (sci_write_data),
    .valid_write   (sci_valid_write),
    .valid_data    (request_data[15:0]),
    .read_index    (sci_write_index),
    .read_high     (sci_write_high),
    .read_word     (sci_read_word),
    .valid         (sci_valid),
    .upper_operand (upper_operand),
    .lower_operand (lower_operand),
    .upper_match   (upper_match),
    .lower_match   (lower_match)
  );

  // GATE, STATUS AND SCAN
  // The root gate stays open until no frame, verdict, write-back, credit or register
  // access is outstanding.
  assign busy = (live != '0)
              || in_frame
              || !fifo_empty
              || ghash_busy
              || keystream_busy
              || mask_busy
              || pn_busy
              || read_stage1 || read_stage2 || replay_start
              || read_software1 || read_software2 || software_read_done
              || pn_write || pn_read_q
              || memory_read || key_write || sa_write
              || sa_wait1 || sa_wait2
              || prime_pending || prime_wait1 || prime_wait2 || read_prime1 || read_prime2 || prime_data
              || slot_busy[0] || slot_busy[1] || slot_busy[2]
              || config_busy
              || egress_busy
              || verdict_valid
              || (verdict_credits != 4'(VERDICT_CREDITS));

  assign status_word = {30'b0, |exhausted, clock_open};

  // CHECKS
  // The checks are off while the reset is low or still unknown, as it is before the first
  // edges of a four-state simulation. They judge from the first reset of at least eight
  // edges that reaches the channel. From a random start, the top's reset pipeline can give
  // the channel up to five edges of reset before any reset is applied at the top's port,
  // while the top's transfer and credit pipelines, which have no reset, still hold random
  // contents. The specified reset of 16 cycles drains them.
  logic       reset_seen;
  logic [3:0] reset_edges;   // consecutive edges with the reset low, up to 8
  logic [15:0] check_edge;

  initial begin
    reset_seen  = 1'b0;
    reset_edges = '0;
    check_edge  = '0;
  end

  always @(posedge gclk) begin
    if (reset_n == 1'b0) begin
      reset_edges <= reset_edges + {3'b000, reset_edges != 4'd8};
    end else begin
      reset_edges <= '0;
    end
    if (reset_edges == 4'd8) begin
      reset_seen <= 1'b1;
    end
  end

  records_in_range: assert property (@(posedge gclk) disable iff (reset_n !== 1'b1 || !reset_seen) live <= sequence_t'(RECORDS))
    else $error("more frame records than there are");
  verdict_credits_in_range: assert property (@(posedge gclk) disable iff (reset_n !== 1'b1 || !reset_seen)
                                             verdict_credits <= 4'(VERDICT_CREDITS))
    else $error("more verdict credits returned than were taken");
  assign head_record_valid = rec_valid[head_frame];

  queued_frame_live: assert property (@(posedge gclk) disable iff (reset_n !== 1'b1 || !reset_seen) !head_valid || head_record_valid)
    else $error("GHASH block of a freed frame record");

  // VERDICT BOUND
  // A frame is decided within VERDICT_BOUND edges of the edge that sampled its last beat at the
  // MAC pins, and a restore reaches the PN table at that edge, if its tag mask, computed ahead
  // or for itself, went to the round units at least MASK_LEAD edges before that beat. A cut
  // frame, a frame that waited for a context slot (as under back-pressure) and a frame whose
  // mask went later are let through. Verdicts leave in frame order, so up to RECORDS late
  // decisions after them are let through until a frame that needs its ICV is in bound again.
  // The registers below are read only by this check.
  localparam logic [3:0] VERDICT_BOUND = (ROUND_UNITS < 4) ? 4'd14 : 4'd8;
  localparam int         MASK_LEAD     = 23;

  logic [RECORDS-1:0][3:0]       rec_age;            // edge that would register a decision made now
  logic [RECORDS-1:0][15:0]      rec_last_edge;
  logic [RECORDS-1:0]            rec_slot_wait;
  logic [MASK_ENTRIES-1:0][15:0] entry_sent_edge;    // when each mask ahead went to the round units
  logic [SLOTS-1:0][15:0]        own_sent_edge;
  logic [SLOTS-1:0][15:0]        slot_mask_edge;     // when the mask of the slot's frame went
  logic [3:0]                    catch_up;
  logic                          dec_late;
  logic                          dec_exempt;

  always_ff @(posedge gclk) begin
    check_edge <= check_edge + 16'd1;
    if (mask_take && request_own) begin
      own_sent_edge[request_slot] <= check_edge;
    end else if (mask_take) begin
      entry_sent_edge[request_entry] <= check_edge;
    end
    for (int s = 0; s < SLOTS; s++) begin
      if (mask_claimed && (mask_claimed_slot == 2'(s))) begin
        slot_mask_edge[s] <= entry_sent_edge[mask_claimed_entry];
      end else if (deliver && (deliver_slot == 2'(s))) begin
        slot_mask_edge[s] <= entry_sent_edge[deliver_entry];
      end else if (own_valid && (own_slot == 2'(s))) begin
        slot_mask_edge[s] <= own_sent_edge[s];
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int r = 0; r < RECORDS; r++) begin
      if (admit && (rec_tail[2:0] == 3'(r))) begin
        rec_age[r]        <= '0;
        rec_slot_wait[r]  <= 1'b0;
      end else begin
        if (sa_wants && !any_free && (sa_record == 3'(r))) begin
          rec_slot_wait[r] <= 1'b1;
        end
        if (beat_open && !cut_now && w_eof && (in_record == 3'(r))) begin
          rec_age[r]       <= 4'd2;
          rec_last_edge[r] <= check_edge - 16'd1;
        end else if ((rec_age[r] != 4'd0) && (rec_age[r] != 4'd15)) begin
          rec_age[r] <= rec_age[r] + 4'd1;
        end
      end
    end
  end

  assign dec_late   = rec_age[dec_record] > VERDICT_BOUND;
  assign dec_exempt = rec_cut[dec_record]
                    || rec_slot_wait[dec_record]
                    || (dec_needs_icv
                        && ($signed(rec_last_edge[dec_record] - slot_mask_edge[dec_slot]) < 16'(MASK_LEAD)));

  always_ff @(posedge gclk) begin
    if (!reset_n) begin
      catch_up <= '0;
    end else if (dec_fire) begin
      if (dec_exempt) begin
        catch_up <= 4'(RECORDS);
      end else if (!dec_late && dec_needs_icv) begin
        catch_up <= '0;
      end else if (catch_up != '0) begin
        catch_up <= catch_up - 4'd1;
      end
    end
  end

  verdict_in_bound: assert property (@(posedge gclk) disable iff (reset_n !== 1'b1 || !reset_seen)
                                     !(dec_fire && dec_late && !dec_exempt && (catch_up == '0)))
    else $error("verdict after the bound with the tag mask sent in time and no late frame ahead");

  // Scan chains are stitched after synthesis, which connects these ports.
  assign scan_out = '0;

  // Control bits 31:1 reach the channel for a later change and are not read yet.
  assign unused_ctrl = ctrl_word[31:1];
  assign unused_scan = {scan_in, scan_en};

endmodule
