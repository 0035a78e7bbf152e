// AES-256 round unit with on-the-fly key expansion, holding two blocks in flight.
module msrx_aes_unit #(
  parameter int TAG_W = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [255:0]     in_key,                 // key byte 0 in [255:248]
  input  logic [127:0]     in_block,               // block byte 0 in [127:120]
  input  logic [TAG_W-1:0] in_tag,
  output logic             out_valid,
  output logic [127:0]     out_block,
  output logic [TAG_W-1:0] out_tag,
  output logic             idle
);

  localparam logic [3:0] LAST_ROUND = 4'd14;

  // SUBBYTES STAGE REGISTERS
  logic             sub_valid;
  logic [3:0]       sub_round;                     // 1 to 14
  logic [127:0]     sub_state;
  logic [255:0]     sub_key;                       // previous round key, this round's key
  logic [TAG_W-1:0] sub_tag;

  // MIXCOLUMNS STAGE REGISTERS
  logic             mix_valid;
  logic [3:0]       mix_round;
  logic [127:0]     mix_state;
  logic [255:0]     mix_key_inverted;
  logic [31:0]      mix_key_word;                  // S-box of the last key word
  logic [TAG_W-1:0] mix_tag;

  logic [255:0]     mix_key;
  logic [127:0]     substituted;
  logic [127:0]     shifted;
  logic [31:0]      key_word_substituted;

  logic             last;
  logic             load;
  logic [7:0]       round_constant;
  logic [31:0]      key_temp;
  logic [31:0]      next_word0;
  logic [31:0]      next_word1;
  logic [31:0]      next_word2;
  logic [31:0]      next_word3;
  logic [127:0]     mixed;
  logic [255:0]     key_next;
  logic [127:0]     state_next;

  // HANDSHAKE
  // A round takes two stages, and the two stage registers form a ring in which each
  // block circles with its own key. A block accepted in cycle n gives out_valid in
  // cycle n + 29 (the load with the first AddRoundKey, then 28 round stages), and a
  // slot takes a new block in the cycle its last round ends.
  assign last     = mix_round == LAST_ROUND;
  assign in_ready = !mix_valid || last;
  assign load     = in_valid && in_ready;
  assign idle     = !sub_valid && !mix_valid;

  // SUBBYTES AND SHIFTROWS
  for (genvar index = 0; index < 16; index++) begin : g_sbox
    msrx_aes_sbox u_sbox (
      .in_byte  (sub_state[127 - 8 * index -: 8]),
      .out_byte (substituted[127 - 8 * index -: 8])
    );
  end

  for (genvar column = 0; column < 4; column++) begin : g_shift_column
    for (genvar row = 0; row < 4; row++) begin : g_shift_row
      assign shifted[127 - 8 * (row + 4 * column) -: 8] =
        substituted[127 - 8 * (row + 4 * ((column + row) % 4)) -: 8];
    end
  end

  // KEY WORD S-BOXES
  for (genvar index = 0; index < 4; index++) begin : g_key_sbox
    msrx_aes_sbox u_sbox (
      .in_byte  (sub_key[31 - 8 * index -: 8]),
      .out_byte (key_word_substituted[31 - 8 * index -: 8])
    );
  end

  // The key is held inverted here. The flip-flops have only an inverted output, so
  // the copy from sub_key then needs no inverter on any of its 256 bits.
  always_ff @(posedge clk) begin
    mix_state        <= shifted;
    mix_key_inverted <= ~sub_key;
    mix_key_word     <= key_word_substituted;
    mix_round        <= sub_round;
    mix_tag          <= sub_tag;
  end

  assign mix_key = ~mix_key_inverted;

  // NEXT ROUND KEY
  // Round r holds round keys r-1 and r and makes key r+1, which takes RotWord and
  // Rcon when r is odd. RotWord is moved behind the S-boxes, where it is only wiring.
  assign round_constant = 8'h01 << mix_round[3:1];
  assign key_temp       = mix_round[0] ? {mix_key_word[23:0] ^ {round_constant, 16'h0}, mix_key_word[31:24]}
                                       : mix_key_word;
  assign next_word0     = mix_key[255:224] ^ key_temp;
  assign next_word1     = mix_key[223:192] ^ next_word0;
  assign next_word2     = mix_key[191:160] ^ next_word1;
  assign next_word3     = mix_key[159:128] ^ next_word2;

  // MIXCOLUMNS AND ADDROUNDKEY
  // A new block takes the same key XOR, with round key 0 from in_key.
  msrx_aes_mixcolumns u_mixcolumns (
    .in_state  (mix_state),
    .out_state (mixed)
  );

  assign key_next   = load ? in_key : {mix_key[127:0], next_word0, next_word1, next_word2, next_word3};
  assign state_next = (load ? in_block : mixed) ^ key_next[255:128];

  always_ff @(posedge clk) begin
    sub_state <= state_next;
    sub_key   <= key_next;
    sub_round <= load ? 4'd1 : mix_round + 4'd1;
    sub_tag   <= load ? in_tag : mix_tag;
  end

  // LAST ROUND, WITHOUT MIXCOLUMNS
  // This XOR is apart from the one above, because a new block can load into the
  // slot in the same cycle.
  // The result leaves from the last round's register, and the keystream unit registers it.
  assign out_valid = mix_valid && last;
  assign out_block = mix_state ^ mix_key[127:0];
  assign out_tag   = mix_tag;

  // VALID BITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sub_valid <= 1'b0;
      mix_valid <= 1'b0;
    end else begin
      sub_valid <= load || (mix_valid && !last);
      mix_valid <= sub_valid;
    end
  end

endmodule
