// Egress buffer and 64 to 256-bit gearbox of one channel, with plaintext credit return.
module msrx_gearbox
  import msrx_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // PLAINTEXT BEATS
  input  logic         beat_valid,
  input  logic         beat_eof,
  input  logic [3:0]   beat_bytes,
  input  logic [63:0]  beat_data,
  output logic         credit,          // one pulse per beat that leaves the buffer

  // TRANSFERS
  output logic         xfer_valid,
  output logic [255:0] xfer_data,
  output logic         xfer_last,
  output logic [1:0]   xfer_end_lane,   // lane of the last valid beat
  output logic [3:0]   xfer_end_bytes,  // valid bytes in that lane, 1 to 8
  input  logic         xfer_take
);

  localparam int DEPTH   = PLAIN_CREDITS;
  localparam int POINTER = $clog2(DEPTH);
  localparam int ENTRY   = 1 + 4 + 64;

  logic [ENTRY-1:0]   buffer [DEPTH];
  logic [POINTER:0]   write_pointer;    // top bit is the wrap
  logic [POINTER:0]   read_pointer;
  logic               empty;
  logic [ENTRY-1:0]   head;
  logic               head_eof;
  logic [3:0]         head_bytes;
  logic [63:0]        head_data;
  logic [1:0]         lane;
  logic               completes;
  logic               pop;

  // BUFFER
  // The channel sends a beat only against a credit, so the buffer never overflows.
  always_ff @(posedge clk) begin
    if (beat_valid) begin
      buffer[write_pointer[POINTER-1:0]] <= {beat_eof, beat_bytes, beat_data};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      if (beat_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  assign empty = write_pointer == read_pointer;
  assign head  = buffer[read_pointer[POINTER-1:0]];
  assign {head_eof, head_bytes, head_data} = head;

  // GEARBOX
  // Beats go straight into the lanes of the transfer register, and none is taken while a
  // transfer waits there. The merge reads a granted transfer in the cycle after its grant,
  // and the first lane of the next one is written only at the end of that cycle.
  assign completes = head_eof || lane == 2'd3;
  assign pop       = !empty && !xfer_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane       <= '0;
      xfer_valid <= 1'b0;
      credit     <= 1'b0;
    end else begin
      credit <= pop;
      if (pop && completes) begin
        lane       <= '0;
        xfer_valid <= 1'b1;
      end else if (pop) begin
        lane <= lane + 1'b1;
      end else if (xfer_take) begin
        xfer_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      if (pop && lane == 2'(j)) begin
        xfer_data[64*j +: 64] <= head_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop && completes) begin
      xfer_last      <= head_eof;
      xfer_end_lane  <= lane;
      xfer_end_bytes <= head_bytes;
    end
  end

endmodule
