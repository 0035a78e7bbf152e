// Reference GCM-AES-256-XPN functions that build MACsec frames and predict verdicts for the testbench.
package msrx_tb_gcm_pkg;
  import msrx_pkg::*;

  typedef byte unsigned byte_array_t [];

  // STATE AND OPTIONS
  typedef struct {
    logic [255:0] key;
    logic [127:0] hash_subkey;   // as written by software, E(K, 0) when correct
    logic [95:0]  salt;
    logic [31:0]  ssci;
    logic [63:0]  next_pn;
    bit           enable;
    bit           exhausted;
  } assoc_t;

  typedef struct {
    logic [63:0] sci [16];
    bit          sci_valid [16];
    logic [31:0] window;
    assoc_t      assoc [64];
  } channel_state_t;

  typedef struct {
    logic [1:0]  an;
    bit          explicit_sci;
    logic [63:0] sci;
    bit          end_station;
    bit          single_copy;
    bit          encrypt;
    bit          corrupt_icv;
    int          short_length;   // negative: taken from the secure data length
  } sectag_options_t;

  typedef struct {
    logic [5:0]  association;
    logic [3:0]  status;
    logic [10:0] length;
  } completion_t;

  localparam int          ICV_BYTES        = 16;
  localparam logic [15:0] MACSEC_ETHERTYPE = 16'h88e5;
  localparam logic [63:0] MAX_PN           = '1;

  localparam logic [7:0] SBOX [256] = '{
    8'h63, 8'h7c, 8'h77, 8'h7b, 8'hf2, 8'h6b, 8'h6f, 8'hc5, 8'h30, 8'h01, 8'h67, 8'h2b, 8'hfe, 8'hd7, 8'hab, 8'h76,
    8'hca, 8'h82, 8'hc9, 8'h7d, 8'hfa, 8'h59, 8'h47, 8'hf0, 8'had, 8'hd4, 8'ha2, 8'haf, 8'h9c, 8'ha4, 8'h72, 8'hc0,
    8'hb7, 8'hfd, 8'h93, 8'h26, 8'h36, 8'h3f, 8'hf7, 8'hcc, 8'h34, 8'ha5, 8'he5, 8'hf1, 8'h71, 8'hd8, 8'h31, 8'h15,
    8'h04, 8'hc7, 8'h23, 8'hc3, 8'h18, 8'h96, 8'h05, 8'h9a, 8'h07, 8'h12, 8'h80, 8'he2, 8'heb, 8'h27, 8'hb2, 8'h75,
    8'h09, 8'h83, 8'h2c, 8'h1a, 8'h1b, 8'h6e, 8'h5a, 8'ha0, 8'h52, 8'h3b, 8'hd6, 8'hb3, 8'h29, 8'he3, 8'h2f, 8'h84,
    8'h53, 8'hd1, 8'h00, 8'hed, 8'h20, 8'hfc, 8'hb1, 8'h5b, 8'h6a, 8'hcb, 8'hbe, 8'h39, 8'h4a, 8'h4c, 8'h58, 8'hcf,
    8'hd0, 8'hef, 8'haa, 8'hfb, 8'h43, 8'h4d, 8'h33, 8'h85, 8'h45, 8'hf9, 8'h02, 8'h7f, 8'h50, 8'h3c, 8'h9f, 8'ha8,
    8'h51, 8'ha3, 8'h40, 8'h8f, 8'h92, 8'h9d, 8'h38, 8'hf5, 8'hbc, 8'hb6, 8'hda, 8'h21, 8'h10, 8'hff, 8'hf3, 8'hd2,
    8'hcd, 8'h0c, 8'h13, 8'hec, 8'h5f, 8'h97, 8'h44, 8'h17, 8'hc4, 8'ha7, 8'h7e, 8'h3d, 8'h64, 8'h5d, 8'h19, 8'h73,
    8'h60, 8'h81, 8'h4f, 8'hdc, 8'h22, 8'h2a, 8'h90, 8'h88, 8'h46, 8'hee, 8'hb8, 8'h14, 8'hde, 8'h5e, 8'h0b, 8'hdb,
    8'he0, 8'h32, 8'h3a, 8'h0a, 8'h49, 8'h06, 8'h24, 8'h5c, 8'hc2, 8'hd3, 8'hac, 8'h62, 8'h91, 8'h95, 8'he4, 8'h79,
    8'he7, 8'hc8, 8'h37, 8'h6d, 8'h8d, 8'hd5, 8'h4e, 8'ha9, 8'h6c, 8'h56, 8'hf4, 8'hea, 8'h65, 8'h7a, 8'hae, 8'h08,
    8'hba, 8'h78, 8'h25, 8'h2e, 8'h1c, 8'ha6, 8'hb4, 8'hc6, 8'he8, 8'hdd, 8'h74, 8'h1f, 8'h4b, 8'hbd, 8'h8b, 8'h8a,
    8'h70, 8'h3e, 8'hb5, 8'h66, 8'h48, 8'h03, 8'hf6, 8'h0e, 8'h61, 8'h35, 8'h57, 8'hb9, 8'h86, 8'hc1, 8'h1d, 8'h9e,
    8'he1, 8'hf8, 8'h98, 8'h11, 8'h69, 8'hd9, 8'h8e, 8'h94, 8'h9b, 8'h1e, 8'h87, 8'he9, 8'hce, 8'h55, 8'h28, 8'hdf,
    8'h8c, 8'ha1, 8'h89, 8'h0d, 8'hbf, 8'he6, 8'h42, 8'h68, 8'h41, 8'h99, 8'h2d, 8'h0f, 8'hb0, 8'h54, 8'hbb, 8'h16
  };

  // AES-256
  function automatic logic [7:0] xtime(logic [7:0] value);
    return {value[6:0], 1'b0} ^ (value[7] ? 8'h1b : 8'h00);
  endfunction

  function automatic logic [31:0] sub_word(logic [31:0] word);
    return {SBOX[word[31:24]], SBOX[word[23:16]], SBOX[word[15:8]], SBOX[word[7:0]]};
  endfunction

  function automatic logic [14:0][127:0] aes256_expand(logic [255:0] key);
    logic [31:0]       words [60];
    logic [31:0]       temp;
    logic [7:0]        rcon;
    logic [14:0][127:0] round_keys;
    rcon = 8'h01;
    for (int i = 0; i < 8; i++)
      words[i] = key[255 - 32 * i -: 32];
    for (int i = 8; i < 60; i++) begin
      temp = words[i - 1];
      if (i % 8 == 0) begin
        temp = sub_word({temp[23:0], temp[31:24]}) ^ {rcon, 24'h0};
        rcon = xtime(rcon);
      end else if (i % 8 == 4) begin
        temp = sub_word(temp);
      end
      words[i] = words[i - 8] ^ temp;
    end
    for (int r = 0; r < 15; r++)
      round_keys[r] = {words[4 * r], words[4 * r + 1], words[4 * r + 2], words[4 * r + 3]};
    return round_keys;
  endfunction

  function automatic logic [127:0] aes256_encrypt_expanded(logic [14:0][127:0] round_keys,
                                                           logic [127:0] block);
    logic [7:0]   state [16];
    logic [7:0]   shifted [16];
    logic [127:0] result;
    for (int i = 0; i < 16; i++)
      state[i] = block[127 - 8 * i -: 8] ^ round_keys[0][127 - 8 * i -: 8];
    for (int round = 1; round < 15; round++) begin
      // SubBytes and ShiftRows
      for (int c = 0; c < 4; c++)
        for (int r = 0; r < 4; r++)
          shifted[4 * c + r] = SBOX[state[4 * ((c + r) % 4) + r]];

      // MixColumns
      if (round < 14) begin
        for (int c = 0; c < 4; c++) begin
          state[4 * c]     = xtime(shifted[4 * c] ^ shifted[4 * c + 1]) ^ shifted[4 * c + 1]
                             ^ shifted[4 * c + 2] ^ shifted[4 * c + 3];
          state[4 * c + 1] = xtime(shifted[4 * c + 1] ^ shifted[4 * c + 2]) ^ shifted[4 * c + 2]
                             ^ shifted[4 * c + 3] ^ shifted[4 * c];
          state[4 * c + 2] = xtime(shifted[4 * c + 2] ^ shifted[4 * c + 3]) ^ shifted[4 * c + 3]
                             ^ shifted[4 * c] ^ shifted[4 * c + 1];
          state[4 * c + 3] = xtime(shifted[4 * c + 3] ^ shifted[4 * c]) ^ shifted[4 * c]
                             ^ shifted[4 * c + 1] ^ shifted[4 * c + 2];
        end
      end else begin
        state = shifted;
      end

      // AddRoundKey
      for (int i = 0; i < 16; i++)
        state[i] ^= round_keys[round][127 - 8 * i -: 8];
    end
    for (int i = 0; i < 16; i++)
      result[127 - 8 * i -: 8] = state[i];
    return result;
  endfunction

  function automatic logic [127:0] aes256_encrypt(logic [255:0] key, logic [127:0] block);
    return aes256_encrypt_expanded(aes256_expand(key), block);
  endfunction

  // GHASH
  function automatic logic [127:0] gf128_multiply(logic [127:0] x, logic [127:0] y);
    logic [127:0] product;
    logic [127:0] value;
    product = '0;
    value = y;
    for (int i = 127; i >= 0; i--) begin
      if (x[i])
        product ^= value;
      value = value[0] ? ((value >> 1) ^ {8'he1, 120'h0}) : (value >> 1);
    end
    return product;
  endfunction

  function automatic logic [127:0] ghash_bytes(logic [127:0] accumulator, logic [127:0] hash_subkey,
                                               byte_array_t data);
    logic [127:0] block;
    for (int start = 0; start < data.size(); start += 16) begin
      block = '0;
      for (int i = 0; i < 16 && start + i < data.size(); i++)
        block[127 - 8 * i -: 8] = data[start + i];
      accumulator = gf128_multiply(accumulator ^ block, hash_subkey);
    end
    return accumulator;
  endfunction

  function automatic logic [127:0] ghash(logic [127:0] hash_subkey, byte_array_t aad,
                                         byte_array_t ciphertext);
    logic [127:0] accumulator;
    logic [63:0]  aad_bits;
    logic [63:0]  text_bits;
    aad_bits = 64'(aad.size()) << 3;
    text_bits = 64'(ciphertext.size()) << 3;
    accumulator = ghash_bytes('0, hash_subkey, aad);
    accumulator = ghash_bytes(accumulator, hash_subkey, ciphertext);
    return gf128_multiply(accumulator ^ {aad_bits, text_bits}, hash_subkey);
  endfunction

  // GCM WITH A 96-BIT IV
  function automatic void counter_mode(input logic [14:0][127:0] round_keys, input logic [95:0] iv,
                                       input byte_array_t data_in, output byte_array_t data_out);
    logic [127:0] keystream;
    logic [31:0]  counter;
    data_out = new[data_in.size()];
    counter = 32'd2;
    for (int start = 0; start < data_in.size(); start += 16) begin
      keystream = aes256_encrypt_expanded(round_keys, {iv, counter});
      for (int i = 0; i < 16 && start + i < data_in.size(); i++)
        data_out[start + i] = data_in[start + i] ^ keystream[127 - 8 * i -: 8];
      counter++;
    end
  endfunction

  function automatic logic [127:0] gcm_tag(logic [14:0][127:0] round_keys, logic [127:0] hash_subkey,
                                           logic [95:0] iv, byte_array_t aad, byte_array_t ciphertext);
    return aes256_encrypt_expanded(round_keys, {iv, 32'd1}) ^ ghash(hash_subkey, aad, ciphertext);
  endfunction

  function automatic void gcm_encrypt(input logic [255:0] key, input logic [95:0] iv,
                                      input byte_array_t plaintext, input byte_array_t aad,
                                      output byte_array_t ciphertext, output logic [127:0] tag);
    logic [14:0][127:0] round_keys;
    round_keys = aes256_expand(key);
    counter_mode(round_keys, iv, plaintext, ciphertext);
    tag = gcm_tag(round_keys, aes256_encrypt_expanded(round_keys, '0), iv, aad, ciphertext);
  endfunction

  function automatic logic [95:0] xpn_iv(logic [95:0] salt, logic [31:0] ssci, logic [63:0] pn);
    return salt ^ {ssci, pn};
  endfunction

  // BYTE ARRAYS
  function automatic void append(inout byte_array_t data, input byte_array_t tail);
    int size;
    size = data.size();
    data = new[size + tail.size()](data);
    for (int i = 0; i < tail.size(); i++)
      data[size + i] = tail[i];
  endfunction

  function automatic void slice(input byte_array_t data, input int start, input int length,
                                output byte_array_t part);
    part = new[length];
    for (int i = 0; i < length; i++)
      part[i] = data[start + i];
  endfunction

  function automatic void hex_to_bytes(input string text, output byte_array_t data);
    data = new[text.len() / 2];
    for (int i = 0; i < data.size(); i++)
      data[i] = 8'(text.substr(2 * i, 2 * i + 1).atohex());
  endfunction

  function automatic string bytes_to_hex(byte_array_t data);
    string text;
    text = "";
    for (int i = 0; i < data.size(); i++)
      text = {text, $sformatf("%02x", data[i])};
    return text;
  endfunction

  // FRAME BUILDER
  // plain is the unprotected frame, DA|SA|user data.
  function automatic void build_frame(input byte_array_t plain, input assoc_t assoc,
                                      input logic [63:0] pn, input sectag_options_t options,
                                      output byte_array_t frame);
    int                 data_length;
    int                 sectag_end;
    logic [7:0]         short_length;
    logic [95:0]        iv;
    logic [14:0][127:0] round_keys;
    logic [127:0]       icv;
    byte_array_t        header;
    byte_array_t        user_data;
    byte_array_t        secure_data;
    byte_array_t        aad;
    byte_array_t        empty;

    data_length = plain.size() - 12;
    sectag_end = options.explicit_sci ? 28 : 20;
    if (options.short_length >= 0)
      short_length = 8'(options.short_length);
    else
      short_length = data_length < 48 ? 8'(data_length) : 8'h00;

    // header and SecTAG
    header = new[sectag_end];
    for (int i = 0; i < 12; i++)
      header[i] = plain[i];
    header[12] = MACSEC_ETHERTYPE[15:8];
    header[13] = MACSEC_ETHERTYPE[7:0];
    header[14] = {1'b0, options.end_station, options.explicit_sci, options.single_copy,
                  options.encrypt, options.encrypt, options.an};
    header[15] = short_length;
    for (int i = 0; i < 4; i++)
      header[16 + i] = pn[31 - 8 * i -: 8];
    if (options.explicit_sci)
      for (int i = 0; i < 8; i++)
        header[20 + i] = options.sci[63 - 8 * i -: 8];

    // protection
    slice(plain, 12, data_length, user_data);
    round_keys = aes256_expand(assoc.key);
    iv = xpn_iv(assoc.salt, assoc.ssci, pn);
    if (options.encrypt) begin
      counter_mode(round_keys, iv, user_data, secure_data);
      icv = gcm_tag(round_keys, assoc.hash_subkey, iv, header, secure_data);
    end else begin
      secure_data = user_data;
      aad = header;
      append(aad, user_data);
      icv = gcm_tag(round_keys, assoc.hash_subkey, iv, aad, empty);
    end
    if (options.corrupt_icv)
      icv[120] = ~icv[120];

    frame = header;
    append(frame, secure_data);
    frame = new[frame.size() + ICV_BYTES](frame);
    for (int i = 0; i < ICV_BYTES; i++)
      frame[frame.size() - ICV_BYTES + i] = icv[127 - 8 * i -: 8];
  endfunction

  // EXPECTED RESULT
  typedef struct {
    bit          valid;
    int          index;
    logic [63:0] old_next_pn;
    bit          changed;
    bit          set_exhausted;
  } advance_t;

  // Verdict before TRUNCATED and MAC_ERROR, with the plaintext stream bytes.
  function automatic void check_frame(inout channel_state_t state, input byte_array_t frame,
                                      output logic [3:0] status, output byte_array_t out,
                                      output logic [5:0] association, output advance_t advance);
    byte_array_t        secure_data;
    byte_array_t        plaintext;
    byte_array_t        aad;
    byte_array_t        empty;
    bit                 found;
    int                 length;
    int                 sectag_end;
    int                 secure_length;
    int                 sc_index;
    int                 index;
    logic [7:0]         tci;
    logic [7:0]         short_length;
    logic [31:0]        pn32;
    logic [31:0]        high;
    logic [63:0]        sci;
    logic [63:0]        lowest;
    logic [63:0]        pn;
    logic [95:0]        iv;
    logic [14:0][127:0] round_keys;
    logic [127:0]       icv;
    logic [127:0]       expected_icv;

    length = frame.size();
    association = '0;
    advance = '{valid: 1'b0, index: 0, old_next_pn: '0, changed: 1'b0, set_exhausted: 1'b0};
    if (length < 14 || {frame[12], frame[13]} != MACSEC_ETHERTYPE) begin
      status = VERDICT_UNTAGGED;
      out = frame;
      return;
    end

    // parse
    slice(frame, 0, 12, out);
    status = VERDICT_MALFORMED;
    if (length < 16)
      return;
    tci = frame[14];
    short_length = frame[15];
    sectag_end = tci[5] ? 28 : 20;
    if (length < sectag_end + ICV_BYTES)
      return;
    secure_length = length - sectag_end - ICV_BYTES;
    if (tci[7] || (tci[5] && (tci[6] || tci[4])) || (tci[2] != tci[3]))
      return;
    if (short_length[7:6] != 0 || short_length >= 48)
      return;
    if (short_length >= 1 && short_length <= 47 && int'(short_length) != secure_length)
      return;
    if (short_length == 0 && secure_length < 48)
      return;
    pn32 = {frame[16], frame[17], frame[18], frame[19]};
    if (tci[5])
      sci = {frame[20], frame[21], frame[22], frame[23], frame[24], frame[25], frame[26], frame[27]};
    else
      sci = {frame[6], frame[7], frame[8], frame[9], frame[10], frame[11], 16'h0001};

    // lookup, lowest matching entry first
    found = 1'b0;
    sc_index = 0;
    for (int i = 15; i >= 0; i--)
      if (state.sci_valid[i] && state.sci[i] == sci) begin
        found = 1'b1;
        sc_index = i;
      end
    index = 4 * sc_index + int'(tci[1:0]);
    status = VERDICT_NO_SA;
    if (!found || !state.assoc[index].enable)
      return;
    association = 6'(index);
    status = VERDICT_EXHAUSTED;
    if (state.assoc[index].exhausted)
      return;

    // replay check with XPN recovery
    lowest = state.assoc[index].next_pn > 64'(state.window)
             ? state.assoc[index].next_pn - 64'(state.window) : '0;
    high = lowest[63:32];
    if (pn32 < lowest[31:0])
      high = high + 32'd1;
    pn = {high, pn32};
    status = VERDICT_LATE;
    if (pn < lowest || pn == 0)
      return;

    // advance
    advance.valid = 1'b1;
    advance.index = index;
    advance.old_next_pn = state.assoc[index].next_pn;
    if (pn == MAX_PN) begin
      state.assoc[index].exhausted = 1'b1;
      advance.set_exhausted = 1'b1;
    end else if (pn + 1 > state.assoc[index].next_pn) begin
      state.assoc[index].next_pn = pn + 1;
      advance.changed = 1'b1;
    end

    // decrypt and compare the ICV
    slice(frame, 0, sectag_end, aad);
    slice(frame, sectag_end, secure_length, secure_data);
    for (int i = 0; i < ICV_BYTES; i++)
      icv[127 - 8 * i -: 8] = frame[length - ICV_BYTES + i];
    round_keys = aes256_expand(state.assoc[index].key);
    iv = xpn_iv(state.assoc[index].salt, state.assoc[index].ssci, pn);
    if (tci[2]) begin
      counter_mode(round_keys, iv, secure_data, plaintext);
      expected_icv = gcm_tag(round_keys, state.assoc[index].hash_subkey, iv, aad, secure_data);
    end else begin
      plaintext = secure_data;
      append(aad, secure_data);
      expected_icv = gcm_tag(round_keys, state.assoc[index].hash_subkey, iv, aad, empty);
    end
    append(out, plaintext);
    status = expected_icv == icv ? VERDICT_PASS : VERDICT_ICV_FAIL;
  endfunction

  // Processes one frame against the channel state, in arrival order. cut_at
  // above zero is the byte count accepted before an ingress FIFO overflow. A
  // TRUNCATED frame's bytes are those of the cut frame taken whole, of which
  // the channel may deliver only a prefix.
  function automatic void expect_frame(inout channel_state_t state, input byte_array_t frame_in,
                                       input bit mac_error, input int cut_at,
                                       output byte_array_t out, output completion_t completion);
    byte_array_t frame;
    bit          truncated;
    int          length;
    logic [3:0]  status;
    advance_t    advance;

    length = frame_in.size();
    truncated = 1'b0;
    if (length > MAX_FRAME_BYTES) begin
      length = MAX_FRAME_BYTES;
      truncated = 1'b1;
    end
    if (cut_at > 0 && cut_at < length) begin
      length = cut_at;
      truncated = 1'b1;
    end
    slice(frame_in, 0, length, frame);

    check_frame(state, frame, status, out, completion.association, advance);

    // precedence and restore
    if (truncated)
      status = VERDICT_TRUNCATED;
    else if (mac_error)
      status = VERDICT_MAC_ERROR;
    if (advance.valid && status != VERDICT_PASS) begin
      if (advance.changed)
        state.assoc[advance.index].next_pn = advance.old_next_pn;
      if (advance.set_exhausted)
        state.assoc[advance.index].exhausted = 1'b0;
    end
    completion.status = status;
    completion.length = 11'(out.size());
  endfunction

endpackage
