// Digit-serial GHASH multiply-accumulate, Y <= (Y xor X) * H in GF(2^128).
module msrx_ghash_unit #(
  parameter int DIGIT = 64
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] hash_key,
  input  logic         clear,
  input  logic         blk_valid,
  output logic         blk_ready,
  input  logic [127:0] blk_data,
  input  logic         blk_start,        // the block is a frame's first, so it starts from Y = 0
  input  logic         undo,
  output logic         busy,
  output logic [127:0] y
);

  // A block takes COUNT cycles, one digit each, highest powers of x first.
  // Where DIGIT does not divide 128 the operand is padded with zeros at the
  // top, so the first digit is the short one and every step shifts by DIGIT.
  localparam int COUNT = (128 + DIGIT - 1) / DIGIT;
  localparam int WIDTH = COUNT * DIGIT;
  localparam int COUNT_BITS = COUNT > 1 ? $clog2(COUNT) : 1;

  if (DIGIT < 2 || DIGIT > 128) begin : g_digit_check
    $error("DIGIT must lie between 2 and 128");
  end

  function automatic logic [127:0] times_x(input logic [127:0] value);
    logic [127:0] result;
    result = {value[126:0], 1'b0};
    if (value[127]) begin
      result = result ^ 128'h87;
    end
    return result;
  endfunction

  // Row k holds the bits of the accumulator that reach bit k of
  // accumulator * x^DIGIT mod P.
  function automatic logic [127:0][127:0] shift_rows();
    logic [127:0][127:0] rows;
    logic [127:0]        value;
    for (int j = 0; j < 128; j++) begin
      value = 128'd1 << j;
      for (int step = 0; step < DIGIT; step++) begin
        value = times_x(value);
      end
      for (int k = 0; k < 128; k++) begin
        rows[k][j] = value[k];
      end
    end
    return rows;
  endfunction

  localparam logic [127:0][127:0] SHIFT_ROWS = shift_rows();

  // GCM BIT ORDER
  // Port bit 127 is the first bit on the wire and the coefficient of x^0.
  // Inside, bit i is the coefficient of x^i.
  logic [127:0] key_poly;
  logic [127:0] data_poly;
  logic [127:0] accumulator_q;

  for (genvar i = 0; i < 128; i++) begin : g_reflect
    assign key_poly[i] = hash_key[127-i];
    assign data_poly[i] = blk_data[127-i];
    assign y[127-i] = accumulator_q[i];
  end

  // CONTROL
  // A block is taken while the unit is idle or in the cycle of the last digit
  // of the previous one, so blocks follow each other without a gap. An undo
  // is taken under the same rule, also together with a block, which then
  // starts from the restored value. An undo at any other time is ignored.
  // Clear wins over both, and nothing is taken in reset. A frame's first block
  // starts from zero whatever Y holds, so a frame that stopped hashing part of
  // the way leaves nothing behind.
  logic                  busy_q;
  logic [COUNT_BITS-1:0] count_q;
  logic                  first;
  logic                  last;
  logic                  ready;
  logic                  take;
  logic                  restore;

  assign first = count_q == '0;
  assign last = busy_q && count_q == COUNT_BITS'(COUNT - 1);
  assign ready = rst_n && !clear && (!busy_q || last);
  assign take = blk_valid && ready;
  assign restore = undo && ready;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      busy_q <= 1'b0;
      count_q <= '0;
    end else begin
      busy_q <= take || (busy_q && !last);
      if (last) begin
        count_q <= '0;
      end else if (busy_q) begin
        count_q <= count_q + 1'b1;
      end
    end
  end

  assign blk_ready = ready;
  assign busy = busy_q;

  // OPERANDS
  // The base is Y before the latest block. It turns by one digit per cycle
  // and is back in place after the last digit, where undo reads it. The block
  // shifts, so both digits are always read from the top.
  logic [WIDTH-1:0] base_q;
  logic [WIDTH-1:0] block_q;
  logic [WIDTH-1:0] base_turned;
  logic [WIDTH-1:0] block_shifted;
  logic [127:0]     base_restored;
  logic [DIGIT-1:0] digit;

  if (COUNT > 1) begin : g_turn
    assign base_turned = {base_q[WIDTH-DIGIT-1:0], base_q[WIDTH-1 -: DIGIT]};
    assign block_shifted = {block_q[WIDTH-DIGIT-1:0], DIGIT'(0)};
  end else begin : g_hold
    assign base_turned = base_q;
    assign block_shifted = block_q;
  end

  assign base_restored = busy_q ? base_turned[127:0] : base_q[127:0];
  assign digit = base_q[WIDTH-1 -: DIGIT] ^ block_q[WIDTH-1 -: DIGIT];

  // KEY
  // The key is loaded with a block that finds the unit idle and with a frame's
  // first block. Other blocks that follow without a gap belong to the same
  // frame and reuse it, so hash_key must hold the frame's key whenever
  // blk_valid is asserted.
  logic [DIGIT-1:0][127:0] key_column;

  msrx_ghash_key #(
    .DIGIT(DIGIT)
  ) u_key (
    .clk   (clk),
    .load  (take && (!busy_q || blk_start)),
    .key   (key_poly),
    .column(key_column)
  );

  // DIGIT MULTIPLY AND REDUCTION
  // The columns are already reduced, so the product of a digit is the sum of
  // the columns that its set bits select, added in a balanced tree. The
  // shifted accumulator comes from a few XOR levels and joins at the root.
  localparam int LEVELS = $clog2(DIGIT);
  localparam int LEAVES = 1 << LEVELS;

  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    logic [(LEAVES >> level)-1:0][127:0] sum;

    if (level == 0) begin : g_leaf
      for (genvar i = 0; i < LEAVES; i++) begin : g_term
        if (i < DIGIT) begin : g_and
          assign sum[i] = key_column[i] & {128{digit[i]}};
        end else begin : g_pad
          assign sum[i] = '0;
        end
      end
    end else begin : g_node
      for (genvar n = 0; n < (LEAVES >> level); n++) begin : g_pair
        assign sum[n] = g_level[level-1].sum[2*n] ^ g_level[level-1].sum[2*n+1];
      end
    end
  end

  logic [127:0] accumulator_in;
  logic [127:0] accumulator_shifted;
  logic [127:0] next_value;

  assign accumulator_in = first ? '0 : accumulator_q;

  for (genvar k = 0; k < 128; k++) begin : g_shift
    assign accumulator_shifted[k] = ^(accumulator_in & SHIFT_ROWS[k]);
  end

  assign next_value = g_level[LEVELS].sum[0] ^ accumulator_shifted;

  // STATE
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      accumulator_q <= '0;
    end else if (restore) begin
      accumulator_q <= base_restored;
    end else if (busy_q) begin
      accumulator_q <= next_value;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      base_q <= '0;
    end else if (take && blk_start) begin
      base_q <= '0;
    end else if (take && !undo) begin
      base_q <= WIDTH'(busy_q ? next_value : accumulator_q);
    end else if (busy_q) begin
      base_q <= base_turned;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      block_q <= WIDTH'(data_poly);
    end else if (busy_q) begin
      block_q <= block_shifted;
    end
  end

endmodule
