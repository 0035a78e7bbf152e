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

  localparam int MAC     = 1 + 1 + 1 + 1 + 4 + 64;   // valid, sof, eof, err, bytes, data
  localparam int PLAIN   = 1 + 1 + 4 + 64;           // valid, eof, bytes, data
  localparam int VERDICT = 1 + 6 + 4 + 11;           // valid, assoc, status, length
  localparam int BUS     = 1 + 1 + 3 + 8 + 32;       // valid, write, block, word, wdata
  localparam int RSP     = 1 + 32;                   // valid, rdata

  // RESETS
  // Each region gets its own two-register copy of the synchronized core reset, so every
  // register of the core domain leaves reset in the same cycle as the channels. The
  // registers between the channels and the east strip, and those of the register bus, have
  // no reset and must drain while both their ends are held in reset. That takes rst_n low
  // for 2 clk cycles: each region then sees 4 reset edges, against at most 3 registers on
  // such a path. presetn needs 1 pclk cycle, after which req has been low long enough for
  // the core side to see it fall. The specified minimums of 16 clk cycles (set by the
  // channel) and 3 pclk cycles cover both.
  logic                core_rst_n;
  logic                port_rst_n;
  logic                apb_rst_n;
  logic [CHANNELS-1:0] channel_rst_n;
  logic                east_rst_n;
  logic                merge_rst_n;
  logic                target_rst_n;

  msrx_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  // A second synchronizer by the east pins resets the merges at the first edge after rst_n
  // is asserted, so their valid outputs fall ahead of the reset pipeline. Both merges still
  // leave reset with the pipeline, in the same cycle as the channels.
  msrx_reset_sync u_port_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (port_rst_n)
  );

  msrx_reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .scan_mode (scan_mode),
    .rst_n_out (apb_rst_n)
  );

  msrx_pipe #(.WIDTH(1), .STAGES(2)) u_east_reset (
    .clk (clk),
    .d   (core_rst_n),
    .q   (east_rst_n)
  );

  assign merge_rst_n = east_rst_n & port_rst_n;

  msrx_pipe #(.WIDTH(1), .STAGES(2)) u_target_reset (
    .clk (clk),
    .d   (core_rst_n),
    .q   (target_rst_n)
  );

  // SCAN
  // The top's own chains are stitched in layout, so their inputs have no load in RTL and
  // their outputs are tied low here. scan_en reaches only the channels for the same reason.
  localparam int CHANNEL_CHAINS = CHANNELS * CHANNEL_SCAN_CHAINS;

  // verilator lint_off UNUSEDSIGNAL
  logic [TOP_SCAN_CHAINS-1:0] top_scan_in;
  // verilator lint_on UNUSEDSIGNAL

  assign top_scan_in                            = scan_in[SCAN_CHAINS-1:CHANNEL_CHAINS];
  assign scan_out[SCAN_CHAINS-1:CHANNEL_CHAINS] = '0;

  // MAC STREAMS
  logic [CHANNELS-1:0]        mac_valid;
  logic [CHANNELS-1:0]        mac_sof;
  logic [CHANNELS-1:0]        mac_eof;
  logic [CHANNELS-1:0]        mac_err;
  logic [CHANNELS-1:0][3:0]   mac_bytes;
  logic [CHANNELS-1:0][63:0]  mac_data;

  assign mac_valid = {mac5_valid, mac4_valid, mac3_valid, mac2_valid, mac1_valid, mac0_valid};
  assign mac_sof   = {mac5_sof, mac4_sof, mac3_sof, mac2_sof, mac1_sof, mac0_sof};
  assign mac_eof   = {mac5_eof, mac4_eof, mac3_eof, mac2_eof, mac1_eof, mac0_eof};
  assign mac_err   = {mac5_err, mac4_err, mac3_err, mac2_err, mac1_err, mac0_err};
  assign mac_bytes = {mac5_bytes, mac4_bytes, mac3_bytes, mac2_bytes, mac1_bytes, mac0_bytes};
  assign mac_data  = {mac5_data, mac4_data, mac3_data, mac2_data, mac1_data, mac0_data};

  // CHANNEL PORTS
  logic [CHANNELS-1:0]        channel_mac_valid;
  logic [CHANNELS-1:0]        channel_mac_sof;
  logic [CHANNELS-1:0]        channel_mac_eof;
  logic [CHANNELS-1:0]        channel_mac_err;
  logic [CHANNELS-1:0][3:0]   channel_mac_bytes;
  logic [CHANNELS-1:0][63:0]  channel_mac_data;
  logic [CHANNELS-1:0]        plain_valid;
  // verilator lint_off UNUSEDSIGNAL
  logic [CHANNELS-1:0]        plain_sof;           // a frame starts after the previous eof
  // verilator lint_on UNUSEDSIGNAL
  logic [CHANNELS-1:0]        plain_eof;
  logic [CHANNELS-1:0][3:0]   plain_bytes;
  logic [CHANNELS-1:0][63:0]  plain_data;
  logic [CHANNELS-1:0]        plain_credit;
  logic [CHANNELS-1:0]        verdict_valid;
  logic [CHANNELS-1:0][5:0]   verdict_assoc;
  logic [CHANNELS-1:0][3:0]   verdict_status;
  logic [CHANNELS-1:0][10:0]  verdict_length;
  logic [CHANNELS-1:0]        verdict_credit;
  logic [CHANNELS-1:0]        cfg_valid;
  logic [CHANNELS-1:0]        cfg_write;
  logic [CHANNELS-1:0][7:0]   cfg_addr;
  logic [CHANNELS-1:0][31:0]  cfg_wdata;
  logic [CHANNELS-1:0]        cfg_ack;
  logic [CHANNELS-1:0][31:0]  cfg_rdata;
  logic [CHANNELS-1:0][31:0]  ctrl_word;
  logic [CHANNELS-1:0][31:0]  status_word;

  // EAST STRIP
  logic [CHANNELS-1:0]        east_plain_valid;
  logic [CHANNELS-1:0]        east_plain_eof;
  logic [CHANNELS-1:0][3:0]   east_plain_bytes;
  logic [CHANNELS-1:0][63:0]  east_plain_data;
  logic [CHANNELS-1:0]        east_plain_credit;
  logic [CHANNELS-1:0]        east_verdict_valid;
  logic [CHANNELS-1:0][5:0]   east_verdict_assoc;
  logic [CHANNELS-1:0][3:0]   east_verdict_status;
  logic [CHANNELS-1:0][10:0]  east_verdict_length;
  logic [CHANNELS-1:0]        east_verdict_credit;
  logic [CHANNELS-1:0]        xfer_valid;
  logic [CHANNELS-1:0][255:0] xfer_data;
  logic [CHANNELS-1:0]        xfer_last;
  logic [CHANNELS-1:0][1:0]   xfer_end_lane;
  logic [CHANNELS-1:0][3:0]   xfer_end_bytes;
  logic [CHANNELS-1:0]        xfer_take;
  logic [CHANNELS-1:0]        frame_sent;
  logic [CHANNELS-1:0]        head_ready;
  logic [CHANNELS-1:0][5:0]   head_assoc;
  logic [CHANNELS-1:0][3:0]   head_status;
  logic [CHANNELS-1:0][10:0]  head_length;
  logic [CHANNELS-1:0]        release_head;

  // REGISTER BUS
  logic [CHANNELS-1:0][BUS-1:0] slice_bus;
  logic [CHANNELS-1:0][RSP-1:0] slice_rsp;

  // PER-CHANNEL PATHS
  // Channels 0 to 2 are the north row and 3 to 5 the south row, west to east, and a
  // column is about 160 um wide. The MAC streams enter on the west edge and the merge sits
  // in the east strip, so each stream is registered where it starts and once more for
  // every further column that it crosses.
  for (genvar c = 0; c < CHANNELS; c++) begin : g_lane
    localparam int COLUMN = c % 3;

    msrx_pipe #(.WIDTH(1), .STAGES(2)) u_channel_reset (
      .clk (clk),
      .d   (core_rst_n),
      .q   (channel_rst_n[c])
    );

    msrx_pipe #(.WIDTH(MAC), .STAGES(COLUMN + 1)) u_mac_pipe (
      .clk (clk),
      .d   ({mac_valid[c], mac_sof[c], mac_eof[c], mac_err[c], mac_bytes[c], mac_data[c]}),
      .q   ({channel_mac_valid[c], channel_mac_sof[c], channel_mac_eof[c], channel_mac_err[c],
             channel_mac_bytes[c], channel_mac_data[c]})
    );

    msrx_pipe #(.WIDTH(PLAIN), .STAGES(3 - COLUMN)) u_plain_pipe (
      .clk (clk),
      .d   ({plain_valid[c], plain_eof[c], plain_bytes[c], plain_data[c]}),
      .q   ({east_plain_valid[c], east_plain_eof[c], east_plain_bytes[c], east_plain_data[c]})
    );

    msrx_pipe #(.WIDTH(VERDICT), .STAGES(3 - COLUMN)) u_verdict_pipe (
      .clk (clk),
      .d   ({verdict_valid[c], verdict_assoc[c], verdict_status[c], verdict_length[c]}),
      .q   ({east_verdict_valid[c], east_verdict_assoc[c], east_verdict_status[c],
             east_verdict_length[c]})
    );

    // The credits leave the east strip from registers, so the east column needs no stage.
    if (COLUMN == 2) begin : g_near
      assign plain_credit[c]   = east_plain_credit[c];
      assign verdict_credit[c] = east_verdict_credit[c];
    end else begin : g_far
      msrx_pipe #(.WIDTH(2), .STAGES(2 - COLUMN)) u_credit_pipe (
        .clk (clk),
        .d   ({east_plain_credit[c], east_verdict_credit[c]}),
        .q   ({plain_credit[c], verdict_credit[c]})
      );
    end

    msrx_reg_slice #(.BLOCK(3'(c))) u_slice (
      .clk            (clk),
      .rst_n          (channel_rst_n[c]),
      .bus_valid      (slice_bus[c][BUS-1]),
      .bus_write      (slice_bus[c][BUS-2]),
      .bus_block      (slice_bus[c][BUS-3 -: 3]),
      .bus_word       (slice_bus[c][39:32]),
      .bus_wdata      (slice_bus[c][31:0]),
      .rsp_valid      (slice_rsp[c][RSP-1]),
      .rsp_rdata      (slice_rsp[c][31:0]),
      .verdict_valid  (verdict_valid[c]),
      .verdict_status (verdict_status[c]),
      .cfg_valid      (cfg_valid[c]),
      .cfg_write      (cfg_write[c]),
      .cfg_addr       (cfg_addr[c]),
      .cfg_wdata      (cfg_wdata[c]),
      .cfg_ack        (cfg_ack[c]),
      .cfg_rdata      (cfg_rdata[c]),
      .ctrl_word      (ctrl_word[c]),
      .status_word    (status_word[c])
    );

    msrx_gearbox u_gearbox (
      .clk            (clk),
      .rst_n          (east_rst_n),
      .beat_valid     (east_plain_valid[c]),
      .beat_eof       (east_plain_eof[c]),
      .beat_bytes     (east_plain_bytes[c]),
      .beat_data      (east_plain_data[c]),
      .credit         (east_plain_credit[c]),
      .xfer_valid     (xfer_valid[c]),
      .xfer_data      (xfer_data[c]),
      .xfer_last      (xfer_last[c]),
      .xfer_end_lane  (xfer_end_lane[c]),
      .xfer_end_bytes (xfer_end_bytes[c]),
      .xfer_take      (xfer_take[c])
    );

    msrx_cpl_queue u_cpl_queue (
      .clk            (clk),
      .rst_n          (east_rst_n),
      .verdict_valid  (east_verdict_valid[c]),
      .verdict_assoc  (east_verdict_assoc[c]),
      .verdict_status (east_verdict_status[c]),
      .verdict_length (east_verdict_length[c]),
      .credit         (east_verdict_credit[c]),
      .frame_sent     (frame_sent[c]),
      .head_ready     (head_ready[c]),
      .head_assoc     (head_assoc[c]),
      .head_status    (head_status[c]),
      .head_length    (head_length[c]),
      .release_head   (release_head[c])
    );
  end

  // CHANNELS
  msrx_channel u_channel0 (
    .clk            (clk),
    .rst_n          (channel_rst_n[0]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[0*CHANNEL_SCAN_CHAINS +: CHANNEL_SCAN_CHAINS]),
    .scan_out       (scan_out[0*CHANNEL_SCAN_CHAINS +: CHANNEL_SCAN_CHAINS]),
    .mac_valid      (channel_mac_valid[0]),
    .mac_sof        (channel_mac_sof[0]),
    .mac_eof        (channel_mac_eof[0]),
    .mac_data       (channel_mac_data[0]),
    .mac_bytes      (channel_mac_bytes[0]),
    .mac_err        (channel_mac_err[0]),
    .plain_valid    (plain_valid[0]),
    .plain_sof      (plain_sof[0]),
    .plain_eof      (plain_eof[0]),
    .plain_data     (plain_data[0]),
    .plain_bytes    (plain_bytes[0]),
    .plain_credit   (plain_credit[0]),
    .verdict_valid  (verdict_valid[0]),
    .verdict_assoc  (verdict_assoc[0]),
    .verdict_status (verdict_status[0]),
    .verdict_length (verdict_length[0]),
    .verdict_credit (verdict_credit[0]),
    .cfg_valid      (cfg_valid[0]),
    .cfg_write      (cfg_write[0]),
    .cfg_addr       (cfg_addr[0]),
    .cfg_wdata      (cfg_wdata[0]),
    .cfg_ack        (cfg_ack[0]),
    .cfg_rdata      (cfg_rdata[0]),
    .ctrl_word      (ctrl_word[0]),
    .status_word    (status_word[0])
  );

  msrx_channel u_channel1 (
    .clk            (clk),
    .rst_n          (channel_rst_n[1]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[1*CHANNEL_SCAN_CHAINS +: CHANNEL_SCAN_CHAINS]),
    .scan_out       (scan_out[1*CHANNEL_SCAN_CHAINS +: CHANNEL_SCAN_CHAINS]),
    .mac_valid      (channel_mac_valid[1]),
    .mac_sof        (channel_mac_sof[1]),
    .mac_eof        (channel_mac_eof[1]),
    .mac_data       (channel_mac_data[1]),
    .mac_bytes      (channel_mac_bytes[1]),
    .mac_err        (channel_mac_err[1]),
    .plain_valid    (plain_valid[1]),
    .plain_sof      (plain_sof[1]),
    .plain_eof      (plain_eof[1]),
    .plain_data     (plain_data[1]),
    .plain_bytes    (plain_bytes[1]),
    .plain_credit   (plain_credit[1]),
    .verdict_valid  (verdict_valid[1]),
    .verdict_assoc  (verdict_assoc[1]),
    .verdict_status (verdict_status[1]),
    .verdict_length (verdict_length[1]),
    .verdict_credit (verdict_credit[1]),
    .cfg_valid      (cfg_valid[1]),
    .cfg_write      (cfg_write[1]),
    .cfg_addr       (cfg_addr[1]),
    .cfg_wdata      (cfg_wdata[1]),
    .cfg_ack        (cfg_ack[1]),
    .cfg_rdata      (cfg_rdata[1]),
    .ctrl_word      (ctrl_word[1]),
    .status_word    (status_word[1])
  );

  msrx_channel u_channel2 (
    .clk            (clk),
    .rst_n          (channel_rst_n[2]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[2*CHANNEL_SCAN_CHAINS +: CHANNEL_SCAN_CHAINS]),
    .scan_out       (scan_out[2*CHANNEL_SCAN_CHAINS +: CHANNEL_SCAN_CHAINS]),
    .mac_valid      (channel_mac_valid[2]),
    .mac_sof        (channel_mac_sof[2]),
    .mac_eof        (channel_mac_eof[2]),
    .mac_data       (channel_mac_data[2]),
    .mac_bytes      (channel_mac_bytes[2]),
    .mac_err        (channel_mac_err[2]),
    .plain_valid    (plain_valid[2]),
    .plain_sof      (plain_sof[2]),
    .plain_eof      (plain_eof[2]),
    .plain_data     (plain_data[2]),
    .plain_bytes    (plain_bytes[2]),
    .plain_credit   (plain_credit[2]),
    .verdict_valid  (verdict_valid[2]),
    .verdict_assoc  (verdict_assoc[2]),
    .verdict_status (verdict_status[2]),
    .verdict_length (verdict_length[2]),
    .verdict_credit (verdict_credit[2]),
    .cfg_valid      (cfg_valid[2]),
    .cfg_write      (cfg_write[2]),
    .cfg_addr       (cfg_addr[2]),
    .cfg_wdata      (cfg_wdata[2]),
    .cfg_ack        (cfg_ack[2]),
    .cfg_rdata      (cfg_rdata[2]),
    .ctrl_word      (ctrl_word[2]),
    .status_word    (status_word[2])
  );

  msrx_channel u_channel3 (
    .clk            (clk),
    .rst_n          (channel_rst_n[3]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[3*CHANNEL_SCAN_CHAINS +: CHANNEL_SCAN_CHAINS]),
    .scan_out       (scan_out[3*CHANNEL_SCAN_CHAINS +: CHANNEL_SCAN_CHAINS]),
    .mac_valid      (channel_mac_valid[3]),
    .mac_sof        (channel_mac_sof[3]),
    .mac_eof        (channel_mac_eof[3]),
    .mac_data       (channel_mac_data[3]),
    .mac_bytes      (channel_mac_bytes[3]),
    .mac_err        (channel_mac_err[3]),
    .plain_valid    (plain_valid[3]),
    .plain_sof      (plain_sof[3]),
    .plain_eof      (plain_eof[3]),
    .plain_data     (plain_data[3]),
    .plain_bytes    (plain_bytes[3]),
    .plain_credit   (plain_credit[3]),
    .verdict_valid  (verdict_valid[3]),
    .verdict_assoc  (verdict_assoc[3]),
    .verdict_status (verdict_status[3]),
    .verdict_length (verdict_length[3]),
    .verdict_credit (verdict_credit[3]),
    .cfg_valid      (cfg_valid[3]),
    .cfg_write      (cfg_write[3]),
    .cfg_addr       (cfg_addr[3]),
    .cfg_wdata      (cfg_wdata[3]),
    .cfg_ack        (cfg_ack[3]),
    .cfg_rdata      (cfg_rdata[3]),
    .ctrl_word      (ctrl_word[3]),
    .status_word    (status_word[3])
  );

  msrx_channel u_channel4 (
    .clk            (clk),
    .rst_n          (channel_rst_n[4]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[4*CHANNEL_SCAN_CHAINS +: CHANNEL_SCAN_CHAINS]),
    .scan_out       (scan_out[4*CHANNEL_SCAN_CHAINS +: CHANNEL_SCAN_CHAINS]),
    .mac_valid      (channel_mac_valid[4]),
    .mac_sof        (channel_mac_sof[4]),
    .mac_eof        (channel_mac_eof[4]),
    .mac_data       (channel_mac_data[4]),
    .mac_bytes      (channel_mac_bytes[4]),
    .mac_err        (channel_mac_err[4]),
    .plain_valid    (plain_valid[4]),
    .plain_sof      (plain_sof[4]),
    .plain_eof      (plain_eof[4]),
    .plain_data     (plain_data[4]),
    .plain_bytes    (plain_bytes[4]),
    .plain_credit   (plain_credit[4]),
    .verdict_valid  (verdict_valid[4]),
    .verdict_assoc  (verdict_assoc[4]),
    .verdict_status (verdict_status[4]),
    .verdict_length (verdict_length[4]),
    .verdict_credit (verdict_credit[4]),
    .cfg_valid      (cfg_valid[4]),
    .cfg_write      (cfg_write[4]),
    .cfg_addr       (cfg_addr[4]),
    .cfg_wdata      (cfg_wdata[4]),
    .cfg_ack        (cfg_ack[4]),
    .cfg_rdata      (cfg_rdata[4]),
    .ctrl_word      (ctrl_word[4]),
    .status_word    (status_word[4])
  );

  msrx_channel u_channel5 (
    .clk            (clk),
    .rst_n          (channel_rst_n[5]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[5*CHANNEL_SCAN_CHAINS +: CHANNEL_SCAN_CHAINS]),
    .scan_out       (scan_out[5*CHANNEL_SCAN_CHAINS +: CHANNEL_SCAN_CHAINS]),
    .mac_valid      (channel_mac_valid[5]),
    .mac_sof        (channel_mac_sof[5]),
    .mac_eof        (channel_mac_eof[5]),
    .mac_data       (channel_mac_data[5]),
    .mac_bytes      (channel_mac_bytes[5]),
    .mac_err        (channel_mac_err[5]),
    .plain_valid    (plain_valid[5]),
    .plain_sof      (plain_sof[5]),
    .plain_eof      (plain_eof[5]),
    .plain_data     (plain_data[5]),
    .plain_bytes    (plain_bytes[5]),
    .plain_credit   (plain_credit[5]),
    .verdict_valid  (verdict_valid[5]),
    .verdict_assoc  (verdict_assoc[5]),
    .verdict_status (verdict_status[5]),
    .verdict_length (verdict_length[5]),
    .verdict_credit (verdict_credit[5]),
    .cfg_valid      (cfg_valid[5]),
    .cfg_write      (cfg_write[5]),
    .cfg_addr       (cfg_addr[5]),
    .cfg_wdata      (cfg_wdata[5]),
    .cfg_ack        (cfg_ack[5]),
    .cfg_rdata      (cfg_rdata[5]),
    .ctrl_word      (ctrl_word[5]),
    .status_word    (status_word[5])
  );

  // APB
  logic        req;
  logic        req_write;
  logic [2:0]  req_block;
  logic [7:0]  req_word;
  logic [31:0] req_wdata;
  logic        ack;
  logic [31:0] ack_rdata;
  logic        core_up;
  logic        armed;

  msrx_apb_bridge u_apb_bridge (
    .pclk        (pclk),
    .rst_n       (apb_rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .req         (req),
    .req_write   (req_write),
    .req_block   (req_block),
    .req_word    (req_word),
    .req_wdata   (req_wdata),
    .ack         (ack),
    .ack_rdata   (ack_rdata),
    .core_up     (core_up),
    .armed       (armed)
  );

  logic [BUS-1:0] bus_root;
  logic [RSP-1:0] rsp_root;

  msrx_apb_target u_apb_target (
    .clk       (clk),
    .rst_n     (target_rst_n),
    .req       (req),
    .req_write (req_write),
    .req_block (req_block),
    .req_word  (req_word),
    .req_wdata (req_wdata),
    .ack       (ack),
    .ack_rdata (ack_rdata),
    .core_up   (core_up),
    .armed     (armed),
    .bus_valid (bus_root[BUS-1]),
    .bus_write (bus_root[BUS-2]),
    .bus_block (bus_root[BUS-3 -: 3]),
    .bus_word  (bus_root[39:32]),
    .bus_wdata (bus_root[31:0]),
    .rsp_valid (rsp_root[RSP-1]),
    .rsp_rdata (rsp_root[31:0])
  );

  // REGISTER BUS TREE
  // The target sits by the APB pins above channel 1. The bus takes one register to the
  // north strip and two to the south strip, then one more to each outer column. Only the
  // addressed slice answers and the others drive 0, so the answers are ORed on the way back.
  logic [BUS-1:0] bus_north;
  logic [BUS-1:0] bus_south;
  logic [RSP-1:0] rsp_north_west;
  logic [RSP-1:0] rsp_north_east;
  logic [RSP-1:0] rsp_north;
  logic [RSP-1:0] rsp_south_west;
  logic [RSP-1:0] rsp_south_east;
  logic [RSP-1:0] rsp_south;

  msrx_pipe #(.WIDTH(BUS), .STAGES(1)) u_bus_north (
    .clk (clk),
    .d   (bus_root),
    .q   (bus_north)
  );

  msrx_pipe #(.WIDTH(BUS), .STAGES(1)) u_bus_north_west (
    .clk (clk),
    .d   (bus_north),
    .q   (slice_bus[0])
  );

  assign slice_bus[1] = bus_north;

  msrx_pipe #(.WIDTH(BUS), .STAGES(1)) u_bus_north_east (
    .clk (clk),
    .d   (bus_north),
    .q   (slice_bus[2])
  );

  msrx_pipe #(.WIDTH(BUS), .STAGES(2)) u_bus_south (
    .clk (clk),
    .d   (bus_root),
    .q   (bus_south)
  );

  msrx_pipe #(.WIDTH(BUS), .STAGES(1)) u_bus_south_west (
    .clk (clk),
    .d   (bus_south),
    .q   (slice_bus[3])
  );

  assign slice_bus[4] = bus_south;

  msrx_pipe #(.WIDTH(BUS), .STAGES(1)) u_bus_south_east (
    .clk (clk),
    .d   (bus_south),
    .q   (slice_bus[5])
  );

  msrx_pipe #(.WIDTH(RSP), .STAGES(1)) u_rsp_north_west (
    .clk (clk),
    .d   (slice_rsp[0]),
    .q   (rsp_north_west)
  );

  msrx_pipe #(.WIDTH(RSP), .STAGES(1)) u_rsp_north_east (
    .clk (clk),
    .d   (slice_rsp[2]),
    .q   (rsp_north_east)
  );

  msrx_pipe #(.WIDTH(RSP), .STAGES(1)) u_rsp_north (
    .clk (clk),
    .d   (rsp_north_west | slice_rsp[1] | rsp_north_east),
    .q   (rsp_north)
  );

  msrx_pipe #(.WIDTH(RSP), .STAGES(1)) u_rsp_south_west (
    .clk (clk),
    .d   (slice_rsp[3]),
    .q   (rsp_south_west)
  );

  msrx_pipe #(.WIDTH(RSP), .STAGES(1)) u_rsp_south_east (
    .clk (clk),
    .d   (slice_rsp[5]),
    .q   (rsp_south_east)
  );

  msrx_pipe #(.WIDTH(RSP), .STAGES(2)) u_rsp_south (
    .clk (clk),
    .d   (rsp_south_west | slice_rsp[4] | rsp_south_east),
    .q   (rsp_south)
  );

  assign rsp_root = rsp_north | rsp_south;

  // MERGES
  msrx_stream_merge u_stream_merge (
    .clk            (clk),
    .rst_n          (merge_rst_n),
    .scan_mode      (scan_mode),
    .xfer_valid     (xfer_valid),
    .xfer_data      (xfer_data),
    .xfer_last      (xfer_last),
    .xfer_end_lane  (xfer_end_lane),
    .xfer_end_bytes (xfer_end_bytes),
    .xfer_take      (xfer_take),
    .axis_tvalid    (axis_tvalid),
    .axis_tready    (axis_tready),
    .axis_tdata     (axis_tdata),
    .axis_tkeep     (axis_tkeep),
    .axis_tlast     (axis_tlast),
    .axis_tid       (axis_tid),
    .frame_sent     (frame_sent)
  );

  msrx_cpl_merge u_cpl_merge (
    .clk          (clk),
    .rst_n        (merge_rst_n),
    .head_ready   (head_ready),
    .head_assoc   (head_assoc),
    .head_status  (head_status),
    .head_length  (head_length),
    .release_head (release_head),
    .cpl_valid    (cpl_valid),
    .cpl_ready    (cpl_ready),
    .cpl_channel  (cpl_channel),
    .cpl_assoc    (cpl_assoc),
    .cpl_status   (cpl_status),
    .cpl_length   (cpl_length)
  );

endmodule
