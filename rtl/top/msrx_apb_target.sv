// Core clock side of the APB crossing, with the global registers and the register bus root.
module msrx_apb_target
  import msrx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // CROSSING FROM THE PCLK DOMAIN
  input  logic        req,
  input  logic        req_write,
  input  logic [2:0]  req_block,
  input  logic [7:0]  req_word,
  input  logic [31:0] req_wdata,
  output logic        ack,
  output logic [31:0] ack_rdata,
  output logic        core_up,        // req seen at 0 since reset
  output logic        armed,          // req seen at 0 since reset and since the last capture

  // REGISTER BUS TO THE CHANNEL SLICES
  output logic        bus_valid,      // one-cycle request
  output logic        bus_write,
  output logic [2:0]  bus_block,
  output logic [7:0]  bus_word,
  output logic [31:0] bus_wdata,
  input  logic        rsp_valid,      // one-cycle response of the addressed slice
  input  logic [31:0] rsp_rdata
);

  localparam logic [31:0] GLOBAL_ID     = 32'h4D535258;
  localparam logic [31:0] GLOBAL_CONFIG = {16'd0, 8'(CHANNEL_ROUND_UNITS), 8'(CHANNELS)};
  localparam logic [2:0]  GLOBAL_BLOCK  = 3'd7;

  typedef enum logic [1:0] {
    IDLE,
    BUSY,
    ACKED
  } state_t;

  state_t      state;
  logic        req_sync;
  logic        capture;
  logic        local_valid;
  logic [31:0] local_rdata;
  logic        done;
  logic        abandoned;

  msrx_sync #(.WIDTH(1)) u_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (req),
    .q     (req_sync)
  );

  assign capture = state == IDLE && req_sync && armed;

  // An access whose request fell before it was done is finished without an acknowledge,
  // and the next request is taken only after it, so an acknowledge always belongs to the
  // access that was captured under the current request level.
  assign done      = state == BUSY && (rsp_valid || local_valid);
  assign abandoned = armed || !req_sync;

  // HANDSHAKE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state   <= IDLE;
      ack     <= 1'b0;
      armed   <= 1'b0;
      core_up <= 1'b0;
    end else begin
      if (!req_sync) begin
        armed   <= 1'b1;
        core_up <= 1'b1;
      end else if (capture) begin
        armed <= 1'b0;
      end

      case (state)
        IDLE: begin
          if (capture) begin
            state <= BUSY;
          end
        end
        BUSY: begin
          if (done && abandoned) begin
            state <= IDLE;
          end else if (done) begin
            ack   <= 1'b1;
            state <= ACKED;
          end
        end
        default: begin
          if (!req_sync) begin
            ack   <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // REQUEST CAPTURE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_valid   <= 1'b0;
      local_valid <= 1'b0;
    end else begin
      bus_valid   <= capture && req_block < 3'(CHANNELS);
      local_valid <= capture && req_block >= 3'(CHANNELS);
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      bus_write <= req_write;
      bus_block <= req_block;
      bus_word  <= req_word;
      bus_wdata <= req_wdata;
    end
  end

  // GLOBAL REGISTERS
  always_comb begin
    local_rdata = '0;
    if (bus_block == GLOBAL_BLOCK && bus_word == 8'h00) begin
      local_rdata = GLOBAL_ID;
    end else if (bus_block == GLOBAL_BLOCK && bus_word == 8'h01) begin
      local_rdata = GLOBAL_CONFIG;
    end
  end

  always_ff @(posedge clk) begin
    if (done) begin
      ack_rdata <= local_valid ? local_rdata : rsp_rdata;
    end
  end

endmodule
