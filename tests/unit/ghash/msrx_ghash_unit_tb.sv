// Unit testbench of the GHASH multiply-accumulate against a bit-serial model.
module msrx_ghash_unit_tb;

  parameter int DIGIT = 64;
  parameter int RANDOM_CYCLES = 200000;

  localparam int COUNT = (128 + DIGIT - 1) / DIGIT;

  logic         clk;
  logic         rst_n;
  logic [127:0] hash_key;
  logic         clear;
  logic         blk_valid;
  logic         blk_ready;
  logic [127:0] blk_data;
  logic         blk_start;
  logic         undo;
  logic         busy;
  logic [127:0] y;

  msrx_ghash_unit #(
    .DIGIT(DIGIT)
  ) dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .hash_key (hash_key),
    .clear    (clear),
    .blk_valid(blk_valid),
    .blk_ready(blk_ready),
    .blk_data (blk_data),
    .blk_start(blk_start),
    .undo     (undo),
    .busy     (busy),
    .y        (y)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  // REFERENCE MULTIPLY
  // Algorithm 1 of "Recommendation for Block Cipher Modes of Operation:
  // Galois/Counter Mode (GCM) and GMAC", section 6.3. Bit 0 of the standard
  // is bit 127 here.
  function automatic logic [127:0] gf_multiply(input logic [127:0] x, input logic [127:0] h);
    logic [127:0] z;
    logic [127:0] v;
    z = '0;
    v = h;
    for (int i = 0; i < 128; i++) begin
      if (x[127-i]) begin
        z = z ^ v;
      end
      if (v[0]) begin
        v = (v >> 1) ^ {8'he1, 120'd0};
      end else begin
        v = v >> 1;
      end
    end
    return z;
  endfunction

  // MODEL
  // model_y is the value that y takes once the block in flight is done, and
  // model_base the value before the latest block. model_left counts the digit
  // cycles still to run.
  logic [127:0] model_y;
  logic [127:0] model_base;
  logic [127:0] model_key;
  int           model_left;
  logic         model_ready;
  int           checks;
  int           errors;
  longint       cycle;
  longint       taken;

  assign model_ready = rst_n && !clear && model_left <= 1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n || clear) begin
      model_y <= '0;
      model_base <= '0;
      model_left <= 0;
    end else begin
      logic [127:0] next_y;
      logic [127:0] next_base;
      int           next_left;
      next_y = model_y;
      next_base = model_base;
      next_left = model_left > 0 ? model_left - 1 : 0;
      if (undo && model_ready) begin
        next_y = model_base;
      end
      if (blk_valid && model_ready) begin
        logic [127:0] key;
        key = (model_left == 0 || blk_start) ? hash_key : model_key;
        next_base = blk_start ? '0 : (undo ? model_base : model_y);
        next_y = gf_multiply(next_base ^ blk_data, key);
        model_key <= key;
        next_left = COUNT;
        taken <= taken + 1;
      end
      model_y <= next_y;
      model_base <= next_base;
      model_left <= next_left;
    end
  end

  // CHECKS
  // Outputs are compared just before each rising edge, after the inputs of
  // the cycle have settled.
  task automatic check(input string what, input logic [127:0] got, input logic [127:0] expected);
    checks++;
    if (got !== expected) begin
      errors++;
      if (errors <= 10) begin
        $display("ERROR cycle %0d %s: got %032h expected %032h", cycle, what, got, expected);
      end
    end
  endtask

  always @(negedge clk) begin
    #4;
    if (rst_n) begin
      check("busy", 128'(busy), 128'(model_left > 0));
      check("blk_ready", 128'(blk_ready), 128'(model_ready));
      if (!busy) begin
        check("y", y, model_y);
      end
    end else begin
      check("blk_ready in reset", 128'(blk_ready), 128'd0);
    end
  end

  // DRIVERS
  task automatic idle_inputs();
    clear = 1'b0;
    blk_valid = 1'b0;
    blk_data = '0;
    blk_start = 1'b0;
    undo = 1'b0;
  endtask

  task automatic start_frame(input logic [127:0] key);
    @(negedge clk);
    idle_inputs();
    clear = 1'b1;
    hash_key = key;
    model_key = key;
    @(negedge clk);
    idle_inputs();
  endtask

  // One block, held until taken, with an optional undo in the same cycle.
  task automatic send_block(input logic [127:0] data, input logic with_undo);
    blk_valid = 1'b1;
    blk_data = data;
    undo = with_undo;
    #1;
    while (!blk_ready) begin
      @(negedge clk);
      #1;
    end
    @(negedge clk);
    idle_inputs();
  endtask

  task automatic wait_idle();
    while (busy) begin
      @(negedge clk);
    end
  endtask

  // KNOWN ANSWERS
  // Test cases 3 and 4 of "The Galois/Counter Mode of Operation (GCM)",
  // revised submission to NIST, Appendix B. Test case 3 hashes no AAD and 64
  // bytes of ciphertext, test case 4 hashes 20 bytes of AAD and 60 bytes of
  // ciphertext, each padded with zeros to a whole block.
  localparam logic [127:0] CASE_KEY = 128'hb83b533708bf535d0aa6e52980d53b78;

  localparam logic [127:0] CIPHER [4] = '{
    128'h42831ec2217774244b7221b784d0d49c,
    128'he3aa212f2c02a4e035c17e2329aca12e,
    128'h21d514b25466931c7d8f6a5aac84aa05,
    128'h1ba30b396a0aac973d58e091473f5985
  };

  localparam logic [127:0] CASE3_LENGTHS = 128'h00000000000000000000000000000200;
  localparam logic [127:0] CASE3_GHASH = 128'h7f1b32b81b820d02614f8895ac1d4eac;

  localparam logic [127:0] CASE4_AAD [2] = '{
    128'hfeedfacedeadbeeffeedfacedeadbeef,
    128'habaddad2000000000000000000000000
  };

  localparam logic [127:0] CASE4_LAST = 128'h1ba30b396a0aac973d58e09100000000;
  localparam logic [127:0] CASE4_LENGTHS = 128'h00000000000000a000000000000001e0;
  localparam logic [127:0] CASE4_GHASH = 128'h698e57f70e6ecc7fd9463b7260a9ae5f;

  // Test case 3 with every block offered as soon as the one before is taken.
  // Blocks must follow each other with no gap, so the five blocks and the
  // first edge take exactly 5 * COUNT + 1 cycles.
  task automatic run_case3();
    longint start;
    start_frame(CASE_KEY);
    start = cycle;
    for (int i = 0; i < 4; i++) begin
      send_block(CIPHER[i], 1'b0);
    end
    send_block(CASE3_LENGTHS, 1'b0);
    wait_idle();
    check("test case 3 cycles", 128'(cycle - start), 128'(5 * COUNT + 1));
    check("test case 3 GHASH", y, CASE3_GHASH);
  endtask

  // Test case 4 with gaps, then again with the last ciphertext block first
  // hashed whole, as if it held ICV bytes, and then undone and hashed with
  // those bytes cleared in the same cycle.
  task automatic run_case4(input logic with_undo);
    start_frame(CASE_KEY);
    for (int i = 0; i < 2; i++) begin
      send_block(CASE4_AAD[i], 1'b0);
      repeat (i) @(negedge clk);
    end
    for (int i = 0; i < 3; i++) begin
      send_block(CIPHER[i], 1'b0);
    end
    if (with_undo) begin
      send_block(CIPHER[3], 1'b0);
      send_block(CASE4_LAST, 1'b1);
    end else begin
      repeat (3) @(negedge clk);
      send_block(CASE4_LAST, 1'b0);
    end
    send_block(CASE4_LENGTHS, 1'b0);
    wait_idle();
    check(with_undo ? "test case 4 GHASH with undo" : "test case 4 GHASH", y, CASE4_GHASH);
  endtask

  // RANDOM TRAFFIC
  // Frames of random length start with a clear and a new key, or with a first
  // block and a new key while Y still holds another frame's value. Blocks come in
  // bursts without gaps and with random gaps, and undo is asserted at random,
  // also while it has to be ignored. A reset lands now and then mid-frame.
  task automatic run_random();
    int density;
    density = 100;
    start_frame({$urandom, $urandom, $urandom, $urandom});
    for (int i = 0; i < RANDOM_CYCLES; i++) begin
      @(negedge clk);
      idle_inputs();
      rst_n = 1'b1;
      if ($urandom_range(999) == 0) begin
        rst_n = 1'b0;
      end
      if ($urandom_range(199) == 0) begin
        density = $urandom_range(3) == 0 ? 100 : $urandom_range(100);
      end
      if ($urandom_range(99) < 2) begin
        clear = 1'b1;
        hash_key = {$urandom, $urandom, $urandom, $urandom};
        model_key = hash_key;
      end
      if ($urandom_range(99) < density) begin
        blk_valid = 1'b1;
        blk_data = {$urandom, $urandom, $urandom, $urandom};
        if ($urandom_range(99) < 3) begin
          blk_start = 1'b1;
          hash_key = {$urandom, $urandom, $urandom, $urandom};
        end
      end
      if ($urandom_range(99) < 8) begin
        undo = 1'b1;
      end
    end
    @(negedge clk);
    idle_inputs();
    rst_n = 1'b1;
    wait_idle();
  endtask

  // SEQUENCE
  initial begin
    checks = 0;
    errors = 0;
    cycle = 0;
    taken = 0;
    hash_key = '0;
    model_key = '0;
    idle_inputs();
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    run_case3();
    run_case4(1'b0);
    run_case4(1'b1);
    run_random();
    @(negedge clk);

    $display("DIGIT=%0d: %0d blocks, %0d checks, %0d errors", DIGIT, taken, checks, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
