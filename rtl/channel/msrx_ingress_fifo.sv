// Ingress FIFO in flops that holds MAC beats until their keystream is ready.
module msrx_ingress_fifo #(
  parameter int DEPTH = 48
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        offer,
  input  logic        push,
  input  logic [63:0] push_data,
  input  logic        pop,
  output logic [63:0] head_data,
  output logic        empty,
  output logic        full
);

  function automatic int pointer_bits(input int depth);
    pointer_bits = 0;
    while ((1 << pointer_bits) < depth) begin
      pointer_bits++;
    end
  endfunction

  localparam int PW = pointer_bits(DEPTH);

  function automatic logic [PW-1:0] following(input logic [PW-1:0] pointer);
    following = (pointer == PW'(DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  logic [63:0] beats [DEPTH];
  logic [PW-1:0] write_pointer;
  logic [PW-1:0] read_pointer;
  logic [PW:0]   count;
  logic [PW-1:0] third_pointer;   // read_pointer + 2
  logic [63:0]   head;            // the beat at the read pointer
  logic [63:0]   second;          // the beat after it
  logic [63:0]   third;
  logic          full_q;

  // Every offered beat is written to the free place at the write pointer, which moves only
  // on a push. This keeps the push decision off the enables of the whole array.
  always_ff @(posedge clk) begin
    if (offer && !full) begin
      beats[write_pointer] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      third_pointer <= PW'(2);
      count         <= '0;
      full_q        <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= following(write_pointer);
      end
      if (pop) begin
        read_pointer  <= following(read_pointer);
        third_pointer <= following(third_pointer);
      end
      count  <= count + {{PW{1'b0}}, push} - {{PW{1'b0}}, pop};
      full_q <= (count + {{PW{1'b0}}, push} - {{PW{1'b0}}, pop}) == DEPTH[PW:0];
    end
  end

  // HEAD REGISTERS
  // The first two beats are kept in registers, and the array is read two places ahead, so
  // that the output path starts at a register and the array read has a cycle of its own.
  // A pushed beat goes straight to these registers while the FIFO holds fewer than three.
  assign third = beats[third_pointer];

  // The pop, which comes late from the egress, selects last between two ready candidates.
  logic [63:0] head_popped;
  logic [63:0] head_kept;
  logic [63:0] second_popped;
  logic [63:0] second_kept;

  assign head_popped   = (count >= (PW+1)'(2)) ? second : push_data;
  assign head_kept     = (count == '0) ? push_data : head;
  assign second_popped = (count >= (PW+1)'(3)) ? third : push_data;
  assign second_kept   = (count <= (PW+1)'(1)) ? push_data : second;

  always_ff @(posedge clk) begin
    head   <= pop ? head_popped : head_kept;
    second <= pop ? second_popped : second_kept;
  end

  assign head_data = head;
  assign empty     = (count == '0);
  assign full      = full_q;   // registered, since it decides the cut of an arriving beat

  // CHECKS
  // The checks judge from the first reset of at least eight edges that reaches this unit,
  // as the channel's own checks do.
  logic       reset_seen;
  logic [3:0] reset_edges;   // consecutive edges with the reset low, up to 8

  initial begin
    reset_seen  = 1'b0;
    reset_edges = '0;
  end

  always @(posedge clk) begin
    if (rst_n == 1'b0) begin
      reset_edges <= reset_edges + {3'b000, reset_edges != 4'd8};
    end else begin
      reset_edges <= '0;
    end
    if (reset_edges == 4'd8) begin
      reset_seen <= 1'b1;
    end
  end

  no_push_when_full: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(push && full))
    else $error("ingress FIFO pushed while full");
  no_pop_when_empty: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(pop && empty))
    else $error("ingress FIFO popped while empty");

endmodule
