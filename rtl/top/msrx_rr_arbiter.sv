// Round-robin arbiter with a one-hot grant and a registered priority mask.
module msrx_rr_arbiter #(
  parameter int N = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [N-1:0] request,
  input  logic         advance,    // the grant is taken this cycle
  output logic [N-1:0] grant
);

  logic [N-1:0] above;             // requesters after the last grant
  logic [N-1:0] masked;
  logic [N-1:0] pick;
  logic [N-1:0] after_grant;

  assign masked = request & above;
  assign pick   = (|masked) ? masked : request;

  // LOWEST SET BIT
  always_comb begin
    logic lower;
    lower = 1'b0;
    for (int i = 0; i < N; i++) begin
      grant[i] = pick[i] & ~lower;
      lower    = lower | pick[i];
    end
  end

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < N; i++) begin
      after_grant[i] = seen;
      seen           = seen | grant[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above <= '0;
    end else if (advance && |request) begin
      above <= after_grant;
    end
  end

endmodule
