// Integrated clock gate for a clock tree root or a register group.
module msrx_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,   // scan_mode
  output logic gated_clk
);

  ICGx1_ASAP7_75t_R u_cell (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
