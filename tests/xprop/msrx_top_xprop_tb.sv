// Four-state check that no control output of msrx_top is unknown once both resets are released.
`timescale 1ns/1ps
module msrx_top_xprop_tb;
  import msrx_pkg::*;

  localparam real CLK_NS       = 0.709;
  localparam real PCLK_NS      = 10.0;
  localparam int  RESET_CYCLES = 20;                     // rst_n low, at least 16
  localparam int  APB_RESET    = 4;                      // presetn low, at least 3 pclk cycles
  localparam int  CHECK_CYCLES = 4000;
  localparam int  APB_TIMEOUT  = 200;                    // pclk cycles
  localparam logic [15:0] GLOBAL_ID = 16'h7000;          // block 7, offset 0x000
  localparam logic [15:0] CHANNEL_CTRL = 16'h2000;       // block 2, offset 0x000

  logic                   clk = 1'b0;
  logic                   pclk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   presetn = 1'b0;
  logic                   scan_en = 1'b0;
  logic                   scan_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  logic                   axis_tvalid;
  logic                   axis_tready = 1'b0;
  logic [255:0]           axis_tdata;
  logic [31:0]            axis_tkeep;
  logic                   axis_tlast;
  logic [2:0]             axis_tid;
  logic                   cpl_valid;
  logic                   cpl_ready = 1'b0;
  logic [2:0]             cpl_channel;
  logic [5:0]             cpl_assoc;
  logic [3:0]             cpl_status;
  logic [10:0]            cpl_length;
  logic                   apb_psel = 1'b0;
  logic                   apb_penable = 1'b0;
  logic                   apb_pwrite = 1'b0;
  logic [15:0]            apb_paddr = '0;
  logic [31:0]            apb_pwdata = '0;
  logic [31:0]            apb_prdata;
  logic                   apb_pready;
  logic                   apb_pslverr;

  always #(CLK_NS / 2.0) clk = ~clk;

  initial begin
    #3.1;                                                // off the clk grid
    forever #(PCLK_NS / 2.0) pclk = ~pclk;
  end

  // DESIGN
  // The MAC links are up and idle.
  msrx_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .mac0_valid  (1'b0), .mac0_sof (1'b0), .mac0_eof (1'b0), .mac0_data ('0), .mac0_bytes ('0), .mac0_err (1'b0),
    .mac1_valid  (1'b0), .mac1_sof (1'b0), .mac1_eof (1'b0), .mac1_data ('0), .mac1_bytes ('0), .mac1_err (1'b0),
    .mac2_valid  (1'b0), .mac2_sof (1'b0), .mac2_eof (1'b0), .mac2_data ('0), .mac2_bytes ('0), .mac2_err (1'b0),
    .mac3_valid  (1'b0), .mac3_sof (1'b0), .mac3_eof (1'b0), .mac3_data ('0), .mac3_bytes ('0), .mac3_err (1'b0),
    .mac4_valid  (1'b0), .mac4_sof (1'b0), .mac4_eof (1'b0), .mac4_data ('0), .mac4_bytes ('0), .mac4_err (1'b0),
    .mac5_valid  (1'b0), .mac5_sof (1'b0), .mac5_eof (1'b0), .mac5_data ('0), .mac5_bytes ('0), .mac5_err (1'b0),
    .axis_tvalid (axis_tvalid),
    .axis_tready (axis_tready),
    .axis_tdata  (axis_tdata),
    .axis_tkeep  (axis_tkeep),
    .axis_tlast  (axis_tlast),
    .axis_tid    (axis_tid),
    .cpl_valid   (cpl_valid),
    .cpl_ready   (cpl_ready),
    .cpl_channel (cpl_channel),
    .cpl_assoc   (cpl_assoc),
    .cpl_status  (cpl_status),
    .cpl_length  (cpl_length),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  // OUTPUT CHECK
  // Valids and the APB completion and error are known in every cycle. The signals that a valid
  // qualifies are known whenever it is high, except axis_tdata, whose bytes outside axis_tkeep are
  // undefined. scan_out carries the state of the chains' last flops in functional mode and is not
  // checked.
  bit checking = 1'b0;
  int errors = 0;
  int samples = 0;

  function automatic void expect_known(string name, logic [255:0] value, bit unknown);
    if (!unknown)
      return;
    errors++;
    if (errors <= 20)
      $display("%0.3f ns: %s is %h", $realtime, name, value);
  endfunction

  always @(negedge clk or negedge pclk) begin
    if (checking) begin
      samples++;
      expect_known("axis_tvalid", axis_tvalid, $isunknown(axis_tvalid));
      expect_known("cpl_valid", cpl_valid, $isunknown(cpl_valid));
      expect_known("apb_pready", apb_pready, $isunknown(apb_pready));
      expect_known("apb_pslverr", apb_pslverr, $isunknown(apb_pslverr));
      if (axis_tvalid === 1'b1) begin
        expect_known("axis_tlast", axis_tlast, $isunknown(axis_tlast));
        expect_known("axis_tkeep", axis_tkeep, $isunknown(axis_tkeep));
        expect_known("axis_tid", axis_tid, $isunknown(axis_tid));
      end
      if (cpl_valid === 1'b1) begin
        expect_known("cpl_channel", cpl_channel, $isunknown(cpl_channel));
        expect_known("cpl_assoc", cpl_assoc, $isunknown(cpl_assoc));
        expect_known("cpl_status", cpl_status, $isunknown(cpl_status));
        expect_known("cpl_length", cpl_length, $isunknown(cpl_length));
      end
      if (apb_pready === 1'b1)
        expect_known("apb_prdata", apb_prdata, $isunknown(apb_prdata));
    end
  end

  // APB READ
  task automatic apb_read(input logic [15:0] address, output logic [31:0] data);
    int waited = 0;
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_paddr <= address;
    apb_pwrite <= 1'b0;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < APB_TIMEOUT);
    data = apb_prdata;
    if (apb_pready !== 1'b1)
      $error("APB read of %04h got no pready in %0d pclk cycles", address, APB_TIMEOUT);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  // SEQUENCE
  // The receiver holds both ready inputs low for the first half of the check, so that a valid
  // register left unknown by the reset is not cleared by a ready.
  initial begin
    logic [31:0] data;
    fork
      begin
        repeat (APB_RESET) @(posedge pclk);
        presetn <= 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        rst_n <= 1'b1;
      end
    join
    checking = 1'b1;

    repeat (CHECK_CYCLES / 4) @(posedge clk);
    apb_read(GLOBAL_ID, data);
    $display("ID reads %h", data);
    apb_read(CHANNEL_CTRL, data);
    $display("CTRL of channel 2 reads %h", data);
    axis_tready <= 1'b1;
    cpl_ready <= 1'b1;
    repeat (CHECK_CYCLES / 2) @(posedge clk);

    $display("XPROP %0d samples after reset, %0d unknown outputs", samples, errors);
    if (errors != 0 || samples == 0)
      $error("control outputs unknown after reset");
    $finish;
  end

endmodule
