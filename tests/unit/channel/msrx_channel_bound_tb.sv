module msrx_channel_bound_tb;
  import msrx_pkg::*;
  import msrx_tb_gcm_pkg::*;

  localparam real LINK_GBPS     = 50.0;
  localparam int  WIRE_OVERHEAD = 24;              // FCS, preamble and gap
  localparam int  BOUND         = 8;
  localparam int  WARM_UP       = 8;               // frames of the in_order run before the masks run ahead
  localparam int  ROUND_UNITS   = 4;
  localparam int  BLOCK_CYCLES  = 14;              // a round unit takes a block every 14 cycles
  localparam int  OTHERS_LIMIT  = 14;              // frames of others between two of one association
  localparam int  LONG_TAIL     = 34;              // cycles from SecTAG beat to last beat, unexpected_long
  localparam int  QUIET         = 64;              // idle cycles that end a step of a directed run

  // HELD CLASSES
  // Every frame of these classes must be decided and written back within BOUND cycles, and
  // must be neither cut nor dropped. All other classes are measured and printed only.
  localparam int    HELD_CLASSES = 21;
  localparam string HELD_CLASS [HELD_CLASSES] = '{
    "in_order", "third_association", "after_failure", "pn_skip",
    "in_order_1", "in_order_2", "in_order_3", "in_order_4", "in_order_8",
    "in_order_mixed_1", "in_order_mixed_2", "in_order_mixed_3", "in_order_mixed_4",
    "pn_gap_1", "pn_gap_2_between", "reordered",
    "after_next_pn_write_40", "after_key_install_40", "unexpected_long", "prime_cut", "bursts_four"
  };

  function automatic bit is_held(input string kind);
    foreach (HELD_CLASS[i])
      if (HELD_CLASS[i] == kind)
        return 1'b1;
    return 1'b0;
  endfunction

  // LISTED MISSES
  // Held classes that the channel is known to miss. Their frames over the bound are counted and
  // printed instead of failing the run. A listed class found in bound fails the run, so that the
  // list is kept to what the design misses.
  localparam int    MISSED_CLASSES = 1;
  localparam string MISSED_CLASS [MISSED_CLASSES] = '{"bursts_four"};

  function automatic bit is_missed(input string kind);
    foreach (MISSED_CLASS[i])
      if (MISSED_CLASS[i] == kind)
        return 1'b1;
    return 1'b0;
  endfunction

  logic                           clk = 1'b0;
  logic                           rst_n = 1'b0;
  logic [CHANNEL_SCAN_CHAINS-1:0] scan_out;
  logic                           mac_valid = 1'b0;
  logic                           mac_sof = 1'b0;
  logic                           mac_eof = 1'b0;
  logic [63:0]                    mac_data = '0;
  logic [3:0]                     mac_bytes = '0;
  logic                           mac_err = 1'b0;
  logic                           plain_valid;
  logic                           plain_sof;
  logic                           plain_eof;
  logic [63:0]                    plain_data;
  logic [3:0]                     plain_bytes;
  logic                           plain_credit = 1'b0;
  logic                           verdict_valid;
  logic [5:0]                     verdict_assoc;
  logic [3:0]                     verdict_status;
  logic [10:0]                    verdict_length;
  logic                           verdict_credit = 1'b0;
  logic                           cfg_valid = 1'b0;
  logic                           cfg_write = 1'b0;
  logic [7:0]                     cfg_addr = '0;
  logic [31:0]                    cfg_wdata = '0;
  logic                           cfg_ack;
  logic [31:0]                    cfg_rdata;
  logic [31:0]                    ctrl_word = 32'd1;
  logic [31:0]                    status_word;

  msrx_channel #(
    .ROUND_UNITS (ROUND_UNITS)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out),
    .mac_valid      (mac_valid),
    .mac_sof        (mac_sof),
    .mac_eof        (mac_eof),
    .mac_data       (mac_data),
    .mac_bytes      (mac_bytes),
    .mac_err        (mac_err),
    .plain_valid    (plain_valid),
    .plain_sof      (plain_sof),
    .plain_eof      (plain_eof),
    .plain_data     (plain_data),
    .plain_bytes    (plain_bytes),
    .plain_credit   (plain_credit),
    .verdict_valid  (verdict_valid),
    .verdict_assoc  (verdict_assoc),
    .verdict_status (verdict_status),
    .verdict_length (verdict_length),
    .verdict_credit (verdict_credit),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .ctrl_word      (ctrl_word),
    .status_word    (status_word)
  );

  always #355 clk = ~clk;

  // FRAME RECORDS
  class frame_t;
    int           id;
    int           index;                    // association
    logic [63:0]  pn;
    string        kind;                     // class, or "other" when not measured
    byte_array_t  octets;
    byte_array_t  expected;
    completion_t  verdict;
    int           first_edge = -1;
    int           tag_edge = -1;            // beat 1, with the TCI and AN
    int           last_edge = -1;
    int           verdict_edge = -1;
    int           write_edge = -1;
    bit           advances;                 // raises the next PN of its association
    bit           waited;
    bit           cut;
    bit           dropped;
    bit           delivered;
    bit           whole;
    bit           mac_error;                // MAC_ERROR with the last beat
    bit           alternative;              // an install of its association is staged
    byte_array_t  expected_new;             // plaintext and verdict under the staged key
    completion_t  verdict_new;
    int           installs;                 // installs of its association when built
    bit           read_new;                 // its key and SA read came after an install

    // Kept as a method, so that the simulator builds the GCM model once and not at every call.
    function void build(input byte_array_t plain, input sectag_options_t options, inout channel_state_t state);
      logic [63:0] previous;
      previous = state.assoc[index].next_pn;
      build_frame(plain, state.assoc[index], pn, options, octets);
      expect_frame(state, octets, mac_error, 0, expected, verdict);
      advances = state.assoc[index].next_pn != previous;
    endfunction

    // The outcome if the channel reads the staged key, against the model before this frame.
    function void build_new(input assoc_t staged, input channel_state_t state);
      state.assoc[index].key = staged.key;
      state.assoc[index].hash_subkey = staged.hash_subkey;
      state.assoc[index].salt = staged.salt;
      state.assoc[index].ssci = staged.ssci;
      expect_frame(state, octets, mac_error, 0, expected_new, verdict_new);
      alternative = 1'b1;
    endfunction
  endclass

  channel_state_t state;
  int             edges = 0;
  int             errors = 0;
  int             checks = 0;
  frame_t         frames [$];
  frame_t         started [$];              // first beat driven, not yet seen by the channel
  frame_t         admitted [$];             // in the channel, verdict not yet given
  frame_t         delivering [$];           // plaintext not yet complete
  frame_t         record_frame [FRAME_RECORDS];
  frame_t         writing;
  int             installs [64];
  int             install_edge = -1;        // last install granted
  int             read_at_verdict = 0;      // follower PN reads in the verdict cycle of its association
  int             cut_unmasked = 0;         // cut frames restoring before their tag mask is in
  int             mac_error_unmasked = 0;   // and MAC_ERROR frames
  int             prime_held = 0;           // masks of a written association held back by a frame's
  byte_array_t    received;
  string          class_order [$];
  bit             class_known [string];
  real            load_of [string];

  always @(posedge clk) edges++;

  function automatic void fail(string text);
    errors++;
    $display("FAIL edge %0d: %s", edges, text);
  endfunction

  // CREDITS
  // Credits come back three cycles after each beat and verdict, as from a top that never stalls.
  // While plain_hold is set the plaintext credits are kept back, and they are then returned
  // one a cycle on top of the normal returns.
  logic [2:0] plain_return = '0;
  logic [2:0] verdict_return = '0;
  bit         plain_hold = 1'b0;
  int         plain_owed = 0;

  always @(posedge clk) begin
    plain_return   <= {plain_return[1:0], plain_valid};
    verdict_return <= {verdict_return[1:0], verdict_valid};
    verdict_credit <= verdict_return[2];
    if (plain_hold) begin
      plain_credit <= 1'b0;
      plain_owed   <= plain_owed + int'(plain_return[2]);
    end else if (plain_owed > 0) begin
      plain_credit <= 1'b1;
      plain_owed   <= plain_owed - 1 + int'(plain_return[2]);
    end else begin
      plain_credit <= plain_return[2];
    end
  end

  // CHANNEL EVENTS
  // Sampled at the falling edge, so each event belongs to the rising edge that follows. A frame
  // is known by its record from its admission on.
  always @(negedge clk) begin
    frame_t frame;
    if (rst_n) begin
      if (dut.beat_start && started.size() != 0) begin
        frame = started.pop_front();
        if (dut.admit) begin
          record_frame[dut.rec_tail[2:0]] = frame;
          admitted.push_back(frame);
          delivering.push_back(frame);
        end else begin
          frame.dropped = 1'b1;
        end
      end
      if (dut.sa_wants && !dut.any_free && record_frame[dut.sa_record] != null)
        record_frame[dut.sa_record].waited = 1'b1;

      // Key reads and installs. An install is granted only in a cycle without a read, and a
      // frame that reads after it is decrypted with the new key.
      if (dut.key_grant || dut.sa_grant) begin
        installs[dut.install_assoc]++;
        install_edge = edges + 1;
      end
      if (dut.sa_read && record_frame[dut.sa_record] != null) begin
        frame = record_frame[dut.sa_record];
        if (frame.alternative && installs[frame.index] != frame.installs) begin
          frame.read_new = 1'b1;
          frame.expected = frame.expected_new;
          frame.verdict = frame.verdict_new;
        end
      end

      // Situations that the directed runs must reach
      if (dut.pn_read && dut.follows && dut.dec_fire && dut.rec_assoc[dut.dec_record] == dut.rec_assoc[dut.pn_record])
        read_at_verdict++;
      if (dut.prime_data && !dut.prime_ask)
        prime_held++;
      if (dut.restore_next && !dut.dec_icv_next && !dut.dec_mask_in && record_frame[dut.dec_record] != null) begin
        if (dut.rec_cut[dut.dec_record])
          cut_unmasked++;
        else if (dut.rec_mac_err[dut.dec_record])
          mac_error_unmasked++;
      end

      // PN write-back: a restore is written at the edge of its verdict, and a held advance
      // reaches the table one edge after it leaves its buffer, which it does unless a restore
      // may come next cycle.
      if (writing != null) begin
        writing.write_edge = edges + 1;
        writing = null;
      end
      if (dut.restore_write && record_frame[dut.dec_record] != null)
        record_frame[dut.dec_record].write_edge = edges + 1;
      if (!dut.restore_soon && dut.advance_held)
        writing = record_frame[dut.advance_record];
    end
  end

  // ROUND UNIT LOAD
  // Mask and counter blocks taken by the keystream unit, against one block every BLOCK_CYCLES
  // in each round unit.
  int dispatches = 0;
  int load_edge;
  int load_start;

  always @(negedge clk)
    if (rst_n && (dut.u_keystream.mask_take || dut.u_keystream.counter_take))
      dispatches++;

  task automatic load_begin();
    load_edge = edges;
    load_start = dispatches;
  endtask

  task automatic load_end(input string kind);
    real capacity;
    capacity = real'(edges - load_edge) * real'(ROUND_UNITS) / real'(BLOCK_CYCLES);
    load_of[kind] = 100.0 * real'(dispatches - load_start) / capacity;
  endtask

  // VERDICT MONITOR
  // The outputs are registered, so at the falling edge they show what the last rising edge set.
  // Any frame may be cut, and the class figures count the cut frames.
  always @(negedge clk) begin
    frame_t frame;
    if (verdict_valid) begin
      checks++;
      if (admitted.size() == 0) begin
        fail("verdict without a frame");
      end else begin
        frame = admitted.pop_front();
        frame.verdict_edge = edges;
        if (verdict_status == VERDICT_TRUNCATED) begin
          frame.cut = 1'b1;
        end else if (verdict_status != frame.verdict.status || verdict_assoc != frame.verdict.association
                     || verdict_length != frame.verdict.length) begin
          fail($sformatf("frame %0d: verdict %0d assoc %0d length %0d, expected %0d %0d %0d", frame.id,
                         verdict_status, verdict_assoc, verdict_length, frame.verdict.status,
                         frame.verdict.association, frame.verdict.length));
        end
      end
    end
  end

  // PLAINTEXT MONITOR
  // A cut frame delivers a prefix of its output, so a short output is judged once the frame's
  // verdict is known.
  always @(negedge clk) begin
    frame_t frame;
    if (plain_valid) begin
      if (plain_sof)
        received = new[0];
      for (int k = 0; k < int'(plain_bytes); k++) begin
        received = new[received.size() + 1](received);
        received[received.size() - 1] = plain_data[8 * k +: 8];
      end
      if (plain_eof) begin
        checks++;
        if (delivering.size() == 0) begin
          fail("plaintext without a frame");
        end else begin
          frame = delivering.pop_front();
          frame.delivered = 1'b1;
          frame.whole = received == frame.expected;
          if (!is_prefix(received, frame.expected))
            fail($sformatf("frame %0d: plaintext of %0d octets differs from the %0d expected", frame.id,
                           received.size(), frame.expected.size()));
        end
      end
    end
  end

  function automatic bit is_prefix(byte_array_t part, byte_array_t whole);
    if (part.size() > whole.size())
      return 1'b0;
    foreach (part[i])
      if (part[i] != whole[i])
        return 1'b0;
    return 1'b1;
  endfunction

  // REGISTER ACCESS
  // at_edge, when given, is the edge that first samples the request.
  int access_start;
  int access_end;

  task automatic register_write(input logic [7:0] address, input logic [31:0] data, input int at_edge = 0);
    @(negedge clk);
    while (edges + 1 < at_edge)
      @(negedge clk);
    cfg_valid = 1'b1;
    cfg_write = 1'b1;
    cfg_addr  = address;
    cfg_wdata = data;
    access_start = edges + 1;
    do @(posedge clk); while (!cfg_ack);
    @(negedge clk);
    access_end = edges;
    cfg_valid = 1'b0;
  endtask

  task automatic register_read(input logic [7:0] address, output logic [31:0] data);
    @(negedge clk);
    cfg_valid = 1'b1;
    cfg_write = 1'b0;
    cfg_addr  = address;
    do @(posedge clk); while (!cfg_ack);
    data = cfg_rdata;
    @(negedge clk);
    cfg_valid = 1'b0;
  endtask

  task automatic write_next_pn(input int index, input logic [63:0] pn);
    register_write(REG_NEXT_PN + 8'(2 * index), pn[31:0]);
    register_write(REG_NEXT_PN + 8'(2 * index + 1), pn[63:32]);
    state.assoc[index].next_pn = pn;
    state.assoc[index].exhausted = 1'b0;
  endtask

  task automatic stage_words(input assoc_t assoc);
    logic [255:0] words;
    for (int w = 0; w < 8; w++)
      register_write(REG_KEY_STAGE + 8'(w), assoc.key[255 - 32 * w -: 32]);
    words = {assoc.hash_subkey, assoc.salt, assoc.ssci};
    for (int w = 0; w < 8; w++)
      register_write(REG_SA_STAGE + 8'(w), words[255 - 32 * w -: 32]);
  endtask

  function automatic void take_key(input int index, input assoc_t assoc);
    state.assoc[index].key = assoc.key;
    state.assoc[index].hash_subkey = assoc.hash_subkey;
    state.assoc[index].salt = assoc.salt;
    state.assoc[index].ssci = assoc.ssci;
  endfunction

  task automatic stage_install(input int index, input assoc_t assoc);
    stage_words(assoc);
    take_key(index, assoc);
  endtask

  task automatic install(input int index, input assoc_t assoc);
    stage_install(index, assoc);
    register_write(REG_INSTALL, 32'h300 | 32'(index));
  endtask

  task automatic check_next_pn(input int index);
    logic [31:0] low;
    logic [31:0] high;
    register_read(REG_NEXT_PN + 8'(2 * index), low);
    register_read(REG_NEXT_PN + 8'(2 * index + 1), high);
    checks++;
    if ({high, low} != state.assoc[index].next_pn) begin
      fail($sformatf("association %0d next PN %016x, expected %016x", index, {high, low},
                     state.assoc[index].next_pn));
      // Written over with the model's value, so that one miss does not fail the runs after it.
      write_next_pn(index, state.assoc[index].next_pn);
    end
  endtask

  // MAC DRIVER
  // At most four beats in any seven cycles, and the link earns its bytes at 50 Gb/s, with the
  // overhead paid by the first beat of a frame.
  localparam real BYTES_PER_CYCLE = LINK_GBPS / 1.41 / 8.0;

  logic [5:0] recent = '0;
  real        link_credit = 0.0;

  task automatic tick(input logic valid);
    @(negedge clk);
    mac_valid   = valid;
    recent      = {recent[4:0], valid};
    link_credit = link_credit + BYTES_PER_CYCLE;
    if (link_credit > real'(16 + WIRE_OVERHEAD))
      link_credit = real'(16 + WIRE_OVERHEAD);
  endtask

  // earliest, when given, is the first edge that may sample the first beat. The idle tick in
  // front of it puts the wait on a falling edge, where the beat's edge is two ahead.
  task automatic send(input frame_t frame, input int earliest = 0);
    int beats;
    int count;
    int cost;
    beats = (frame.octets.size() + 7) / 8;
    if (earliest > 0)
      tick(1'b0);
    for (int b = 0; b < beats; b++) begin
      count = (frame.octets.size() - 8 * b < 8) ? frame.octets.size() - 8 * b : 8;
      cost  = count + ((b == 0) ? WIRE_OVERHEAD : 0);
      while (link_credit < real'(cost) || $countones(recent) >= 4 || (b == 0 && edges + 2 < earliest))
        tick(1'b0);
      link_credit = link_credit - real'(cost);
      tick(1'b1);
      if (b == 0) begin
        started.push_back(frame);
        frame.first_edge = edges + 1;
      end
      if (b == 1)
        frame.tag_edge = edges + 1;
      mac_sof   = b == 0;
      mac_eof   = b == beats - 1;
      mac_err   = (b == beats - 1) && frame.mac_error;
      mac_bytes = 4'(count);
      for (int k = 0; k < 8; k++)
        mac_data[8 * k +: 8] = (8 * b + k < frame.octets.size()) ? frame.octets[8 * b + k] : 8'd0;
      if (b == beats - 1)
        frame.last_edge = edges + 1;
    end
    tick(1'b0);
  endtask

  // A cut or dropped frame advanced the model but not the channel, so the next PN of its
  // association is written again once the traffic has drained.
  int settled = 0;

  task automatic settle(input int quiet = 200);
    int idle;
    idle = 0;
    while (idle < quiet) begin
      @(posedge clk);
      idle = (admitted.size() == 0 && delivering.size() == 0 && started.size() == 0) ? idle + 1 : 0;
      if (edges > 2000000) begin
        fail("traffic did not drain");
        break;
      end
    end
  endtask

  task automatic drain(input int quiet = 200);
    bit lost [64];
    settle(quiet);
    foreach (lost[i])
      lost[i] = 1'b0;
    for (int i = settled; i < frames.size(); i++)
      if (frames[i].cut || frames[i].dropped)
        lost[frames[i].index] = 1'b1;
    settled = frames.size();
    foreach (lost[i])
      if (lost[i])
        write_next_pn(i, pn[i]);
  endtask

  // FRAMES
  logic [63:0] sci_of [16];
  logic [63:0] pn [64];                     // next PN to send on each association
  bit          staged [64];                 // an install is staged and not yet acknowledged
  assoc_t      staged_assoc [64];

  function automatic byte_array_t random_plain(input int length, input logic [47:0] source);
    byte_array_t plain;
    plain = new[length];
    foreach (plain[i])
      plain[i] = 8'($urandom);
    plain[0] = 8'h02;
    for (int i = 0; i < 6; i++)
      plain[6 + i] = source[47 - 8 * i -: 8];
    return plain;
  endfunction

  // A protected frame of size octets on association index at its next PN, with an explicit or
  // implied SCI, predicted against the model as it stands. While an install of the association
  // is staged, the frame's outcome under the new key is kept too.
  function automatic frame_t make_frame(input int index, input int size, input bit explicit_sci, input string kind,
                                        input bit corrupt = 1'b0, input bit mac_error = 1'b0);
    sectag_options_t options;
    frame_t          frame;
    channel_state_t  unchanged;
    options.an           = 2'(index);
    options.explicit_sci = explicit_sci;
    options.sci          = sci_of[index / 4];
    options.end_station  = 1'b0;
    options.single_copy  = 1'b0;
    options.encrypt      = 1'b1;
    options.corrupt_icv  = corrupt;
    options.short_length = -1;
    frame = new;
    frame.id = frames.size();
    frame.index = index;
    frame.pn = pn[index];
    frame.kind = kind;
    frame.mac_error = mac_error;
    frame.installs = installs[index];
    if (staged[index])
      unchanged = state;
    frame.build(random_plain(size - (explicit_sci ? 32 : 24), sci_of[index / 4][63:16]), options, state);
    if (staged[index])
      frame.build_new(staged_assoc[index], unchanged);
    pn[index]++;
    if (kind != "other" && !class_known.exists(kind)) begin
      class_known[kind] = 1'b1;
      class_order.push_back(kind);
    end
    frames.push_back(frame);
    return frame;
  endfunction

  task automatic frame_on(input int index, input int size, input bit explicit_sci, input string kind,
                          input bit corrupt = 1'b0, input int earliest = 0);
    frame_t frame;
    frame = make_frame(index, size, explicit_sci, kind, corrupt);
    send(frame, earliest);
  endtask

  task automatic filler(input int index, input int count);
    for (int n = 0; n < count; n++)
      frame_on(index, 60, n % 2 == 0, "other");
  endtask

  function automatic assoc_t random_assoc();
    assoc_t assoc;
    assoc.key         = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    assoc.hash_subkey = aes256_encrypt(assoc.key, '0);
    assoc.salt        = {$urandom, $urandom, $urandom};
    assoc.ssci        = $urandom;
    assoc.next_pn     = 64'd1;
    assoc.enable      = 1'b1;
    assoc.exhausted   = 1'b0;
    return assoc;
  endfunction

  // CONFIGURATION
  // The registers that a core reset clears, all but REPLAY_WINDOW.
  task automatic configure_tables();
    for (int sc = 0; sc < 16; sc++) begin
      register_write(REG_SCI_TABLE + 8'(2 * sc), sci_of[sc][31:0]);
      register_write(REG_SCI_TABLE + 8'(2 * sc + 1), sci_of[sc][63:32]);
    end
    register_write(REG_SCI_VALID, 32'hffff);
    register_write(REG_ASSOC_ENABLE0, 32'h1111_1111);
    register_write(REG_ASSOC_ENABLE1, 32'h1111_1111);
  endtask

  task automatic set_window(input int window);
    state.window = 32'(window);
    register_write(REG_REPLAY_WINDOW, 32'(window));
  endtask

  // RUNS OF IN-ORDER TRAFFIC
  // count associations (AN 0 of secure channels 0 up) in turn, and the first two frames of each
  // as warm-up.
  task automatic round_robin(input int count, input int rounds, input int size, input bit explicit_sci,
                             input string kind, input bit load = 1'b0);
    for (int r = 0; r < rounds; r++) begin
      if (load && r == 2)
        load_begin();
      for (int sc = 0; sc < count; sc++)
        frame_on(4 * sc, size, explicit_sci, r < 2 ? "warm_up" : kind);
    end
    if (load)
      load_end(kind);
    drain();
  endtask

  // Associations are taken at random. Unless loose is set, every association first sends once
  // in random order, and then one that has seen OTHERS_LIMIT frames of others since its own
  // goes next. The first round leaves no two associations at the same count, so that only
  // one can reach the limit at a time.
  task automatic mixed_run(input int count, input int total, input string kind, input bit loose = 1'b0);
    int seen [16];
    int others [16];
    int order [16];
    int longest;
    int sc;
    foreach (seen[i]) begin
      seen[i] = 0;
      others[i] = 0;
      order[i] = i;
    end
    for (int i = count - 1; i > 0; i--) begin
      sc = $urandom_range(i);
      {order[i], order[sc]} = {order[sc], order[i]};
    end

    longest = 0;
    for (int n = 0; n < total; n++) begin
      sc = $urandom_range(count - 1);
      if (!loose && n < count)
        sc = order[n];
      for (int i = 0; i < count; i++)
        if (!loose && others[i] >= OTHERS_LIMIT)
          sc = i;
      if (seen[sc] > 0 && others[sc] > longest)
        longest = others[sc];
      frame_on(4 * sc, $urandom_range(200, 60), 1'($urandom_range(1)), seen[sc] < 2 ? "warm_up" : kind);
      seen[sc]++;
      for (int i = 0; i < count; i++)
        others[i] = (i == sc) ? 0 : others[i] + 1;
    end
    $display("class %s: up to %0d frames of others between two of one association", kind, longest);
    if (!loose) begin
      checks++;
      if (longest > OTHERS_LIMIT)
        fail($sformatf("class %s: %0d frames of others between two of one association, limit %0d", kind,
                       longest, OTHERS_LIMIT));
    end
    drain();
  endtask

  // Lost frames in in-order traffic on association 4, alone or in turn with association 8. With
  // two associations a frame of association 8 comes between.
  task automatic gap_run(input int gap, input int count, input bit explicit_sci);
    int    ring [2];
    string kind;
    ring = '{4, 8};
    kind = $sformatf("pn_gap_%0d", gap);
    if (gap == 2)
      kind = (count == 1) ? "pn_gap_2_alone" : "pn_gap_2_between";
    for (int n = 0; n < 12; n++)
      frame_on(ring[n % count], 60, explicit_sci, "other");
    pn[4] += 64'(gap);
    frame_on(4, 60, explicit_sci, kind);
    for (int n = 0; n < 8; n++)
      frame_on(ring[(n + 1) % count], 60, explicit_sci, "after_gap");
    for (int n = 0; n < 4; n++)
      frame_on(ring[(n + 1) % count], 60, explicit_sci, "other");
    drain();
  endtask

  // Minimum frames on association 4, each 10 PNs above the last, at line rate or with their
  // starts spacing cycles apart.
  task automatic unexpected_run(input int spacing, input string kind);
    int start;
    start = edges + 20;
    load_begin();
    for (int n = 0; n < 40; n++) begin
      pn[4] += 9;
      frame_on(4, 60, n % 2 == 0, kind, 1'b0, spacing == 0 ? 0 : start + spacing * n);
    end
    if (spacing == 0)
      load_end(kind);
    drain();
    check_next_pn(4);
  endtask

  // Frames of 200 to 400 bytes at line rate on association 4, alone or in turn with association
  // 8, each 10 to 200 PNs above the last one sent on its association. A frame whose last beat
  // comes fewer than LONG_TAIL cycles after its SecTAG beat fails the run, since it would not
  // be held.
  task automatic long_run(input int count, input bit explicit_sci);
    int     ring [2];
    int     index;
    frame_t frame;
    ring = '{4, 8};
    for (int n = 0; n < 12; n++) begin
      index = ring[n % count];
      pn[index] += 64'($urandom_range(199, 9));
      frame = make_frame(index, $urandom_range(400, 200), explicit_sci, "unexpected_long");
      send(frame);
      checks++;
      if (frame.last_edge - frame.tag_edge < LONG_TAIL)
        fail($sformatf("frame %0d: last beat %0d edges after the SecTAG beat, wanted %0d or more", frame.id,
                       frame.last_edge - frame.tag_edge, LONG_TAIL));
    end
    drain();
  endtask

  // PLACED FIRST FRAMES
  // The access is made once alone to learn its latency, and then again beside a frame whose
  // SecTAG beat is sampled distance edges after the edge that acknowledges it. Both times it
  // follows an idle channel, so the latency repeats.
  typedef enum int {NEXT_PN_ACCESS, INSTALL_ACCESS, WINDOW_ACCESS} access_t;

  task automatic last_access(input access_t access, input int index, input logic [63:0] next_pn,
                             input int at_edge = 0);
    case (access)
      NEXT_PN_ACCESS: begin
        register_write(REG_NEXT_PN + 8'(2 * index), next_pn[31:0]);
        register_write(REG_NEXT_PN + 8'(2 * index + 1), next_pn[63:32], at_edge);
      end
      INSTALL_ACCESS: register_write(REG_INSTALL, 32'h300 | 32'(index), at_edge);
      default:        register_write(REG_REPLAY_WINDOW, state.window, at_edge);
    endcase
  endtask

  task automatic placed_frame(input access_t access, input int index, input int distance, input int latency,
                              input bit explicit_sci, input string kind);
    frame_t      frame;
    int          request;
    logic [63:0] next_pn;
    next_pn = pn[index];
    frame = make_frame(index, 60, explicit_sci, kind);
    request = edges + 40;
    fork
      last_access(access, index, next_pn, request);
      send(frame, request + latency + distance - 1);
    join
    checks++;
    if (frame.tag_edge - access_end != distance)
      fail($sformatf("frame %0d: SecTAG beat %0d edges after the access, wanted %0d", frame.id,
                     frame.tag_edge - access_end, distance));
  endtask

  task automatic core_reset();
    drain();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (16) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    foreach (record_frame[i])
      record_frame[i] = null;
    writing = null;
    repeat (20) @(posedge clk);
    foreach (state.assoc[i])
      state.assoc[i].exhausted = 1'b0;
    configure_tables();
  endtask

  // DIRECTED RUNS
  // The next PN that the frames from first on leave on an association, from the value before
  // them. Frames are taken one at a time in arrival order, and each frame that passed raises the
  // value past its PN.
  function automatic void follow_outcomes(input int index, input int first, input logic [63:0] previous);
    logic [63:0] next_pn;
    next_pn = previous;
    for (int i = first; i < frames.size(); i++)
      if (frames[i].index == index && frames[i].verdict_edge >= 0 && !frames[i].cut
          && frames[i].verdict.status == VERDICT_PASS && frames[i].pn + 64'd1 > next_pn)
        next_pn = frames[i].pn + 64'd1;
    state.assoc[index].next_pn = next_pn;
  endfunction

  // A frame 10 PNs ahead and the next frame behind it, whose start is swept so that its PN read
  // meets the first frame's verdict. A forged frame (bad ICV, 1000 PNs ahead) then takes the
  // first frame's context slot, on association 4 or 8, and must restore the next PN.
  task automatic follower_run(input int victim, input int earliest, input int latest);
    frame_t first;
    frame_t second;
    int     seen;
    int     count;
    string  met;
    seen = read_at_verdict;
    met = "";
    for (int delay = earliest; delay <= latest; delay++) begin
      filler(4, 2);
      filler(8, 1);
      drain(QUIET);
      pn[4] += 10;
      first = make_frame(4, 60, 1'b1, "other");
      second = make_frame(4, 60, 1'b1, "follower_pointer");
      count = read_at_verdict;
      send(first);
      send(second, first.first_edge + delay);
      drain(QUIET);
      if (read_at_verdict != count)
        met = {met, $sformatf(" %0d", delay)};
      pn[victim] += 1000;
      frame_on(victim, 60, 1'b1, "follower_pointer", 1'b1);
      pn[victim] -= 1001;
      drain(QUIET);
      check_next_pn(victim);
    end
    $display("class follower_pointer: forged frame on association %0d, PN read in the verdict cycle at delays%s",
             victim, met);
    checks++;
    if (read_at_verdict == seen)
      fail($sformatf("follower_pointer: no PN read met its predecessor's verdict (forged frame on association %0d)",
                     victim));
  endtask

  // MAC_ERROR frames 100 PNs ahead on association 4, decided before their own tag mask is in.
  task automatic mac_error_run();
    frame_t frame;
    int     seen;
    seen = mac_error_unmasked;
    for (int n = 0; n < 2; n++) begin
      filler(4, 6);
      drain(QUIET);
      pn[4] += 100;
      frame = make_frame(4, 60, n == 0, "mac_error_jump", 1'b0, 1'b1);
      send(frame);
      drain(QUIET);
      check_next_pn(4);
    end
    checks++;
    if (mac_error_unmasked == seen)
      fail("mac_error_jump: no MAC_ERROR frame restored before its tag mask was in");
  endtask

  // While the plaintext credits are held, a long frame on association 8 fills the ingress FIFO.
  // On association 4 a MAC_ERROR frame 100 PNs ahead follows, decided at once, and the next frame
  // behind it, which claims the mask that the first asked for and is cut after its PN beat. It
  // is decided before that mask is in. The cut beat moves with the length of the long frame.
  task automatic cut_run();
    frame_t      error;
    frame_t      frame;
    logic [63:0] previous;
    int          first;
    int          seen;
    seen = cut_unmasked;
    for (int size = 328; size <= 376; size += 8) begin
      filler(4, 2);
      filler(8, 1);
      drain(QUIET);
      previous = state.assoc[4].next_pn;
      first = frames.size();
      plain_hold = 1'b1;
      frame_on(8, size, 1'b1, "other");
      pn[4] += 100;
      error = make_frame(4, 60, 1'b1, "mac_error_jump", 1'b0, 1'b1);
      frame = make_frame(4, 60, 1'b0, "mac_error_jump");
      send(error);
      send(frame);
      repeat (60) @(posedge clk);
      plain_hold = 1'b0;
      settle(QUIET);
      follow_outcomes(4, first, previous);
      check_next_pn(4);
      drain(QUIET);
    end
    $display("class mac_error_jump: %0d cut frames restored before their tag mask was in", cut_unmasked - seen);
    checks++;
    if (cut_unmasked == seen)
      fail("mac_error_jump: no cut frame restored before its tag mask was in");
  endtask

  // An install of association 4 swept over the wait of a frame that has read its key. The frame
  // ahead of it is 2^29 PNs ahead, so the frame waits for that frame's verdict before its PN
  // read. The sweep starts 22 cycles after the first frame's start, near the second frame's key
  // read. A frame under the new key follows.
  task automatic install_wait_run();
    frame_t      jump;
    frame_t      behind;
    assoc_t      fresh;
    logic [63:0] previous;
    int          first;
    int          start;
    int          between;
    int          read_new;
    between = 0;
    read_new = 0;
    for (int delay = 0; delay <= 40; delay += 8) begin
      filler(4, 4);
      drain(QUIET);
      fresh = random_assoc();
      stage_words(fresh);
      staged[4] = 1'b1;
      staged_assoc[4] = fresh;
      previous = state.assoc[4].next_pn;
      first = frames.size();
      pn[4] += 64'h2000_0000;
      jump = make_frame(4, 60, 1'b1, "other");
      behind = make_frame(4, 60, 1'b0, "install_wait");
      start = edges + 10;
      fork
        begin
          send(jump, start);
          send(behind);
        end
        register_write(REG_INSTALL, 32'h300 | 32'd4, start + 22 + delay);
      join
      staged[4] = 1'b0;
      take_key(4, fresh);
      settle(QUIET);
      if (!behind.read_new && behind.verdict_edge > install_edge)
        between++;
      read_new += int'(behind.read_new);
      follow_outcomes(4, first, previous);
      frame_on(4, 60, 1'b1, "install_wait");
      settle(QUIET);
      check_next_pn(4);
    end
    $display("class install_wait: of 6 frames, %0d read the new key and %0d read the old key and were decided after the install",
             read_new, between);
    checks++;
    if (between == 0)
      fail("install_wait: no install fell between a frame's key read and its verdict");
  endtask

  // An in-order frame on association 4 with an install swept over its key read and its check,
  // and two frames under the new key after it.
  task automatic install_ask_run();
    frame_t      frame;
    assoc_t      fresh;
    logic [63:0] previous;
    int          first;
    int          start;
    int          read_new;
    read_new = 0;
    for (int delay = 0; delay <= 16; delay++) begin
      filler(4, 2);
      drain(QUIET);
      fresh = random_assoc();
      stage_words(fresh);
      staged[4] = 1'b1;
      staged_assoc[4] = fresh;
      previous = state.assoc[4].next_pn;
      first = frames.size();
      frame = make_frame(4, 60, 1'b1, "install_ask");
      start = edges + 10;
      fork
        send(frame, start);
        register_write(REG_INSTALL, 32'h300 | 32'd4, start + delay);
      join
      staged[4] = 1'b0;
      take_key(4, fresh);
      settle(QUIET);
      read_new += int'(frame.read_new);
      follow_outcomes(4, first, previous);
      for (int k = 0; k < 2; k++)
        frame_on(4, 60, 1'b1, "install_ask");
      settle(QUIET);
      check_next_pn(4);
    end
    $display("class install_ask: %0d of 17 frames read the new key", read_new);
    checks++;
    if (read_new == 0 || read_new == 17)
      fail("install_ask: the installs did not fall on both sides of the key read");
  endtask

  // A NEXT_PN write of association 4 while association 8 sends at line rate, and the first frame
  // on association 4 at least 40 cycles after the access. The write is swept over 9 cycles.
  task automatic prime_run();
    frame_t frame;
    bit     written;
    int     seen;
    seen = prime_held;
    for (int delay = 6; delay <= 14; delay++) begin
      filler(4, 2);
      filler(8, 2);
      drain(QUIET);
      written = 1'b0;
      fork
        begin
          while (!written)
            frame_on(8, 60, 1'b1, "other");
          while (edges + 20 < access_end + 40)
            frame_on(8, 60, 1'b1, "other");
          frame = make_frame(4, 60, 1'b1, "prime_cut");
          send(frame, access_end + 40);
          filler(8, 2);
        end
        begin
          last_access(NEXT_PN_ACCESS, 4, pn[4], edges + 80 + delay);
          written = 1'b1;
        end
      join
      drain(QUIET);
      checks++;
      if (frame.tag_edge - access_end < 40)
        fail($sformatf("frame %0d: SecTAG beat %0d edges after the access, wanted 40 or more", frame.id,
                       frame.tag_edge - access_end));
    end
    $display("class prime_cut: %0d times the written association's masks waited for a frame's", prime_held - seen);
    checks++;
    if (prime_held == seen)
      fail("prime_cut: the written association's masks never met a frame's");
  endtask

  // Four associations in turn, two back-to-back minimum frames each.
  task automatic burst_run(input bit explicit_sci);
    for (int r = 0; r < 6; r++)
      for (int sc = 0; sc < 4; sc++)
        for (int b = 0; b < 2; b++)
          frame_on(4 * sc, 60, explicit_sci, r < 2 ? "warm_up" : "bursts_four");
    drain();
  endtask

  // Pairs at line rate on association 4: a frame 10 PNs ahead, then one 6 below it.
  task automatic reorder_run();
    filler(4, 8);
    drain();
    for (int n = 0; n < 40; n++) begin
      pn[4] += 10;
      frame_on(4, 60, 1'b1, "reorder_after_jump");
      pn[4] -= 7;
      frame_on(4, 60, 1'b0, "reorder_after_jump");
      pn[4] += 6;
    end
    drain();
    check_next_pn(4);
  endtask

  // FIGURES
  // A long frame writes its advance before its last beat, and a class whose frames all do so, or
  // write nothing, shows a write-back of -1.
  function automatic void report(input string kind);
    int worst_verdict;
    int worst_write;
    int count;
    int cut;
    int dropped;
    int verdict_cycles;
    int write_cycles;
    worst_verdict = -1;
    worst_write = -1;
    count = 0;
    cut = 0;
    dropped = 0;
    foreach (frames[i]) begin
      if (frames[i].kind != kind)
        continue;
      if (frames[i].dropped || frames[i].cut) begin
        if (frames[i].dropped)
          dropped++;
        else
          cut++;
        continue;
      end
      if (kind == "slot_wait" && !frames[i].waited)
        continue;
      count++;
      if (frames[i].verdict_edge < 0) begin
        fail($sformatf("frame %0d of class %s has no verdict", i, kind));
        continue;
      end
      verdict_cycles = frames[i].verdict_edge - frames[i].last_edge;
      write_cycles = frames[i].write_edge - frames[i].last_edge;
      if (verdict_cycles > worst_verdict)
        worst_verdict = verdict_cycles;
      if (frames[i].write_edge >= 0 && write_cycles > worst_write)
        worst_write = write_cycles;
    end
    $display("FIGURE verdict_cycles_%s %0d", kind, worst_verdict);
    $display("FIGURE writeback_cycles_%s %0d", kind, worst_write);
    $display("FIGURE cut_%s %0d", kind, cut);
    $display("FIGURE dropped_%s %0d", kind, dropped);
    if (load_of.exists(kind))
      $display("FIGURE round_unit_load_%s %.1f", kind, load_of[kind]);
    $display("class %s: %0d frames measured", kind, count);
    if (is_missed(kind))
      $display("class %s: listed miss, %0d frames over the bound", kind, over_bound.exists(kind) ? over_bound[kind] : 0);
    else if (is_held(kind))
      $display("class %s: held to the bound, %0d late frames let through behind a late frame", kind,
               let_through.exists(kind) ? let_through[kind] : 0);
    if (count == 0)
      fail($sformatf("no frame of class %s was measured", kind));
  endfunction

  // HELD FRAMES
  // Verdicts leave in frame order, so the frames behind a late frame that is not held (warm-up or
  // another class), a cut frame or one that waited for a context slot can miss the bound while
  // they catch up. Up to FRAME_RECORDS of them are let through, until a frame is in bound again.
  // A held frame must be neither cut nor dropped, and must write its advance if it raises the
  // next PN. A late frame inside the window raises nothing and writes nothing.
  int let_through [string];
  int over_bound [string];                  // frames of a listed miss over the bound

  function automatic void check_held();
    int  catch_up;
    int  verdict_cycles;
    int  write_cycles;
    bit  late;
    catch_up = 0;
    foreach (HELD_CLASS[k]) begin
      checks++;
      if (!class_known.exists(HELD_CLASS[k]))
        fail($sformatf("held class %s has no frames", HELD_CLASS[k]));
    end
    foreach (frames[i]) begin
      if (frames[i].dropped) begin
        if (is_held(frames[i].kind))
          fail($sformatf("frame %0d of held class %s was dropped", i, frames[i].kind));
        continue;
      end
      verdict_cycles = frames[i].verdict_edge - frames[i].last_edge;
      write_cycles = frames[i].write_edge - frames[i].last_edge;
      late = verdict_cycles > BOUND || (frames[i].write_edge >= 0 && write_cycles > BOUND);
      if (is_held(frames[i].kind) && frames[i].cut)
        fail($sformatf("frame %0d of held class %s was cut", i, frames[i].kind));
      else if (is_held(frames[i].kind) && frames[i].advances && frames[i].write_edge < 0)
        fail($sformatf("frame %0d of held class %s wrote no advance", i, frames[i].kind));
      if (frames[i].cut || frames[i].waited || (late && !is_held(frames[i].kind))) begin
        catch_up = FRAME_RECORDS;
      end else if (!late) begin
        catch_up = 0;
      end else if (catch_up > 0) begin
        catch_up--;
        let_through[frames[i].kind] = let_through.exists(frames[i].kind) ? let_through[frames[i].kind] + 1 : 1;
      end else if (is_missed(frames[i].kind)) begin
        catch_up = FRAME_RECORDS;
        over_bound[frames[i].kind] = over_bound.exists(frames[i].kind) ? over_bound[frames[i].kind] + 1 : 1;
      end else begin
        fail($sformatf("frame %0d of held class %s: verdict %0d and write-back %0d cycles after its last beat, bound %0d",
                       i, frames[i].kind, verdict_cycles, write_cycles, BOUND));
      end
      if (is_held(frames[i].kind))
        checks++;
    end
    foreach (MISSED_CLASS[k]) begin
      checks++;
      if (!over_bound.exists(MISSED_CLASS[k]))
        fail($sformatf("listed miss %s is in bound", MISSED_CLASS[k]));
    end
  endfunction

  // Every frame that was not dropped must have its verdict and its whole plaintext, or a
  // prefix of it when cut.
  function automatic void check_outputs();
    int cut;
    int dropped;
    cut = 0;
    dropped = 0;
    foreach (frames[i]) begin
      if ($test$plusargs("verbose"))
        $display("frame %0d %s association %0d PN %0d octets %0d first %0d last %0d verdict %0d write %0d waited %0d cut %0d dropped %0d",
                 i, frames[i].kind, frames[i].index, frames[i].pn, frames[i].octets.size(), frames[i].first_edge,
                 frames[i].last_edge, frames[i].verdict_edge, frames[i].write_edge, frames[i].waited, frames[i].cut,
                 frames[i].dropped);
      checks++;
      if (frames[i].dropped) begin
        dropped++;
        continue;
      end
      if (frames[i].cut)
        cut++;
      if (frames[i].verdict_edge < 0 || !frames[i].delivered)
        fail($sformatf("frame %0d has no verdict or no plaintext", i));
      else if (!frames[i].cut && !frames[i].whole)
        fail($sformatf("frame %0d: plaintext ends early without a cut", i));
    end
    $display("all frames: %0d sent, %0d cut, %0d dropped", frames.size(), cut, dropped);
  endfunction

  // SEQUENCE
  initial begin
    assoc_t assoc;
    int     ring [3];
    int     seed;
    int     latency;
    int     rounds;
    int     counts [6];
    int     release_edge;
    string  kind;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    state.window = 32'd64;
    for (int i = 0; i < 16; i++) begin
      sci_of[i] = {16'h0a00 + 16'(i), 32'h2233_4455, 16'h0001};
      state.sci[i] = sci_of[i];
      state.sci_valid[i] = 1'b1;
    end
    for (int a = 0; a < 64; a++) begin
      state.assoc[a] = '{key: '0, hash_subkey: '0, salt: '0, ssci: '0, next_pn: '0, enable: 1'b0, exhausted: 1'b0};
      pn[a] = 1;
    end

    // Reset long enough for the channel's checks to judge from its end.
    repeat (10) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (20) @(posedge clk);

    // AN 0 of every secure channel, associations 0, 4 and up to 60.
    for (int sc = 0; sc < 16; sc++) begin
      assoc = random_assoc();
      install(4 * sc, assoc);
      write_next_pn(4 * sc, 64'd1);
      state.assoc[4 * sc].enable = 1'b1;
    end
    configure_tables();
    set_window(64);

    // IN ORDER, ONE AND TWO ASSOCIATIONS
    for (int n = 0; n < 30; n++)
      frame_on(4, 60 + 4 * (n % 9), n % 2 == 0, n >= WARM_UP ? "in_order" : "other");
    for (int n = 0; n < 40; n++)
      frame_on(n % 2 == 0 ? 4 : 8, 60 + 8 * (n % 5), n % 3 == 0, n >= 2 * WARM_UP ? "in_order" : "other");
    drain();

    // FIRST FRAME AFTER A NEXT_PN WRITE
    // The value written is the one expected, which still drops the masks computed ahead.
    for (int n = 0; n < 4; n++) begin
      write_next_pn(4, pn[4]);
      frame_on(4, 60 + 32 * n, 1'b1, "next_pn_write");
      for (int k = 0; k < 3; k++)
        frame_on(4, 60, 1'b0, "other");
      drain();
    end

    // FIRST FRAME AFTER A KEY INSTALL
    for (int n = 0; n < 4; n++) begin
      install(4, random_assoc());
      frame_on(4, 60 + 32 * n, n % 2 == 0, "key_install");
      for (int k = 0; k < 3; k++)
        frame_on(4, 60, 1'b0, "other");
      drain();
    end

    // PN JUMP AFTER IN-ORDER FRAMES
    for (int n = 0; n < 4; n++) begin
      for (int k = 0; k < 6; k++)
        frame_on(4, 60, 1'b1, "other");
      pn[4] += 100;
      frame_on(4, 60 + 16 * n, 1'b1, "pn_jump");
      drain();
    end

    // THREE ASSOCIATIONS IN TURN, EACH IN ORDER
    ring = '{4, 8, 12};
    for (int n = 0; n < 45; n++)
      frame_on(ring[n % 3], 60 + 8 * (n % 4), n % 2 == 0, n >= 9 ? "third_association" : "other");
    drain();
    foreach (ring[i])
      check_next_pn(ring[i]);

    // FRAMES THAT WAIT FOR A CONTEXT SLOT
    // The plaintext credits are kept back for 200 to 400 cycles while a 400-byte frame and then
    // minimum frames arrive, all with unexpected PNs, and frames go on for 200 cycles after the
    // credits return. The long frame's counter blocks fill the keystream buffer, and a slot is
    // freed only once its frame's blocks are dispatched, so later frames wait for a slot. With
    // minimum frames alone the ingress FIFO fills first, and frames are cut or dropped and
    // seldom wait.
    for (int hold = 200; hold <= 400; hold += 20) begin
      release_edge = edges + hold;
      fork
        begin
          plain_hold = 1'b1;
          repeat (hold) @(posedge clk);
          plain_hold = 1'b0;
        end
        for (int n = 0; edges < release_edge + 200; n++) begin
          pn[4] += 10;
          frame_on(4, n == 0 ? 400 : 60, n % 2 == 0, "slot_wait");
        end
      join
      drain();
    end
    filler(4, 4);
    drain();
    check_next_pn(4);

    // IN-ORDER FRAME AFTER AN ICV FAILURE
    // The failed frame restores the next PN, so the frame after it arrives one PN ahead of
    // the table.
    for (int n = 0; n < 4; n++) begin
      for (int k = 0; k < 6; k++)
        frame_on(4, 60, 1'b1, "other");
      frame_on(4, 60, 1'b1, "other", 1'b1);
      frame_on(4, 60 + 16 * n, 1'b1, "after_failure");
      drain();
    end

    // ONE SKIPPED PN AFTER IN-ORDER FRAMES
    // The frame finds the mask that the frame before it started for the PN after next.
    for (int n = 0; n < 4; n++) begin
      for (int k = 0; k < 6; k++)
        frame_on(4, 60, 1'b1, "other");
      pn[4] += 1;
      frame_on(4, 60 + 16 * n, 1'b1, "pn_skip");
      drain();
    end
    check_next_pn(4);

    // MINIMUM FRAMES OVER 1 TO 16 ASSOCIATIONS
    // At least 8 rounds after the two of warm-up, with explicit and with implied SCIs, then
    // random lengths in random association order. Up to four associations, no association
    // waits for more than OTHERS_LIMIT frames of others. On four the random run is 160 frames
    // long, so that the limit is reached, and a run as long without the limit follows on the
    // same associations. Eight and sixteen have no limit.
    counts = '{1, 2, 3, 4, 8, 16};
    foreach (counts[i]) begin
      rounds = 2 + ((32 / counts[i] > 8) ? 32 / counts[i] : 8);
      kind = $sformatf("in_order_%0d", counts[i]);
      round_robin(counts[i], rounds, 60, 1'b1, kind);
      round_robin(counts[i], rounds, 60, 1'b0, kind);
      kind = $sformatf("in_order_mixed_%0d", counts[i]);
      if (counts[i] == 4) begin
        mixed_run(4, 160, kind);
        mixed_run(4, 160, "in_order_mixed_4_loose", 1'b1);
      end else begin
        mixed_run(counts[i], counts[i] * rounds, kind, counts[i] > 4);
      end
    end

    // LONGEST COMMON FRAMES ON ONE ASSOCIATION
    round_robin(1, 18, 1518, 1'b1, "in_order_1", 1'b1);
    for (int sc = 0; sc < 16; sc++)
      check_next_pn(4 * sc);

    // ONE LOST FRAME
    foreach (counts[i])
      if (counts[i] <= 2)
        for (int gap = 1; gap <= 100; gap = (gap == 2) ? 100 : gap + 1) begin
          gap_run(gap, counts[i], 1'b1);
          gap_run(gap, counts[i], 1'b0);
        end
    check_next_pn(4);
    check_next_pn(8);

    // FRAME ONE PLACE LATE
    // PN n + 1 goes ahead of n, which must pass within a window of 32.
    set_window(32);
    for (int n = 0; n < 4; n++) begin
      filler(4, 8);
      pn[4] += 1;
      frame_on(4, 60, n % 2 == 0, "other");
      pn[4] -= 2;
      frame_on(4, 60, n % 2 == 0, "reordered");
      pn[4] += 1;
      filler(4, 6);
      drain();
    end
    set_window(64);
    check_next_pn(4);

    // FRAME BEHIND A LATE ONE
    // The late frame's PN is 10 past the expected one. Behind it comes a frame on the same
    // association, or on the other of two in turn.
    for (int n = 0; n < 4; n++) begin
      for (int k = 0; k < 8; k++)
        frame_on(n < 2 ? 4 : (k % 2 == 0 ? 8 : 4), 60, n % 2 == 0, "other");
      pn[4] += 10;
      frame_on(4, 60, n % 2 == 0, "other");
      frame_on(4, 60, n % 2 == 0, "behind_late_same");
      filler(4, 4);
      drain();
    end
    for (int n = 0; n < 4; n++) begin
      for (int k = 0; k < 8; k++)
        frame_on(k % 2 == 0 ? 8 : 4, 60, n % 2 == 0, "other");
      pn[4] += 10;
      frame_on(4, 60, n % 2 == 0, "other");
      frame_on(8, 60, n % 2 == 0, "behind_late_other");
      for (int k = 0; k < 4; k++)
        frame_on(k % 2 == 0 ? 4 : 8, 60, n % 2 == 0, "other");
      drain();
    end
    check_next_pn(4);
    check_next_pn(8);

    // NO FRAME WITH THE EXPECTED PN
    // Design review finding 15 at the channel. Cut and dropped frames restore nothing in the
    // model, so the next PN is written again after each spacing.
    unexpected_run(0, "unexpected_every_frame");
    unexpected_run(24, "unexpected_every_frame_24");
    unexpected_run(32, "unexpected_every_frame_32");
    unexpected_run(40, "unexpected_every_frame_40");

    // UNEXPECTED PNS IN LONG FRAMES
    for (int count = 1; count <= 2; count++) begin
      long_run(count, 1'b1);
      long_run(count, 1'b0);
    end
    check_next_pn(4);
    check_next_pn(8);

    // FIRST FRAME AT A SET DISTANCE FROM A NEXT_PN WRITE OR A KEY INSTALL
    for (int distance = 0; distance <= 40; distance += 40) begin
      for (int n = 0; n < 2; n++) begin
        filler(4, 6);
        drain();
        last_access(NEXT_PN_ACCESS, 4, pn[4]);
        latency = access_end - access_start;
        filler(4, 6);
        drain();
        placed_frame(NEXT_PN_ACCESS, 4, distance, latency, n == 0, $sformatf("after_next_pn_write_%0d", distance));
        filler(4, 3);
        drain();
      end
    end
    for (int distance = 0; distance <= 40; distance += 40) begin
      for (int n = 0; n < 2; n++) begin
        filler(4, 6);
        drain();
        stage_install(4, random_assoc());
        last_access(INSTALL_ACCESS, 4, pn[4]);
        latency = access_end - access_start;
        filler(4, 6);
        drain();
        placed_frame(INSTALL_ACCESS, 4, distance, latency, n == 0, $sformatf("after_key_install_%0d", distance));
        filler(4, 3);
        drain();
      end
    end
    check_next_pn(4);

    // FIRST FRAME AFTER A CORE RESET
    // The key, SA and PN memories keep their contents, and REPLAY_WINDOW is the last register
    // written again.
    for (int distance = 0; distance <= 40; distance += 40) begin
      for (int n = 0; n < 2; n++) begin
        filler(4, 6);
        core_reset();
        last_access(WINDOW_ACCESS, 4, pn[4]);
        latency = access_end - access_start;
        repeat (200) @(posedge clk);
        placed_frame(WINDOW_ACCESS, 4, distance, latency, n == 0, $sformatf("after_core_reset_%0d", distance));
        filler(4, 3);
        drain();
      end
    end
    check_next_pn(4);

    // FOLLOWER READ IN ITS PREDECESSOR'S VERDICT CYCLE
    follower_run(4, 40, 44);
    follower_run(8, 40, 44);

    // RESTORE BEFORE THE TAG MASK IS IN
    mac_error_run();
    cut_run();

    // INSTALL AGAINST A FRAME'S KEY READ AND CHECK
    install_wait_run();
    install_ask_run();

    // FIRST FRAME AFTER A NEXT_PN WRITE, WITH OTHER TRAFFIC AT LINE RATE
    prime_run();

    // FOUR ASSOCIATIONS IN BURSTS OF TWO
    burst_run(1'b1);
    burst_run(1'b0);
    for (int sc = 0; sc < 4; sc++)
      check_next_pn(4 * sc);

    // REORDERED FRAME AFTER EVERY PN JUMP
    // The channel cuts some of these frames at line rate, so the class is measured only.
    reorder_run();

    check_held();
    foreach (class_order[i])
      report(class_order[i]);
    check_outputs();
    $display("%0d checks, %0d failed", checks, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
