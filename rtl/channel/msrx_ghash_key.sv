// Hash subkey register that also holds the reduced products of one digit.
module msrx_ghash_key #(
  parameter int DIGIT = 64
) (
  input  logic                    clk,
  input  logic                    load,
  input  logic [127:0]            key,     // bit i is the coefficient of x^i
  output logic [DIGIT-1:0][127:0] column   // key * x^i mod P in column i
);

  // Multiplying by x moves every bit one row up and adds the bit leaving row
  // 127 into rows 0, 1, 2 and 7. Only rows 1, 2 and 7 of each column are new
  // sums. Every other bit of a column repeats a bit of the column before it,
  // one row lower, so following that diagonal down always ends at one of
  // these sums or at a key bit. We register the sums, which are fixed for a
  // frame, and build every column by wiring. The multiply then sees a
  // register behind each AND gate instead of the XOR levels of the reduction.
  function automatic logic [127:0] times_x(input logic [127:0] value);
    logic [127:0] result;
    result = {value[126:0], 1'b0};
    if (value[127]) begin
      result = result ^ 128'h87;
    end
    return result;
  endfunction

  // Bit j of a mask is set where key bit j adds to row 1, 2 or 7 of column i.
  function automatic logic [DIGIT-1:1][2:0][127:0] fold_masks();
    logic [DIGIT-1:1][2:0][127:0] masks;
    logic [127:0]                 value;
    for (int j = 0; j < 128; j++) begin
      value = 128'd1 << j;
      for (int i = 1; i < DIGIT; i++) begin
        value = times_x(value);
        masks[i][0][j] = value[1];
        masks[i][1][j] = value[2];
        masks[i][2][j] = value[7];
      end
    end
    return masks;
  endfunction

  localparam logic [DIGIT-1:1][2:0][127:0] FOLD_MASKS = fold_masks();

  // REGISTERS
  // Rows 2 and 7 are stored in reverse column order, below the key bits that
  // continue their diagonals, so that each column reads a plain slice.
  logic [127:0]     key_q;
  logic [DIGIT-1:1] row1_q;   // row 1 of column i at i
  logic [DIGIT-2:0] row2_q;   // row 2 of column i at DIGIT-1-i
  logic [DIGIT-2:0] row7_q;   // row 7 of column i at DIGIT-1-i

  always_ff @(posedge clk) begin
    if (load) begin
      key_q <= key;
      for (int i = 1; i < DIGIT; i++) begin
        row1_q[i] <= ^(key & FOLD_MASKS[i][0]);
        row2_q[DIGIT-1-i] <= ^(key & FOLD_MASKS[i][1]);
        row7_q[DIGIT-1-i] <= ^(key & FOLD_MASKS[i][2]);
      end
    end
  end

  // COLUMNS
  // Row k of column i lies on the diagonal k - i. Rows 7 to 127 follow
  // diagonal7 and rows 2 to 6 follow diagonal2, where key bit k - i stands if
  // the diagonal reaches column 0 and a registered sum stands otherwise. Row 0
  // repeats row 127 of the column before.
  logic [DIGIT+119:0] diagonal7;
  logic [DIGIT+2:0]   diagonal2;

  assign diagonal7 = {key_q[127:7], row7_q};
  assign diagonal2 = {key_q[5:2], row2_q};

  assign column[0] = key_q;

  for (genvar i = 1; i < DIGIT; i++) begin : g_column
    assign column[i] = {diagonal7[DIGIT+119-i -: 121], diagonal2[DIGIT+3-i -: 5], row1_q[i], diagonal7[DIGIT+120-i]};
  end

endmodule
