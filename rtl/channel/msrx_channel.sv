// One receive channel: SecTAG parse, replay check, AES-GCM decryption and ICV check.
module msrx_channel
  import msrx_pkg::*;
#(
  parameter int ROUND_UNITS = CHANNEL_ROUND_UNITS
) (
  input  logic                           clk,
  input  logic                           rst_n,            // synchronized at the top
  input  logic                           scan_en,
  input  logic                           scan_mode,
  input  logic [CHANNEL_SCAN_CHAINS-1:0] scan_in,
  output logic [CHANNEL_SCAN_CHAINS-1:0] scan_out,

  // MAC STREAM
  input  logic                           mac_valid,
  input  logic                           mac_sof,
  input  logic                           mac_eof,
  input  logic [63:0]                    mac_data,
  input  logic [3:0]                     mac_bytes,        // valid bytes on the last beat, 1 to 8
  input  logic                           mac_err,          // bad FCS, on the last beat

  // PLAINTEXT CREDIT STREAM
  output logic                           plain_valid,
  output logic                           plain_sof,
  output logic                           plain_eof,
  output logic [63:0]                    plain_data,
  output logic [3:0]                     plain_bytes,
  input  logic                           plain_credit,

  // VERDICT CREDIT STREAM
  output logic                           verdict_valid,
  output logic [5:0]                     verdict_assoc,
  output logic [3:0]                     verdict_status,
  output logic [10:0]                    verdict_length,
  input  logic                           verdict_credit,

  // REGISTER ACCESS
  input  logic                           cfg_valid,
  input  logic                           cfg_write,
  input  logic [7:0]                     cfg_addr,
  input  logic [31:0]                    cfg_wdata,
  output logic                           cfg_ack,
  output logic [31:0]                    cfg_rdata,
  input  logic [31:0]                    ctrl_word,
  output logic [31:0]                    status_word
);

endmodule
