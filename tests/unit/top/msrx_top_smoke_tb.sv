// Smoke test of msrx_top with stand-in channels: registers, resets, frames and completions.
module msrx_top_smoke_tb;
  import msrx_pkg::*;

  localparam int CLK_HALF  = 355;
  localparam int PCLK_HALF = 5000;

  logic                   clk;
  logic                   rst_n;
  logic                   pclk;
  logic                   presetn;
  logic                   scan_en;
  logic                   scan_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic [5:0]             mac_valid;
  logic [5:0]             mac_sof;
  logic [5:0]             mac_eof;
  logic [5:0][63:0]       mac_data;
  logic [5:0][3:0]        mac_bytes;
  logic [5:0]             mac_err;
  logic                   axis_tvalid;
  logic                   axis_tready;
  logic [255:0]           axis_tdata;
  logic [31:0]            axis_tkeep;
  logic                   axis_tlast;
  logic [2:0]             axis_tid;
  logic                   cpl_valid;
  logic                   cpl_ready;
  logic [2:0]             cpl_channel;
  logic [5:0]             cpl_assoc;
  logic [3:0]             cpl_status;
  logic [10:0]            cpl_length;
  logic                   apb_psel;
  logic                   apb_penable;
  logic                   apb_pwrite;
  logic [15:0]            apb_paddr;
  logic [31:0]            apb_pwdata;
  logic [31:0]            apb_prdata;
  logic                   apb_pready;
  logic                   apb_pslverr;

  msrx_top dut (
    .clk, .rst_n, .pclk, .presetn, .scan_en, .scan_mode, .scan_in, .scan_out,
    .mac0_valid (mac_valid[0]), .mac0_sof (mac_sof[0]), .mac0_eof (mac_eof[0]),
    .mac0_data (mac_data[0]), .mac0_bytes (mac_bytes[0]), .mac0_err (mac_err[0]),
    .mac1_valid (mac_valid[1]), .mac1_sof (mac_sof[1]), .mac1_eof (mac_eof[1]),
    .mac1_data (mac_data[1]), .mac1_bytes (mac_bytes[1]), .mac1_err (mac_err[1]),
    .mac2_valid (mac_valid[2]), .mac2_sof (mac_sof[2]), .mac2_eof (mac_eof[2]),
    .mac2_data (mac_data[2]), .mac2_bytes (mac_bytes[2]), .mac2_err (mac_err[2]),
    .mac3_valid (mac_valid[3]), .mac3_sof (mac_sof[3]), .mac3_eof (mac_eof[3]),
    .mac3_data (mac_data[3]), .mac3_bytes (mac_bytes[3]), .mac3_err (mac_err[3]),
    .mac4_valid (mac_valid[4]), .mac4_sof (mac_sof[4]), .mac4_eof (mac_eof[4]),
    .mac4_data (mac_data[4]), .mac4_bytes (mac_bytes[4]), .mac4_err (mac_err[4]),
    .mac5_valid (mac_valid[5]), .mac5_sof (mac_sof[5]), .mac5_eof (mac_eof[5]),
    .mac5_data (mac_data[5]), .mac5_bytes (mac_bytes[5]), .mac5_err (mac_err[5]),
    .axis_tvalid, .axis_tready, .axis_tdata, .axis_tkeep, .axis_tlast, .axis_tid,
    .cpl_valid, .cpl_ready, .cpl_channel, .cpl_assoc, .cpl_status, .cpl_length,
    .apb_psel, .apb_penable, .apb_pwrite, .apb_paddr, .apb_pwdata, .apb_prdata,
    .apb_pready, .apb_pslverr
  );

  // CLOCKS
  // The core clock can be slowed to the scan shift rate to test the handshake when the
  // core side answers late.
  bit slow_clock;

  initial begin
    clk        = 1'b0;
    slow_clock = 1'b0;
    forever begin
      if (slow_clock) begin
        #(PCLK_HALF) clk = ~clk;
      end else begin
        #(CLK_HALF) clk = ~clk;
      end
    end
  end

  initial begin
    pclk = 1'b0;
    #1234;
    forever #(PCLK_HALF) pclk = ~pclk;
  end

  // CHECK BOOKKEEPING
  int failures;
  int checks;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // SCOREBOARD
  // Expected bytes, frame lengths and completions of each channel are kept in ring buffers
  // rather than queues, because Verilator loses the contents of an array of queues.
  localparam int BYTE_RING  = 16384;
  localparam int FRAME_RING = 1024;

  logic [7:0]  expect_bytes [CHANNELS][BYTE_RING];
  int          expect_length [CHANNELS][FRAME_RING];
  logic [20:0] expect_cpl [CHANNELS][FRAME_RING];
  int          bytes_in [CHANNELS];
  int          bytes_out [CHANNELS];
  int          lengths_in [CHANNELS];
  int          lengths_out [CHANNELS];
  int          cpls_in [CHANNELS];
  int          cpls_out [CHANNELS];
  int          frames_sent [CHANNELS];
  int          frames_completed [CHANNELS];
  int          frame_bytes [CHANNELS];
  int          verdict_tally [9];
  int          transfers;
  int          channel_transfers [CHANNELS];
  bit          monitor_on;
  bit          held_valid;
  logic [291:0] held_payload;
  bit          cpl_held;
  logic [23:0] cpl_held_payload;
  bit          cpl_taken;            // a completion was accepted in the last cycle
  int          cpl_accepted;

  initial forever begin
    int          c;
    int          count;
    logic [20:0] want_cpl;
    @(posedge clk);
    if (!rst_n) begin
      held_valid = 1'b0;
      cpl_held   = 1'b0;
      cpl_taken  = 1'b0;
    end else if (monitor_on) begin
      check(!$isunknown({axis_tvalid, cpl_valid}), "valid outputs known");

      if (cpl_held) begin
        check(cpl_valid, "cpl_valid held until cpl_ready");
        check({cpl_channel, cpl_assoc, cpl_status, cpl_length} == cpl_held_payload,
              "completion held until cpl_ready");
      end
      check(!(cpl_taken && cpl_valid && cpl_ready), "at most one completion every two cycles");
      cpl_held         = cpl_valid && !cpl_ready;
      cpl_held_payload = {cpl_channel, cpl_assoc, cpl_status, cpl_length};
      cpl_taken        = cpl_valid && cpl_ready;
      cpl_accepted    += int'(cpl_taken);

      // completions first, so one in the same cycle as its tlast counts as early
      if (cpl_valid && cpl_ready) begin
        c = int'(cpl_channel);
        check(c < CHANNELS, "completion channel in range");
        if (c < CHANNELS) begin
          check(cpls_out[c] < cpls_in[c], $sformatf("completion of channel %0d expected", c));
          if (cpls_out[c] < cpls_in[c]) begin
            want_cpl = expect_cpl[c][cpls_out[c] % FRAME_RING];
            cpls_out[c]++;
            check({cpl_assoc, cpl_status, cpl_length} == want_cpl,
                  $sformatf("completion of channel %0d: got %h want %h", c,
                            {cpl_assoc, cpl_status, cpl_length}, want_cpl));
          end
          check(frames_completed[c] < frames_sent[c],
                $sformatf("completion of channel %0d after its tlast", c));
          frames_completed[c]++;
        end
      end

      if (held_valid) begin
        check(axis_tvalid, "tvalid held until tready");
        check({axis_tdata, axis_tkeep, axis_tlast, axis_tid} == held_payload,
              "payload held until tready");
      end
      held_valid   = axis_tvalid && !axis_tready;
      held_payload = {axis_tdata, axis_tkeep, axis_tlast, axis_tid};

      if (axis_tvalid && axis_tready) begin
        c     = int'(axis_tid);
        count = $countones(axis_tkeep);
        transfers++;
        if (c < CHANNELS) begin
          channel_transfers[c]++;
        end
        check(!$isunknown({axis_tlast, axis_tid, axis_tkeep}), "transfer control known");
        check(c < CHANNELS, "tid in range");
        check(axis_tkeep == 32'((64'd1 << count) - 1), "tkeep contiguous from byte 0");
        check(axis_tlast || axis_tkeep == '1, "only the last transfer partial");
        if (c < CHANNELS) begin
          for (int b = 0; b < count; b++) begin
            if (bytes_out[c] == bytes_in[c]) begin
              check(1'b0, $sformatf("channel %0d: unexpected byte", c));
              break;
            end
            check(axis_tdata[8*b +: 8] == expect_bytes[c][bytes_out[c] % BYTE_RING],
                  $sformatf("channel %0d: byte %0d of the frame", c, frame_bytes[c] + b));
            bytes_out[c]++;
          end
          frame_bytes[c] += count;
          if (axis_tlast) begin
            check(lengths_out[c] < lengths_in[c]
                  && expect_length[c][lengths_out[c] % FRAME_RING] == frame_bytes[c],
                  $sformatf("channel %0d: frame length %0d", c, frame_bytes[c]));
            lengths_out[c]++;
            frame_bytes[c] = 0;
            frames_sent[c]++;
          end
        end
      end
    end
  end

  // MAC DRIVERS
  // A link sends at most 4 beats in any 7 cycles.
  int mac_cycle;

  initial begin
    mac_cycle = 0;
    forever begin
      @(posedge clk);
      mac_cycle++;
    end
  end

  task automatic send_frame(input int c, input int length, input logic [7:0] byte0,
                            input logic [7:0] byte1, input logic [7:0] byte2, input int gap);
    logic [7:0] frame [];
    logic [3:0] status;
    frame    = new[length];
    for (int i = 0; i < length; i++) begin
      frame[i] = 8'($urandom);
    end
    frame[0] = byte0;
    frame[1] = byte1;
    frame[2] = byte2;
    status   = byte0[3:0] <= 4'd8 ? byte0[3:0] : VERDICT_UNTAGGED;
    for (int i = 0; i < length; i++) begin
      expect_bytes[c][bytes_in[c] % BYTE_RING] = frame[i];
      bytes_in[c]++;
    end
    expect_length[c][lengths_in[c] % FRAME_RING] = length;
    lengths_in[c]++;
    expect_cpl[c][cpls_in[c] % FRAME_RING] = {byte1[5:0], status, 11'(length)};
    cpls_in[c]++;
    verdict_tally[status]++;
    for (int beat = 0; beat * 8 < length; beat++) begin
      @(negedge clk);
      while (mac_cycle % 7 >= 4) begin
        mac_valid[c] = 1'b0;
        @(negedge clk);
      end
      mac_valid[c] = 1'b1;
      mac_sof[c]   = beat == 0;
      mac_eof[c]   = (beat + 1) * 8 >= length;
      mac_bytes[c] = mac_eof[c] ? 4'(length - beat * 8) : 4'd8;
      mac_err[c]   = 1'b0;
      for (int b = 0; b < 8; b++) begin
        mac_data[c][8*b +: 8] = beat * 8 + b < length ? frame[beat * 8 + b] : 8'd0;
      end
    end
    @(negedge clk);
    mac_valid[c] = 1'b0;
    repeat (gap) @(negedge clk);
  endtask

  function automatic int standin_backlog();
    int sizes [CHANNELS];
    int largest;
    sizes[0] = dut.u_channel0.beats.size();
    sizes[1] = dut.u_channel1.beats.size();
    sizes[2] = dut.u_channel2.beats.size();
    sizes[3] = dut.u_channel3.beats.size();
    sizes[4] = dut.u_channel4.beats.size();
    sizes[5] = dut.u_channel5.beats.size();
    largest  = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      largest = sizes[c] > largest ? sizes[c] : largest;
    end
    return largest;
  endfunction

  function automatic int standin_errors();
    return dut.u_channel0.errors + dut.u_channel1.errors + dut.u_channel2.errors
         + dut.u_channel3.errors + dut.u_channel4.errors + dut.u_channel5.errors;
  endfunction

  // SENDERS
  // SHORT: 65-byte frames at the 50G rate. RANDOM: random lengths, verdicts and gaps.
  // LONG: 256-byte frames back to back.
  typedef enum {SHORT, RANDOM, LONG} traffic_t;

  int senders_busy;

  task automatic start_senders(input int frames, input traffic_t traffic);
    senders_busy += CHANNELS;
    for (int c = 0; c < CHANNELS; c++) begin
      fork
        automatic int channel = c;
        begin
          for (int f = 0; f < frames; f++) begin
            case (traffic)
              SHORT:   send_frame(channel, 65, 8'(f % 11), 8'(channel * 8 + f), 8'(f % 5), 5);
              RANDOM:  send_frame(channel, 60 + $urandom_range(0, 200), 8'($urandom_range(0, 15)),
                                  8'($urandom), 8'($urandom_range(0, 40)), $urandom_range(0, 20));
              default: send_frame(channel, 256, 8'h01, 8'(channel), 8'd0, 0);
            endcase
          end
          senders_busy--;
        end
      join_none
    end
  endtask

  task automatic wait_drained(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      bit drained;
      @(posedge clk);
      drained = 1'b1;
      for (int c = 0; c < CHANNELS; c++) begin
        drained &= bytes_out[c] == bytes_in[c] && cpls_out[c] == cpls_in[c];
      end
      if (drained) begin
        break;
      end
    end
  endtask

  // APB MASTER
  task automatic apb_transfer(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic error);
    @(negedge pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = addr;
    apb_pwdata  = wdata;
    @(negedge pclk);
    apb_penable = 1'b1;
    do @(negedge pclk); while (!apb_pready);
    rdata = apb_prdata;
    error = apb_pslverr;
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [15:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic        error;
    apb_transfer(1'b1, addr, wdata, rdata, error);
    check(!error, $sformatf("write %h completes without error", addr));
  endtask

  task automatic apb_expect(input logic [15:0] addr, input logic [31:0] want);
    logic [31:0] rdata;
    logic        error;
    apb_transfer(1'b0, addr, 32'd0, rdata, error);
    check(!error && rdata == want, $sformatf("read %h: got %h want %h", addr, rdata, want));
  endtask

  initial forever begin
    @(posedge pclk);
    if (!presetn) begin
      check(!apb_pready, "pready low while presetn is low");
    end
  end

  // PRESETN AT ANY POINT OF AN ACCESS
  // An access to channel 0 is cut off by presetn after the given delay, and a new write
  // follows at once, repeated while it ends with PSLVERR. The new write must be done
  // exactly once and before its pready, the old one at most once and before the new one.
  int presetn_retries;

  task automatic presetn_cut(input int delay, input int reset_cycles, input logic [15:0] old_addr,
                             input logic [31:0] old_data, input logic [31:0] new_data);
    int     base;
    int     old_seen;
    int     new_seen;
    int     old_index;
    int     new_index;
    int     tries;
    longint new_done;
    logic [31:0] rdata_cut;
    logic        error_cut;
    base = dut.u_channel0.writes;
    @(negedge pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b1;
    apb_paddr   = old_addr;
    apb_pwdata  = old_data;
    @(negedge pclk);
    apb_penable = 1'b1;
    repeat (delay / 100) begin
      #100;
      if (apb_pready) begin
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
      end
    end
    presetn     = 1'b0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    repeat (reset_cycles) @(posedge pclk);
    #100;
    presetn = 1'b1;
    tries   = 0;
    do begin
      apb_transfer(1'b1, 16'h0044, new_data, rdata_cut, error_cut);
      tries++;
    end while (error_cut && tries < 10);
    new_done = $time;
    presetn_retries += tries - 1;
    check(!error_cut, "write after presetn completes");
    repeat (500) @(posedge clk);
    old_seen  = 0;
    new_seen  = 0;
    old_index = -1;
    new_index = -1;
    for (int i = base; i < dut.u_channel0.writes; i++) begin
      if (dut.u_channel0.write_data[i] == old_data) begin
        old_seen++;
        old_index = i;
      end
      if (dut.u_channel0.write_data[i] == new_data && dut.u_channel0.write_addr[i] == 8'h11) begin
        new_seen++;
        new_index = i;
        check(dut.u_channel0.write_time[i] < new_done,
              $sformatf("presetn after %0d ps: new write at %0t done before its pready at %0t", delay,
                        dut.u_channel0.write_time[i], new_done));
      end
    end
    check(new_seen == 1, $sformatf("presetn after %0d ps: new write done once (%0d)", delay, new_seen));
    check(old_seen <= 1, $sformatf("presetn after %0d ps: old write done at most once", delay));
    check(old_seen == 0 || old_index < new_index, "old write before the new one");
  endtask

  // RST_N AT ANY POINT OF AN ACCESS
  // An access that ends with PSLVERR is never performed after the core domain leaves
  // reset, one that ends without it is performed at most once, and the next access works.
  task automatic rst_n_cut(input int delay, input logic [15:0] addr, input logic [31:0] data,
                           output logic ended_in_error);
    logic [31:0] rdata_cut;
    logic        error_cut;
    fork
      apb_transfer(1'b1, addr, data, rdata_cut, error_cut);
      begin
        repeat (delay / 100) #100;
        rst_n = 1'b0;
        repeat (16) @(posedge clk);
        rst_n = 1'b1;
      end
    join
    repeat (500) @(posedge clk);
    check(dut.u_channel0.writes <= (error_cut ? 0 : 1),
          $sformatf("rst_n after %0d ps: %0d writes after reset, error %0d", delay,
                    dut.u_channel0.writes, error_cut));
    ended_in_error = error_cut;
    apb_write(16'h0000, data);
    apb_expect(16'h0000, data);
  endtask

  // STIMULUS
  logic [31:0] rdata;
  logic        error;
  longint      done_time;
  int          first_writes;

  initial begin
    failures        = 0;
    checks          = 0;
    senders_busy    = 0;
    presetn_retries = 0;
    transfers       = 0;
    cpl_accepted    = 0;
    monitor_on      = 1'b0;
    rst_n           = 1'b1;
    presetn         = 1'b1;
    scan_en         = 1'b0;
    scan_mode       = 1'b0;
    scan_in         = '0;
    mac_valid       = '0;
    mac_sof         = '0;
    mac_eof         = '0;
    mac_err         = '0;
    mac_bytes       = '0;
    mac_data        = '0;
    axis_tready     = 1'b1;
    cpl_ready       = 1'b1;
    apb_psel        = 1'b0;
    apb_penable     = 1'b0;
    apb_pwrite      = 1'b0;
    apb_paddr       = '0;
    apb_pwdata      = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      channel_transfers[c] = 0;
      frames_sent[c]       = 0;
      frames_completed[c]  = 0;
      frame_bytes[c]       = 0;
      bytes_in[c]          = 0;
      bytes_out[c]         = 0;
      lengths_in[c]        = 0;
      lengths_out[c]       = 0;
      cpls_in[c]           = 0;
      cpls_out[c]          = 0;
    end
    for (int v = 0; v < 9; v++) begin
      verdict_tally[v] = 0;
    end

    // RESET
    #1;
    rst_n   = 1'b0;
    presetn = 1'b0;
    repeat (3) @(posedge pclk);
    repeat (16) @(posedge clk);
    check(!axis_tvalid && !cpl_valid, "valid outputs low in reset");
    #77;
    rst_n   = 1'b1;
    presetn = 1'b1;
    monitor_on = 1'b1;
    repeat (20) @(posedge clk);
    check(!$isunknown({apb_pready, apb_pslverr, axis_tvalid, cpl_valid}), "control outputs known after reset");

    // REGISTERS
    $display("INFO %0t: %s", $time, "registers");
    apb_write(16'h0000, 32'hA5A5_0001);
    apb_expect(16'h0000, 32'hA5A5_0001);
    check(dut.ctrl_word[0] == 32'hA5A5_0001, "CTRL carried whole to channel 0");
    apb_expect(16'h0004, 32'h5A5A_FFFE);
    apb_write(16'h4008, 32'h0000_0020);
    apb_expect(16'h4008, 32'h0000_0020);
    check(dut.u_channel4.registers[REG_REPLAY_WINDOW] == 32'h20, "REPLAY_WINDOW forwarded to channel 4");
    check(dut.u_channel1.writes == 0 && dut.u_channel0.writes == 0, "no other channel written");
    apb_expect(16'h7000, 32'h4D53_5258);
    apb_expect(16'h7004, {16'd0, 8'(CHANNEL_ROUND_UNITS), 8'(CHANNELS)});
    apb_write(16'h6008, 32'hFFFF_FFFF);
    apb_expect(16'h6008, 32'h0);
    apb_write(16'h0400, 32'hFFFF_FFFF);
    apb_expect(16'h0000, 32'hA5A5_0001);
    apb_expect(16'h0400, 32'h0);
    apb_write(16'h5001, 32'h1234_5678);
    check(dut.u_channel5.ctrl_word == 32'h0, "write to an unaligned address has no effect");

    // ONE FRAME
    $display("INFO %0t: %s", $time, "one frame");
    @(negedge clk);
    axis_tready = 1'b0;
    send_frame(2, 70, 8'h01, 8'h2A, 8'd3, 4);
    repeat (30) @(negedge clk);
    check(cpls_out[2] == 0, "no completion before tlast is accepted");
    axis_tready = 1'b1;
    repeat (40) @(negedge clk);
    check(frames_completed[2] == 1 && bytes_out[2] == 70, "frame and completion on channel 2");
    apb_expect(16'h2000 + 16'h180 + 16'(4 * VERDICT_UNTAGGED), 32'd1);

    // PRESETN DURING A SLOW ACCESS
    // A NEXT_PN write waits in channel 0 when presetn cuts it off, and a new write follows
    // at once. The new write must be performed as its own, after the old one.
    $display("INFO %0t: %s", $time, "presetn during a slow access");
    first_writes = dut.u_channel0.writes;
    @(negedge pclk);
    apb_psel    = 1'b1;
    apb_pwrite  = 1'b1;
    apb_paddr   = 16'h0204;
    apb_pwdata  = 32'h0000_00AB;
    @(negedge pclk);
    apb_penable = 1'b1;
    wait (dut.cfg_valid[0]);
    @(posedge pclk);
    #100;
    presetn     = 1'b0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    repeat (3) @(posedge pclk);
    #100;
    presetn = 1'b1;
    apb_transfer(1'b1, 16'h0008, 32'h0000_0077, rdata, error);
    done_time = $time;
    check(!error, "write after presetn completes without error");
    check(dut.u_channel0.writes == first_writes + 2, "both writes performed in channel 0");
    if (dut.u_channel0.writes == first_writes + 2) begin
      check(dut.u_channel0.write_addr[first_writes] == 8'h81, "NEXT_PN write performed first");
      check(dut.u_channel0.write_addr[first_writes + 1] == REG_REPLAY_WINDOW
            && dut.u_channel0.write_data[first_writes + 1] == 32'h77, "new write performed as its own");
      check(dut.u_channel0.write_time[first_writes + 1] < done_time, "new write done before its pready");
    end
    apb_expect(16'h0008, 32'h0000_0077);
    apb_expect(16'h0204, 32'h0000_00AB);
    for (int step = 0; step < 40; step++) begin
      presetn_cut(step * 1700, 1 + step % 3, 16'h0040, 32'hF000_0000 + step, 32'hE000_0000 + step);
    end
    for (int step = 0; step < 12; step++) begin
      presetn_cut(step * 3100, 3, 16'h020C, 32'hD000_0000 + step, 32'hC000_0000 + step);
    end

    check(standin_errors() == 0, "stand-in credit and access checks");

    // ACCESS DURING RST_N
    $display("INFO %0t: %s", $time, "access during rst_n");
    #333;
    rst_n = 1'b0;
    repeat (40) @(posedge clk);
    apb_transfer(1'b1, 16'h1000, 32'h0000_0055, rdata, error);
    check(error, "access during rst_n completes with PSLVERR");
    check(!axis_tvalid && !cpl_valid, "valid outputs low in reset");
    repeat (20) @(posedge clk);
    #123;
    rst_n = 1'b1;
    apb_transfer(1'b1, 16'h1000, 32'h0000_0066, rdata, error);
    repeat (20) @(posedge clk);
    apb_expect(16'h1000, error ? 32'h0 : 32'h66);
    apb_expect(16'h0000, 32'h0);
    apb_expect(16'h1000 + 16'h180 + 16'(4 * VERDICT_UNTAGGED), 32'd0);
    for (int v = 0; v < 9; v++) begin
      verdict_tally[v] = 0;
    end

    // RST_N DURING ACCESSES
    $display("INFO %0t: %s", $time, "rst_n during accesses");
    for (int step = 0; step < 30; step++) begin
      rst_n_cut(step * 2300, 16'h0044, 32'hB000_0000 + step, error);
    end
    rst_n_cut(200000, 16'h0204, 32'hA000_0000, error);
    check(error, "slow access cut by rst_n ends with PSLVERR");

    // SLOW CORE CLOCK
    // With the core clock at the pclk rate and presetn one cycle long, the acknowledge of
    // a cut access can still be high when the bridge leaves reset.
    $display("INFO %0t: %s", $time, "presetn with a slow core clock");
    @(negedge clk);
    slow_clock = 1'b1;
    for (int step = 0; step < 40; step++) begin
      presetn_cut(step * 7000, 1, 16'h0040, 32'h9000_0000 + step, 32'h8000_0000 + step);
    end
    $display("INFO %0d accesses after presetn ended with PSLVERR", presetn_retries);
    @(negedge clk);
    slow_clock = 1'b0;
    repeat (20) @(posedge clk);
    for (int v = 0; v < 9; v++) begin
      verdict_tally[v] = 0;
    end
    apb_write(16'h0000, 32'h0);

    // TRAFFIC ON ALL CHANNELS
    // 65-byte frames at 50G need 0.9 transfers a cycle, so any cycle that the merge loses
    // shows as a growing backlog in the channels.
    $display("INFO %0t: %s", $time, "traffic on all channels");
    start_senders(30, SHORT);
    begin
      int backlog;
      backlog = 0;
      repeat (700) begin
        @(posedge clk);
        backlog = backlog > standin_backlog() ? backlog : standin_backlog();
      end
      check(backlog <= 2, $sformatf("no backlog at 0.9 transfers a cycle (largest %0d beats)", backlog));
      $display("INFO largest stand-in backlog %0d beats", backlog);
    end
    wait (senders_busy == 0);

    // RANDOM BACK-PRESSURE
    $display("INFO %0t: %s", $time, "random back-pressure");
    start_senders(8, RANDOM);
    for (int i = 0; i < 3000 || senders_busy != 0; i++) begin
      @(negedge clk);
      axis_tready = $urandom_range(0, 9) < 7;
      cpl_ready   = $urandom_range(0, 9) < 6;
    end
    @(negedge clk);
    axis_tready = 1'b1;
    cpl_ready   = 1'b1;
    wait_drained(3000);
    for (int c = 0; c < CHANNELS; c++) begin
      check(bytes_out[c] == bytes_in[c] && cpls_out[c] == cpls_in[c],
            $sformatf("channel %0d delivered every frame and completion", c));
    end
    check(standin_errors() == 0, "stand-in credit and access checks");

    // LONG STALL
    // Minimum frames on channel 0 and 1,518-byte frames on channel 1 while tready is low for
    // 2,000 cycles, so every egress buffer, transfer register and output register is full
    // when it rises. Both readies then toggle at random, which exercises every tready edge.
    $display("INFO %0t: %s", $time, "long stall");
    senders_busy += 2;
    fork
      begin
        for (int f = 0; f < 150; f++) begin
          send_frame(0, 60, 8'(f % 11), 8'(f), 8'(f % 5), 2);
        end
        senders_busy--;
      end
      begin
        for (int f = 0; f < 6; f++) begin
          send_frame(1, 1518, 8'h01, 8'(8 + f), 8'd0, 2);
        end
        senders_busy--;
      end
    join_none
    repeat (100) @(negedge clk);
    axis_tready = 1'b0;
    repeat (2000) @(negedge clk);
    check(axis_tvalid, "a transfer waits through the stall");
    axis_tready = 1'b1;
    repeat (300) @(negedge clk);
    for (int i = 0; i < 1500 || senders_busy != 0; i++) begin
      @(negedge clk);
      axis_tready = 1'($urandom_range(0, 1));
      cpl_ready   = 1'($urandom_range(0, 1));
    end
    @(negedge clk);
    axis_tready = 1'b1;
    cpl_ready   = 1'b1;
    wait_drained(3000);
    for (int c = 0; c < 2; c++) begin
      check(bytes_out[c] == bytes_in[c] && cpls_out[c] == cpls_in[c],
            $sformatf("channel %0d delivered every frame and completion after the long stall", c));
    end
    check(standin_errors() == 0, "stand-in credit and access checks");

    // COMPLETION BACK-PRESSURE
    // cpl_ready follows one pattern per run: random, mostly low, every second cycle, every
    // third cycle, and long stalls with short openings.
    $display("INFO %0t: %s", $time, "completion back-pressure");
    for (int pattern = 0; pattern < 5; pattern++) begin
      start_senders(6, RANDOM);
      for (int i = 0; i < 1500 || senders_busy != 0; i++) begin
        @(negedge clk);
        case (pattern)
          0:       cpl_ready = 1'($urandom_range(0, 1));
          1:       cpl_ready = $urandom_range(0, 9) == 0;
          2:       cpl_ready = i % 2 == 0;
          3:       cpl_ready = i % 3 == 0;
          default: cpl_ready = i % 40 >= 32;
        endcase
      end
      @(negedge clk);
      cpl_ready = 1'b1;
      wait_drained(3000);
      for (int c = 0; c < CHANNELS; c++) begin
        check(bytes_out[c] == bytes_in[c] && cpls_out[c] == cpls_in[c],
              $sformatf("pattern %0d: channel %0d delivered every frame and completion", pattern, c));
      end
    end
    check(standin_errors() == 0, "stand-in credit and access checks");

    // COMPLETION RATE
    // Eight completions wait in every queue, so the 80 cycles after cpl_ready rises must
    // take exactly 40 of them.
    $display("INFO %0t: %s", $time, "completion rate");
    @(negedge clk);
    cpl_ready = 1'b0;
    start_senders(8, SHORT);
    wait (senders_busy == 0);
    repeat (300) @(negedge clk);
    begin
      int waiting;
      int first;
      waiting = 0;
      for (int c = 0; c < CHANNELS; c++) begin
        waiting += frames_sent[c] - frames_completed[c];
      end
      check(waiting > 40, $sformatf("completions waiting for the rate run (%0d)", waiting));
      first     = cpl_accepted;
      cpl_ready = 1'b1;
      repeat (80) @(negedge clk);
      check(cpl_accepted - first == 40,
            $sformatf("one completion every two cycles (%0d in 80)", cpl_accepted - first));
    end
    wait_drained(3000);
    for (int c = 0; c < CHANNELS; c++) begin
      check(bytes_out[c] == bytes_in[c] && cpls_out[c] == cpls_in[c],
            $sformatf("channel %0d delivered every frame and completion after the rate run", c));
    end

    // FAIRNESS
    // Every channel has more to send than a half-rate stream can take, so each must get
    // a sixth of the transfers.
    $display("INFO %0t: %s", $time, "fairness");
    start_senders(30, LONG);
    repeat (200) @(negedge clk);
    for (int c = 0; c < CHANNELS; c++) begin
      channel_transfers[c] = 0;
    end
    repeat (600) begin
      @(negedge clk);
      axis_tready = 1'b0;
      @(negedge clk);
      axis_tready = 1'b1;
    end
    begin
      int fewest;
      int most;
      fewest = channel_transfers[0];
      most   = channel_transfers[0];
      for (int c = 1; c < CHANNELS; c++) begin
        fewest = channel_transfers[c] < fewest ? channel_transfers[c] : fewest;
        most   = channel_transfers[c] > most ? channel_transfers[c] : most;
      end
      check(fewest * 10 >= most * 9, $sformatf("fair share under back-pressure: %0d to %0d transfers", fewest, most));
      $display("INFO fairness: %0d to %0d transfers a channel", fewest, most);
    end
    wait (senders_busy == 0);
    wait_drained(3000);
    for (int c = 0; c < CHANNELS; c++) begin
      check(bytes_out[c] == bytes_in[c] && cpls_out[c] == cpls_in[c],
            $sformatf("channel %0d delivered every frame and completion after the fairness run", c));
    end
    for (int v = 0; v < 9; v++) begin
      logic [31:0] total;
      total = 0;
      for (int c = 0; c < CHANNELS; c++) begin
        apb_transfer(1'b0, 16'(c * 32'h1000 + 32'h180 + 4 * v), 32'd0, rdata, error);
        total += rdata;
      end
      check(total == 32'(verdict_tally[v]), $sformatf("COUNT of verdict %0d: %0d want %0d", v, total, verdict_tally[v]));
    end

    $display("INFO %0d transfers", transfers);
    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) begin
      $fatal(1, "smoke test failed");
    end
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "timeout");
  end

endmodule
