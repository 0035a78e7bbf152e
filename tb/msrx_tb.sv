module msrx_tb;
  timeunit 1ns;
  timeprecision 100fs;
  import msrx_pkg::*;
  import msrx_tb_gcm_pkg::*;

  // LIMITS
  localparam int          LANES          = CHANNELS;
  localparam int          WIRE_OVERHEAD  = 24;           // FCS, preamble and gap
  localparam real         LINK_GBPS      = 50.0;
  localparam real         PCLK_NS        = 10.0;
  localparam int          CORE_RESET_MIN = 16;
  localparam int          CORE_RESET_EXIT = 4;           // cycles from rst_n rising to the core leaving reset
  localparam int          APB_RESET_MIN  = 3;
  localparam int          GLOBAL_BLOCK   = 7;
  localparam logic [31:0] ID_VALUE       = 32'h4D535258;
  localparam int          MAX_ERRORS     = 25;
  localparam int          APB_TIMEOUT    = 3000;         // pclk cycles
  localparam int          CHANGE_MARGIN  = 64;           // cycles between a window opening and its first write
  localparam int          OPTIONAL_WAIT  = 1500;         // cycles an optional frame may take to complete
  localparam int          FULL_SIZE      = 1514;
  localparam int          IN_ORDER_LATENCY = 86;         // cycles from the last beat at the pins to cpl_valid
  localparam int          OTHER_LATENCY  = 230;
  localparam int          STEADY_FRAMES  = 8;            // in-order frames ahead of one held to IN_ORDER_LATENCY

  typedef enum int {APB_OK, APB_ERROR, APB_CUT, APB_HUNG} apb_result_t;
  typedef enum int {READY_HIGH, READY_LOW, READY_RANDOM} ready_mode_t;

  // EXPECTED OUTCOME OF A FRAME
  class outcome_t;
    byte_array_t bytes;
    completion_t cpl;
    int          epoch;                                  // 0 old configuration, 1 new
    int          assoc_index;                            // -1 for a frame that reads no association
    logic [63:0] next_pn;                                // that association's next PN after the frame
  endclass

  // CONFIGURATION CHANGES
  typedef enum int {SET_KEY, SET_NEXT_PN, SET_SCI, SET_SCI_VALID, SET_ENABLES, SET_WINDOW} change_kind_t;

  typedef struct {
    change_kind_t kind;
    int           index;
    logic [63:0]  value;
    assoc_t       sa;
    bit           key;
    bit           salt;
  } change_t;

  // FRAME AS DELIVERED ON THE STREAM
  class delivery_t;
    byte_array_t bytes;
    longint      accepted;
  endclass

  class frame_item;
    int              lane;
    int              serial;
    // content
    bit              build;
    byte_array_t     plain;
    int              slot;
    logic [63:0]     pn;
    sectag_options_t options;
    int              patch_at [$];
    byte unsigned    patch_xor [$];
    byte_array_t     data;
    bit              mac_error;
    longint          not_before;
    // timing at the pins, in edges
    longint          sof_edge;
    longint          last_edge;
    longint          deadline;
    // expectation
    outcome_t        alts [$];
    byte_array_t     image;
    logic [5:0]      image_assoc;
    bit              may_truncate;
    bit              may_drop;
    bit              optional;
    bit              in_order;
    bit              steady;                             // held to IN_ORDER_LATENCY
    bit              clean;                              // no back-pressure since the engine last held no frame
    // result
    longint          cpl_edge;
    logic [3:0]      status;
    bit              done;
  endclass

  class lane_t;
    int              index;
    // model of the channel, and of the pending configuration while a change is in flight
    channel_state_t  state;
    channel_state_t  state_new;
    bit              window_open;
    bit              window_switched;
    bit              ctrl_on;
    bit              ctrl_window;
    bit              relaxed;
    logic [63:0]     enable_mask;
    logic [15:0]     sci_valid_mask;
    logic [63:0]     sci_of [16];
    bit              in_order_valid [64];
    logic [63:0]     in_order_pn [64];
    logic [31:0]     staged [16];
    bit              staged_valid [16];
    // transmitter
    assoc_t          tx_sa [64];
    frame_item       tx [$];
    frame_item       current;
    int              beat;
    real             credit;
    longint          beat_edges [4];
    logic [6:0]      beats_seen;                         // valid at the last seven edges
    bit              idle_junk;
    int              serial;
    // receive side
    frame_item       pending [$];
    byte unsigned    gather [$];
    delivery_t       delivered [$];
    int unsigned     counts [9];
    int unsigned     dropped;
    int unsigned     transfers;
    int unsigned     completed;
    int unsigned     optional_absent;
    int unsigned     optional_seen;
    longint          last_activity;
    real             completion_ns [$];
    int              in_order_measured;
    int              in_order_worst;
    int              other_worst;
    int              steady_run;
    int              recent_assoc [2];                   // the two associations that received frames last
  endclass

  // CLOCKS AND RESETS
  logic        clk     = 1'b0;
  logic        pclk    = 1'b0;
  logic        rst_n   = 1'b1;
  logic        presetn = 1'b1;
  real         clk_period_ns = 0.709;
  real         pclk_phase_ns;
  longint      cycle   = 0;

  // DUT PORTS
  logic         mac_valid [LANES];
  logic         mac_sof   [LANES];
  logic         mac_eof   [LANES];
  logic [63:0]  mac_data  [LANES];
  logic [3:0]   mac_bytes [LANES];
  logic         mac_err   [LANES];
  logic         mac_valid_next [LANES];
  logic         mac_sof_next   [LANES];
  logic         mac_eof_next   [LANES];
  logic [63:0]  mac_data_next  [LANES];
  logic [3:0]   mac_bytes_next [LANES];
  logic         mac_err_next   [LANES];
  logic         axis_tvalid;
  logic         axis_tready = 1'b1;
  logic         next_tready = 1'b1;
  logic         next_cpl_ready = 1'b1;
  logic [255:0] axis_tdata;
  logic [31:0]  axis_tkeep;
  logic         axis_tlast;
  logic [2:0]   axis_tid;
  logic         cpl_valid;
  logic         cpl_ready   = 1'b1;
  logic [2:0]   cpl_channel;
  logic [5:0]   cpl_assoc;
  logic [3:0]   cpl_status;
  logic [10:0]  cpl_length;
  logic         apb_psel    = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite  = 1'b0;
  logic [15:0]  apb_paddr   = '0;
  logic [31:0]  apb_pwdata  = '0;
  logic         apb_psel_next    = 1'b0;
  logic         apb_penable_next = 1'b0;
  logic         apb_pwrite_next  = 1'b0;
  logic [15:0]  apb_paddr_next   = '0;
  logic [31:0]  apb_pwdata_next  = '0;

  // The APB tasks set these and the pins follow at the falling edge. Driven from a class task, a
  // nonblocking assignment lands after the design's logic has been updated, so the bridge saw
  // PSEL fall a cycle late and started a second access.
  always @(negedge pclk) begin
    apb_psel    <= apb_psel_next;
    apb_penable <= apb_penable_next;
    apb_pwrite  <= apb_pwrite_next;
    apb_paddr   <= apb_paddr_next;
    apb_pwdata  <= apb_pwdata_next;
  end
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [SCAN_CHAINS-1:0] scan_out;

  initial begin
    for (int c = 0; c < LANES; c++) begin
      mac_valid[c] = 1'b0;
      mac_sof[c]   = 1'b0;
      mac_eof[c]   = 1'b0;
      mac_data[c]  = '0;
      mac_bytes[c] = 4'd8;
      mac_err[c]   = 1'b0;
      mac_valid_next[c] = 1'b0;
      mac_sof_next[c]   = 1'b0;
      mac_eof_next[c]   = 1'b0;
      mac_data_next[c]  = '0;
      mac_bytes_next[c] = 4'd8;
      mac_err_next[c]   = 1'b0;
    end
  end

  msrx_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     ('0),
    .scan_out    (scan_out),
    .mac0_valid  (mac_valid[0]),
    .mac0_sof    (mac_sof[0]),
    .mac0_eof    (mac_eof[0]),
    .mac0_data   (mac_data[0]),
    .mac0_bytes  (mac_bytes[0]),
    .mac0_err    (mac_err[0]),
    .mac1_valid  (mac_valid[1]),
    .mac1_sof    (mac_sof[1]),
    .mac1_eof    (mac_eof[1]),
    .mac1_data   (mac_data[1]),
    .mac1_bytes  (mac_bytes[1]),
    .mac1_err    (mac_err[1]),
    .mac2_valid  (mac_valid[2]),
    .mac2_sof    (mac_sof[2]),
    .mac2_eof    (mac_eof[2]),
    .mac2_data   (mac_data[2]),
    .mac2_bytes  (mac_bytes[2]),
    .mac2_err    (mac_err[2]),
    .mac3_valid  (mac_valid[3]),
    .mac3_sof    (mac_sof[3]),
    .mac3_eof    (mac_eof[3]),
    .mac3_data   (mac_data[3]),
    .mac3_bytes  (mac_bytes[3]),
    .mac3_err    (mac_err[3]),
    .mac4_valid  (mac_valid[4]),
    .mac4_sof    (mac_sof[4]),
    .mac4_eof    (mac_eof[4]),
    .mac4_data   (mac_data[4]),
    .mac4_bytes  (mac_bytes[4]),
    .mac4_err    (mac_err[4]),
    .mac5_valid  (mac_valid[5]),
    .mac5_sof    (mac_sof[5]),
    .mac5_eof    (mac_eof[5]),
    .mac5_data   (mac_data[5]),
    .mac5_bytes  (mac_bytes[5]),
    .mac5_err    (mac_err[5]),
    .axis_tvalid (axis_tvalid),
    .axis_tready (axis_tready),
    .axis_tdata  (axis_tdata),
    .axis_tkeep  (axis_tkeep),
    .axis_tlast  (axis_tlast),
    .axis_tid    (axis_tid),
    .cpl_valid   (cpl_valid),
    .cpl_ready   (cpl_ready),
    .cpl_channel (cpl_channel),
    .cpl_assoc   (cpl_assoc),
    .cpl_status  (cpl_status),
    .cpl_length  (cpl_length),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  // RUN STATE
  string            test_name;
  string            inject;
  int               seed = 1;
  int               errors = 0;
  bit               finished = 1'b0;
  bit               verbose = 1'b0;
  bit               inject_pending = 1'b1;
  bit               checking = 1'b1;
  bit               junk_on = 1'b0;
  real              bytes_per_cycle;
  lane_t            lanes [LANES];
  longint unsigned  rng_state;
  ready_mode_t      tready_mode = READY_HIGH;
  ready_mode_t      cpl_ready_mode = READY_HIGH;
  int               ready_percent = 70;
  longint           last_backpressure = -100000;
  int               reset_low_edges = 0;
  bit               core_reset_acted = 1'b0;       // stream and completion ports judged
  bit               apb_reset_acted = 1'b0;        // apb_pready judged
  longint           core_release_edge = 0;
  int               latency_worst = 0;
  bit               backed_up = 1'b0;

  // MONITOR STATE
  logic [255:0]     held_tdata;
  logic [31:0]      held_tkeep;
  logic             held_tlast;
  logic [2:0]       held_tid;
  bit               axis_held;
  logic [2:0]       held_channel;
  logic [5:0]       held_assoc;
  logic [3:0]       held_status;
  logic [10:0]      held_length;
  bit               cpl_held;
  bit               cpl_pending;
  longint           cpl_first_edge;
  longint           last_cpl_edge = -10;
  bit               prior_reset;

  // APB MASTER STATE
  real              apb_last_end_ns = -1.0;
  longint           apb_start_edge;
  longint           apb_end_edge;
  real              apb_start_ns;
  real              apb_end_ns;
  bit               apb_active;

  // TRAFFIC STREAMS
  class stream_t;
    bit          running;
    int          assocs [$];
    int          size_min;
    int          size_max;
    int          sci_mode;                               // 0 implied, 1 explicit, 2 either
    int          integrity_percent;                      // frames sent integrity-only
    int          fault_percent;                          // frames corrupted or on an unknown SCI
    logic [63:0] unknown_sci;
    logic [63:0] pn [64];
    int          turn;
  endclass

  stream_t streams [LANES];

  // BENCH PROCEDURES
  // Procedures live in a class so that the simulator builds each once instead of at every call.
  class bench_t;

    // RANDOM NUMBERS
    // A private generator keeps the stimulus identical on every simulator.
    function automatic logic [31:0] random_word();
      rng_state ^= rng_state << 13;
      rng_state ^= rng_state >> 7;
      rng_state ^= rng_state << 17;
      return rng_state[63:32] ^ rng_state[31:0];
    endfunction

    function automatic int random_range(int low, int high);
      return low + int'(random_word() % 32'(high - low + 1));
    endfunction

    function automatic real random_unit();
      return real'(random_word() % 32'd1000000) / 1000000.0;
    endfunction

    function automatic logic [255:0] random_bits256();
      logic [255:0] value;
      for (int i = 0; i < 8; i++)
        value[32 * i +: 32] = random_word();
      return value;
    endfunction

    function automatic real now_ns();
      return $realtime / 1ns;
    endfunction

    // REPORTING
    function automatic void finish_run();
      if (finished)
        return;
      finished = 1'b1;
      $display("errors %0d, cycles %0d, time %0.1f ns", errors, cycle, now_ns());
      $display("FIGURE cycles %0d", cycle);
      $display("FIGURE completion_cycles %0d", latency_worst);
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL");
      $finish;
    endfunction

    function automatic void fail(string text);
      if (finished)
        return;
      errors++;
      $display("ERROR [%0.3f ns, clk %0d] %s", now_ns(), cycle, text);
      if (errors >= MAX_ERRORS) begin
        $display("too many errors, stopping");
        finish_run();
      end
    endfunction

    function automatic void note(string text);
      $display("[%0.3f ns, clk %0d] %s", now_ns(), cycle, text);
    endfunction

    function automatic string status_name(logic [3:0] status);
      case (status)
        VERDICT_PASS:      return "PASS";
        VERDICT_UNTAGGED:  return "UNTAGGED";
        VERDICT_ICV_FAIL:  return "ICV_FAIL";
        VERDICT_LATE:      return "LATE";
        VERDICT_NO_SA:     return "NO_SA";
        VERDICT_MALFORMED: return "MALFORMED";
        VERDICT_EXHAUSTED: return "EXHAUSTED";
        VERDICT_MAC_ERROR: return "MAC_ERROR";
        VERDICT_TRUNCATED: return "TRUNCATED";
        default:           return $sformatf("code %0d", status);
      endcase
    endfunction

    function automatic string frame_name(frame_item item);
      return $sformatf("channel %0d frame %0d (%0d bytes, PN %0h, sof clk %0d, last beat clk %0d)",
                       item.lane, item.serial, item.data.size(), item.pn, item.sof_edge, item.last_edge);
    endfunction

    // MODEL FUNCTIONS
    // Known values everywhere, so that a four-state simulator starts from the same model.
    function automatic void clear_lane(lane_t lane);
      assoc_t empty;
      empty = '{key: '0, hash_subkey: '0, salt: '0, ssci: '0, next_pn: '0, enable: 1'b0, exhausted: 1'b0};
      lane.state.window = '0;
      for (int i = 0; i < 16; i++) begin
        lane.state.sci[i] = '0;
        lane.state.sci_valid[i] = 1'b0;
        lane.sci_of[i] = '0;
        lane.staged[i] = '0;
        lane.staged_valid[i] = 1'b0;
      end
      for (int a = 0; a < 64; a++) begin
        lane.state.assoc[a] = empty;
        lane.tx_sa[a] = empty;
        lane.in_order_valid[a] = 1'b0;
        lane.in_order_pn[a] = '0;
      end
      lane.state_new = lane.state;
      lane.enable_mask = '0;
      lane.sci_valid_mask = '0;
      lane.beats_seen = '0;
      lane.steady_run = 0;
      lane.recent_assoc = '{-1, -1};
    endfunction

    function automatic bit is_tagged(byte_array_t frame);
      return frame.size() >= 14 && {frame[12], frame[13]} == MACSEC_ETHERTYPE;
    endfunction

    // SCI lookup and XPN recovery against the state ahead of the frame
    function automatic void frame_association(input channel_state_t state, input byte_array_t frame,
                                              output bit found, output int index,
                                              output logic [63:0] pn, output bit late);
      logic [7:0]  tci;
      logic [63:0] sci;
      logic [63:0] lowest;
      logic [63:0] next_pn;
      logic [31:0] pn32;
      logic [31:0] high;
      int          sc_index;
      found = 1'b0;
      index = 0;
      pn = '0;
      late = 1'b0;
      if (!is_tagged(frame) || frame.size() < 28)
        return;
      tci = frame[14];
      pn32 = {frame[16], frame[17], frame[18], frame[19]};
      if (tci[5])
        sci = {frame[20], frame[21], frame[22], frame[23], frame[24], frame[25], frame[26], frame[27]};
      else
        sci = {frame[6], frame[7], frame[8], frame[9], frame[10], frame[11], 16'h0001};
      sc_index = -1;
      for (int i = 15; i >= 0; i--)
        if (state.sci_valid[i] && state.sci[i] == sci)
          sc_index = i;
      if (sc_index < 0)
        return;
      index = 4 * sc_index + int'(tci[1:0]);
      if (!state.assoc[index].enable)
        return;
      found = 1'b1;
      next_pn = state.assoc[index].next_pn;
      lowest = next_pn > 64'(state.window) ? next_pn - 64'(state.window) : '0;
      high = lowest[63:32];
      if (pn32 < lowest[31:0])
        high = high + 32'd1;
      pn = {high, pn32};
      late = pn < lowest || pn == '0;
    endfunction

    // Longest stream a cut frame can deliver: the header, then the secure data and whatever
    // followed it, decrypted with the continuing keystream.
    function automatic void stream_image(input channel_state_t state, input byte_array_t frame,
                                         output byte_array_t image, output logic [5:0] assoc);
      byte_array_t        header;
      byte_array_t        rest;
      byte_array_t        plain;
      bit                 found;
      bit                 late;
      int                 index;
      int                 sectag_end;
      logic [63:0]        pn;
      assoc_t             sa;
      assoc = '0;
      if (!is_tagged(frame)) begin
        image = frame;
        return;
      end
      slice(frame, 0, 12, header);
      image = header;
      frame_association(state, frame, found, index, pn, late);
      if (!found)
        return;
      assoc = 6'(index);
      sa = state.assoc[index];
      if (sa.exhausted || late)
        return;
      sectag_end = frame[14][5] ? 28 : 20;
      slice(frame, sectag_end, frame.size() - sectag_end, rest);
      if (frame[14][2])
        counter_mode(aes256_expand(sa.key), xpn_iv(sa.salt, sa.ssci, pn), rest, plain);
      else
        plain = rest;
      append(image, plain);
    endfunction

    function automatic bit same_outcome(outcome_t a, outcome_t b);
      return a.bytes == b.bytes && a.cpl.status == b.cpl.status && a.cpl.association == b.cpl.association;
    endfunction

    // EXPECTATION AT FRAME START
    // Called when the first beat is driven, so frames meet the model in the order of their starts.
    function automatic void expect_at_start(lane_t lane, frame_item item);
      channel_state_t state_before;
      channel_state_t scratch;
      byte_array_t    out;
      completion_t    cpl;
      outcome_t       old_outcome;
      outcome_t       new_outcome;
      bit             found;
      bit             new_found;
      bit             late;
      int             index;
      int             new_index;
      logic [63:0]    pn;
      logic [63:0]    new_pn;
      bit             new_late;

      state_before = lane.state;
      frame_association(state_before, item.data, found, index, pn, late);

      // a channel that is disabled drops the frame whole, and one whose CTRL is being written may
      // do anything with it
      if (!lane.ctrl_on || lane.ctrl_window) begin
        if (found)
          lane.in_order_valid[index] = 1'b0;
        if (!lane.ctrl_window) begin
          item.may_drop = 1'b1;
          return;
        end
        item.optional = 1'b1;
        if (lane.ctrl_on) begin
          scratch = lane.state;
          expect_frame(scratch, item.data, item.mac_error, 0, out, cpl);
          old_outcome = new;
          old_outcome.bytes = out;
          old_outcome.cpl = cpl;
          item.alts.push_back(old_outcome);
        end
        return;
      end

      expect_frame(lane.state, item.data, item.mac_error, 0, out, cpl);
      old_outcome = new;
      old_outcome.bytes = out;
      old_outcome.cpl = cpl;
      old_outcome.epoch = 0;
      old_outcome.assoc_index = found ? index : -1;
      old_outcome.next_pn = lane.state.assoc[index].next_pn;
      item.alts.push_back(old_outcome);
      if (lane.window_open) begin
        frame_association(lane.state_new, item.data, new_found, new_index, new_pn, new_late);
        expect_frame(lane.state_new, item.data, item.mac_error, 0, out, cpl);
        new_outcome = new;
        new_outcome.bytes = out;
        new_outcome.cpl = cpl;
        new_outcome.epoch = 1;
        new_outcome.assoc_index = new_found ? new_index : -1;
        new_outcome.next_pn = lane.state_new.assoc[new_index].next_pn;
        if (!same_outcome(old_outcome, new_outcome))
          item.alts.push_back(new_outcome);
      end

      if (inject_pending && inject == "expected_byte" && out.size() > 20) begin
        inject_pending = 1'b0;
        item.alts[0].bytes[20] ^= 8'h01;
        note($sformatf("injected: expected byte 20 of %s flipped", frame_name(item)));
      end
      if (inject_pending && inject == "expected_status") begin
        inject_pending = 1'b0;
        item.alts[0].cpl.status ^= 4'd1;
        note($sformatf("injected: expected verdict of %s changed", frame_name(item)));
      end

      // The specification leaves the cut point of an over-length frame open, so only a prefix is checked.
      if (item.data.size() > MAX_FRAME_BYTES) begin
        item.alts.delete();
        item.may_truncate = 1'b1;
        stream_image(state_before, item.data, item.image, item.image_assoc);
      end
      if (lane.relaxed) begin
        item.may_truncate = 1'b1;
        item.may_drop = 1'b1;
        stream_image(state_before, item.data, item.image, item.image_assoc);
      end

      // in-order traffic, held to a tighter completion bound and reported apart
      if (found) begin
        if (item.alts.size() == 1 && !item.may_truncate && !lane.window_open
            && item.alts[0].cpl.status inside {VERDICT_PASS, VERDICT_ICV_FAIL}
            && lane.in_order_valid[index] && pn == lane.in_order_pn[index] + 64'd1)
          item.in_order = 1'b1;
        if (item.alts.size() == 1 && !item.may_truncate && !lane.window_open
            && item.alts[0].cpl.status == VERDICT_PASS) begin
          lane.in_order_valid[index] = 1'b1;
          lane.in_order_pn[index] = pn;
        end else begin
          lane.in_order_valid[index] = 1'b0;
        end
      end
    endfunction

    // The channel keeps the tag masks computed ahead for the two associations that received frames
    // last. An in-order frame on one of them is held to the in-order bound once the frames before
    // it on the channel were too, so that no late verdict or keystream backlog is still ahead of it.
    function automatic void follow_steady(lane_t lane, frame_item item);
      int  a;
      bit  recent;
      a = item.alts.size() != 0 ? item.alts[0].assoc_index : -1;
      recent = a >= 0 && (a == lane.recent_assoc[0] || a == lane.recent_assoc[1]);
      item.steady = item.in_order && recent && lane.steady_run >= STEADY_FRAMES;
      lane.steady_run = item.in_order && recent ? lane.steady_run + 1 : 0;
      if (a >= 0 && a != lane.recent_assoc[1]) begin
        lane.recent_assoc[0] = lane.recent_assoc[1];
        lane.recent_assoc[1] = a;
      end
    endfunction

    // MAC DRIVERS
    function automatic bit beat_allowed(lane_t lane);
      // at most 4 beats in any 7 cycles
      return cycle + 1 - lane.beat_edges[0] >= 7;
    endfunction

    task automatic start_frame(lane_t lane, frame_item item);
      item.serial = lane.serial;
      lane.serial++;
      if (item.build) begin
        build_frame(item.plain, lane.tx_sa[item.slot], item.pn, item.options, item.data);
        foreach (item.patch_at[i])
          item.data[item.patch_at[i]] ^= item.patch_xor[i];
      end
      item.sof_edge = cycle + 1;
      if (verbose)
        note($sformatf("start %s", frame_name(item)));
      // no beat is taken until the core has left reset, and the rest of the frame is ignored
      if (checking && item.sof_edge >= core_release_edge + CORE_RESET_EXIT) begin
        expect_at_start(lane, item);
        follow_steady(lane, item);
        item.clean = !backed_up;
        lane.pending.push_back(item);
      end
    endtask

    task automatic drive_lane(lane_t lane);
      frame_item   item;
      int          first;
      int          count;
      int          cost;
      bit          last;
      logic [63:0] word;
      int          c;
      c = lane.index;
      lane.credit += bytes_per_cycle;
      if (lane.credit > real'(16 + WIRE_OVERHEAD))
        lane.credit = real'(16 + WIRE_OVERHEAD);
      if (lane.current == null && lane.tx.size() != 0 && cycle + 1 >= lane.tx[0].not_before
          && lane.credit >= real'(8 + WIRE_OVERHEAD) && beat_allowed(lane)) begin
        lane.current = lane.tx.pop_front();
        lane.beat = 0;
        start_frame(lane, lane.current);
      end
      item = lane.current;
      if (item != null) begin
        first = 8 * lane.beat;
        count = item.data.size() - first;
        if (count > 8)
          count = 8;
        cost = count + (lane.beat == 0 ? WIRE_OVERHEAD : 0);
        if (lane.credit >= real'(cost) && beat_allowed(lane)) begin
          last = first + count >= item.data.size();
          word = {random_word(), random_word()};
          for (int b = 0; b < count; b++)
            word[8 * b +: 8] = item.data[first + b];
          mac_valid_next[c] = 1'b1;
          mac_sof_next[c]   = lane.beat == 0;
          mac_eof_next[c]   = last;
          mac_bytes_next[c] = last ? 4'(count) : 4'd8;
          mac_err_next[c]   = last && item.mac_error;
          mac_data_next[c]  = word;
          lane.credit -= real'(cost);
          for (int i = 0; i < 3; i++)
            lane.beat_edges[i] = lane.beat_edges[i + 1];
          lane.beat_edges[3] = cycle + 1;
          lane.beat++;
          if (last) begin
            item.last_edge = cycle + 1;
            item.deadline = item.last_edge + OPTIONAL_WAIT;
            lane.current = null;
          end
          return;
        end
      end
      mac_valid_next[c] = junk_on && random_word() % 3 == 0;
      if (lane.idle_junk) begin
        mac_sof_next[c]   = random_word() % 2 == 0;
        mac_eof_next[c]   = random_word() % 2 == 0;
        mac_bytes_next[c] = 4'(random_word());
        mac_err_next[c]   = random_word() % 2 == 0;
        mac_data_next[c]  = {random_word(), random_word()};
      end else begin
        mac_sof_next[c]   = 1'b0;
        mac_eof_next[c]   = 1'b0;
        mac_bytes_next[c] = 4'd8;
        mac_err_next[c]   = 1'b0;
        mac_data_next[c]  = '0;
      end
    endtask

    // OUTPUT MONITORS
    function automatic bit is_prefix(byte_array_t part, byte_array_t whole);
      if (part.size() > whole.size())
        return 1'b0;
      foreach (part[i])
        if (part[i] != whole[i])
          return 1'b0;
      return 1'b1;
    endfunction

    function automatic string first_difference(byte_array_t seen, byte_array_t expected);
      int limit;
      limit = seen.size() < expected.size() ? seen.size() : expected.size();
      for (int i = 0; i < limit; i++)
        if (seen[i] != expected[i])
          return $sformatf("byte %0d seen %02x expected %02x", i, seen[i], expected[i]);
      if (seen.size() != expected.size())
        return $sformatf("length seen %0d expected %0d", seen.size(), expected.size());
      return "bytes equal";
    endfunction

    function automatic void accept_transfer();
      lane_t       lane;
      delivery_t   delivery;
      logic [31:0] keep;
      if (axis_tid >= 3'(LANES)) begin
        fail($sformatf("AXI4-Stream transfer with tid %0d", axis_tid));
        return;
      end
      lane = lanes[axis_tid];
      keep = axis_tkeep;
      if (inject_pending && inject == "tkeep") begin
        inject_pending = 1'b0;
        keep[1] = ~keep[1];
        note("injected: tkeep of a transfer seen with bit 1 inverted");
      end
      if (verbose)
        note($sformatf("transfer channel %0d keep %08x last %b", axis_tid, keep, axis_tlast));
      if (!axis_tlast && keep != '1)
        fail($sformatf("channel %0d: partial transfer (tkeep %08x) without tlast", axis_tid, keep));
      if ((keep & (keep + 32'd1)) != '0)
        fail($sformatf("channel %0d: tkeep %08x is not contiguous from byte 0", axis_tid, keep));
      for (int b = 0; b < 32; b++)
        if (keep[b])
          lane.gather.push_back(axis_tdata[8 * b +: 8]);
      lane.transfers++;
      lane.last_activity = cycle;
      if (axis_tlast) begin
        delivery = new;
        delivery.bytes = new[lane.gather.size()];
        foreach (lane.gather[i])
          delivery.bytes[i] = lane.gather[i];
        delivery.accepted = cycle;
        if (inject_pending && inject == "tlast_late") begin
          inject_pending = 1'b0;
          delivery.accepted = cycle + 100000;
          note("injected: a tlast recorded as accepted far in the future");
        end
        lane.delivered.push_back(delivery);
        lane.gather.delete();
      end
    endfunction

    // Returns the matching alternative, -2 for a cut frame, -3 for an optional frame, -1 for none.
    function automatic int match_item(frame_item item, delivery_t delivery, output string why);
      foreach (item.alts[i])
        if (delivery.bytes == item.alts[i].bytes && cpl_status == item.alts[i].cpl.status
            && cpl_assoc == item.alts[i].cpl.association)
          return i;
      if (item.may_truncate && cpl_status == VERDICT_TRUNCATED && is_prefix(delivery.bytes, item.image)
          && (cpl_assoc == item.image_assoc || cpl_assoc == '0))
        return -2;
      if (item.optional)
        return -3;
      if (item.alts.size() != 0)
        why = $sformatf("verdict %s assoc %0d length %0d, expected %s assoc %0d length %0d; %s",
                        status_name(cpl_status), cpl_assoc, delivery.bytes.size(),
                        status_name(item.alts[0].cpl.status), item.alts[0].cpl.association,
                        item.alts[0].bytes.size(), first_difference(delivery.bytes, item.alts[0].bytes));
      else
        why = $sformatf("verdict %s assoc %0d length %0d, expected TRUNCATED with a prefix of %0d bytes (%s)",
                        status_name(cpl_status), cpl_assoc, delivery.bytes.size(), item.image.size(),
                        first_difference(delivery.bytes, item.image));
      return -1;
    endfunction

    // Frames that may have left no trace (dropped, or sent to a disabled channel) are passed over
    // only when a later frame matches the completion exactly.
    function automatic int find_item(lane_t lane, delivery_t delivery, output int result);
      string why;
      for (int k = 0; k < lane.pending.size(); k++) begin
        result = match_item(lane.pending[k], delivery, why);
        if (result >= 0 || result == -2)
          return k;
        if (!lane.pending[k].may_drop && !lane.pending[k].optional)
          break;
      end
      return -1;
    endfunction

    function automatic void take_completion(longint first_edge);
      lane_t     lane;
      delivery_t delivery;
      frame_item item;
      string     why;
      int        result;
      int        latency;
      int        bound;
      int        found;
      if (cpl_channel >= 3'(LANES)) begin
        fail($sformatf("completion for channel %0d", cpl_channel));
        return;
      end
      lane = lanes[cpl_channel];
      lane.last_activity = cycle;
      if (verbose)
        note($sformatf("completion channel %0d assoc %0d %s length %0d", cpl_channel, cpl_assoc,
                       status_name(cpl_status), cpl_length));
      if (lane.delivered.size() == 0) begin
        fail($sformatf("channel %0d: completion %s with no frame delivered", cpl_channel, status_name(cpl_status)));
        return;
      end
      delivery = lane.delivered.pop_front();
      if (int'(cpl_length) != delivery.bytes.size())
        fail($sformatf("channel %0d: cpl_length %0d but %0d bytes delivered", cpl_channel, cpl_length,
                       delivery.bytes.size()));
      lane.counts[cpl_status < 4'd9 ? cpl_status : 4'd8]++;
      lane.completed++;
      lane.completion_ns.push_back(now_ns());

      // optional frames long past their time left no trace
      while (lane.pending.size() != 0 && lane.pending[0].optional && lane.pending[0].last_edge != 0
             && cycle > lane.pending[0].deadline) begin
        void'(lane.pending.pop_front());
        lane.optional_absent++;
      end
      if (lane.pending.size() == 0) begin
        fail($sformatf("channel %0d: completion %s length %0d matches no frame sent", cpl_channel,
                       status_name(cpl_status), cpl_length));
        return;
      end

      found = find_item(lane, delivery, result);
      if (found < 0) begin
        if (lane.pending[0].optional) begin
          found = 0;
          result = -3;
        end else begin
          item = lane.pending.pop_front();
          item.done = 1'b1;
          item.cpl_edge = first_edge;
          item.status = cpl_status;
          why = "";
          void'(match_item(item, delivery, why));
          fail($sformatf("%s: %s", frame_name(item), why));
          return;
        end
      end
      for (int k = 0; k < found; k++) begin
        item = lane.pending.pop_front();
        if (item.may_drop)
          lane.dropped++;
        else
          lane.optional_absent++;
      end
      item = lane.pending.pop_front();
      item.done = 1'b1;
      item.cpl_edge = first_edge;
      item.status = cpl_status;
      if (result == -3) begin
        lane.optional_seen++;
        note($sformatf("%s while the channel was disabled: %s, %0d bytes", frame_name(item),
                       status_name(cpl_status), cpl_length));
      end
      if (result >= 0 && item.alts.size() > 1) begin
        if (item.alts[result].epoch == 1)
          lane.window_switched = 1'b1;
        else if (lane.window_switched)
          fail($sformatf("%s used the old configuration after an earlier frame used the new one",
                         frame_name(item)));
        follow_outcome(lane, item.alts[result]);
      end
      latency = int'(first_edge - item.last_edge);
      if (result >= 0 && last_backpressure < item.sof_edge - 64) begin
        if (latency > latency_worst)
          latency_worst = latency;
        if (item.steady) begin
          lane.in_order_measured++;
          if (latency > lane.in_order_worst)
            lane.in_order_worst = latency;
        end else if (latency > lane.other_worst) begin
          lane.other_worst = latency;
        end
      end

      // The bound holds where both readies were high from the time the engine last held no frame
      // until this completion. A frame passed over as optional is not known to be the one that
      // completed, so it is not judged.
      bound = item.steady ? IN_ORDER_LATENCY : OTHER_LATENCY;
      if ((result >= 0 || result == -2) && item.clean && last_backpressure < item.sof_edge && latency > bound)
        fail($sformatf("completion_in_bound: %s completed %0d cycles after its last beat, bound %0d",
                       frame_name(item), latency, bound));
    endfunction

    // The model ran both configurations through the window, and the new one's PNs stand once it
    // closes. A frame that passed under the old one still moved next PN in the channel.
    function automatic void follow_outcome(lane_t lane, outcome_t outcome);
      int a;
      a = outcome.assoc_index;
      if (a < 0)
        return;
      if (lane.state.assoc[a].next_pn < outcome.next_pn)
        lane.state.assoc[a].next_pn = outcome.next_pn;
      if (lane.state_new.assoc[a].next_pn < outcome.next_pn)
        lane.state_new.assoc[a].next_pn = outcome.next_pn;
    endfunction

    function automatic bit engine_empty();
      foreach (lanes[c])
        if (lanes[c].pending.size() != 0 || lanes[c].current != null)
          return 1'b0;
      return 1'b1;
    endfunction

    task automatic sample_outputs();
      bit           in_reset;
      logic [255:0] kept;
      if (!rst_n)
        reset_low_edges++;
      else
        reset_low_edges = 0;
      if (reset_low_edges >= 2)
        core_reset_acted = 1'b1;
      in_reset = reset_low_edges != 0 || prior_reset;
      prior_reset = reset_low_edges != 0;
      if (!axis_tready || !cpl_ready) begin
        last_backpressure = cycle;
        backed_up = 1'b1;
      end else if (engine_empty()) begin
        backed_up = 1'b0;
      end
      for (int c = 0; c < LANES; c++) begin
        lanes[c].beats_seen = {lanes[c].beats_seen[5:0], mac_valid[c] === 1'b1};
        if (!junk_on && $countones(lanes[c].beats_seen) > 4)
          fail($sformatf("channel %0d: the bench drove more than 4 beats in 7 cycles", c));
      end
      if (!checking || !core_reset_acted) begin
        axis_held = 1'b0;
        cpl_held = 1'b0;
        cpl_pending = 1'b0;
        return;
      end

      if (reset_low_edges >= 2 && (axis_tvalid === 1'b1 || cpl_valid === 1'b1))
        fail($sformatf("tvalid %b cpl_valid %b while the core is in reset", axis_tvalid, cpl_valid));
      if (rst_n && cycle > core_release_edge + 40 && $isunknown({axis_tvalid, cpl_valid}))
        fail("axis_tvalid or cpl_valid unknown");

      // AXI4-Stream
      for (int b = 0; b < 32; b++)
        kept[8 * b +: 8] = {8{held_tkeep[b]}};
      if (axis_held && !in_reset && (axis_tvalid !== 1'b1 || (axis_tdata & kept) !== (held_tdata & kept)
          || axis_tkeep !== held_tkeep || axis_tlast !== held_tlast || axis_tid !== held_tid))
        fail($sformatf("AXI4-Stream transfer changed while tready was low (tvalid %b tid %0d was %0d)",
                       axis_tvalid, axis_tid, held_tid));
      if (axis_tvalid === 1'b1 && axis_tready)
        accept_transfer();
      axis_held = axis_tvalid === 1'b1 && !axis_tready;
      held_tdata = axis_tdata;
      if (axis_held && inject_pending && inject == "axis_hold") begin
        inject_pending = 1'b0;
        held_tdata[0] = ~held_tdata[0];
        note("injected: a held transfer remembered with bit 0 of tdata inverted");
      end
      held_tkeep = axis_tkeep;
      held_tlast = axis_tlast;
      held_tid = axis_tid;

      // completions
      if (cpl_held && !in_reset && (cpl_valid !== 1'b1 || cpl_channel !== held_channel
          || cpl_assoc !== held_assoc || cpl_status !== held_status || cpl_length !== held_length))
        fail($sformatf("completion changed while cpl_ready was low (channel %0d was %0d)", cpl_channel,
                       held_channel));
      if (cpl_valid === 1'b1 && !cpl_pending) begin
        cpl_pending = 1'b1;
        cpl_first_edge = cycle;
        if (cpl_channel < 3'(LANES) && (lanes[cpl_channel].delivered.size() == 0
            || lanes[cpl_channel].delivered[0].accepted >= cycle))
          fail($sformatf("channel %0d: completion %s shown before its frame's tlast was accepted",
                         cpl_channel, status_name(cpl_status)));
      end
      if (cpl_valid === 1'b1 && cpl_ready) begin
        if (cycle - last_cpl_edge < 2)
          fail($sformatf("completions at clk %0d and %0d, more than one in two cycles", last_cpl_edge, cycle));
        last_cpl_edge = cycle;
        take_completion(cpl_first_edge);
        cpl_pending = 1'b0;
      end
      cpl_held = cpl_valid === 1'b1 && !cpl_ready;
      held_channel = cpl_channel;
      held_assoc = cpl_assoc;
      held_status = cpl_status;
      held_length = cpl_length;
    endtask

    task automatic drive_ready();
      case (tready_mode)
        READY_HIGH:   next_tready = 1'b1;
        READY_LOW:    next_tready = 1'b0;
        READY_RANDOM: next_tready = random_range(1, 100) <= ready_percent;
      endcase
      case (cpl_ready_mode)
        READY_HIGH:   next_cpl_ready = 1'b1;
        READY_LOW:    next_cpl_ready = 1'b0;
        READY_RANDOM: next_cpl_ready = random_range(1, 100) <= ready_percent;
      endcase
    endtask

    // APB MASTER
    function automatic logic [15:0] reg_address(int block, int offset);
      return 16'((block << 12) | offset);
    endfunction

    function automatic string apb_result_name(apb_result_t result);
      case (result)
        APB_OK:    return "OK";
        APB_ERROR: return "PSLVERR";
        APB_CUT:   return "cut by presetn";
        default:   return "hung";
      endcase
    endfunction

    // The master resets with presetn: it drops the access at once and starts none while reset is low.
    task automatic apb_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output apb_result_t result);
      int waited;
      rdata = '0;
      if (now_ns() != apb_last_end_ns || !presetn)
        @(posedge pclk);
      while (!presetn)
        @(posedge pclk);
      apb_psel_next <= 1'b1;
      apb_penable_next <= 1'b0;
      apb_pwrite_next <= write;
      apb_paddr_next <= address;
      apb_pwdata_next <= write ? wdata : random_word();
      apb_active = 1'b1;
      apb_start_edge = cycle;
      apb_start_ns = now_ns();
      @(posedge pclk or negedge presetn);
      if (!presetn) begin
        apb_psel_next <= 1'b0;
        apb_penable_next <= 1'b0;
        apb_active = 1'b0;
        result = APB_CUT;
        return;
      end
      apb_penable_next <= 1'b1;
      waited = 0;
      forever begin
        @(posedge pclk or negedge presetn);
        if (!presetn) begin
          apb_psel_next <= 1'b0;
          apb_penable_next <= 1'b0;
          apb_active = 1'b0;
          result = APB_CUT;
          return;
        end
        if (apb_pready === 1'b1) begin
          rdata = apb_prdata;
          result = apb_pslverr === 1'b1 ? APB_ERROR : APB_OK;
          apb_psel_next <= 1'b0;
          apb_penable_next <= 1'b0;
          apb_active = 1'b0;
          apb_end_edge = cycle;
          apb_end_ns = now_ns();
          apb_last_end_ns = apb_end_ns;
          return;
        end
        waited++;
        if (waited > APB_TIMEOUT) begin
          fail($sformatf("APB %s of %04x got no pready in %0d pclk cycles", write ? "write" : "read",
                         address, APB_TIMEOUT));
          apb_psel_next <= 1'b0;
          apb_penable_next <= 1'b0;
          apb_active = 1'b0;
          result = APB_HUNG;
          return;
        end
      end
    endtask

    task automatic reg_write(int block, int offset, logic [31:0] value);
      logic [31:0] unused;
      apb_result_t result;
      apb_access(1'b1, reg_address(block, offset), value, unused, result);
      if (result != APB_OK)
        fail($sformatf("write of %08x to block %0d offset %03x: %s", value, block, offset,
                       apb_result_name(result)));
    endtask

    task automatic reg_read(int block, int offset, output logic [31:0] value);
      apb_result_t result;
      apb_access(1'b0, reg_address(block, offset), '0, value, result);
      if (result != APB_OK)
        fail($sformatf("read of block %0d offset %03x: %s", block, offset, apb_result_name(result)));
    endtask

    task automatic reg_expect(int block, int offset, logic [31:0] expected, string what);
      logic [31:0] value;
      if (inject_pending && inject == "register") begin
        inject_pending = 1'b0;
        expected ^= 32'd1;
        note($sformatf("injected: expected %s changed", what));
      end
      reg_read(block, offset, value);
      if (value !== expected)
        fail($sformatf("%s (block %0d offset %03x) read %08x, expected %08x", what, block, offset, value,
                       expected));
    endtask

    // CONFIGURATION
    function automatic void apply_change(inout channel_state_t state, input change_t change);
      case (change.kind)
        SET_KEY: begin
          if (change.key)
            state.assoc[change.index].key = change.sa.key;
          if (change.salt) begin
            state.assoc[change.index].hash_subkey = change.sa.hash_subkey;
            state.assoc[change.index].salt = change.sa.salt;
            state.assoc[change.index].ssci = change.sa.ssci;
          end
        end
        SET_NEXT_PN: begin
          state.assoc[change.index].next_pn = change.value;
          state.assoc[change.index].exhausted = 1'b0;
        end
        SET_SCI:
          state.sci[change.index] = change.value;
        SET_SCI_VALID:
          for (int i = 0; i < 16; i++)
            state.sci_valid[i] = change.value[i];
        SET_ENABLES:
          for (int a = 0; a < 64; a++)
            state.assoc[a].enable = change.value[a];
        SET_WINDOW:
          state.window = change.value[31:0];
      endcase
    endfunction

    function automatic change_t make_change(change_kind_t kind, int index, logic [63:0] value);
      change_t change;
      change.kind = kind;
      change.index = index;
      change.value = value;
      change.key = 1'b0;
      change.salt = 1'b0;
      return change;
    endfunction

    // With a window open the new model takes a change before its write starts, because the channel
    // may act on it at any point of the access. Otherwise the model changes once the write is done.
    function automatic void model_before_write(lane_t lane, change_t change);
      if (lane.window_open)
        apply_change(lane.state_new, change);
    endfunction

    function automatic void model_after_write(lane_t lane, change_t change);
      if (!lane.window_open)
        apply_change(lane.state, change);
    endfunction

    // A change that meets traffic gets a window. The channel performs the write some cycles after
    // the access starts and acknowledges it to pclk later still, and a frame held at the interlock
    // reads its association well after its start, so a frame that starts in the window may meet
    // either configuration. Frames outside it are checked against one.
    function automatic void open_window(lane_t lane);
      lane.state_new = lane.state;
      lane.window_open = 1'b1;
      lane.window_switched = 1'b0;
    endfunction

    function automatic void close_window(lane_t lane);
      lane.state = lane.state_new;
      lane.window_open = 1'b0;
    endfunction

    function automatic assoc_t random_sa();
      assoc_t sa;
      sa.key = random_bits256();
      sa.hash_subkey = aes256_encrypt(sa.key, '0);
      sa.salt = random_bits256()[95:0];
      sa.ssci = random_word();
      sa.next_pn = 64'd1;
      sa.enable = 1'b1;
      sa.exhausted = 1'b0;
      return sa;
    endfunction

    // Another association that differs in one key word and the SSCI, to keep staging writes few.
    function automatic assoc_t variant_sa(assoc_t base);
      assoc_t sa;
      sa = base;
      sa.key[255:224] = random_word();
      sa.ssci = random_word();
      return sa;
    endfunction

    task automatic stage_word(int c, int word, logic [31:0] value);
      lane_t lane;
      lane = lanes[c];
      if (lane.staged_valid[word] && lane.staged[word] == value)
        return;
      reg_write(c, {REG_KEY_STAGE, 2'b00} + 4 * word, value);
      lane.staged[word] = value;
      lane.staged_valid[word] = 1'b1;
    endtask

    task automatic stage_sa(int c, assoc_t sa, bit key, bit salt);
      if (key)
        for (int w = 0; w < 8; w++)
          stage_word(c, w, sa.key[255 - 32 * w -: 32]);
      if (salt) begin
        for (int w = 0; w < 4; w++)
          stage_word(c, 8 + w, sa.hash_subkey[127 - 32 * w -: 32]);
        for (int w = 0; w < 3; w++)
          stage_word(c, 12 + w, sa.salt[95 - 32 * w -: 32]);
        stage_word(c, 15, sa.ssci);
      end
    endtask

    task automatic write_install(int c, int a, assoc_t sa, bit key, bit salt);
      lane_t   lane;
      change_t change;
      lane = lanes[c];
      change = make_change(SET_KEY, a, '0);
      change.sa = sa;
      change.key = key;
      change.salt = salt;
      model_before_write(lane, change);
      reg_write(c, {REG_INSTALL, 2'b00}, {22'd0, salt, key, 2'b00, 6'(a)});
      model_after_write(lane, change);
      lane.in_order_valid[a] = 1'b0;
    endtask

    task automatic install(int c, int a, assoc_t sa, bit key = 1'b1, bit salt = 1'b1);
      stage_sa(c, sa, key, salt);
      write_install(c, a, sa, key, salt);
    endtask

    task automatic write_next_pn(int c, int a, logic [63:0] pn);
      lane_t   lane;
      change_t change;
      lane = lanes[c];
      change = make_change(SET_NEXT_PN, a, pn);
      model_before_write(lane, change);
      reg_write(c, {REG_NEXT_PN, 2'b00} + 8 * a, pn[31:0]);
      reg_write(c, {REG_NEXT_PN, 2'b00} + 8 * a + 4, pn[63:32]);
      model_after_write(lane, change);
      lane.in_order_valid[a] = 1'b0;
    endtask

    task automatic expect_next_pn(int c, int a, logic [63:0] pn, string what);
      reg_expect(c, {REG_NEXT_PN, 2'b00} + 8 * a, pn[31:0], {what, ", NEXT_PN low"});
      reg_expect(c, {REG_NEXT_PN, 2'b00} + 8 * a + 4, pn[63:32], {what, ", NEXT_PN high"});
    endtask

    task automatic set_sci(int c, int sc, logic [63:0] sci);
      lane_t   lane;
      change_t change;
      lane = lanes[c];
      change = make_change(SET_SCI, sc, sci);
      model_before_write(lane, change);
      reg_write(c, {REG_SCI_TABLE, 2'b00} + 8 * sc, sci[31:0]);
      reg_write(c, {REG_SCI_TABLE, 2'b00} + 8 * sc + 4, sci[63:32]);
      model_after_write(lane, change);
      lane.sci_of[sc] = sci;
    endtask

    task automatic set_sci_valid(int c, logic [15:0] mask);
      lane_t   lane;
      change_t change;
      lane = lanes[c];
      change = make_change(SET_SCI_VALID, 0, 64'(mask));
      model_before_write(lane, change);
      reg_write(c, {REG_SCI_VALID, 2'b00}, {16'd0, mask});
      model_after_write(lane, change);
      lane.sci_valid_mask = mask;
    endtask

    task automatic set_enables(int c, logic [63:0] mask);
      lane_t   lane;
      change_t change;
      lane = lanes[c];
      change = make_change(SET_ENABLES, 0, mask);
      model_before_write(lane, change);
      if (mask[31:0] != lane.enable_mask[31:0])
        reg_write(c, {REG_ASSOC_ENABLE0, 2'b00}, mask[31:0]);
      if (mask[63:32] != lane.enable_mask[63:32])
        reg_write(c, {REG_ASSOC_ENABLE1, 2'b00}, mask[63:32]);
      model_after_write(lane, change);
      lane.enable_mask = mask;
    endtask

    task automatic set_window(int c, logic [31:0] window);
      lane_t   lane;
      change_t change;
      lane = lanes[c];
      change = make_change(SET_WINDOW, 0, 64'(window));
      model_before_write(lane, change);
      reg_write(c, {REG_REPLAY_WINDOW, 2'b00}, window);
      model_after_write(lane, change);
    endtask

    // A change of CTRL is taken at the next frame start, so frames that start while the write is
    // in flight may see either value.
    task automatic set_ctrl(int c, logic [31:0] value);
      lanes[c].ctrl_window = 1'b1;
      reg_write(c, {REG_CTRL, 2'b00}, value);
      lanes[c].ctrl_on = value[0];
      lanes[c].ctrl_window = 1'b0;
    endtask

    function automatic logic [63:0] random_sci();
      return {random_word(), random_word()[31:16], 16'h0001};
    endfunction

    // SC 0 with association 0 (AN 0), enabled, next PN 1
    task automatic configure_lane(int c);
      lane_t  lane;
      assoc_t sa;
      lane = lanes[c];
      set_sci(c, 0, random_sci());
      set_sci_valid(c, 16'h0001);
      sa = random_sa();
      install(c, 0, sa);
      lane.tx_sa[0] = sa;
      write_next_pn(c, 0, 64'd1);
      set_enables(c, 64'h1);
      set_ctrl(c, 32'h1);
    endtask

    // another association on SC sc and AN an, with its own SCI entry if the SC is new
    task automatic add_association(int c, int sc, int an, logic [63:0] next_pn, bit enable = 1'b1);
      lane_t  lane;
      assoc_t sa;
      int     a;
      lane = lanes[c];
      a = 4 * sc + an;
      if (!lane.sci_valid_mask[sc]) begin
        set_sci(c, sc, random_sci());
        set_sci_valid(c, lane.sci_valid_mask | (16'd1 << sc));
      end
      sa = variant_sa(lane.tx_sa[0]);
      install(c, a, sa);
      lane.tx_sa[a] = sa;
      write_next_pn(c, a, next_pn);
      if (enable)
        set_enables(c, lane.enable_mask | (64'd1 << a));
    endtask

    // COUNTERS
    task automatic check_counters(int c, string what);
      lane_t       lane;
      logic [31:0] expected;
      lane = lanes[c];
      for (int v = 0; v < 9; v++) begin
        expected = lane.counts[v];
        if (inject_pending && inject == "counter" && v == 0) begin
          inject_pending = 1'b0;
          expected++;
          note("injected: expected PASS count raised by one");
        end
        reg_expect(c, {REG_COUNTERS, 2'b00} + 4 * v, expected,
                   $sformatf("%s: channel %0d COUNT %s", what, c, status_name(4'(v))));
      end
      reg_expect(c, {REG_DROPPED, 2'b00}, lane.dropped, $sformatf("%s: channel %0d DROPPED", what, c));
    endtask

    // RESETS
    function automatic void model_core_reset(lane_t lane);
      lane.window_open = 1'b0;
      lane.ctrl_on = 1'b0;
      lane.ctrl_window = 1'b0;
      lane.enable_mask = '0;
      lane.sci_valid_mask = '0;
      lane.state.window = '0;
      for (int i = 0; i < 16; i++) begin
        lane.state.sci_valid[i] = 1'b0;
        lane.staged_valid[i] = 1'b0;
      end
      for (int a = 0; a < 64; a++) begin
        lane.state.assoc[a].enable = 1'b0;
        lane.state.assoc[a].exhausted = 1'b0;
        lane.in_order_valid[a] = 1'b0;
      end
      lane.state_new = lane.state;
    endfunction

    // Frames that started before the core left reset are lost, and the counters start again.
    function automatic void scoreboard_core_release(longint release_edge);
      lane_t     lane;
      frame_item keep [$];
      for (int c = 0; c < LANES; c++) begin
        lane = lanes[c];
        keep.delete();
        foreach (lane.pending[i])
          if (lane.pending[i].sof_edge >= release_edge + CORE_RESET_EXIT)
            keep.push_back(lane.pending[i]);
        lane.pending = keep;
        lane.gather.delete();
        lane.delivered.delete();
        for (int v = 0; v < 9; v++)
          lane.counts[v] = 0;
        lane.dropped = 0;
      end
      cpl_pending = 1'b0;
    endfunction

    // rst_n for a number of clk periods, asserted between two edges and released as far past an edge
    task automatic core_reset_pulse(int cycles, output longint release_edge);
      real fraction;
      @(posedge clk);
      fraction = 0.15 + 0.7 * random_unit();
      #(fraction * clk_period_ns * 1ns);
      rst_n = 1'b0;
      for (int c = 0; c < LANES; c++)
        model_core_reset(lanes[c]);
      release_edge = cycle + cycles;
      core_release_edge = release_edge;
      #(real'(cycles) * clk_period_ns * 1ns);
      rst_n = 1'b1;
      scoreboard_core_release(release_edge);
    endtask

    task automatic apb_reset_pulse(int cycles);
      real fraction;
      @(posedge pclk);
      fraction = 0.15 + 0.7 * random_unit();
      #(fraction * PCLK_NS * 1ns);
      presetn = 1'b0;
      #(real'(cycles) * PCLK_NS * 1ns);
      presetn = 1'b1;
    endtask

    // Both resets fall a quarter period after time zero, ahead of the first edge of either
    // clock. A reset that is low from the start gives the synchronizers no edge to assert on,
    // and the outputs would stay undefined for an extra cycle.
    task automatic power_on();
      #(clk_period_ns / 4.0 * 1ns);
      rst_n = 1'b0;
      presetn = 1'b0;
      repeat (24) @(posedge clk);
      @(posedge pclk);
      presetn <= 1'b1;
      @(posedge clk);
      rst_n <= 1'b1;
      core_release_edge = cycle + 1;
      repeat (24) @(posedge clk);
    endtask

    // FRAMES
    function automatic void random_plain(int length, logic [47:0] source, output byte_array_t plain);
      plain = new[length];
      foreach (plain[i])
        plain[i] = 8'(random_word());
      plain[0] = plain[0] & 8'hFE;
      for (int i = 0; i < 6; i++)
        plain[6 + i] = source[47 - 8 * i -: 8];
    endfunction

    // A protected frame of size bytes at the MAC, built with the transmitter's SA when it starts.
    function automatic frame_item tagged_frame(int c, int a, logic [63:0] pn, int size,
                                               bit explicit_sci = 1'b1, bit encrypt = 1'b1);
      frame_item item;
      logic [63:0] sci;
      item = new;
      item.lane = c;
      item.build = 1'b1;
      item.slot = a;
      item.pn = pn;
      sci = lanes[c].sci_of[a / 4];
      random_plain(size - (explicit_sci ? 16 : 8) - ICV_BYTES, sci[63:16], item.plain);
      item.options.an = 2'(a);
      item.options.explicit_sci = explicit_sci;
      item.options.sci = sci;
      item.options.end_station = 1'b0;
      item.options.single_copy = 1'b0;
      item.options.encrypt = encrypt;
      item.options.corrupt_icv = 1'b0;
      item.options.short_length = -1;
      return item;
    endfunction

    function automatic frame_item raw_frame(int c, int size, logic [15:0] ethertype);
      frame_item item;
      item = new;
      item.lane = c;
      random_plain(size, {random_word(), random_word()[15:0]}, item.data);
      item.data[12] = ethertype[15:8];
      item.data[13] = ethertype[7:0];
      return item;
    endfunction

    function automatic void patch(frame_item item, int at, byte unsigned mask);
      item.patch_at.push_back(at);
      item.patch_xor.push_back(mask);
    endfunction

    // Queue methods go through a local handle: Verilator 5.046 lost pushes made through
    // lanes[item.lane] directly.
    function automatic void send(frame_item item);
      lane_t lane;
      lane = lanes[item.lane];
      lane.tx.push_back(item);
    endfunction

    // DRAINING
    function automatic bit lane_quiet(lane_t lane, int settle);
      if (lane.tx.size() != 0 || lane.current != null)
        return 1'b0;
      foreach (lane.pending[i]) begin
        if (!lane.pending[i].may_drop && !lane.pending[i].optional)
          return 1'b0;
        if (lane.pending[i].optional && cycle <= lane.pending[i].deadline)
          return 1'b0;
        if (cycle < lane.pending[i].last_edge + settle)
          return 1'b0;
      end
      if (lane.pending.size() != 0 && cycle < lane.last_activity + settle)
        return 1'b0;
      return 1'b1;
    endfunction

    task automatic wait_quiet(int mask, int limit, int settle = 400);
      lane_t     lane;
      longint    start;
      bit        quiet;
      frame_item item;
      start = cycle;
      forever begin
        @(posedge clk);
        quiet = 1'b1;
        for (int c = 0; c < LANES; c++)
          if (mask[c] && !lane_quiet(lanes[c], settle))
            quiet = 1'b0;
        if (quiet)
          break;
        if (cycle - start > limit) begin
          for (int c = 0; c < LANES; c++)
            if (mask[c] && lanes[c].pending.size() != 0)
              fail($sformatf("channel %0d: no completion for %s after %0d cycles (%0d frames outstanding)", c,
                             frame_name(lanes[c].pending[0]), limit, lanes[c].pending.size()));
          break;
        end
      end
      for (int c = 0; c < LANES; c++) begin
        lane = lanes[c];
        if (mask[c])
          while (lane.pending.size() != 0) begin
            item = lane.pending.pop_front();
            if (item.may_drop)
              lane.dropped++;
            else if (item.optional)
              lane.optional_absent++;
            else
              fail($sformatf("%s never completed", frame_name(item)));
          end
      end
    endtask

    task automatic wait_edge(longint target);
      while (cycle < target)
        @(posedge clk);
    endtask

    task automatic wait_started(frame_item item, int after);
      while (item.sof_edge == 0)
        @(posedge clk);
      wait_edge(item.sof_edge + after);
    endtask

    task automatic wait_done(frame_item item, int limit);
      longint start;
      start = cycle;
      while (!item.done && cycle - start < limit)
        @(posedge clk);
      if (!item.done)
        fail($sformatf("%s did not complete in %0d cycles", frame_name(item), limit));
    endtask

    function automatic void report_lanes();
      foreach (lanes[c])
        if (lanes[c].serial != 0)
          note($sformatf("channel %0d: %0d frames started, %0d PASS, %0d dropped; cycles from last beat to completion: in-order frames %0d (of %0d measured), others %0d",
                         c, lanes[c].serial, lanes[c].counts[0], lanes[c].dropped, lanes[c].in_order_worst,
                         lanes[c].in_order_measured, lanes[c].other_worst));
    endfunction

    // TRAFFIC STREAMS
    task automatic stream_lane(int c);
      stream_t   stream;
      frame_item item;
      int        a;
      int        kind;
      stream = streams[c];
      while (stream.running) begin
        if (lanes[c].tx.size() < 2) begin
          a = stream.assocs[stream.turn % stream.assocs.size()];
          stream.turn++;
          // 1 integrity only, 2 ICV corrupted, 3 unknown SCI
          kind = 0;
          if (stream.integrity_percent != 0 && random_range(1, 100) <= stream.integrity_percent)
            kind = 1;
          else if (stream.fault_percent != 0 && random_range(1, 100) <= stream.fault_percent)
            kind = random_range(2, 3);
          item = tagged_frame(c, a, stream.pn[a], random_range(stream.size_min, stream.size_max),
                              kind == 3 || (stream.sci_mode == 2 ? random_word() % 2 == 0 : stream.sci_mode == 1),
                              kind != 1);
          item.options.corrupt_icv = kind == 2;
          if (kind == 3)
            item.options.sci = stream.unknown_sci;
          stream.pn[a]++;
          send(item);
        end
        @(posedge clk);
      end
    endtask

    // The stream ends and frames not yet started are withdrawn.
    function automatic void stop_stream(int c);
      lane_t lane;
      lane = lanes[c];
      streams[c].running = 1'b0;
      lane.tx.delete();
    endfunction

    task automatic start_stream(int c, int size_min, int size_max);
      streams[c].running = 1'b1;
      streams[c].size_min = size_min;
      streams[c].size_max = size_max;
      fork
        stream_lane(c);
      join_none
    endtask

    // WORKLOAD
    task automatic test_workload();
      int        frames_per_link;
      int        count;
      real       rate;
      real       slowest;
      real       load_start;
      real       load_end;
      real       idle_start;
      real       idle_end;
      longint    start;
      frame_item item;
      frames_per_link = 12;
      power_on();
      for (int c = 0; c < LANES; c++)
        configure_lane(c);

      // back-to-back 1,518-byte frames on every link, starts spread over one frame time
      for (int c = 0; c < LANES; c++) begin
        start = cycle + 8 + random_range(0, 300);
        for (int n = 0; n < frames_per_link; n++) begin
          item = tagged_frame(c, 0, 64'(n + 1), FULL_SIZE, c % 2 == 0);
          if (n == 0)
            item.not_before = start;
          send(item);
        end
      end
      wait_quiet('1, 30000, 100);

      // rate of each link between its second and last completions
      slowest = 1.0e9;
      load_start = 0.0;
      load_end = 1.0e12;
      for (int c = 0; c < LANES; c++) begin
        count = lanes[c].completion_ns.size();
        if (count < 3) begin
          fail($sformatf("channel %0d: only %0d completions", c, count));
          continue;
        end
        rate = real'(count - 2) * real'(FULL_SIZE + WIRE_OVERHEAD) * 8.0
               / (lanes[c].completion_ns[count - 1] - lanes[c].completion_ns[1]);
        note($sformatf("channel %0d: %0.3f Gb/s", c, rate));
        if (rate < slowest)
          slowest = rate;
        if (lanes[c].completion_ns[1] > load_start)
          load_start = lanes[c].completion_ns[1];
        if (lanes[c].completion_ns[count - 1] < load_end)
          load_end = lanes[c].completion_ns[count - 1];
      end

      // links up, no frames
      repeat (300) @(posedge clk);
      idle_start = now_ns();
      repeat (3000) @(posedge clk);
      idle_end = now_ns();

      $display("FIGURE rx_gbps %0.3f", slowest);
      $display("FIGURE load_start_ns %0.3f", load_start);
      $display("FIGURE load_end_ns %0.3f", load_end);
      $display("FIGURE idle_start_ns %0.3f", idle_start);
      $display("FIGURE idle_end_ns %0.3f", idle_end);
      if (slowest < 49.5)
        fail($sformatf("slowest channel %0.3f Gb/s, below 49.5", slowest));
      for (int c = 0; c < LANES; c++)
        reg_expect(c, {REG_COUNTERS, 2'b00}, lanes[c].counts[0], $sformatf("channel %0d COUNT PASS", c));
    endtask

    // MINIMUM FRAMES AT LINE RATE
    task automatic test_minsize();
      logic [63:0] pn [64];
      int          ring [4];
      frame_item   item;
      power_on();
      configure_lane(0);
      configure_lane(5);

      // one association, in order
      for (int n = 1; n <= 40; n++)
        send(tagged_frame(0, 0, 64'(n), 60));
      // a PN that was not expected, then in order again
      send(tagged_frame(0, 0, 64'd100, 60));
      for (int n = 101; n <= 110; n++)
        send(tagged_frame(0, 0, 64'(n), 60));
      wait_quiet(6'b000001, 6000);

      // four associations in turn, each in order
      add_association(0, 1, 1, 64'd1);
      add_association(0, 2, 2, 64'd1);
      add_association(0, 3, 3, 64'd1);
      ring = '{0, 5, 10, 15};
      pn[0] = 111;
      pn[5] = 1;
      pn[10] = 1;
      pn[15] = 1;
      for (int n = 0; n < 48; n++) begin
        send(tagged_frame(0, ring[n % 4], pn[ring[n % 4]], 60, n % 3 != 0));
        pn[ring[n % 4]]++;
      end
      wait_quiet(6'b000001, 6000);

      // all six links at once, the highest completion rate
      for (int c = 1; c < LANES - 1; c++)
        configure_lane(c);
      for (int n = 0; n < 30; n++) begin
        send(tagged_frame(0, 0, pn[0], 60));
        pn[0]++;
        for (int c = 1; c < LANES; c++)
          send(tagged_frame(c, 0, 64'(n + 1), 60, c % 2 == 0));
      end
      wait_quiet('1, 6000);

      // On every link a frame below the PN of the frame ahead of it, which jumped and waits for
      // its own mask, reads the table again alone after that frame's verdict. With a window of 0
      // it is recovered 2^32 ahead and fails.
      for (int c = 0; c < LANES; c++) begin
        logic [63:0] ahead;
        ahead = (c == 0) ? pn[0] : 64'd31;
        send(tagged_frame(c, 0, ahead + 64'd9, 60, c % 2 == 0));
        send(tagged_frame(c, 0, ahead + 64'd3, 60, c % 2 == 1));
      end
      pn[0] += 64'd10;
      wait_quiet('1, 6000);

      // unexpected PNs on one association
      // Each frame computes its own mask and waits at the interlock, so later frames wait for a
      // context slot and read their association late. The specification lets the channel cut them.
      relax(6'b100000, 1'b1);
      for (int n = 0; n < 6; n++)
        send(tagged_frame(5, 0, 64'(100 + 20 * n), 60));
      wait_quiet(6'b100000, 4000);
      relax(6'b100000, 1'b0);
      for (int n = 0; n < 4; n++)
        send(tagged_frame(5, 0, 64'(201 + n), 60));
      wait_quiet(6'b100000, 4000);
      check_counters(0, "minimum frames");
      check_counters(5, "minimum frames");
    endtask

    // UNEXPECTED PNS AT LINE RATE
    // Minimum frames back to back on one association, each with a PN that the channel did not
    // expect (design review finding 15), and axis_tready high throughout. Every frame must pass
    // whole. The frames go at line rate and then further apart, and the frames cut and dropped
    // at each spacing are printed before the run is judged.
    task automatic test_unexpected_pn();
      localparam int FRAMES = 40;
      int          spacings [6];
      int          spacing;
      int unsigned cut;
      int unsigned dropped;
      int unsigned lost;
      int unsigned before_cut;
      int unsigned before_dropped;
      int          first_lost;
      longint      start;
      logic [63:0] pn;
      frame_item   item;
      frame_item   sent [$];
      spacings = '{0, 24, 32, 40, 48, 56};
      power_on();
      configure_lane(0);
      relax(6'b000001, 1'b1);
      pn = 1;
      lost = 0;
      foreach (spacings[k]) begin
        before_cut = lanes[0].counts[VERDICT_TRUNCATED];
        before_dropped = lanes[0].dropped;
        sent.delete();
        start = cycle + 20;
        for (int n = 0; n < FRAMES; n++) begin
          pn += 10;
          item = tagged_frame(0, 0, pn, 60, n % 2 == 0);
          if (spacings[k] != 0)
            item.not_before = start + longint'(spacings[k] * n);
          send(item);
          sent.push_back(item);
          pn++;
        end
        wait_quiet(6'b000001, 20000);
        cut = lanes[0].counts[VERDICT_TRUNCATED] - before_cut;
        dropped = lanes[0].dropped - before_dropped;
        first_lost = -1;
        foreach (sent[i])
          if (first_lost < 0 && (!sent[i].done || sent[i].status == VERDICT_TRUNCATED))
            first_lost = i;
        spacing = spacings[k] != 0 ? spacings[k]
                : int'(real'(sent[FRAMES - 1].sof_edge - sent[0].sof_edge) / real'(FRAMES - 1));
        $display("FIGURE unexpected_pn_cut_%0d %0d", spacing, cut);
        $display("FIGURE unexpected_pn_dropped_%0d %0d", spacing, dropped);
        $display("FIGURE unexpected_pn_first_lost_%0d %0d", spacing, first_lost);
        lost += cut + dropped;
        repeat (200) @(posedge clk);
      end
      relax(6'b000001, 1'b0);
      check_counters(0, "unexpected PNs");
      if (lost != 0)
        fail($sformatf("%0d of %0d frames with unexpected PNs were cut or dropped with axis_tready high",
                       lost, FRAMES * $size(spacings)));
    endtask

    // EVERY RESIDUE OF THE SECURE DATA LENGTH
    task automatic test_residue();
      logic [63:0] pn;
      frame_item   item;
      power_on();
      configure_lane(2);
      pn = 1;
      for (int size = 60; size <= 92; size++)
        for (int kind = 0; kind < 4; kind++) begin
          send(tagged_frame(2, 0, pn, size, kind[0], kind[1]));
          pn++;
        end
      // ES or SCB with an implied SCI
      for (int n = 0; n < 8; n++) begin
        item = tagged_frame(2, 0, pn, 64 + 5 * n, 1'b0, n % 2 == 0);
        item.options.end_station = n % 3 != 2;
        item.options.single_copy = n % 3 != 0;
        send(item);
        pn++;
      end
      for (int n = 0; n < 24; n++) begin
        send(tagged_frame(2, 0, pn, random_range(93, 124), random_word() % 2 == 0, random_word() % 2 == 0));
        pn++;
      end
      wait_quiet(6'b000100, 8000);

      // the last PN passes and exhausts the association
      write_next_pn(2, 0, '1);
      send(tagged_frame(2, 0, '1, 80));
      send(tagged_frame(2, 0, '1, 80));
      wait_quiet(6'b000100, 4000);
      reg_expect(2, {REG_EXHAUSTED0, 2'b00}, 32'd1, "EXHAUSTED low word");
      check_counters(2, "residues");
    endtask

    // VERDICTS
    task automatic test_verdicts();
      localparam int C = 1;
      logic [63:0] pn;
      logic [63:0] unknown_sci;
      frame_item   item;
      assoc_t      sa;
      power_on();
      configure_lane(C);
      set_window(C, 64);
      // SC 1 written but not valid, AN 1 of SC 0 installed but not enabled
      set_sci(C, 1, random_sci());
      sa = variant_sa(lanes[C].tx_sa[0]);
      install(C, 1, sa);
      lanes[C].tx_sa[1] = sa;
      write_next_pn(C, 1, 64'd1);
      unknown_sci = random_sci();
      pn = 1;

      // ICV failures leave the PN as it was
      send(tagged_frame(C, 0, pn, 80));
      pn++;
      item = tagged_frame(C, 0, pn, 80);
      item.options.corrupt_icv = 1'b1;
      send(item);
      send(tagged_frame(C, 0, pn, 80));
      pn++;
      item = tagged_frame(C, 0, pn, 120);
      patch(item, 40, 8'h5A);
      send(item);
      send(tagged_frame(C, 0, pn, 120));
      pn++;
      item = tagged_frame(C, 0, pn, 90);
      patch(item, 0, 8'h02);
      send(item);
      send(tagged_frame(C, 0, pn, 90, 1'b0));
      pn++;
      item = tagged_frame(C, 0, pn, 100, 1'b1, 1'b0);
      patch(item, 50, 8'h10);
      send(item);
      send(tagged_frame(C, 0, pn, 100, 1'b1, 1'b0));
      pn++;

      // MAC errors
      item = tagged_frame(C, 0, pn, 100);
      item.mac_error = 1'b1;
      send(item);
      send(tagged_frame(C, 0, pn, 100));
      pn++;
      item = raw_frame(C, 70, 16'h0800);
      item.mac_error = 1'b1;
      send(item);
      item = tagged_frame(C, 0, pn, 70);
      patch(item, 14, 8'h80);
      item.mac_error = 1'b1;
      send(item);

      // malformed SecTAGs, one rule each
      item = tagged_frame(C, 0, pn, 70);
      patch(item, 14, 8'h80);
      send(item);
      item = tagged_frame(C, 0, pn, 70);
      patch(item, 14, 8'h40);
      send(item);
      item = tagged_frame(C, 0, pn, 70);
      patch(item, 14, 8'h10);
      send(item);
      item = tagged_frame(C, 0, pn, 70, 1'b1, 1'b0);
      patch(item, 14, 8'h04);
      send(item);
      item = tagged_frame(C, 0, pn, 70);
      patch(item, 15, 8'h80);
      send(item);
      item = tagged_frame(C, 0, pn, 70);
      patch(item, 15, 8'h40);
      send(item);
      item = tagged_frame(C, 0, pn, 70);
      item.options.short_length = 20;
      send(item);
      item = tagged_frame(C, 0, pn, 70);
      item.options.short_length = 0;
      send(item);
      item = tagged_frame(C, 0, pn, 70);
      patch(item, 14, 8'h80);
      item.options.sci = unknown_sci;
      send(item);

      item = tagged_frame(C, 0, pn, 70, 1'b1, 1'b0);
      patch(item, 14, 8'h08);
      send(item);
      for (int n = 0; n < 3; n++) begin
        item = tagged_frame(C, 0, pn, 144);
        item.options.short_length = n == 0 ? 48 : n == 1 ? 50 : 63;
        send(item);
      end

      // SL rules that accept the frame: 47 and 48 bytes of secure data
      send(tagged_frame(C, 0, pn, 91));
      pn++;
      send(tagged_frame(C, 0, pn, 92));
      pn++;

      // no SA
      item = tagged_frame(C, 0, pn, 80);
      item.options.sci = unknown_sci;
      send(item);
      item = tagged_frame(C, 0, pn, 80, 1'b0);
      item.plain[10] ^= 8'h01;
      send(item);
      send(tagged_frame(C, 4, pn, 80));
      send(tagged_frame(C, 1, 64'd1, 80));
      send(tagged_frame(C, 2, 64'd1, 80));
      item = tagged_frame(C, 0, 64'd0, 80);
      item.options.sci = unknown_sci;
      send(item);

      // late
      send(tagged_frame(C, 0, 64'd0, 80));
      wait_quiet(6'b000010, 6000);

      // the lowest of two valid entries with the same SCI wins
      set_sci(C, 2, lanes[C].sci_of[0]);
      set_sci_valid(C, 16'h0005);
      send(tagged_frame(C, 0, pn, 80));
      send(tagged_frame(C, 0, pn + 1, 80, 1'b0));
      pn += 2;

      // untagged
      send(raw_frame(C, 60, 16'h0800));
      send(raw_frame(C, 61, 16'h86DD));
      send(raw_frame(C, 77, 16'h88E4));
      send(raw_frame(C, 64, 16'h8100));
      send(raw_frame(C, FULL_SIZE, 16'h0800));

      // over-length frames are cut at 2,000 bytes, and the PN stays
      send(tagged_frame(C, 0, pn, 2040));
      send(tagged_frame(C, 0, pn, MAX_FRAME_BYTES));
      pn++;
      send(raw_frame(C, 2040, 16'h0800));
      send(raw_frame(C, MAX_FRAME_BYTES, 16'h0800));
      send(tagged_frame(C, 0, pn, 200));
      wait_quiet(6'b000010, 20000);
      reg_expect(C, {REG_EXHAUSTED0, 2'b00}, 32'd0, "EXHAUSTED low word");

      // advance held behind a late verdict
      // The advance of association 2 waits in its buffer while a frame on association 0 owes a
      // verdict that may restore, and the frame on association 3 reads the PN table meanwhile.
      // Their next PNs lie far apart, so an advance written to the wrong place shows.
      add_association(C, 0, 2, 64'd1);
      add_association(C, 0, 3, 64'd1000);
      for (int n = 0; n < 3; n++) begin
        send(tagged_frame(C, 0, pn + 10, 60));
        send(tagged_frame(C, 0, pn + 20, 60));
        send(tagged_frame(C, 2, 64'(n + 1), 60, 1'b0));
        send(tagged_frame(C, 3, 64'(1000 + n), 60));
        pn += 21;
        wait_quiet(6'b000010, 4000);
        expect_next_pn(C, 2, 64'(n + 2), "association 2 after a held advance");
        expect_next_pn(C, 3, 64'(1001 + n), "association 3 after a held advance");
      end

      // exhausted
      write_next_pn(C, 0, '1);
      send(tagged_frame(C, 0, '1, 80));
      send(tagged_frame(C, 0, '1, 80));
      wait_quiet(6'b000010, 4000);
      reg_expect(C, {REG_EXHAUSTED0, 2'b00}, 32'd1, "EXHAUSTED low word");
      check_counters(C, "verdicts");
      for (int v = 0; v < 9; v++)
        if (lanes[C].counts[v] == 0)
          fail($sformatf("no completion with verdict %s was seen", status_name(4'(v))));
    endtask

    // The high word of NEXT_PN alone, after the low word was staged.
    task automatic write_next_pn_high(int c, int a, logic [63:0] pn);
      lane_t   lane;
      change_t change;
      lane = lanes[c];
      change = make_change(SET_NEXT_PN, a, pn);
      model_before_write(lane, change);
      reg_write(c, {REG_NEXT_PN, 2'b00} + 8 * a + 4, pn[63:32]);
      model_after_write(lane, change);
      lane.in_order_valid[a] = 1'b0;
    endtask

    // A software NEXT_PN write while a frame on the association owes its verdict: the write waits
    // for the verdict, and neither undoes the other.
    task automatic next_pn_during_frame(int c, logic [63:0] pn, logic [63:0] written, bit corrupt);
      frame_item item;
      reg_write(c, {REG_NEXT_PN, 2'b00}, written[31:0]);
      item = tagged_frame(c, 0, pn, FULL_SIZE);
      item.options.corrupt_icv = corrupt;
      send(item);
      wait_started(item, 40);
      write_next_pn_high(c, 0, written);
      wait_done(item, 2000);
      if (apb_end_edge <= item.cpl_edge - 3)
        fail($sformatf("NEXT_PN write completed at clk %0d, before the verdict of %s (completion at clk %0d)",
                       apb_end_edge, frame_name(item), item.cpl_edge));
      else
        note($sformatf("NEXT_PN write done at clk %0d, frame's completion at clk %0d", apb_end_edge,
                       item.cpl_edge));
      expect_next_pn(c, 0, written, "NEXT_PN written during a frame");
    endtask

    // REPLAY CHECK AND PN RECOVERY
    task automatic test_replay();
      localparam int C = 3;
      localparam logic [63:0] WRAP32 = 64'h1_0000_0000;
      logic [31:0] value;
      power_on();
      configure_lane(C);
      set_window(C, 32);

      // a reordered frame must not move next PN back, so a replay below the lowest PN fails
      write_next_pn(C, 0, 64'd1000);
      send(tagged_frame(C, 0, 64'd1000, 64));
      send(tagged_frame(C, 0, 64'd1001, 64));
      send(tagged_frame(C, 0, 64'd980, 64));
      send(tagged_frame(C, 0, 64'd1002, 64));
      send(tagged_frame(C, 0, 64'd960, 64));
      send(tagged_frame(C, 0, 64'd971, 64));
      send(tagged_frame(C, 0, 64'd970, 64));
      wait_quiet(6'b001000, 4000);
      expect_next_pn(C, 0, 64'd1003, "after the reordered frames");

      // a new association with next PN 1 and window 32
      add_association(C, 0, 1, 64'd1);
      send(tagged_frame(C, 1, 64'd0, 64));
      send(tagged_frame(C, 1, 64'd1, 64));
      send(tagged_frame(C, 1, 64'd2, 64));
      wait_quiet(6'b001000, 4000);
      expect_next_pn(C, 1, 64'd3, "new association");

      // XPN recovery across 2^32
      write_next_pn(C, 0, WRAP32 - 3);
      for (int n = -3; n <= 1; n++)
        send(tagged_frame(C, 0, WRAP32 + 64'(n), 80));
      send(tagged_frame(C, 0, WRAP32 - 5, 80));
      send(tagged_frame(C, 0, WRAP32 + 2, 80));
      wait_quiet(6'b001000, 4000);
      expect_next_pn(C, 0, WRAP32 + 3, "across 2^32");

      // the last PN exhausts the association, and a NEXT_PN write clears it
      add_association(C, 0, 2, 64'hFFFF_FFFF_FFFF_FFFD);
      send(tagged_frame(C, 2, 64'hFFFF_FFFF_FFFF_FFFD, 80));
      send(tagged_frame(C, 2, 64'hFFFF_FFFF_FFFF_FFFE, 80));
      begin
        frame_item item;
        item = tagged_frame(C, 2, 64'hFFFF_FFFF_FFFF_FFFF, 80);
        item.options.corrupt_icv = 1'b1;
        send(item);
      end
      wait_quiet(6'b001000, 4000);
      reg_expect(C, {REG_EXHAUSTED0, 2'b00}, 32'd0, "EXHAUSTED after a failed last PN");
      expect_next_pn(C, 2, 64'hFFFF_FFFF_FFFF_FFFF, "after PN 2^64 - 2");
      send(tagged_frame(C, 2, 64'hFFFF_FFFF_FFFF_FFFF, 80));
      wait_quiet(6'b001000, 4000);
      reg_expect(C, {REG_EXHAUSTED0, 2'b00}, 32'd4, "EXHAUSTED after PN 2^64 - 1");
      reg_read(C, {REG_STATUS, 2'b00}, value);
      if (!value[1])
        fail($sformatf("STATUS %08x does not show an exhausted association", value));
      expect_next_pn(C, 2, 64'hFFFF_FFFF_FFFF_FFFF, "after PN 2^64 - 1");
      send(tagged_frame(C, 2, 64'hFFFF_FFFF_FFFF_FFFF, 80));
      send(tagged_frame(C, 2, 64'h0000_0000_0000_0005, 80));
      send(tagged_frame(C, 0, WRAP32 + 3, 80));
      wait_quiet(6'b001000, 4000);
      write_next_pn(C, 2, 64'd5000);
      reg_expect(C, {REG_EXHAUSTED0, 2'b00}, 32'd0, "EXHAUSTED after the NEXT_PN write");
      reg_read(C, {REG_STATUS, 2'b00}, value);
      if (value[1])
        fail($sformatf("STATUS %08x still shows an exhausted association", value));
      send(tagged_frame(C, 2, 64'd5000, 80));
      wait_quiet(6'b001000, 4000);

      // lowest PN near 2^64: a low PN wraps the recovered high half and is late
      write_next_pn(C, 2, 64'hFFFF_FFFF_FFFF_FFF0);
      send(tagged_frame(C, 2, 64'h0000_0000_0000_0007, 80));
      send(tagged_frame(C, 2, 64'hFFFF_FFFF_FFFF_FFE8, 80));
      wait_quiet(6'b001000, 4000);

      // NEXT_PN written while a frame waits for its verdict, passing and failing
      next_pn_during_frame(C, WRAP32 + 4, 64'h0000_0002_0000_0100, 1'b0);
      next_pn_during_frame(C, 64'h0000_0002_0000_0100, 64'h0000_0002_0000_0400, 1'b1);
      send(tagged_frame(C, 0, 64'h0000_0002_0000_0400, 80));
      send(tagged_frame(C, 0, 64'h0000_0002_0000_0401, 80));
      wait_quiet(6'b001000, 4000);

      // A frame inside the window right behind one that jumped follows it, does not advance, and
      // reads the table again alone after that frame's verdict.
      for (int n = 0; n < 3; n++) begin
        send(tagged_frame(C, 0, 64'h0000_0002_0000_0410 + 64'(32 * n), 60));
        send(tagged_frame(C, 0, 64'h0000_0002_0000_040A + 64'(32 * n), 60));
      end
      wait_quiet(6'b001000, 4000);

      // the low word only stages, and reads show the table
      reg_write(C, {REG_NEXT_PN, 2'b00} + 8, 32'hDEAD_0001);
      expect_next_pn(C, 1, 64'd3, "NEXT_PN with only the low word written");
      write_next_pn_high(C, 1, 64'h0000_0007_DEAD_0001);
      expect_next_pn(C, 1, 64'h0000_0007_DEAD_0001, "NEXT_PN after the high word");
      check_counters(C, "replay");
    endtask

    // INSTALLS AND CHANGES DURING TRAFFIC
    task automatic test_install();
      localparam int C = 4;
      lane_t       lane;
      assoc_t      sa;
      logic [63:0] sci;
      frame_item   watched;
      lane = lanes[C];
      power_on();
      configure_lane(C);
      add_association(C, 0, 1, 64'd1);
      add_association(C, 1, 0, 64'd1);
      streams[C].assocs = '{0, 1, 4};
      for (int a = 0; a < 64; a++)
        streams[C].pn[a] = 1;
      streams[C].sci_mode = 2;
      start_stream(C, 60, 240);
      repeat (400) @(posedge clk);

      // key and SA of association 0 while its frames arrive
      sa = random_sa();
      stage_sa(C, sa, 1'b1, 1'b1);
      open_window(lane);
      repeat (CHANGE_MARGIN) @(posedge clk);
      write_install(C, 0, sa, 1'b1, 1'b1);
      lane.tx_sa[0] = sa;
      close_window(lane);
      repeat (500) @(posedge clk);

      // the other association of the same SC
      sa = random_sa();
      stage_sa(C, sa, 1'b1, 1'b1);
      open_window(lane);
      repeat (CHANGE_MARGIN) @(posedge clk);
      write_install(C, 1, sa, 1'b1, 1'b1);
      lane.tx_sa[1] = sa;
      close_window(lane);
      repeat (500) @(posedge clk);

      // SA alone, then key alone
      sa = lane.tx_sa[4];
      sa.hash_subkey = random_bits256()[127:0];
      sa.salt = random_bits256()[95:0];
      sa.ssci = random_word();
      stage_sa(C, sa, 1'b0, 1'b1);
      open_window(lane);
      repeat (CHANGE_MARGIN) @(posedge clk);
      write_install(C, 4, sa, 1'b0, 1'b1);
      lane.tx_sa[4] = sa;
      close_window(lane);
      repeat (500) @(posedge clk);
      sa = lane.tx_sa[0];
      sa.key = random_bits256();
      stage_sa(C, sa, 1'b1, 1'b0);
      open_window(lane);
      repeat (CHANGE_MARGIN) @(posedge clk);
      write_install(C, 0, sa, 1'b1, 1'b0);
      lane.tx_sa[0] = sa;
      close_window(lane);
      repeat (500) @(posedge clk);

      // association enable off and on
      open_window(lane);
      repeat (CHANGE_MARGIN) @(posedge clk);
      set_enables(C, lane.enable_mask & ~64'h10);
      close_window(lane);
      repeat (400) @(posedge clk);
      open_window(lane);
      repeat (CHANGE_MARGIN) @(posedge clk);
      set_enables(C, lane.enable_mask | 64'h10);
      close_window(lane);
      repeat (400) @(posedge clk);

      // SCI entry 1: invalid, rewritten, valid again
      open_window(lane);
      repeat (CHANGE_MARGIN) @(posedge clk);
      set_sci_valid(C, 16'h0001);
      close_window(lane);
      repeat (300) @(posedge clk);
      sci = random_sci();
      open_window(lane);
      repeat (CHANGE_MARGIN) @(posedge clk);
      set_sci(C, 1, sci);
      close_window(lane);
      repeat (300) @(posedge clk);
      open_window(lane);
      repeat (CHANGE_MARGIN) @(posedge clk);
      set_sci_valid(C, 16'h0003);
      close_window(lane);
      repeat (400) @(posedge clk);
      streams[C].running = 1'b0;
      wait_quiet(6'b010000, 6000);

      // Installs between in-order frames. The channel has tag masks ahead for the next PNs under
      // the old key and salt, and must drop them, so short frames are used.
      for (int kind = 1; kind <= 3; kind++) begin
        for (int n = 0; n < 3; n++) begin
          send(tagged_frame(C, 0, streams[C].pn[0], 60 + 16 * n, n % 2 == 0));
          streams[C].pn[0]++;
        end
        wait_quiet(6'b010000, 4000, 100);
        sa = lane.tx_sa[0];
        if (kind[0])
          sa.key = random_bits256();
        if (kind[1]) begin
          sa.hash_subkey = aes256_encrypt(sa.key, '0);
          sa.salt = random_bits256()[95:0];
          sa.ssci = random_word();
        end
        install(C, 0, sa, kind[0], kind[1]);
        lane.tx_sa[0] = sa;
        for (int n = 0; n < 3; n++) begin
          send(tagged_frame(C, 0, streams[C].pn[0], 60 + 16 * n, n % 2 == 1));
          streams[C].pn[0]++;
        end
        wait_quiet(6'b010000, 4000, 100);
      end

      // CTRL off during a frame, which still completes as usual
      watched = tagged_frame(C, 0, streams[C].pn[0], FULL_SIZE);
      streams[C].pn[0]++;
      send(watched);
      wait_started(watched, 30);
      set_ctrl(C, 32'h0);
      wait_done(watched, 2000);

      // a frame on the disabled channel, and one during which the channel is enabled again
      send(tagged_frame(C, 0, streams[C].pn[0], 200));
      streams[C].pn[0]++;
      wait_quiet(6'b010000, 4000);
      watched = tagged_frame(C, 0, streams[C].pn[0], FULL_SIZE);
      streams[C].pn[0]++;
      send(watched);
      wait_started(watched, 30);
      set_ctrl(C, 32'h1);
      wait_quiet(6'b010000, 4000);

      // enabled again: later frames are processed
      for (int n = 0; n < 4; n++) begin
        send(tagged_frame(C, 0, streams[C].pn[0], 100));
        streams[C].pn[0]++;
      end
      wait_quiet(6'b010000, 4000);

      // off and on between frames, and reserved bits
      set_ctrl(C, 32'h0);
      set_ctrl(C, 32'hA5A5_0001);
      reg_expect(C, {REG_CTRL, 2'b00}, 32'hA5A5_0001, "CTRL with reserved bits");
      for (int n = 0; n < 4; n++) begin
        send(tagged_frame(C, 4, streams[C].pn[4], 100));
        streams[C].pn[4]++;
      end
      wait_quiet(6'b010000, 4000);
      note($sformatf("channel %0d: %0d frames met a CTRL write and completed, %0d left no trace", C,
                     lane.optional_seen, lane.optional_absent));
      check_counters(C, "installs");
    endtask

    // FRAMES AFTER ONE THAT STOPPED HASHING
    // A frame that ends in a MAC error or is cut at 2,000 bytes stops hashing part of the way,
    // and untagged, NO_SA and MALFORMED frames hash nothing. A later frame must be checked over
    // its own bytes alone and decided as soon as after any other frame.
    task automatic test_stopped_hash();
      localparam int C = 2;
      localparam int GAPS [9] = '{0, 1, 2, 5, 12, 40, 100, 230, 410};
      logic [63:0] pn [4];
      logic [63:0] unknown_sci;
      frame_item   item;
      frame_item   previous;
      int          a;
      power_on();
      configure_lane(C);
      for (int an = 1; an < 4; an++)
        add_association(C, 0, an, 64'd1);
      for (int an = 0; an < 4; an++)
        pn[an] = 64'd1;
      unknown_sci = random_sci();

      // Exactly seven frames that hash nothing come between the frame that stopped and the next
      // on its association, which is then the eighth frame after it, where the channel reuses
      // that frame's state.
      for (int round = 0; round < 6; round++) begin
        send(tagged_frame(C, 1, pn[1], 100));
        send(tagged_frame(C, 1, pn[1] + 1, 100));
        if (round < 3) begin
          item = tagged_frame(C, 1, pn[1] + 2, random_range(60, 460));
          item.mac_error = 1'b1;
        end else begin
          item = tagged_frame(C, 1, pn[1] + 2, 2100);
        end
        send(item);
        for (int n = 0; n < 7; n++) begin
          if (round % 3 == 0) begin
            item = raw_frame(C, random_range(60, 260), 16'h0800);
          end else begin
            item = tagged_frame(C, 1, pn[1] + 3, random_range(60, 260));
            if (round % 3 == 1)
              item.options.sci = unknown_sci;
            else
              patch(item, 14, 8'h80);
          end
          send(item);
        end
        send(tagged_frame(C, 1, pn[1] + 3, 100));
        pn[1] += 4;
        wait_quiet(6'b000100, 6000, 100);
      end
      expect_next_pn(C, 1, pn[1], "association 1 after frames that stopped hashing");

      // Minimum frames in order, then a MAC error, a cut or a LATE frame, and the next frame on
      // association 0 some idle cycles later. Frames decided right after a cut one are let off
      // the bound, so eight untagged frames follow the cut. With window 4, PN 0 is late on
      // association 3, which never passes a frame, and a late frame of 100 bytes or more is
      // cancelled partway through its hash.
      for (int kind = 0; kind < 3; kind++) begin
        if (kind == 2)
          set_window(C, 4);
        foreach (GAPS[g]) begin
          for (int n = 0; n < 12; n++) begin
            a = kind == 2 ? n % 3 : 0;
            send(tagged_frame(C, a, pn[a], 60));
            pn[a]++;
          end
          case (kind)
            0: begin
              previous = tagged_frame(C, 0, pn[0], 60);
              previous.mac_error = 1'b1;
              pn[0]++;
            end
            1: begin
              previous = tagged_frame(C, 0, pn[0], 2100);
              pn[0]++;
            end
            default: previous = tagged_frame(C, 3, 64'd0, random_range(100, 400));
          endcase
          send(previous);
          if (kind == 1)
            for (int n = 0; n < 8; n++) begin
              previous = raw_frame(C, 60, 16'h0800);
              send(previous);
            end
          while (previous.last_edge == 0)
            @(posedge clk);
          item = tagged_frame(C, 0, pn[0], 64);
          item.not_before = previous.last_edge + 1 + GAPS[g];
          send(item);
          pn[0]++;
          wait_quiet(6'b000100, 4000, 100);
        end
      end
      expect_next_pn(C, 0, pn[0], "association 0 after frames that stopped hashing");
      check_counters(C, "frames after a stopped hash");
    endtask

    // MASKS ASKED DURING A FRAME'S LOOKUP
    // A NEXT_PN write or an install of association 3, which receives nothing, asks for its masks
    // while a frame of association 0 looks up its own. Associations 1 and 2 receive short frames
    // at line rate meanwhile, and association 0 sends its next frame after about 15 of theirs,
    // when its masks ahead may have been dropped. The frame starts 40 down to 22 cycles after the
    // write's access does, and the two meet in only a few of the writes.
    task automatic test_mask_race();
      localparam int C = 1;
      localparam int WRITES = 190;
      lane_t       lane;
      assoc_t      sa;
      frame_item   item;
      frame_item   previous;
      logic [63:0] written;
      longint      target;
      int          offset;
      int          kind;
      lane = lanes[C];
      power_on();
      configure_lane(C);
      for (int an = 1; an < 4; an++)
        add_association(C, 0, an, 64'd1);
      streams[C].assocs = '{1, 2};
      streams[C].pn[1] = 1;
      streams[C].pn[2] = 1;
      streams[C].sci_mode = 2;
      start_stream(C, 60, 100);
      previous = tagged_frame(C, 0, 64'd1, 60);
      send(previous);

      // 0 NEXT_PN, 1 key and SA, 2 the same key again, 3 SA alone
      for (int n = 0; n < WRITES; n++) begin
        kind = n % 4;
        offset = 40 - n % 19;
        while (previous.last_edge == 0)
          @(posedge clk);
        target = previous.last_edge + random_range(330, 400);
        written = 64'(1000 * (n + 1));
        sa = lane.tx_sa[3];
        case (kind)
          0: reg_write(C, {REG_NEXT_PN, 2'b00} + 8 * 3, written[31:0]);
          1: begin
            sa = variant_sa(sa);
            stage_sa(C, sa, 1'b1, 1'b1);
          end
          2: stage_sa(C, sa, 1'b1, 1'b0);
          default: begin
            sa.ssci = random_word();
            stage_sa(C, sa, 1'b0, 1'b1);
          end
        endcase
        wait_edge(target - offset - 14 - CHANGE_MARGIN);       // an access starts at a pclk edge
        open_window(lane);
        repeat (CHANGE_MARGIN) @(posedge clk);

        // The frame goes ahead of the queued stream frames once the access has started.
        item = tagged_frame(C, 0, 64'(n + 2), random_range(60, 160));
        fork
          if (kind == 0)
            write_next_pn_high(C, 3, written);
          else
            write_install(C, 3, sa, kind != 3, kind != 2);
          begin
            while (!apb_active)
              @(posedge clk);
            item.not_before = apb_start_edge + offset;
            lane.tx.push_front(item);
          end
        join
        lane.tx_sa[3] = sa;
        close_window(lane);
        previous = item;
      end
      stop_stream(C);
      wait_quiet(6'b000010, 6000);
      expect_next_pn(C, 0, 64'(WRITES + 2), "association 0 after its frames met writes");
      check_counters(C, "masks asked during lookups");
    endtask

    // A RUN OF ICV FAILURES
    // Twelve valid minimum frames on one association, then, two PNs on, sixteen in order whose
    // ICVs fail, as from a sender with a wrong key. Each one restores next PN and is decided in
    // bound.
    task automatic test_fail_run();
      localparam int C = 4;
      frame_item item;
      power_on();
      configure_lane(C);
      for (int n = 1; n <= 12; n++)
        send(tagged_frame(C, 0, 64'(n), 60));
      for (int n = 15; n <= 30; n++) begin
        item = tagged_frame(C, 0, 64'(n), 60);
        item.options.corrupt_icv = 1'b1;
        send(item);
      end
      wait_quiet(6'b010000, 4000);
      expect_next_pn(C, 0, 64'd13, "after a run of ICV failures");
      check_counters(C, "a run of ICV failures");
    endtask

    // BACK-PRESSURE
    function automatic void relax(int mask, bit value);
      for (int c = 0; c < LANES; c++)
        if (mask[c])
          lanes[c].relaxed = value;
    endfunction

    function automatic void take_tally(bit completions, output int unsigned tally [LANES]);
      for (int c = 0; c < LANES; c++)
        tally[c] = completions ? lanes[c].completed : lanes[c].transfers;
    endfunction

    // With every channel backed up behind the stream or the completions, each one must get at
    // least half of an even share of what was taken.
    function automatic void check_shares(string what, int unsigned start_tally [LANES], int unsigned end_tally [LANES]);
      int unsigned total;
      string       shares;
      total = 0;
      shares = "";
      for (int c = 0; c < LANES; c++) begin
        total += end_tally[c] - start_tally[c];
        shares = {shares, $sformatf(" %0d", end_tally[c] - start_tally[c])};
      end
      note($sformatf("%s by channel:%s", what, shares));
      if (total < 20 * LANES)
        fail($sformatf("only %0d %s while every channel was loaded", total, what));
      for (int c = 0; c < LANES; c++)
        if (2 * LANES * (end_tally[c] - start_tally[c]) < total)
          fail($sformatf("channel %0d got %0d of %0d %s while every channel was loaded, under half an even share",
                         c, end_tally[c] - start_tally[c], total, what));
    endfunction

    task automatic test_stall();
      localparam logic [63:0] SECOND_PN = 64'h0000_0000_4000_0000;
      localparam logic [63:0] THIRD_PN  = 64'h0000_0100_0000_0000;
      int unsigned truncated;
      int unsigned dropped;
      int unsigned start_tally [LANES];
      int unsigned end_tally [LANES];
      int          assocs [3];
      for (int c = 0; c < 2; c++) begin
        streams[c].assocs = '{0};
        streams[c].pn[0] = 1;
        streams[c].sci_mode = 2;
      end
      power_on();
      configure_lane(0);
      configure_lane(1);
      start_stream(0, 60, 60);
      start_stream(1, FULL_SIZE, FULL_SIZE);
      repeat (600) @(posedge clk);

      // tready low for 2,000 cycles: frames are cut or dropped, then traffic recovers
      relax(6'b000011, 1'b1);
      repeat (400) @(posedge clk);
      tready_mode = READY_LOW;
      repeat (2000) @(posedge clk);
      tready_mode = READY_HIGH;
      repeat (600) @(posedge clk);
      relax(6'b000011, 1'b0);
      repeat (800) @(posedge clk);
      truncated = lanes[0].counts[VERDICT_TRUNCATED];
      dropped = lanes[0].dropped;
      for (int k = 0; k < lanes[0].pending.size(); k++)
        if (lanes[0].pending[k].may_drop)
          dropped++;
      note($sformatf("after the tready stall: channel 0 %0d TRUNCATED, at most %0d dropped; channel 1 %0d TRUNCATED",
                     truncated, dropped, lanes[1].counts[VERDICT_TRUNCATED]));
      if (truncated + dropped == 0)
        fail("a 2,000-cycle tready stall under minimum frames neither cut nor dropped a frame");

      // cpl_ready low for 2,000 cycles
      relax(6'b000011, 1'b1);
      repeat (400) @(posedge clk);
      cpl_ready_mode = READY_LOW;
      repeat (2000) @(posedge clk);
      cpl_ready_mode = READY_HIGH;
      repeat (600) @(posedge clk);
      relax(6'b000011, 1'b0);
      repeat (800) @(posedge clk);

      // both readies at random
      relax(6'b000011, 1'b1);
      repeat (200) @(posedge clk);
      tready_mode = READY_RANDOM;
      cpl_ready_mode = READY_RANDOM;
      repeat (3000) @(posedge clk);
      tready_mode = READY_HIGH;
      cpl_ready_mode = READY_HIGH;
      repeat (600) @(posedge clk);
      relax(6'b000011, 1'b0);
      repeat (800) @(posedge clk);
      streams[0].running = 1'b0;
      streams[1].running = 1'b0;
      wait_quiet(6'b000011, 8000);
      check_counters(0, "after the stalls");
      check_counters(1, "after the stalls");

      // ALL SIX CHANNELS LOADED
      // Three associations in turn leave no frame a tag mask ahead, so verdicts come late and
      // frames queue for context slots. Their PNs lie far apart, so that a next PN written to
      // the wrong association turns the later frames LATE.
      assocs = '{0, 1, 4};
      for (int c = 2; c < LANES; c++) begin
        configure_lane(c);
        streams[c].pn[0] = 1;
      end
      for (int c = 0; c < LANES; c++) begin
        add_association(c, 0, 1, SECOND_PN);
        add_association(c, 1, 0, THIRD_PN);
        streams[c].assocs = '{0, 1, 4};
        streams[c].pn[1] = SECOND_PN;
        streams[c].pn[4] = THIRD_PN;
        streams[c].sci_mode = 2;
        streams[c].integrity_percent = 10;
        streams[c].fault_percent = 20;
        streams[c].unknown_sci = random_sci();
      end
      relax('1, 1'b1);
      for (int c = 0; c < LANES; c++)
        start_stream(c, 60, 200);
      repeat (1000) @(posedge clk);

      // the stream is the limit
      ready_percent = 40;
      tready_mode = READY_RANDOM;
      repeat (300) @(posedge clk);
      take_tally(1'b0, start_tally);
      repeat (2500) @(posedge clk);
      take_tally(1'b0, end_tally);
      check_shares("transfers", start_tally, end_tally);
      tready_mode = READY_HIGH;
      repeat (600) @(posedge clk);

      // the completions are the limit
      ready_percent = 10;
      cpl_ready_mode = READY_RANDOM;
      repeat (300) @(posedge clk);
      take_tally(1'b1, start_tally);
      repeat (2500) @(posedge clk);
      take_tally(1'b1, end_tally);
      check_shares("completions", start_tally, end_tally);
      cpl_ready_mode = READY_HIGH;
      ready_percent = 70;
      repeat (600) @(posedge clk);

      // short stalls under minimum frames, which wait for context slots
      for (int c = 0; c < LANES; c++) begin
        streams[c].size_min = 60;
        streams[c].size_max = 60;
        streams[c].integrity_percent = 50;
      end
      for (int n = 0; n < 3; n++) begin
        tready_mode = READY_LOW;
        repeat (300) @(posedge clk);
        tready_mode = READY_HIGH;
        repeat (300) @(posedge clk);
      end

      // Integrity-only minimum frames have their last transfer out before their late verdict.
      for (int c = 0; c < LANES; c++)
        streams[c].integrity_percent = 100;
      ready_percent = 50;
      cpl_ready_mode = READY_RANDOM;
      repeat (1500) @(posedge clk);
      cpl_ready_mode = READY_HIGH;
      ready_percent = 70;
      repeat (300) @(posedge clk);
      for (int c = 0; c < LANES; c++)
        stop_stream(c);
      wait_quiet('1, 8000);
      relax('1, 1'b0);

      // one frame in order on every association, then its next PN
      for (int c = 0; c < LANES; c++)
        foreach (assocs[i])
          send(tagged_frame(c, assocs[i], streams[c].pn[assocs[i]], 80));
      wait_quiet('1, 4000);
      for (int c = 0; c < LANES; c++) begin
        foreach (assocs[i])
          expect_next_pn(c, assocs[i], streams[c].pn[assocs[i]] + 64'd1,
                         $sformatf("channel %0d association %0d after the loaded phase", c, assocs[i]));
        check_counters(c, "after the loaded phase");
      end
    endtask

    // CORE RESET ALONE
    task automatic reconfigure_after_reset(int c, logic [63:0] next_pn);
      set_sci(c, 0, lanes[c].sci_of[0]);
      set_sci_valid(c, 16'h0001);
      write_next_pn(c, 0, next_pn);
      set_enables(c, 64'h1);
      set_ctrl(c, 32'h1);
    endtask

    task automatic expect_reset_values(int c);
      reg_expect(c, {REG_CTRL, 2'b00}, '0, "CTRL after rst_n");
      reg_expect(c, {REG_REPLAY_WINDOW, 2'b00}, '0, "REPLAY_WINDOW after rst_n");
      reg_expect(c, {REG_ASSOC_ENABLE0, 2'b00}, '0, "ASSOC_ENABLE low after rst_n");
      reg_expect(c, {REG_ASSOC_ENABLE1, 2'b00}, '0, "ASSOC_ENABLE high after rst_n");
      reg_expect(c, {REG_SCI_VALID, 2'b00}, '0, "SCI_VALID after rst_n");
      reg_expect(c, {REG_EXHAUSTED0, 2'b00}, '0, "EXHAUSTED low after rst_n");
      reg_expect(c, {REG_EXHAUSTED1, 2'b00}, '0, "EXHAUSTED high after rst_n");
      reg_expect(c, {REG_DROPPED, 2'b00}, '0, "DROPPED after rst_n");
      for (int v = 0; v < 9; v++)
        reg_expect(c, {REG_COUNTERS, 2'b00} + 4 * v, '0, $sformatf("COUNT %s after rst_n", status_name(4'(v))));
    endtask

    task automatic test_core_reset();
      localparam logic [63:0] KEPT_PN = 64'h0000_1234_0000_5678;
      longint      release_edge;
      logic [31:0] value;
      logic [63:0] base;
      apb_result_t result;
      frame_item   item;
      frame_item   spanning;
      for (int c = 0; c < LANES; c++) begin
        streams[c].assocs = '{0};
        streams[c].pn[0] = 1;
        streams[c].sci_mode = 2;
      end
      power_on();
      configure_lane(0);
      configure_lane(2);
      write_next_pn(0, 5, KEPT_PN);
      set_window(2, 3);

      // minimum rst_n in mid-traffic and in mid-access
      start_stream(0, 60, FULL_SIZE);
      start_stream(2, 60, 300);
      repeat (700) @(posedge clk);
      fork
        apb_access(1'b1, reg_address(2, {REG_REPLAY_WINDOW, 2'b00}), 32'd9, value, result);
        begin
          while (!apb_active)
            @(posedge clk);
          repeat (30) @(posedge clk);
          stop_stream(0);
          stop_stream(2);
          core_reset_pulse(CORE_RESET_MIN, release_edge);
        end
      join
      note($sformatf("write in flight at rst_n: %s", apb_result_name(result)));
      wait_quiet(6'b000101, 4000);
      expect_window_after_reset(2, 32'd9, result, "write in flight at rst_n");
      expect_reset_values(0);
      reg_expect(GLOBAL_BLOCK, 0, ID_VALUE, "ID after rst_n");

      // keys survive the reset: only the tables are set again
      base = 64'd100000;
      reconfigure_after_reset(0, base);
      reconfigure_after_reset(2, base);
      streams[0].pn[0] = base;
      streams[2].pn[0] = base;
      start_stream(2, FULL_SIZE, FULL_SIZE);
      for (int n = 0; n < 8; n++)
        send(tagged_frame(0, 0, base + 64'(n), 60 + 100 * n));
      wait_quiet(6'b000001, 6000);

      // rst_n across a frame on channel 2; channel 0 starts a frame and APB an access in the
      // first cycle after the release, and neither frame may leave a trace
      spanning = lanes[2].current;
      while (spanning == null || spanning.sof_edge == 0 || cycle < spanning.sof_edge + 100) begin
        @(posedge clk);
        spanning = lanes[2].current;
      end
      stop_stream(2);
      fork
        core_reset_pulse(CORE_RESET_MIN, release_edge);
        begin
          @(negedge rst_n);
          item = tagged_frame(0, 0, 64'd5000, 60);
          item.not_before = cycle + CORE_RESET_MIN;
          send(item);
        end
      join
      apb_access(1'b1, reg_address(0, {REG_NEXT_PN, 2'b00} + 8 * 5 + 4), 32'h1111_2222, value, result);
      note($sformatf("access in the first pclk cycle after rst_n: %s", apb_result_name(result)));
      if (item.sof_edge != release_edge)
        fail($sformatf("frame started at clk %0d, not at the first edge after the release (%0d)",
                       item.sof_edge, release_edge));
      reg_read(0, {REG_NEXT_PN, 2'b00} + 8 * 5 + 4, value);
      if (value != 32'h1111_2222 && (result == APB_OK || value != KEPT_PN[63:32]))
        fail($sformatf("NEXT_PN high reads %08x after a write in the first cycle after rst_n that ended %s",
                       value, apb_result_name(result)));
      wait_quiet(6'b000101, 4000);
      if (spanning.last_edge <= release_edge)
        fail("the frame meant to span the rst_n release ended before it");

      // a long rst_n with accesses inside it
      fork
        core_reset_pulse(400, release_edge);
        begin
          @(negedge rst_n);
          repeat (20) @(posedge clk);
          apb_access(1'b1, reg_address(2, {REG_REPLAY_WINDOW, 2'b00}), 32'd7, value, result);
          if (result != APB_ERROR || apb_end_edge >= core_release_edge)
            fail($sformatf("write during rst_n: %s at clk %0d (release at %0d), expected PSLVERR in reset",
                           apb_result_name(result), apb_end_edge, core_release_edge));
          apb_access(1'b0, reg_address(GLOBAL_BLOCK, 0), '0, value, result);
          if (result != APB_ERROR)
            fail($sformatf("read during rst_n: %s, expected PSLVERR", apb_result_name(result)));
        end
      join
      read_after_reset(2, {REG_REPLAY_WINDOW, 2'b00}, value, "REPLAY_WINDOW written during rst_n");
      if (value !== '0)
        fail($sformatf("REPLAY_WINDOW reads %08x after a write during rst_n", value));

      // traffic resumes
      base = 64'd200000;
      reconfigure_after_reset(0, base);
      reconfigure_after_reset(2, base);
      for (int n = 0; n < 6; n++) begin
        send(tagged_frame(0, 0, base + 64'(n), n % 2 == 0 ? 60 : FULL_SIZE));
        send(tagged_frame(2, 0, base + 64'(n), 120));
      end
      wait_quiet(6'b000101, 6000);
      check_counters(0, "after rst_n");
      check_counters(2, "after rst_n");
    endtask

    // APB RESET ALONE
    task automatic test_apb_reset();
      localparam int C = 5;
      logic [31:0] value;
      logic [31:0] earlier;
      logic [63:0] written;
      apb_result_t result;
      frame_item   item;
      streams[C].assocs = '{0};
      streams[C].pn[0] = 1;
      streams[C].sci_mode = 2;
      power_on();
      configure_lane(C);
      reg_write(C, {REG_SCI_TABLE, 2'b00} + 8 * 8, 32'h0808_0808);
      start_stream(C, 60, FULL_SIZE);

      // presetn with nothing in flight, then an access in the first cycle after
      apb_reset_pulse(APB_RESET_MIN);
      apb_access(1'b1, reg_address(C, {REG_SCI_TABLE, 2'b00} + 8 * 7), 32'h0707_0707, value, result);
      if (result != APB_OK)
        fail($sformatf("first access after presetn with the bridge at rest: %s", apb_result_name(result)));
      reg_expect(C, {REG_SCI_TABLE, 2'b00} + 8 * 7, 32'h0707_0707, "SCI entry 7 written after presetn");

      // presetn cuts a write, and the next write is performed as its own
      fork
        apb_access(1'b1, reg_address(C, {REG_SCI_TABLE, 2'b00} + 8 * 8), 32'h8888_8888, value, result);
        begin
          while (!apb_active)
            @(posedge pclk);
          repeat (2) @(posedge pclk);
          apb_reset_pulse(APB_RESET_MIN);
        end
      join
      if (result != APB_CUT)
        fail($sformatf("write in flight at presetn: %s", apb_result_name(result)));
      apb_access(1'b1, reg_address(C, {REG_SCI_TABLE, 2'b00} + 8 * 9), 32'h9999_9999, value, result);
      note($sformatf("write after a cut write: %s", apb_result_name(result)));
      if (result != APB_OK)
        fail($sformatf("write after a write cut by presetn: %s, expected it to wait and be performed",
                       apb_result_name(result)));
      reg_expect(C, {REG_SCI_TABLE, 2'b00} + 8 * 9, 32'h9999_9999, "SCI entry 9 written after presetn");
      reg_read(C, {REG_SCI_TABLE, 2'b00} + 8 * 8, value);
      if (value != 32'h0808_0808 && value != 32'h8888_8888)
        fail($sformatf("SCI entry 8 reads %08x after its write was cut, neither old nor new", value));

      // presetn cuts a read, and the next read returns its own data
      fork
        apb_access(1'b0, reg_address(C, {REG_SCI_TABLE, 2'b00} + 8 * 7), '0, value, result);
        begin
          while (!apb_active)
            @(posedge pclk);
          repeat (2) @(posedge pclk);
          apb_reset_pulse(APB_RESET_MIN);
        end
      join
      apb_access(1'b0, reg_address(GLOBAL_BLOCK, 0), '0, value, result);
      if (result != APB_OK || value != ID_VALUE)
        fail($sformatf("read of ID after a cut read: %s, %08x", apb_result_name(result), value));
      streams[C].running = 1'b0;
      wait_quiet(6'b100000, 4000);

      // a NEXT_PN write waits for a frame's verdict, presetn cuts it, then another write follows
      written = 64'h0000_0003_0000_0042;
      reg_write(C, {REG_NEXT_PN, 2'b00}, written[31:0]);
      reg_read(C, {REG_SCI_TABLE, 2'b00} + 8 * 10, earlier);
      item = tagged_frame(C, 0, streams[C].pn[0], FULL_SIZE);
      send(item);
      wait_started(item, 16);
      fork
        apb_access(1'b1, reg_address(C, {REG_NEXT_PN, 2'b00} + 4), written[63:32], value, result);
        begin
          while (!apb_active)
            @(posedge clk);
          repeat (100) @(posedge clk);
          apb_reset_pulse(APB_RESET_MIN);
        end
      join
      if (result != APB_CUT)
        fail($sformatf("NEXT_PN write waiting on a verdict: %s, expected it to be cut by presetn",
                       apb_result_name(result)));
      apb_access(1'b1, reg_address(C, {REG_SCI_TABLE, 2'b00} + 8 * 10), 32'hA0A0_A0A0, value, result);
      note($sformatf("write after the cut NEXT_PN write: %s at clk %0d", apb_result_name(result), apb_end_edge));
      wait_done(item, 2000);
      if (result != APB_OK)
        fail($sformatf("write after a cut NEXT_PN write: %s, expected it to wait and be performed",
                       apb_result_name(result)));
      else if (apb_end_edge <= item.cpl_edge - 3)
        fail($sformatf("write after a cut NEXT_PN write completed at clk %0d, before the waiting write could be done (frame completion at clk %0d)",
                       apb_end_edge, item.cpl_edge));
      reg_expect(C, {REG_SCI_TABLE, 2'b00} + 8 * 10, result == APB_OK ? 32'hA0A0_A0A0 : earlier,
                 "SCI entry 10 written after the cut NEXT_PN write");
      expect_next_pn(C, 0, written, "NEXT_PN write cut by presetn");
      begin
        lane_t lane;
        lane = lanes[C];
        model_after_write(lane, make_change(SET_NEXT_PN, 0, written));
        lane.in_order_valid[0] = 1'b0;
      end
      send(tagged_frame(C, 0, written, 100));
      send(tagged_frame(C, 0, written + 1, 100));
      wait_quiet(6'b100000, 4000);
      check_counters(C, "after presetn");
    endtask

    // RANDOM START AND RESET SWEEPS
    // APB levels at random, with no protocol.
    task automatic drive_apb_junk();
      while (junk_on) begin
        @(posedge pclk);
        apb_psel_next <= random_word() % 2 == 0;
        apb_penable_next <= random_word() % 2 == 0;
        apb_pwrite_next <= random_word() % 2 == 0;
        apb_paddr_next <= reg_address(random_range(0, 7), random_range(0, 1023) & 32'h3FC);
        apb_pwdata_next <= random_word();
      end
      apb_psel_next <= 1'b0;
      apb_penable_next <= 1'b0;
    endtask

    // A read soon after a reset may end in PSLVERR; one of three tries must pass.
    task automatic read_after_reset(int block, int offset, output logic [31:0] value, input string what);
      apb_result_t result;
      for (int attempt = 0; attempt < 3; attempt++) begin
        apb_access(1'b0, reg_address(block, offset), '0, value, result);
        if (result == APB_OK)
          return;
        repeat (100) @(posedge clk);
      end
      fail($sformatf("%s: no access succeeded after the reset", what));
    endtask

    // A register write that met rst_n: reset wiped it, or it was performed after the release. The
    // latter only if it completed without error or presetn cut it off, since the core still
    // performs an access that lost its acknowledge.
    task automatic expect_window_after_reset(int c, logic [31:0] written, apb_result_t result, string what);
      logic [31:0] value;
      read_after_reset(c, {REG_REPLAY_WINDOW, 2'b00}, value, what);
      if (value !== '0 && !((result == APB_OK || result == APB_CUT) && value === written))
        fail($sformatf("%s: REPLAY_WINDOW reads %08x after a write of %08x that ended %s", what, value, written,
                       apb_result_name(result)));
    endtask

    task automatic test_reset_random();
      localparam int SCI_SAMPLES [4] = '{0, 1, 30, 31};   // words of entries 0 and 15
      longint      release_edge;
      longint      access_cycles;
      longint      access_pcycles;
      logic [31:0] value;
      logic [31:0] previous;
      logic [31:0] written;
      apb_result_t result;
      apb_result_t first;
      int          offset;

      // random start: both resets released, every input random
      checking = 1'b0;
      rst_n = 1'b1;
      presetn = 1'b1;
      junk_on = 1'b1;
      for (int c = 0; c < LANES; c++)
        lanes[c].idle_junk = 1'b1;
      ready_percent = 50;
      tready_mode = READY_RANDOM;
      cpl_ready_mode = READY_RANDOM;
      fork
        drive_apb_junk();
      join_none
      repeat (random_range(200, 800)) @(posedge clk);

      // both resets at their minimum length, overlapping at random
      fork
        begin
          repeat (random_range(0, 10)) @(posedge clk);
          junk_on = 1'b0;
          core_reset_pulse(CORE_RESET_MIN, release_edge);
        end
        begin
          repeat (random_range(0, 2)) @(posedge pclk);
          apb_reset_pulse(APB_RESET_MIN);
        end
        begin
          @(negedge rst_n);
          repeat (2) @(posedge clk);
          checking = 1'b1;
        end
      join
      tready_mode = READY_HIGH;
      cpl_ready_mode = READY_HIGH;
      ready_percent = 70;
      read_after_reset(GLOBAL_BLOCK, 0, value, "ID after both resets");
      if (value !== ID_VALUE)
        fail($sformatf("ID reads %08x after both resets", value));
      for (int c = 0; c < LANES; c++) begin
        expect_reset_values(c);
        foreach (SCI_SAMPLES[i])
          reg_expect(c, {REG_SCI_TABLE, 2'b00} + 4 * SCI_SAMPLES[i], '0, "SCI entry after both resets");
      end

      // a channel idle since the reset is configured and carries frames
      configure_lane(0);
      for (int n = 1; n <= 6; n++)
        send(tagged_frame(0, 0, 64'(n), random_range(60, 400)));
      wait_quiet(6'b000001, 4000);

      // length of one access in both clocks
      apb_access(1'b1, reg_address(0, {REG_REPLAY_WINDOW, 2'b00}), 32'd0, value, result);
      access_cycles = apb_end_edge - apb_start_edge;
      access_pcycles = longint'((apb_end_ns - apb_start_ns) / PCLK_NS + 0.5);
      note($sformatf("one write takes %0d clk and %0d pclk cycles", access_cycles, access_pcycles));

      // rst_n starting in each clk cycle of an access: the access completes, and only one that
      // ended without error may have been performed after the release
      for (offset = 0; offset <= access_cycles + 2; offset++) begin
        written = random_word() | 32'd1;
        fork
          apb_access(1'b1, reg_address(0, {REG_REPLAY_WINDOW, 2'b00}), written, value, result);
          begin
            while (!apb_active)
              @(posedge clk);
            wait_edge(apb_start_edge + offset);
            core_reset_pulse(CORE_RESET_MIN, release_edge);
          end
        join
        if (result == APB_HUNG)
          fail($sformatf("rst_n %0d cycles into an access: the access never completed", offset));
        expect_window_after_reset(0, written, result, $sformatf("rst_n %0d cycles into a write", offset));
      end

      // presetn starting in each pclk cycle of an access: the next access is performed as its own
      previous = '0;
      reg_write(0, {REG_SCI_TABLE, 2'b00} + 8 * 7, previous);
      for (offset = 0; offset <= access_pcycles + 2; offset++) begin
        written = random_word();
        fork
          apb_access(1'b1, reg_address(0, {REG_SCI_TABLE, 2'b00} + 8 * 7), written, value, first);
          begin
            while (!apb_active)
              @(posedge pclk);
            repeat (offset) @(posedge pclk);
            apb_reset_pulse(APB_RESET_MIN);
          end
        join
        if (first == APB_OK)
          previous = written;
        value = random_word();
        apb_access(1'b1, reg_address(0, {REG_SCI_TABLE, 2'b00} + 8 * 7), value, written, result);
        if (result == APB_OK) begin
          reg_expect(0, {REG_SCI_TABLE, 2'b00} + 8 * 7, value,
                     $sformatf("SCI entry 7 after presetn %0d pclk cycles into a write (%s)", offset,
                               apb_result_name(first)));
          previous = value;
        end else begin
          reg_read(0, {REG_SCI_TABLE, 2'b00} + 8 * 7, written);
          note($sformatf("presetn %0d pclk cycles into a write (%s): next write %s", offset,
                         apb_result_name(first), apb_result_name(result)));
          if (written !== previous && first != APB_CUT)
            fail($sformatf("SCI entry 7 reads %08x after a failed write, expected %08x", written, previous));
          previous = written;
        end
      end

      // both resets together at random points of an access
      for (int n = 0; n < 6; n++) begin
        written = random_word() | 32'd1;
        fork
          apb_access(1'b1, reg_address(0, {REG_REPLAY_WINDOW, 2'b00}), written, value, result);
          begin
            while (!apb_active)
              @(posedge clk);
            repeat (random_range(0, int'(access_cycles))) @(posedge clk);
            core_reset_pulse(CORE_RESET_MIN, release_edge);
          end
          begin
            while (!apb_active)
              @(posedge pclk);
            repeat (random_range(0, int'(access_pcycles))) @(posedge pclk);
            apb_reset_pulse(APB_RESET_MIN);
          end
        join
        expect_window_after_reset(0, written, result, "both resets during a write");
      end

      // traffic resumes on two channels, one of them idle since the first reset
      configure_lane(0);
      configure_lane(3);
      for (int n = 1; n <= 8; n++) begin
        send(tagged_frame(0, 0, 64'(n), random_range(60, FULL_SIZE)));
        send(tagged_frame(3, 0, 64'(n), random_range(60, 300)));
      end
      wait_quiet(6'b001001, 6000);
      check_counters(0, "after the sweeps");
    endtask

    // CONFIGURATION OF IDLE CHANNELS
    task automatic test_idle_config();
      localparam int C = 3;
      assoc_t      sa;
      logic [31:0] value;
      frame_item   item;
      power_on();
      repeat (600) @(posedge clk);

      // no channel's clock runs while it is idle
      for (int c = 0; c < LANES; c++)
        reg_expect(c, {REG_STATUS, 2'b00}, '0, "STATUS of a channel idle since reset");

      // idle since reset
      configure_lane(C);
      reg_expect(C, {REG_SCI_TABLE, 2'b00}, lanes[C].sci_of[0][31:0], "SCI entry 0 low");
      reg_expect(C, {REG_SCI_TABLE, 2'b00} + 4, lanes[C].sci_of[0][63:32], "SCI entry 0 high");
      reg_expect(C, {REG_SCI_VALID, 2'b00}, 32'h1, "SCI_VALID");
      reg_expect(C, {REG_ASSOC_ENABLE0, 2'b00}, 32'h1, "ASSOC_ENABLE low");
      reg_expect(C, {REG_CTRL, 2'b00}, 32'h1, "CTRL");
      expect_next_pn(C, 0, 64'd1, "idle channel");
      for (int n = 1; n <= 3; n++)
        send(tagged_frame(C, 0, 64'(n), 60 + 200 * n));
      wait_quiet(6'b001000, 4000);

      // the clock runs during a frame and stops after it
      item = tagged_frame(C, 0, 64'd4, FULL_SIZE);
      send(item);
      wait_started(item, 20);
      reg_read(C, {REG_STATUS, 2'b00}, value);
      if (value !== 32'd1)
        fail($sformatf("STATUS reads %08x during a frame", value));
      wait_quiet(6'b001000, 4000);

      // idle again after traffic
      repeat (800) @(posedge clk);
      reg_expect(C, {REG_STATUS, 2'b00}, '0, "STATUS of a channel idle after traffic");
      sa = random_sa();
      install(C, 0, sa);
      lanes[C].tx_sa[0] = sa;
      write_next_pn(C, 0, 64'd500);
      set_window(C, 16);
      add_association(C, 10, 1, 64'd7);
      expect_next_pn(C, 0, 64'd500, "idle channel after traffic");
      reg_expect(C, {REG_REPLAY_WINDOW, 2'b00}, 32'd16, "REPLAY_WINDOW");
      reg_expect(C, {REG_ASSOC_ENABLE1, 2'b00}, 32'h200, "ASSOC_ENABLE high");
      for (int n = 0; n < 4; n++) begin
        send(tagged_frame(C, 0, 64'(500 + n), 80));
        send(tagged_frame(C, 41, 64'(7 + n), 80, 1'b0));
      end
      wait_quiet(6'b001000, 4000);

      // a channel that never saw a frame: PN table and SCI table
      write_next_pn(4, 7, 64'h0123_4567_89AB_CDEF);
      expect_next_pn(4, 7, 64'h0123_4567_89AB_CDEF, "channel never used");
      set_sci(4, 3, 64'hFEDC_BA98_7654_3210);
      reg_expect(4, {REG_SCI_TABLE, 2'b00} + 24, 32'h7654_3210, "SCI entry 3 low");
      reg_expect(4, {REG_SCI_TABLE, 2'b00} + 28, 32'hFEDC_BA98, "SCI entry 3 high");

      // frames on the disabled channel are dropped whole
      set_ctrl(C, 32'h0);
      send(tagged_frame(C, 0, 64'd504, 80));
      send(tagged_frame(C, 41, 64'd11, 200, 1'b0));
      wait_quiet(6'b001000, 4000);
      check_counters(C, "idle configuration");
      set_ctrl(C, 32'h1);
    endtask

    // REGISTER MAP
    // Addresses outside the map read 0, ignore writes and complete without error. The aliases
    // written here would all land on CTRL of channel 3 if a decode bit were ignored.
    task automatic check_register_map();
      logic [15:0] unmapped [$];
      logic [31:0] value;
      apb_result_t result;
      reg_expect(GLOBAL_BLOCK, 0, ID_VALUE, "ID");
      reg_expect(GLOBAL_BLOCK, 4, {16'd0, 8'(CHANNEL_ROUND_UNITS), 8'(CHANNELS)}, "CONFIG");
      unmapped = '{16'hB000, 16'h3400, 16'h3800, 16'h3C00, 16'h3001, 16'h3002, 16'h6000, 16'h300C,
                   16'h3028, 16'h31A4, 16'h3144, 16'h7008};
      foreach (unmapped[i]) begin
        apb_access(1'b1, unmapped[i], 32'h0000_0000, value, result);
        if (result != APB_OK)
          fail($sformatf("write to unmapped address %04x: %s", unmapped[i], apb_result_name(result)));
        apb_access(1'b0, unmapped[i], '0, value, result);
        if (result != APB_OK || value !== '0)
          fail($sformatf("read of unmapped address %04x: %s, %08x", unmapped[i], apb_result_name(result), value));
      end
      reg_expect(3, {REG_CTRL, 2'b00}, 32'h1, "CTRL of channel 3 after writes to unmapped addresses");

      // reserved CTRL bits of every channel read back as written
      for (int c = 0; c < LANES; c++)
        for (int n = 0; n < 2; n++) begin
          value = (n == 0 ? 32'h5A5A_5A5A : 32'hA5A5_A5A4) | 32'(lanes[c].ctrl_on);
          set_ctrl(c, value);
          reg_expect(c, {REG_CTRL, 2'b00}, value, "CTRL with reserved bits");
        end
    endtask

    // SCI TABLES
    // Every word of every table takes its own value and reads it back, and a core reset then
    // clears them all. This ends a run, since the frames' model no longer matches the tables.
    function automatic logic [31:0] sci_pattern(int c, int w);
      return 32'h5CA1_0000 | 32'(c << 8) | 32'(w);
    endfunction

    task automatic check_sci_tables();
      longint      release_edge;
      logic [31:0] value;
      for (int c = 0; c < LANES; c++)
        for (int w = 0; w < 32; w++)
          reg_write(c, {REG_SCI_TABLE, 2'b00} + 4 * w, sci_pattern(c, w));
      for (int c = 0; c < LANES; c++)
        for (int w = 0; w < 32; w++)
          reg_expect(c, {REG_SCI_TABLE, 2'b00} + 4 * w, sci_pattern(c, w),
                     $sformatf("channel %0d SCI entry %0d word %0d", c, w / 2, w % 2));
      core_reset_pulse(CORE_RESET_MIN, release_edge);
      read_after_reset(0, {REG_SCI_TABLE, 2'b00}, value, "SCI table after rst_n");
      if (value !== '0)
        fail($sformatf("channel 0 SCI entry 0 word 0 reads %08x after rst_n", value));
      for (int c = 0; c < LANES; c++)
        for (int w = 0; w < 32; w++)
          if (c != 0 || w != 0)
            reg_expect(c, {REG_SCI_TABLE, 2'b00} + 4 * w, '0,
                       $sformatf("channel %0d SCI entry %0d word %0d after rst_n", c, w / 2, w % 2));
    endtask

  endclass

  bench_t tb = new;

  // CLOCK GENERATION
  initial begin
    real high_ns;
    real low_ns;
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 0.709;
    high_ns = $floor(clk_period_ns * 500.0) / 1000.0;
    low_ns = clk_period_ns - high_ns;
    forever begin
      #(low_ns * 1ns) clk = 1'b1;
      #(high_ns * 1ns) clk = 1'b0;
    end
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    // Half a picosecond off the clk grid, so that no pclk edge falls in the same time step as
    // a clk edge and no crossing depends on the order of the two.
    pclk_phase_ns = real'((seed * 7919 + 3571) % 9973) / 1000.0 + 0.0135;
    #(pclk_phase_ns * 1ns);
    forever begin
      #(PCLK_NS / 2.0 * 1ns) pclk = 1'b1;
      #(PCLK_NS / 2.0 * 1ns) pclk = 1'b0;
    end
  end


  always @(posedge clk) begin
    tb.sample_outputs();
    for (int c = 0; c < LANES; c++)
      tb.drive_lane(lanes[c]);
    tb.drive_ready();
    // Drive the inputs here, not inside the class tasks: the simulator defers a nonblocking
    // assignment made in a class task past the region that updates the design's logic, so the
    // merge would act on the previous cycle's ready. The MAC pins feed registers alone in the
    // RTL, but a netlist can put buffers in front of them.
    for (int c = 0; c < LANES; c++) begin
      mac_valid[c] <= mac_valid_next[c];
      mac_sof[c]   <= mac_sof_next[c];
      mac_eof[c]   <= mac_eof_next[c];
      mac_bytes[c] <= mac_bytes_next[c];
      mac_err[c]   <= mac_err_next[c];
      mac_data[c]  <= mac_data_next[c];
    end
    axis_tready <= next_tready;
    cpl_ready <= next_cpl_ready;
    cycle <= cycle + 1;
  end

  // APB pins while presetn is low
  always @(negedge presetn)
    apb_reset_acted = 1'b1;

  // A presetn low from time zero without an edge acts at the first pclk edge, so that edge is not judged.
  always @(posedge pclk) begin
    if (apb_reset_acted && !presetn && apb_pready === 1'b1)
      tb.fail("apb_pready high while presetn is low");
    if (!presetn)
      apb_reset_acted = 1'b1;
  end

  // MAIN
  initial begin
    int watchdog_us;
    rng_state = 64'h9E37_79B9_7F4A_7C15;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("inject=%s", inject))
      inject = "";
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("seed=%d", seed));
    rng_state ^= 64'(seed) * 64'hD6E8_FEB8_6659_FD93;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    bytes_per_cycle = LINK_GBPS / 8.0 * clk_period_ns;
    for (int c = 0; c < LANES; c++) begin
      lanes[c] = new;
      tb.clear_lane(lanes[c]);
      lanes[c].index = c;
      lanes[c].credit = real'(8 + WIRE_OVERHEAD);
      for (int i = 0; i < 4; i++)
        lanes[c].beat_edges[i] = -100;
      streams[c] = new;
    end
    $display("test %s, seed %0d, clk %0.3f ns, pclk phase %0.3f ns", test_name, seed, clk_period_ns,
             pclk_phase_ns);

    // about twice the simulated time of a passing run
    case (test_name)
      "workload":     watchdog_us = 60;
      "verdicts":     watchdog_us = 80;
      "install":      watchdog_us = 180;
      "stall":        watchdog_us = 90;
      "idle_config":  watchdog_us = 150;
      "reset_random": watchdog_us = 150;
      default:        watchdog_us = 50;
    endcase
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    fork
      begin
        #(real'(watchdog_us) * 1us);
        tb.fail($sformatf("watchdog: %0d us of simulated time passed", watchdog_us));
        tb.report_lanes();
        tb.finish_run();
      end
    join_none

    case (test_name)
      "workload":    tb.test_workload();
      "minsize":     tb.test_minsize();
      "unexpected_pn": tb.test_unexpected_pn();
      "residue":     tb.test_residue();
      "verdicts": begin
        tb.test_verdicts();
        tb.test_stopped_hash();
      end
      "replay": begin
        tb.test_replay();
        tb.test_fail_run();
      end
      "install": begin
        tb.test_install();
        tb.test_mask_race();
      end
      "stall":       tb.test_stall();
      "core_reset":  tb.test_core_reset();
      "apb_reset":   tb.test_apb_reset();
      "reset_random": tb.test_reset_random();
      "idle_config": begin
        tb.test_idle_config();
        tb.check_register_map();
        tb.check_sci_tables();
      end
      default:       tb.fail($sformatf("unknown test %s", test_name));
    endcase

    // nothing may follow
    repeat (200) @(posedge clk);
    foreach (lanes[c]) begin
      if (lanes[c].pending.size() != 0)
        tb.fail($sformatf("channel %0d: %0d frames never completed", c, lanes[c].pending.size()));
      if (lanes[c].gather.size() != 0 || lanes[c].delivered.size() != 0)
        tb.fail($sformatf("channel %0d: stream bytes without a completion", c));
    end
    tb.report_lanes();
    tb.finish_run();
  end

endmodule
