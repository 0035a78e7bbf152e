// Six receive channels merged onto one AXI4-Stream, with completions and APB registers.
module msrx_top
  import msrx_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   pclk,
  input  logic                   presetn,
  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  // MAC STREAMS
  input  logic                   mac0_valid,
  input  logic                   mac0_sof,
  input  logic                   mac0_eof,
  input  logic [63:0]            mac0_data,
  input  logic [3:0]             mac0_bytes,
  input  logic                   mac0_err,
  input  logic                   mac1_valid,
  input  logic                   mac1_sof,
  input  logic                   mac1_eof,
  input  logic [63:0]            mac1_data,
  input  logic [3:0]             mac1_bytes,
  input  logic                   mac1_err,
  input  logic                   mac2_valid,
  input  logic                   mac2_sof,
  input  logic                   mac2_eof,
  input  logic [63:0]            mac2_data,
  input  logic [3:0]             mac2_bytes,
  input  logic                   mac2_err,
  input  logic                   mac3_valid,
  input  logic                   mac3_sof,
  input  logic                   mac3_eof,
  input  logic [63:0]            mac3_data,
  input  logic [3:0]             mac3_bytes,
  input  logic                   mac3_err,
  input  logic                   mac4_valid,
  input  logic                   mac4_sof,
  input  logic                   mac4_eof,
  input  logic [63:0]            mac4_data,
  input  logic [3:0]             mac4_bytes,
  input  logic                   mac4_err,
  input  logic                   mac5_valid,
  input  logic                   mac5_sof,
  input  logic                   mac5_eof,
  input  logic [63:0]            mac5_data,
  input  logic [3:0]             mac5_bytes,
  input  logic                   mac5_err,

  // AXI4-STREAM TO THE DMA BUFFER
  output logic                   axis_tvalid,
  input  logic                   axis_tready,
  output logic [255:0]           axis_tdata,
  output logic [31:0]            axis_tkeep,
  output logic                   axis_tlast,
  output logic [2:0]             axis_tid,

  // COMPLETIONS
  output logic                   cpl_valid,
  input  logic                   cpl_ready,
  output logic [2:0]             cpl_channel,
  output logic [5:0]             cpl_assoc,
  output logic [3:0]             cpl_status,
  output logic [10:0]            cpl_length,

  // APB
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [15:0]            apb_paddr,
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr
);

endmodule
