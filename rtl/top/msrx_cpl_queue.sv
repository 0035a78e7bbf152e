// Completion queue of one channel, released frame by frame after the last transfer.
module msrx_cpl_queue
  import msrx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // VERDICTS
  input  logic        verdict_valid,
  input  logic [5:0]  verdict_assoc,
  input  logic [3:0]  verdict_status,
  input  logic [10:0] verdict_length,
  output logic        credit,         // one pulse per freed entry

  input  logic        frame_sent,     // the last transfer of a frame was accepted

  // HEAD
  output logic        head_ready,
  output logic [5:0]  head_assoc,
  output logic [3:0]  head_status,
  output logic [10:0] head_length,
  input  logic        release_head    // from a register
);

  localparam int DEPTH   = VERDICT_CREDITS;
  localparam int POINTER = $clog2(DEPTH);
  localparam int ENTRY   = 6 + 4 + 11;
  localparam int SENT    = $clog2(VERDICT_CREDITS + FRAME_RECORDS + 1);

  logic [ENTRY-1:0] queue [DEPTH];
  logic [POINTER:0] write_pointer;
  logic [POINTER:0] read_pointer;
  logic [POINTER:0] queued;
  logic [SENT-1:0]  sent;            // frames sent whose completion is not yet released
  logic [SENT-1:0]  sent_kept;
  logic [SENT-1:0]  sent_released;
  logic             waiting;         // queue not empty
  logic             owed;            // sent not 0

  // QUEUE
  // Entries are returned as credits, so the channel never writes a full queue. The release
  // comes from a register, so it is sent on as the credit directly.
  assign credit = release_head;

  always_ff @(posedge clk) begin
    if (verdict_valid) begin
      queue[write_pointer[POINTER-1:0]] <= {verdict_assoc, verdict_status, verdict_length};
    end
  end

  assign {head_assoc, head_status, head_length} = queue[read_pointer[POINTER-1:0]];

  // PAIRING
  // Verdicts and frames come in the same order, so the oldest verdict belongs to the
  // oldest sent frame. A frame can be sent before or after its verdict arrives. The two
  // flags behind head_ready are kept apart from the counts to keep the release loop short.
  assign queued        = write_pointer - read_pointer;
  assign sent_kept     = sent + SENT'(frame_sent);
  assign sent_released = sent_kept - 1'b1;
  assign waiting       = queued != '0;
  assign owed          = sent != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      sent          <= '0;
      head_ready    <= 1'b0;
    end else begin
      write_pointer <= write_pointer + (POINTER+1)'(verdict_valid);
      read_pointer  <= read_pointer + (POINTER+1)'(release_head);
      sent          <= release_head ? sent_released : sent_kept;
      head_ready    <= (verdict_valid || (waiting && !(release_head && queued == 1)))
                    && (frame_sent || (owed && !(release_head && sent == 1)));
    end
  end

endmodule
