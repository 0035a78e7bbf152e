// APB slave in the pclk domain that hands each access to the core clock domain.
module msrx_apb_bridge (
  input  logic        pclk,
  input  logic        rst_n,          // synchronized presetn

  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [15:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // CROSSING TO THE CORE CLOCK DOMAIN
  output logic        req,            // request level, rests at 0
  output logic        req_write,      // held from the rise of req
  output logic [2:0]  req_block,
  output logic [7:0]  req_word,
  output logic [31:0] req_wdata,
  input  logic        ack,            // acknowledge level, rests at 0
  input  logic [31:0] ack_rdata,      // held while ack is 1
  input  logic        core_up,        // core side has seen req at 0 since its reset
  input  logic        armed           // core side has seen req at 0 since its last capture
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    DRAIN,
    DONE
  } state_t;

  localparam int DOWN_LIMIT = 8;      // pclk cycles of core reset that withdraw a request

  state_t     state;
  logic       ack_sync;
  logic       core_up_sync;
  logic       armed_sync;
  logic       access;
  logic       outside;
  logic       start;
  logic       pready_reg;
  logic [2:0] down_cycles;
  logic       withdrawn;

  // The synchronizers keep sampling through presetn, so after release they show the
  // core side as it was seen while req was already low.
  msrx_sync #(.WIDTH(3)) u_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     ({ack, core_up, armed}),
    .q     ({ack_sync, core_up_sync, armed_sync})
  );

  // The handshake is at rest once the core side has seen req fall after its last capture
  // and has dropped its acknowledge. After presetn alone, an ack of 0 can be older than
  // the fall of req, so the armed level decides.
  assign access = state == IDLE && apb_psel && apb_penable;
  assign start  = access && armed_sync && !ack_sync;

  // HANDSHAKE
  // A core reset seen while waiting can be stale: it may have ended before the request
  // arrived, and the access is then performed and acknowledged. A request that the core
  // domain did not take shows as reset for as long as it stays raised, so it is withdrawn
  // only after DOWN_LIMIT such cycles in a row, and the access ends with PSLVERR.
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      state       <= IDLE;
      req         <= 1'b0;
      pready_reg  <= 1'b0;
      apb_pslverr <= 1'b0;
      down_cycles <= '0;
      withdrawn   <= 1'b0;
    end else begin
      if (state == WAIT && !core_up_sync) begin
        down_cycles <= down_cycles + 1'b1;
      end else begin
        down_cycles <= '0;
      end

      case (state)
        IDLE: begin
          if (start) begin
            req   <= 1'b1;
            state <= WAIT;
          end else if (access) begin
            pready_reg  <= 1'b1;
            apb_pslverr <= 1'b1;
            state       <= DONE;
          end
        end
        WAIT: begin
          if (ack_sync) begin
            req       <= 1'b0;
            withdrawn <= 1'b0;
            state     <= DRAIN;
          end else if (!core_up_sync && down_cycles == 3'(DOWN_LIMIT - 1)) begin
            req       <= 1'b0;
            withdrawn <= 1'b1;
            state     <= DRAIN;
          end
        end
        DRAIN: begin
          if (!ack_sync) begin
            pready_reg  <= 1'b1;
            apb_pslverr <= withdrawn;
            state       <= DONE;
          end
        end
        default: begin
          pready_reg  <= 1'b0;
          apb_pslverr <= 1'b0;
          state       <= IDLE;
        end
      endcase
    end
  end

  // HELD REQUEST
  // Addresses outside the register map go to block 6, which reads 0 and ignores writes.
  assign outside = apb_paddr[15] || apb_paddr[11:10] != 2'b00 || apb_paddr[1:0] != 2'b00;

  always_ff @(posedge pclk) begin
    if (start) begin
      req_write <= apb_pwrite;
      req_block <= outside ? 3'd6 : apb_paddr[14:12];
      req_word  <= apb_paddr[9:2];
      req_wdata <= apb_pwdata;
    end
  end

  always_ff @(posedge pclk) begin
    if (state == WAIT && ack_sync) begin
      apb_prdata <= ack_rdata;
    end
  end

  // pready falls as soon as presetn is asserted, ahead of the next pclk edge.
  assign apb_pready = pready_reg & rst_n;

endmodule
