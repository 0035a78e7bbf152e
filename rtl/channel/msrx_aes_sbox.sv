// AES S-box in combinational logic, inverted in the composite field GF((2^4)^2).
module msrx_aes_sbox (
  input  logic [7:0] in_byte,
  output logic [7:0] out_byte
);

  // GF(2^4) MULTIPLY BY x, MODULO x^4 + x + 1
  function automatic logic [3:0] times_x(input logic [3:0] value);
    times_x = {value[2:0], 1'b0} ^ {2'b00, value[3], value[3]};
  endfunction

  logic [7:0] mapped;
  logic [3:0] high;
  logic [3:0] low;
  logic [3:0] high_x1;                           // high * x
  logic [3:0] high_x2;                           // high * x^2
  logic [3:0] high_x3;                           // high * x^3
  logic [3:0] norm_linear;
  logic [3:0] norm;
  logic [3:0] norm_inverse;
  logic [7:0] form0;
  logic [7:0] form1;
  logic [7:0] form2;
  logic [7:0] form3;

  // MAP TO GF((2^4)^2)
  // The inversion follows "Low Power Circuit Architecture of AES Crypto Module for
  // Wireless Sensor Network", section II-B. GF(2^4) uses x^4 + x + 1 and the extension
  // y^2 + y + lambda with lambda = {1110}. Of the isomorphisms, this one needs at most
  // two XOR levels for each mapped bit.
  assign mapped[7] = in_byte[5] ^ in_byte[7];
  assign mapped[6] = in_byte[2] ^ in_byte[3] ^ in_byte[5] ^ in_byte[7];
  assign mapped[5] = in_byte[1] ^ in_byte[4] ^ in_byte[6] ^ in_byte[7];
  assign mapped[4] = in_byte[4] ^ in_byte[5] ^ in_byte[6];
  assign mapped[3] = in_byte[2] ^ in_byte[4];
  assign mapped[2] = in_byte[1] ^ in_byte[7];
  assign mapped[1] = in_byte[1] ^ in_byte[2];
  assign mapped[0] = in_byte[0] ^ in_byte[4] ^ in_byte[5] ^ in_byte[6];

  assign high = mapped[7:4];
  assign low  = mapped[3:0];

  // NORM: high^2 * lambda + high * low + low^2
  // The two squares are linear, so they are taken from in_byte directly.
  assign norm_linear[3] = in_byte[1] ^ in_byte[2] ^ in_byte[4] ^ in_byte[5] ^ in_byte[7];
  assign norm_linear[2] = in_byte[4];
  assign norm_linear[1] = in_byte[1] ^ in_byte[4] ^ in_byte[5] ^ in_byte[6] ^ in_byte[7];
  assign norm_linear[0] = in_byte[0] ^ in_byte[2] ^ in_byte[3] ^ in_byte[7];

  assign high_x1 = times_x(high);
  assign high_x2 = times_x(high_x1);
  assign high_x3 = times_x(high_x2);

  assign norm[3] = norm_linear[3] ^ (low[0] & high[3]) ^ (low[1] & high_x1[3])
                 ^ (low[2] & high_x2[3]) ^ (low[3] & high_x3[3]);
  assign norm[2] = norm_linear[2] ^ (low[0] & high[2]) ^ (low[1] & high_x1[2])
                 ^ (low[2] & high_x2[2]) ^ (low[3] & high_x3[2]);
  assign norm[1] = norm_linear[1] ^ (low[0] & high[1]) ^ (low[1] & high_x1[1])
                 ^ (low[2] & high_x2[1]) ^ (low[3] & high_x3[1]);
  assign norm[0] = norm_linear[0] ^ (low[0] & high[0]) ^ (low[1] & high_x1[0])
                 ^ (low[2] & high_x2[0]) ^ (low[3] & high_x3[0]);

  // GF(2^4) INVERSE
  assign norm_inverse[3] = norm[1] ^ norm[2] ^ norm[3] ^ (norm[3] & norm[0]) ^ (norm[3] & norm[1])
                         ^ (norm[3] & norm[2]) ^ (norm[3] & norm[2] & norm[1]);
  assign norm_inverse[2] = (norm[1] & norm[0]) ^ norm[2] ^ (norm[2] & norm[0]) ^ norm[3]
                         ^ (norm[3] & norm[0]) ^ (norm[3] & norm[2] & norm[0]);
  assign norm_inverse[1] = (norm[1] & norm[0]) ^ (norm[2] & norm[0]) ^ (norm[2] & norm[1]) ^ norm[3]
                         ^ (norm[3] & norm[1]) ^ (norm[3] & norm[1] & norm[0]);
  assign norm_inverse[0] = norm[0] ^ norm[1] ^ norm[2] ^ (norm[2] & norm[0]) ^ (norm[2] & norm[1])
                         ^ (norm[2] & norm[1] & norm[0]) ^ norm[3] ^ (norm[3] & norm[2] & norm[1]);

  // OUTPUT FORMS
  // The inverse is (high * norm_inverse, (high + low) * norm_inverse). For each bit
  // of norm_inverse these products, the map back and the affine transform are linear
  // in in_byte, so they fold into one form of in_byte per bit. The output then
  // takes an AND and two XOR levels after the GF(2^4) inverse.
  assign form0[7] = in_byte[1] ^ in_byte[2] ^ in_byte[7];
  assign form0[6] = in_byte[2] ^ in_byte[3] ^ in_byte[4] ^ in_byte[5] ^ in_byte[6];
  assign form0[5] = in_byte[5] ^ in_byte[6] ^ in_byte[7];
  assign form0[4] = in_byte[0] ^ in_byte[2] ^ in_byte[3] ^ in_byte[4];
  assign form0[3] = in_byte[0] ^ in_byte[1] ^ in_byte[4] ^ in_byte[6];
  assign form0[2] = in_byte[0] ^ in_byte[1] ^ in_byte[2] ^ in_byte[4];
  assign form0[1] = in_byte[0] ^ in_byte[2] ^ in_byte[3] ^ in_byte[6];
  assign form0[0] = in_byte[0] ^ in_byte[2] ^ in_byte[3] ^ in_byte[5];

  assign form1[7] = in_byte[0] ^ in_byte[1] ^ in_byte[2] ^ in_byte[3] ^ in_byte[4] ^ in_byte[5] ^ in_byte[7];
  assign form1[6] = in_byte[1] ^ in_byte[2] ^ in_byte[3] ^ in_byte[4] ^ in_byte[6] ^ in_byte[7];
  assign form1[5] = in_byte[0] ^ in_byte[6];
  assign form1[4] = in_byte[0] ^ in_byte[4] ^ in_byte[5] ^ in_byte[6] ^ in_byte[7];
  assign form1[3] = in_byte[1] ^ in_byte[2] ^ in_byte[3] ^ in_byte[4] ^ in_byte[5] ^ in_byte[7];
  assign form1[2] = in_byte[1] ^ in_byte[3] ^ in_byte[5] ^ in_byte[6] ^ in_byte[7];
  assign form1[1] = in_byte[0] ^ in_byte[1] ^ in_byte[2] ^ in_byte[5];
  assign form1[0] = in_byte[2] ^ in_byte[3] ^ in_byte[4] ^ in_byte[5] ^ in_byte[7];

  assign form2[7] = in_byte[0] ^ in_byte[7];
  assign form2[6] = in_byte[1] ^ in_byte[2] ^ in_byte[3] ^ in_byte[5] ^ in_byte[7];
  assign form2[5] = in_byte[0] ^ in_byte[3] ^ in_byte[4] ^ in_byte[6];
  assign form2[4] = in_byte[1] ^ in_byte[2] ^ in_byte[3] ^ in_byte[6] ^ in_byte[7];
  assign form2[3] = in_byte[0] ^ in_byte[2] ^ in_byte[4] ^ in_byte[5];
  assign form2[2] = in_byte[1] ^ in_byte[3] ^ in_byte[4] ^ in_byte[6];
  assign form2[1] = in_byte[0] ^ in_byte[1] ^ in_byte[2] ^ in_byte[5] ^ in_byte[7];
  assign form2[0] = in_byte[0] ^ in_byte[3] ^ in_byte[5] ^ in_byte[6] ^ in_byte[7];

  assign form3[7] = in_byte[1] ^ in_byte[2] ^ in_byte[3] ^ in_byte[5] ^ in_byte[6];
  assign form3[6] = in_byte[1] ^ in_byte[2] ^ in_byte[3];
  assign form3[5] = in_byte[0] ^ in_byte[2] ^ in_byte[5] ^ in_byte[7];
  assign form3[4] = in_byte[0] ^ in_byte[2] ^ in_byte[4] ^ in_byte[7];
  assign form3[3] = in_byte[6];
  assign form3[2] = in_byte[0] ^ in_byte[2] ^ in_byte[3] ^ in_byte[6] ^ in_byte[7];
  assign form3[1] = in_byte[0] ^ in_byte[2] ^ in_byte[3] ^ in_byte[4] ^ in_byte[5] ^ in_byte[6];
  assign form3[0] = in_byte[1] ^ in_byte[4] ^ in_byte[5];

  // OUTPUT
  assign out_byte[7] = (norm_inverse[0] & form0[7]) ^ (norm_inverse[1] & form1[7])
                     ^ (norm_inverse[2] & form2[7]) ^ (norm_inverse[3] & form3[7]);
  assign out_byte[6] = ~((norm_inverse[0] & form0[6]) ^ (norm_inverse[1] & form1[6])
                     ^ (norm_inverse[2] & form2[6]) ^ (norm_inverse[3] & form3[6]));
  assign out_byte[5] = ~((norm_inverse[0] & form0[5]) ^ (norm_inverse[1] & form1[5])
                     ^ (norm_inverse[2] & form2[5]) ^ (norm_inverse[3] & form3[5]));
  assign out_byte[4] = (norm_inverse[0] & form0[4]) ^ (norm_inverse[1] & form1[4])
                     ^ (norm_inverse[2] & form2[4]) ^ (norm_inverse[3] & form3[4]);
  assign out_byte[3] = (norm_inverse[0] & form0[3]) ^ (norm_inverse[1] & form1[3])
                     ^ (norm_inverse[2] & form2[3]) ^ (norm_inverse[3] & form3[3]);
  assign out_byte[2] = (norm_inverse[0] & form0[2]) ^ (norm_inverse[1] & form1[2])
                     ^ (norm_inverse[2] & form2[2]) ^ (norm_inverse[3] & form3[2]);
  assign out_byte[1] = ~((norm_inverse[0] & form0[1]) ^ (norm_inverse[1] & form1[1])
                     ^ (norm_inverse[2] & form2[1]) ^ (norm_inverse[3] & form3[1]));
  assign out_byte[0] = ~((norm_inverse[0] & form0[0]) ^ (norm_inverse[1] & form1[0])
                     ^ (norm_inverse[2] & form2[0]) ^ (norm_inverse[3] & form3[0]));

endmodule
