// Secure channel table: 16 SCIs in flops with two 32-bit compare banks.
module msrx_sci_table (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        write,
  input  logic [3:0]  write_index,
  input  logic        write_high,      // SCI[63:32], else SCI[31:0]
  input  logic [31:0] write_data,
  input  logic        valid_write,
  input  logic [15:0] valid_data,
  input  logic [3:0]  read_index,
  input  logic        read_high,
  output logic [31:0] read_word,
  output logic [15:0] valid,

  input  logic [31:0] upper_operand,
  input  logic [31:0] lower_operand,
  output logic [15:0] upper_match,
  output logic [15:0] lower_match
);

  logic [31:0] upper [16];
  logic [31:0] lower [16];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 16; i++) begin
        upper[i] <= '0;
        lower[i] <= '0;
      end
      valid <= '0;
    end else begin
      if (write && write_high) begin
        upper[write_index] <= write_data;
      end
      if (write && !write_high) begin
        lower[write_index] <= write_data;
      end
      if (valid_write) begin
        valid <= valid_data;
      end
    end
  end

  assign read_word = read_high ? upper[read_index] : lower[read_index];

  // COMPARE BANKS
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      upper_match[i] = valid[i] & (upper[i] == upper_operand);
      lower_match[i] = lower[i] == lower_operand;
    end
  end

endmodule
