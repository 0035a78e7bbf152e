// Merge of the channels' transfers onto the AXI4-Stream, one transfer a cycle.
module msrx_stream_merge
  import msrx_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // TRANSFERS OF THE CHANNELS
  input  logic [CHANNELS-1:0]          xfer_valid,
  input  logic [CHANNELS-1:0][255:0]   xfer_data,
  input  logic [CHANNELS-1:0]          xfer_last,
  input  logic [CHANNELS-1:0][1:0]     xfer_end_lane,
  input  logic [CHANNELS-1:0][3:0]     xfer_end_bytes,
  output logic [CHANNELS-1:0]          xfer_take,

  // AXI4-STREAM
  output logic                         axis_tvalid,
  input  logic                         axis_tready,
  output logic [255:0]                 axis_tdata,
  output logic [31:0]                  axis_tkeep,
  output logic                         axis_tlast,
  output logic [2:0]                   axis_tid,

  output logic [CHANNELS-1:0]          frame_sent    // a last transfer of the channel was accepted
);

  localparam int ENTRY = 256 + 32 + 1 + 3;

  logic [CHANNELS-1:0] grant;
  logic [CHANNELS-1:0] selected;          // granted last cycle, read this cycle
  logic                moving;
  logic [1:0]          count;
  logic [1:0]          queued;            // registers in use once the transfer in flight is written
  logic                pop;
  logic                room;
  logic [ENTRY-1:0]    chosen;
  logic                out_valid;
  logic                out_free;
  logic                skid_valid;
  logic                skid_load;
  logic [ENTRY-1:0]    skid;
  logic [255:0]        chosen_data;
  logic                chosen_last;
  logic [1:0]          chosen_end_lane;
  logic [3:0]          chosen_end_bytes;
  logic [2:0]          chosen_id;
  logic [31:0]         chosen_keep;

  // ARBITRATION
  // The output and skid registers hold two transfers and each grant reaches them one
  // cycle later. A grant is made only if there is still room after the transfer in
  // flight, counting the one that leaves this cycle, so a steady stream needs no bubble.
  assign moving = |selected;
  assign count  = {1'b0, out_valid} + {1'b0, skid_valid};
  assign queued = count + {1'b0, moving};
  assign room   = queued <= 2'd1 || (queued == 2'd2 && axis_tready);

  msrx_rr_arbiter #(.N(CHANNELS)) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (xfer_valid),
    .advance (room),
    .grant   (grant)
  );

  assign xfer_take = room ? grant : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      selected <= '0;
    end else begin
      selected <= xfer_take;
    end
  end

  // TRANSFER MUX
  always_comb begin
    chosen_data      = '0;
    chosen_last      = 1'b0;
    chosen_end_lane  = '0;
    chosen_end_bytes = '0;
    chosen_id        = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (selected[c]) begin
        chosen_data      = chosen_data | xfer_data[c];
        chosen_last      = chosen_last | xfer_last[c];
        chosen_end_lane  = chosen_end_lane | xfer_end_lane[c];
        chosen_end_bytes = chosen_end_bytes | xfer_end_bytes[c];
        chosen_id        = chosen_id | 3'(c);
      end
    end
  end

  // BYTE ENABLES
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      if (2'(j) < chosen_end_lane) begin
        chosen_keep[8*j +: 8] = 8'hFF;
      end else if (2'(j) == chosen_end_lane) begin
        chosen_keep[8*j +: 8] = 8'hFF >> (4'd8 - chosen_end_bytes);
      end else begin
        chosen_keep[8*j +: 8] = 8'h00;
      end
    end
  end

  assign chosen = {chosen_data, chosen_keep, chosen_last, chosen_id};

  // OUTPUT REGISTERS
  // The ports are driven straight from registers. A skid register takes the transfer in
  // flight when the output register is full and not accepted.
  assign pop       = out_valid && axis_tready;
  assign out_free  = !out_valid || axis_tready;
  assign skid_load = moving && (skid_valid || !out_free);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
      frame_sent <= '0;
    end else begin
      if (out_free) begin
        out_valid <= skid_valid || moving;
      end
      skid_valid <= (skid_valid && !out_free) || skid_load;
      for (int c = 0; c < CHANNELS; c++) begin
        frame_sent[c] <= pop && axis_tlast && axis_tid == 3'(c);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_free && skid_valid) begin
      {axis_tdata, axis_tkeep, axis_tlast, axis_tid} <= skid;
    end else if (out_free && moving) begin
      {axis_tdata, axis_tkeep, axis_tlast, axis_tid} <= chosen;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_load) begin
      skid <= chosen;
    end
  end

  assign axis_tvalid = out_valid;

endmodule
