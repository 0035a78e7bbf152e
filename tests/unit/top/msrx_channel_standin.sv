// Test stand-in for msrx_channel that passes frames through as untagged plaintext.
module msrx_channel
  import msrx_pkg::*;
#(
  parameter int ROUND_UNITS = CHANNEL_ROUND_UNITS
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           scan_mode,
  input  logic [CHANNEL_SCAN_CHAINS-1:0] scan_in,
  output logic [CHANNEL_SCAN_CHAINS-1:0] scan_out,
  input  logic                           mac_valid,
  input  logic                           mac_sof,
  input  logic                           mac_eof,
  input  logic [63:0]                    mac_data,
  input  logic [3:0]                     mac_bytes,
  input  logic                           mac_err,
  output logic                           plain_valid,
  output logic                           plain_sof,
  output logic                           plain_eof,
  output logic [63:0]                    plain_data,
  output logic [3:0]                     plain_bytes,
  input  logic                           plain_credit,
  output logic                           verdict_valid,
  output logic [5:0]                     verdict_assoc,
  output logic [3:0]                     verdict_status,
  output logic [10:0]                    verdict_length,
  input  logic                           verdict_credit,
  input  logic                           cfg_valid,
  input  logic                           cfg_write,
  input  logic [7:0]                     cfg_addr,
  input  logic [31:0]                    cfg_wdata,
  output logic                           cfg_ack,
  output logic [31:0]                    cfg_rdata,
  input  logic [31:0]                    ctrl_word,
  output logic [31:0]                    status_word
);

  localparam int SLOW_WRITE_CYCLES = 350;   // NEXT_PN high word waiting for a write-back

  // Beats wait in a queue of any depth for a credit. As in the channel, a returned credit is
  // counted first and used in the next cycle, and the last credit is kept for an end marker.
  // Each frame's verdict takes its code from the low half of byte 0 (UNTAGGED above 8), its
  // association from byte 1, and is held for byte 2 (bits 5 to 0) cycles after eof. A mac_err
  // frame gets MAC_ERROR.
  logic [69:0]  beats [$];
  logic [20:0]  verdicts [$];               // {assoc, status, length}
  int           cycle;
  logic         in_frame;
  int           frame_bytes;
  logic [7:0]   frame_byte0;
  logic [7:0]   frame_byte1;
  logic [7:0]   frame_byte2;
  int           verdict_due [$];
  int           plain_credits;
  int           verdict_credits;
  logic [31:0]  registers [256];
  int           cfg_wait;
  logic         cfg_busy;
  logic         cfg_write_held;
  logic [7:0]   cfg_addr_held;
  logic [31:0]  cfg_wdata_held;

  // ACCESS LOG
  int           writes;
  logic [7:0]   write_addr [$];
  logic [31:0]  write_data [$];
  longint       write_time [$];
  int           errors;               // counted since the last reset

  assign scan_out    = '0;
  assign status_word = ~ctrl_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle           <= 0;
      writes          <= 0;
      errors          <= 0;
      beats.delete();
      verdicts.delete();
      write_addr.delete();
      write_data.delete();
      write_time.delete();
      verdict_due.delete();
      in_frame        <= 1'b0;
      plain_credits   <= PLAIN_CREDITS;
      verdict_credits <= VERDICT_CREDITS;
      plain_valid     <= 1'b0;
      verdict_valid   <= 1'b0;
      cfg_ack         <= 1'b0;
      cfg_busy        <= 1'b0;
    end else begin
      automatic int plain_next   = plain_credits + int'(plain_credit);
      automatic int verdict_next = verdict_credits + int'(verdict_credit);
      cycle <= cycle + 1;

      // MAC SIDE
      if (mac_valid && (mac_sof || in_frame)) begin
        automatic int bytes_now = mac_sof ? 0 : frame_bytes;
        beats.push_back({mac_sof, mac_eof, mac_bytes, mac_data});
        if (mac_sof) begin
          frame_byte0 <= mac_data[7:0];
          frame_byte1 <= mac_data[15:8];
          frame_byte2 <= mac_data[23:16];
        end
        frame_bytes <= bytes_now + int'(mac_bytes);
        in_frame    <= !mac_eof;
        if (mac_eof) begin
          automatic logic [7:0] b0     = mac_sof ? mac_data[7:0] : frame_byte0;
          automatic logic [7:0] b1     = mac_sof ? mac_data[15:8] : frame_byte1;
          automatic logic [7:0] b2     = mac_sof ? mac_data[23:16] : frame_byte2;
          automatic logic [3:0] status = b0[3:0] <= 4'd8 ? b0[3:0] : VERDICT_UNTAGGED;
          if (mac_err) begin
            status = VERDICT_MAC_ERROR;
          end
          verdicts.push_back({b1[5:0], status, 11'(bytes_now + int'(mac_bytes))});
          verdict_due.push_back(cycle + int'(b2[5:0]));
        end
      end

      // PLAINTEXT
      plain_valid <= 1'b0;
      if (plain_next > PLAIN_CREDITS) begin
        errors <= errors + 1;
      end
      if (beats.size() != 0 && plain_credits >= 2) begin
        automatic logic [69:0] beat = beats.pop_front();
        {plain_sof, plain_eof, plain_bytes, plain_data} <= beat;
        plain_valid <= 1'b1;
        plain_next  = plain_next - 1;
      end
      plain_credits <= plain_next;

      // VERDICTS
      verdict_valid <= 1'b0;
      if (verdict_next > VERDICT_CREDITS) begin
        errors <= errors + 1;
      end
      if (verdicts.size() != 0 && verdict_next != 0 && verdict_due[0] <= cycle) begin
        {verdict_assoc, verdict_status, verdict_length} <= verdicts.pop_front();
        void'(verdict_due.pop_front());
        verdict_valid <= 1'b1;
        verdict_next  = verdict_next - 1;
      end
      verdict_credits <= verdict_next;

      // REGISTER ACCESS
      cfg_ack <= 1'b0;
      if (cfg_valid && !cfg_busy && !cfg_ack) begin
        cfg_busy       <= 1'b1;
        cfg_write_held <= cfg_write;
        cfg_addr_held  <= cfg_addr;
        cfg_wdata_held <= cfg_wdata;
        cfg_wait       <= cfg_write && cfg_addr >= REG_NEXT_PN && cfg_addr[0] ? SLOW_WRITE_CYCLES : 2;
      end else if (cfg_busy) begin
        if (!cfg_valid || cfg_write != cfg_write_held || cfg_addr != cfg_addr_held
            || cfg_wdata != cfg_wdata_held) begin
          errors <= errors + 1;
        end
        if (cfg_wait == 0) begin
          cfg_busy  <= 1'b0;
          cfg_ack   <= 1'b1;
          cfg_rdata <= cfg_write_held ? 32'd0 : registers[cfg_addr_held];
          if (cfg_write_held) begin
            registers[cfg_addr_held] <= cfg_wdata_held;
            writes <= writes + 1;
            write_addr.push_back(cfg_addr_held);
            write_data.push_back(cfg_wdata_held);
            write_time.push_back($time);
          end
        end else begin
          cfg_wait <= cfg_wait - 1;
        end
      end
    end
  end

endmodule
