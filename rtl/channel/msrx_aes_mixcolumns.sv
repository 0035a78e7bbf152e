// AES MixColumns on a whole state, in the xtime form.
module msrx_aes_mixcolumns (
  input  logic [127:0] in_state,                 // byte 0 in [127:120], columns of four bytes
  output logic [127:0] out_state
);

  function automatic logic [7:0] xtime(input logic [7:0] value);
    xtime = {value[6:0], 1'b0} ^ (value[7] ? 8'h1b : 8'h00);
  endfunction

  for (genvar column = 0; column < 4; column++) begin : g_column
    logic [7:0] a0;
    logic [7:0] a1;
    logic [7:0] a2;
    logic [7:0] a3;
    logic [7:0] sum01;
    logic [7:0] sum12;
    logic [7:0] sum23;
    logic [7:0] sum30;

    assign a0 = in_state[127 - 32 * column -: 8];
    assign a1 = in_state[119 - 32 * column -: 8];
    assign a2 = in_state[111 - 32 * column -: 8];
    assign a3 = in_state[103 - 32 * column -: 8];
    assign sum01 = a0 ^ a1;
    assign sum12 = a1 ^ a2;
    assign sum23 = a2 ^ a3;
    assign sum30 = a3 ^ a0;

    // xtime(a0 + a1) + (a0 + a1 + a2 + a3) + a0, with the sum of all four taken
    // apart so that the pair sums are shared
    assign out_state[127 - 32 * column -: 8] = xtime(sum01) ^ a1 ^ sum23;
    assign out_state[119 - 32 * column -: 8] = xtime(sum12) ^ a2 ^ sum30;
    assign out_state[111 - 32 * column -: 8] = xtime(sum23) ^ a3 ^ sum01;
    assign out_state[103 - 32 * column -: 8] = xtime(sum30) ^ a0 ^ sum12;
  end

endmodule
