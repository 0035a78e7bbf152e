// Unit testbench of the AES-256 round unit against FIPS 197 and a behavioural model.
module msrx_aes_unit_tb;

  localparam int TAG_W          = 12;
  localparam int LATENCY        = 28;
  localparam int RANDOM_BLOCKS  = 400;
  localparam int STEADY_CYCLES  = 700;

  // FIPS 197, Appendix C.3
  localparam logic [255:0] FIPS_KEY    = 256'h000102030405060708090a0b0c0d0e0f101112131415161718191a1b1c1d1e1f;
  localparam logic [127:0] FIPS_PLAIN  = 128'h00112233445566778899aabbccddeeff;
  localparam logic [127:0] FIPS_CIPHER = 128'h8ea2b7ca516745bfeafc49904b496089;

  logic             clk;
  logic             rst_n;
  logic             in_valid;
  logic             in_ready;
  logic [255:0]     in_key;
  logic [127:0]     in_block;
  logic [TAG_W-1:0] in_tag;
  logic             out_valid;
  logic [127:0]     out_block;
  logic [TAG_W-1:0] out_tag;
  logic             idle;

  msrx_aes_unit #(.TAG_W(TAG_W)) dut (.*);

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // BEHAVIOURAL AES-256
  logic [7:0] sbox_table [256];

  function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product = 8'h00;
    logic [7:0] shifted = a;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (b[bit_index])
        product ^= shifted;
      shifted = {shifted[6:0], 1'b0} ^ (shifted[7] ? 8'h1b : 8'h00);
    end
    return product;
  endfunction

  function automatic logic [7:0] sbox_value(input logic [7:0] x);
    logic [7:0] inverse = 8'h01;
    logic [7:0] result;
    // x^254 is the inverse, and 0 maps to 0
    for (int power = 0; power < 254; power++)
      inverse = gf_mul(inverse, x);
    if (x == 8'h00)
      inverse = 8'h00;
    for (int bit_index = 0; bit_index < 8; bit_index++)
      result[bit_index] = inverse[bit_index] ^ inverse[(bit_index + 4) % 8] ^ inverse[(bit_index + 5) % 8]
                        ^ inverse[(bit_index + 6) % 8] ^ inverse[(bit_index + 7) % 8];
    return result ^ 8'h63;
  endfunction

  function automatic logic [127:0] aes256_encrypt(input logic [255:0] key, input logic [127:0] block);
    logic [31:0] words [60];
    logic [7:0]  state [16];
    logic [7:0]  temp  [16];
    logic [31:0] word;
    logic [7:0]  round_constant = 8'h01;
    logic [127:0] result;

    for (int index = 0; index < 8; index++)
      words[index] = key[255 - 32 * index -: 32];
    for (int index = 8; index < 60; index++) begin
      word = words[index - 1];
      if (index % 8 == 0) begin
        word = {word[23:0], word[31:24]};
        word = {sbox_table[word[31:24]], sbox_table[word[23:16]], sbox_table[word[15:8]], sbox_table[word[7:0]]};
        word[31:24] ^= round_constant;
        round_constant = gf_mul(round_constant, 8'h02);
      end else if (index % 8 == 4) begin
        word = {sbox_table[word[31:24]], sbox_table[word[23:16]], sbox_table[word[15:8]], sbox_table[word[7:0]]};
      end
      words[index] = words[index - 8] ^ word;
    end

    for (int index = 0; index < 16; index++)
      state[index] = block[127 - 8 * index -: 8] ^ words[index / 4][31 - 8 * (index % 4) -: 8];

    for (int round = 1; round <= 14; round++) begin
      for (int index = 0; index < 16; index++)
        temp[index] = sbox_table[state[index]];
      for (int column = 0; column < 4; column++)
        for (int row = 0; row < 4; row++)
          state[row + 4 * column] = temp[row + 4 * ((column + row) % 4)];
      if (round != 14) begin
        for (int column = 0; column < 4; column++) begin
          logic [7:0] a0 = state[4 * column];
          logic [7:0] a1 = state[4 * column + 1];
          logic [7:0] a2 = state[4 * column + 2];
          logic [7:0] a3 = state[4 * column + 3];
          state[4 * column]     = gf_mul(a0, 8'h02) ^ gf_mul(a1, 8'h03) ^ a2 ^ a3;
          state[4 * column + 1] = a0 ^ gf_mul(a1, 8'h02) ^ gf_mul(a2, 8'h03) ^ a3;
          state[4 * column + 2] = a0 ^ a1 ^ gf_mul(a2, 8'h02) ^ gf_mul(a3, 8'h03);
          state[4 * column + 3] = gf_mul(a0, 8'h03) ^ a1 ^ a2 ^ gf_mul(a3, 8'h02);
        end
      end
      for (int index = 0; index < 16; index++)
        state[index] ^= words[4 * round + index / 4][31 - 8 * (index % 4) -: 8];
    end

    for (int index = 0; index < 16; index++)
      result[127 - 8 * index -: 8] = state[index];
    return result;
  endfunction

  // SCOREBOARD
  typedef struct {
    logic [127:0]     cipher;
    logic [TAG_W-1:0] tag;
    longint           due;
  } expected_t;

  expected_t        expected [$];
  longint           cycle;
  int               passed = 0;
  int               failed = 0;
  int               accepted;
  int               paired;                    // accepted in the cycle after another, other key
  int               reloaded;                  // accepted as a slot's last round ends
  logic [255:0]     last_key;
  longint           last_cycle;
  logic [127:0]     seen_block;                // at the last out_valid
  logic [TAG_W-1:0] seen_tag;

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL cycle %0d: %s", cycle, message);
    end
  endtask

  initial begin
    cycle      = 0;
    accepted   = 0;
    paired     = 0;
    reloaded   = 0;
    last_cycle = -2;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (rst_n && expected.size() != 0 && cycle < expected[0].due && idle)
      check(1'b0, "idle with a block in flight");

    if (rst_n && in_valid && in_ready) begin
      expected.push_back('{aes256_encrypt(in_key, in_block), in_tag, cycle + longint'(LATENCY)});
      accepted <= accepted + 1;
      if (last_cycle == cycle - 1 && last_key != in_key)
        paired <= paired + 1;
      if (expected.size() != 0 && expected[0].due == cycle)
        reloaded <= reloaded + 1;
      last_key   <= in_key;
      last_cycle <= cycle;
    end

    if (rst_n && out_valid) begin
      if (expected.size() == 0) begin
        check(1'b0, "out_valid with no block in flight");
      end else begin
        automatic expected_t entry = expected.pop_front();
        check(out_block === entry.cipher && out_tag === entry.tag,
              $sformatf("tag %0h: block %h, expected %h", out_tag, out_block, entry.cipher));
        check(cycle == entry.due, $sformatf("tag %0h at cycle %0d, due %0d", out_tag, cycle, entry.due));
      end
      seen_block <= out_block;
      seen_tag   <= out_tag;
    end
  end

  // STIMULUS
  function automatic logic [255:0] random_key();
    for (int word = 0; word < 8; word++)
      random_key[32 * word +: 32] = $urandom();
  endfunction

  function automatic logic [127:0] random_block();
    for (int word = 0; word < 4; word++)
      random_block[32 * word +: 32] = $urandom();
  endfunction

  // Inputs change at the falling edge, and in_ready is read there, before the
  // rising edge that makes the transfer.
  task automatic drive_idle();
    in_valid = 1'b0;
    in_key   = random_key();
    in_block = random_block();
    in_tag   = TAG_W'($urandom());
  endtask

  task automatic send(input logic [255:0] key, input logic [127:0] block, input logic [TAG_W-1:0] tag);
    in_valid = 1'b1;
    in_key   = key;
    in_block = block;
    in_tag   = tag;
    while (!in_ready)
      @(negedge clk);
    @(negedge clk);
  endtask

  task automatic drain();
    drive_idle();
    while (expected.size() != 0)
      @(negedge clk);
    check(idle === 1'b1, "not idle after the last block");
  endtask

  logic [255:0] key;
  logic [127:0] block;
  int           start_count;

  initial begin
    for (int value = 0; value < 256; value++)
      sbox_table[value] = sbox_value(8'(value));

    // reference model against FIPS 197, Appendix C.3
    check(aes256_encrypt(FIPS_KEY, FIPS_PLAIN) == FIPS_CIPHER, "behavioural model misses FIPS 197 C.3");

    rst_n = 1'b0;
    drive_idle();
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    check(idle === 1'b1 && in_ready === 1'b1 && out_valid === 1'b0, "state after reset");

    // FIPS 197 VECTOR
    send(FIPS_KEY, FIPS_PLAIN, TAG_W'(12'h0c3));
    drain();
    check(seen_block === FIPS_CIPHER, $sformatf("FIPS 197 C.3 gave %h", seen_block));

    // BACK-TO-BACK INTO BOTH SLOTS, RANDOM KEYS
    for (int index = 0; index < RANDOM_BLOCKS; index++) begin
      key   = random_key();
      block = random_block();
      if ($urandom_range(3) == 0) begin
        drive_idle();
        repeat ($urandom_range(30)) @(negedge clk);
      end
      send(key, block, TAG_W'(index));
    end
    drain();

    // STEADY RATE, TWO BLOCKS EVERY 28 CYCLES
    start_count = accepted;
    for (int step = 0; step < STEADY_CYCLES; step++) begin
      in_valid = 1'b1;
      in_key   = random_key();
      in_block = random_block();
      in_tag   = TAG_W'(step);
      @(negedge clk);
    end
    check(accepted - start_count == STEADY_CYCLES / 14,
          $sformatf("%0d blocks accepted in %0d cycles", accepted - start_count, STEADY_CYCLES));
    drain();

    // RESET IN MID-TRAFFIC
    send(random_key(), random_block(), '0);
    send(random_key(), random_block(), '1);
    drive_idle();
    repeat (10) @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    expected.delete();
    rst_n = 1'b1;
    check(idle === 1'b1 && in_ready === 1'b1, "unit not empty after reset");
    repeat (40) begin
      @(negedge clk);
      check(out_valid === 1'b0, "out_valid after reset");
    end
    send(FIPS_KEY, FIPS_PLAIN, TAG_W'(12'h5a5));
    drain();
    check(seen_block === FIPS_CIPHER && seen_tag === TAG_W'(12'h5a5), "FIPS 197 C.3 after reset");

    $display("%0d blocks, %0d paired and %0d reloaded transfers", accepted, paired, reloaded);
    check(paired > 20 && reloaded > 50, $sformatf("%0d paired and %0d reloaded transfers", paired, reloaded));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "msrx_aes_unit failed");
    $finish;
  end

endmodule
