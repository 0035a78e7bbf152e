// Always-clocked input stage and root clock gate of a channel.
module msrx_wake (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,

  input  logic        mac_valid,
  input  logic        mac_sof,
  input  logic        mac_eof,
  input  logic [63:0] mac_data,
  input  logic [3:0]  mac_bytes,
  input  logic        mac_err,

  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  input  logic        cfg_ack,
  input  logic        ctrl_enable,
  input  logic        busy,

  output logic        beat_valid,
  output logic        beat_sof,
  output logic        beat_eof,
  output logic [63:0] beat_data,
  output logic [63:0] lookup_data,    // copies of beat_data that split its load
  output logic [63:0] hash_data,
  output logic [3:0]  beat_bytes,
  output logic        beat_err,
  output logic        request_valid,
  output logic        request_write,
  output logic [7:0]  request_address,
  output logic [31:0] request_data,
  output logic        frame_enable,
  output logic        clock_open,
  output logic        core_reset_n,   // rst_n a cycle later, for the gated logic
  output logic        gated_clk
);

  logic [4:0] hold_count;
  logic       open_next;

  // LOCAL RESET
  // The gated logic takes its reset from this register rather than from the pin, which keeps
  // the pin's input delay off the reset fan-out. The gate opens at the same edge, so one cycle
  // of rst_n low still reaches every gated flop.
  always_ff @(posedge clk) begin
    core_reset_n <= rst_n;
  end

  // MAC BEAT AND REQUEST CAPTURE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid    <= 1'b0;
      request_valid <= 1'b0;
      frame_enable  <= 1'b0;
    end else begin
      beat_valid    <= mac_valid;
      request_valid <= cfg_valid & ~cfg_ack;
      frame_enable  <= ctrl_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (mac_valid) begin
      beat_sof    <= mac_sof;
      beat_eof    <= mac_eof;
      beat_data   <= mac_data;
      lookup_data <= mac_data;
      hash_data   <= mac_data;
      beat_bytes  <= mac_bytes;
      beat_err    <= mac_err;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_valid) begin
      request_write   <= cfg_write;
      request_address <= cfg_addr;
      request_data    <= cfg_wdata;
    end
  end

  // ROOT GATE ENABLE
  // The gate stays open through reset and for 16 cycles after it, so that every gated
  // flop sees the reset and the credit counters settle before the first frame.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_count <= 5'd16;
    end else if (hold_count != 5'd0) begin
      hold_count <= hold_count - 5'd1;
    end
  end

  assign open_next = (hold_count != 5'd0)
                   | mac_valid
                   | (cfg_valid & ~cfg_ack)
                   | (ctrl_enable != frame_enable)
                   | busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clock_open <= 1'b1;
    end else begin
      clock_open <= open_next;
    end
  end

  msrx_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (clock_open),
    .test_enable (scan_mode),
    .gated_clk   (gated_clk)
  );

endmodule
