// Checks the testbench GCM package against FIPS 197 and the reference model's cases.
module tb_gcm_pkg;
  import msrx_pkg::*;
  import msrx_tb_gcm_pkg::*;

  typedef struct {
    string           name;
    string           plain;
    bit              has_sectag;
    logic [255:0]    key;
    logic [127:0]    hash_subkey;   // installed, may differ from E(K, 0)
    logic [95:0]     salt;
    logic [31:0]     ssci;
    logic [63:0]     pn;
    sectag_options_t options;
    int              patch_offset;
    logic [7:0]      patch_value;
    int              sc_index;
    logic [63:0]     table_sci;
    bit              table_valid;
    int              assoc_index;
    logic [31:0]     window;
    logic [63:0]     next_pn;
    bit              enable;
    bit              exhausted;
    bit              mac_error;
    int              cut_at;
    string           frame;
    string           output_bytes;
    logic [3:0]      status;
    logic [5:0]      association;
    logic [10:0]     length;
    logic [63:0]     next_pn_after;
    bit              exhausted_after;
  } gcm_case_t;

  `include "gcm_pkg_cases.svh"

  int passed = 0;
  int failed = 0;

  function automatic void report(string name, bit ok, string detail);
    if (ok) begin
      passed++;
      $display("ok   %s", name);
    end else begin
      failed++;
      $display("FAIL %s: %s", name, detail);
    end
  endfunction

  // FIPS 197, Appendix C.3
  task automatic check_fips197();
    logic [127:0] ciphertext;
    ciphertext = aes256_encrypt(256'h000102030405060708090a0b0c0d0e0f101112131415161718191a1b1c1d1e1f,
                                128'h00112233445566778899aabbccddeeff);
    $display("FIPS 197 C.3 ciphertext %032x", ciphertext);
    report("aes256_fips197_c3", ciphertext == 128'h8ea2b7ca516745bfeafc49904b496089,
           $sformatf("got %032x", ciphertext));
  endtask

  // "The Galois/Counter Mode of Operation (GCM)", Appendix B, test case 16
  task automatic check_gcm_test_case_16();
    byte_array_t  plaintext;
    byte_array_t  aad;
    byte_array_t  ciphertext;
    logic [127:0] tag;
    hex_to_bytes({"d9313225f88406e5a55909c5aff5269a86a7a9531534f7da2e4c303d8a318a72",
                  "1c3c0c95956809532fcf0e2449a6b525b16aedf5aa0de657ba637b39"}, plaintext);
    hex_to_bytes("feedfacedeadbeeffeedfacedeadbeefabaddad2", aad);
    gcm_encrypt(256'hfeffe9928665731c6d6a8f9467308308feffe9928665731c6d6a8f9467308308,
                96'hcafebabefacedbaddecaf888, plaintext, aad, ciphertext, tag);
    report("gcm_test_case_16",
           bytes_to_hex(ciphertext) == {"522dc1f099567d07f47f37a32a84427d643a8cdcbfe5c0c97598a2bd2555d1aa",
                                        "8cb08e48590dbb3da7b08b1056828838c5f61e6393ba7a0abcc9f662"}
           && tag == 128'h76fc6ece0f4e1768cddf8853bb2d551b,
           $sformatf("tag %032x", tag));
  endtask

  // MODEL CASES
  task automatic check_case(int index);
    gcm_case_t      c;
    assoc_t         sealing;
    channel_state_t state;
    completion_t    completion;
    byte_array_t    plain;
    byte_array_t    frame;
    byte_array_t    out;
    string          detail;

    load_case(index, c);
    hex_to_bytes(c.plain, plain);

    // frame
    sealing = '{key: c.key, hash_subkey: aes256_encrypt(c.key, '0), salt: c.salt, ssci: c.ssci,
                next_pn: '0, enable: 1'b1, exhausted: 1'b0};
    if (c.has_sectag)
      build_frame(plain, sealing, c.pn, c.options, frame);
    else
      frame = plain;
    if (c.patch_offset >= 0)
      frame[c.patch_offset] = c.patch_value;

    // channel state
    for (int i = 0; i < 16; i++) begin
      state.sci[i] = '0;
      state.sci_valid[i] = 1'b0;
    end
    for (int i = 0; i < 64; i++)
      state.assoc[i] = '{key: '0, hash_subkey: '0, salt: '0, ssci: '0, next_pn: 64'd1,
                         enable: 1'b0, exhausted: 1'b0};
    state.window = c.window;
    state.sci[c.sc_index] = c.table_sci;
    state.sci_valid[c.sc_index] = c.table_valid;
    state.assoc[c.assoc_index] = '{key: c.key, hash_subkey: c.hash_subkey, salt: c.salt,
                                   ssci: c.ssci, next_pn: c.next_pn, enable: c.enable,
                                   exhausted: c.exhausted};

    expect_frame(state, frame, c.mac_error, c.cut_at, out, completion);

    detail = "";
    if (bytes_to_hex(frame) != c.frame)
      detail = {detail, " frame bytes differ;"};
    if (bytes_to_hex(out) != c.output_bytes)
      detail = {detail, " plaintext stream differs;"};
    if (completion.status != c.status)
      detail = {detail, $sformatf(" status %0d, expected %0d;", completion.status, c.status)};
    if (completion.association != c.association)
      detail = {detail, $sformatf(" association %0d, expected %0d;", completion.association,
                                  c.association)};
    if (completion.length != c.length)
      detail = {detail, $sformatf(" length %0d, expected %0d;", completion.length, c.length)};
    if (state.assoc[c.assoc_index].next_pn != c.next_pn_after)
      detail = {detail, $sformatf(" next PN %016x, expected %016x;",
                                  state.assoc[c.assoc_index].next_pn, c.next_pn_after)};
    if (state.assoc[c.assoc_index].exhausted != c.exhausted_after)
      detail = {detail, " exhausted flag differs;"};
    $display("case %0d %s: %0d bytes in, status %0d, association %0d, length %0d",
             index, c.name, frame.size(), completion.status, completion.association,
             completion.length);
    report(c.name, detail == "", detail);
  endtask

  initial begin
    check_fips197();
    check_gcm_test_case_16();
    for (int i = 0; i < CASE_COUNT; i++)
      check_case(i);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "gcm package checks failed");
    $finish(0);
  end

endmodule
