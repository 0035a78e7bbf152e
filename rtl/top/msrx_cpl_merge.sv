// Merge of the channels' completion queues onto the completion port.
module msrx_cpl_merge
  import msrx_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // QUEUE HEADS
  input  logic [CHANNELS-1:0]        head_ready,
  input  logic [CHANNELS-1:0][5:0]   head_assoc,
  input  logic [CHANNELS-1:0][3:0]   head_status,
  input  logic [CHANNELS-1:0][10:0]  head_length,
  output logic [CHANNELS-1:0]        release_head,   // registered, one cycle after the load

  // COMPLETIONS
  output logic                       cpl_valid,
  input  logic                       cpl_ready,
  output logic [2:0]                 cpl_channel,
  output logic [5:0]                 cpl_assoc,
  output logic [3:0]                 cpl_status,
  output logic [10:0]                cpl_length
);

  logic [CHANNELS-1:0] grant;
  logic                load;
  logic [23:0]         chosen;

  // A completion is loaded only into an empty register, so cpl_ready reaches just the
  // valid register. One completion in two cycles is over 1.5 times the completion rate of
  // minimum-size frames on all six links.
  assign load = !cpl_valid;

  msrx_rr_arbiter #(.N(CHANNELS)) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (head_ready),
    .advance (load),
    .grant   (grant)
  );

  always_comb begin
    chosen = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (grant[c]) begin
        chosen = chosen | {3'(c), head_assoc[c], head_status[c], head_length[c]};
      end
    end
  end

  // The release reaches the queue a cycle after the load, while cpl_valid blocks the next
  // load, so the arbiter never sees a head_ready that the release has not yet cleared.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_valid    <= 1'b0;
      release_head <= '0;
    end else begin
      release_head <= load ? grant : '0;
      if (load) begin
        cpl_valid <= |head_ready;
      end else if (cpl_ready) begin
        cpl_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load && |head_ready) begin
      {cpl_channel, cpl_assoc, cpl_status, cpl_length} <= chosen;
    end
  end

endmodule
