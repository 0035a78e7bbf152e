// Register slice of one channel: CTRL, STATUS and verdict counters, other words forwarded.
module msrx_reg_slice
  import msrx_pkg::*;
#(
  parameter logic [2:0] BLOCK = 3'd0
) (
  input  logic        clk,
  input  logic        rst_n,

  // REGISTER BUS
  input  logic        bus_valid,
  input  logic        bus_write,
  input  logic [2:0]  bus_block,
  input  logic [7:0]  bus_word,
  input  logic [31:0] bus_wdata,
  output logic        rsp_valid,
  output logic [31:0] rsp_rdata,      // 0 unless rsp_valid

  // CHANNEL
  input  logic        verdict_valid,
  input  logic [3:0]  verdict_status,
  output logic        cfg_valid,
  output logic        cfg_write,
  output logic [7:0]  cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic        cfg_ack,
  input  logic [31:0] cfg_rdata,
  output logic [31:0] ctrl_word,
  input  logic [31:0] status_word
);

  localparam int COUNTERS = 9;

  logic [31:0] count [COUNTERS];
  logic        counted;           // registered verdict
  logic [3:0]  counted_status;
  logic [31:0] count_now;         // counter of the registered verdict
  logic [31:0] count_next;
  logic        hit;
  logic        is_ctrl;
  logic        is_status;
  logic        is_count;
  logic        local_hit;
  logic        forward;
  logic [31:0] local_rdata;

  // DECODE
  assign hit       = bus_valid && bus_block == BLOCK;
  assign is_ctrl   = bus_word == REG_CTRL;
  assign is_status = bus_word == REG_STATUS;
  assign is_count  = bus_word >= REG_COUNTERS && bus_word < REG_COUNTERS + 8'(COUNTERS);
  assign local_hit = hit && (is_ctrl || is_status || is_count);
  assign forward   = hit && !local_hit;

  always_comb begin
    local_rdata = '0;
    if (is_ctrl) begin
      local_rdata = ctrl_word;
    end else if (is_status) begin
      local_rdata = status_word;
    end else begin
      for (int v = 0; v < COUNTERS; v++) begin
        if (bus_word[3:0] == 4'(v)) begin
          local_rdata = count[v];
        end
      end
    end
  end

  // CONTROL WORD
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_word <= '0;
    end else if (local_hit && bus_write && is_ctrl) begin
      ctrl_word <= bus_wdata;
    end
  end

  // VERDICT COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counted <= 1'b0;
    end else begin
      counted <= verdict_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (verdict_valid) begin
      counted_status <= verdict_status;
    end
  end

  // A slice counts at most one verdict a cycle, so one incrementer serves all nine counters.
  always_comb begin
    count_now = '0;
    for (int v = 0; v < COUNTERS; v++) begin
      if (counted_status == 4'(v)) begin
        count_now = count[v];
      end
    end
  end

  assign count_next = count_now + 32'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int v = 0; v < COUNTERS; v++) begin
        count[v] <= '0;
      end
    end else if (counted) begin
      for (int v = 0; v < COUNTERS; v++) begin
        if (counted_status == 4'(v)) begin
          count[v] <= count_next;
        end
      end
    end
  end

  // FORWARDED ACCESS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
    end else if (forward) begin
      cfg_valid <= 1'b1;
    end else if (cfg_ack) begin
      cfg_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (forward) begin
      cfg_write <= bus_write;
      cfg_addr  <= bus_word;
      cfg_wdata <= bus_wdata;
    end
  end

  // RESPONSE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= local_hit || (cfg_valid && cfg_ack);
    end
  end

  always_ff @(posedge clk) begin
    if (local_hit) begin
      rsp_rdata <= local_rdata;
    end else if (cfg_valid && cfg_ack) begin
      rsp_rdata <= cfg_rdata;
    end else begin
      rsp_rdata <= '0;
    end
  end

endmodule
