// Replay check pipeline: XPN recovery, lateness and the advanced next PN.
module msrx_replay (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [63:0] next_pn,
  input  logic [31:0] window,
  input  logic [31:0] pn_low,        // PN field of the SecTAG
  input  logic        take,
  output logic        lookup_valid,  // the recovered PN, a cycle before the result
  output logic [63:0] lookup_pn,
  output logic        result_valid,
  output logic [63:0] recovered,
  output logic        late,
  output logic        advance,       // recovered >= next_pn
  output logic        last_pn,       // recovered = 2^64 - 1
  output logic [63:0] advanced_pn,   // recovered + 1
  output logic        short_jump,    // recovered - next_pn < 2^29 without a carry into the upper half
  output logic [63:0] old_pn
);

  logic        stage1_valid;
  logic [63:0] stage1_lowest;       // before the clamp at zero
  logic        stage1_below;
  logic [63:0] lowest;
  logic [63:0] stage1_next;
  logic [31:0] stage1_pn;
  logic        stage2_valid;
  logic [63:0] stage2_recovered;
  logic        stage2_late;
  logic [63:0] stage2_next;
  logic        stage3_valid;
  logic [63:0] stage3_recovered;
  logic        stage3_late;
  logic        upper_greater;
  logic        upper_equal;
  logic        lower_reached;
  logic [32:0] lower_plus_one;
  logic [32:0] lower_jump;

  logic [32:0] lower_difference;
  logic [31:0] upper_less;
  logic        below_window;
  logic        low_reached;
  logic [31:0] upper_plus_one;

  // LOWEST ACCEPTABLE PN
  // The window has 32 bits, so the upper half only loses a borrow, and both of its values are
  // formed beside the lower subtraction.
  assign lower_difference = {1'b0, next_pn[31:0]} - {1'b0, window};
  assign upper_less       = next_pn[63:32] - 32'd1;
  assign below_window     = (next_pn[63:32] == 32'd0) && lower_difference[32];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      stage1_lowest <= {lower_difference[32] ? upper_less : next_pn[63:32], lower_difference[31:0]};
      stage1_below  <= below_window;
      stage1_next   <= next_pn;
      stage1_pn     <= pn_low;
    end
  end

  // XPN RECOVERY
  assign lowest         = stage1_below ? 64'd0 : stage1_lowest;
  assign low_reached    = stage1_pn >= lowest[31:0];
  assign upper_plus_one = lowest[63:32] + 32'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  // A carry out of the upper half wraps past 2^64, and PN 0 is never valid, so both are late.
  always_ff @(posedge clk) begin
    if (stage1_valid) begin
      stage2_recovered <= {low_reached ? lowest[63:32] : upper_plus_one, stage1_pn};
      stage2_late      <= (!low_reached && (&lowest[63:32]))
                        | ((stage1_pn == 32'd0) && (lowest == 64'd0));
      stage2_next      <= stage1_next;
    end
  end

  // ADVANCE
  // The 64-bit compare and increments are split over two stages, by halves.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage2_valid) begin
      stage3_recovered <= stage2_recovered;
      stage3_late      <= stage2_late;
      old_pn           <= stage2_next;
      upper_greater    <= stage2_recovered[63:32] > stage2_next[63:32];
      upper_equal      <= stage2_recovered[63:32] == stage2_next[63:32];
      lower_reached    <= stage2_recovered[31:0] >= stage2_next[31:0];
      lower_plus_one   <= {1'b0, stage2_recovered[31:0]} + 33'd1;
      lower_jump       <= {1'b0, stage2_recovered[31:0]} - {1'b0, stage2_next[31:0]};
    end
  end

  assign lookup_valid = stage3_valid;
  assign lookup_pn    = stage3_recovered;

  // The recovered PN and the old next PN hold until the next frame's second stage, which
  // comes only after this result is taken.
  assign recovered    = stage3_recovered;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else if (stage3_valid) begin
      result_valid <= 1'b1;
    end else if (take) begin
      result_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (stage3_valid) begin
      late         <= stage3_late;
      advance      <= upper_greater || (upper_equal && lower_reached);
      last_pn      <= &stage3_recovered;
      advanced_pn  <= {stage3_recovered[63:32] + {31'b0, lower_plus_one[32]}, lower_plus_one[31:0]};
      short_jump   <= upper_equal && (lower_jump[32:29] == 4'd0);
    end
  end

endmodule
