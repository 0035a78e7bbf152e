// Shared sizes, register offsets and verdict codes of the receive engine.
package msrx_pkg;

  // SIZES
  localparam int CHANNELS            = 6;
  localparam int CHANNEL_ROUND_UNITS = 4;    // sets ROUND_UNITS of every channel
  localparam int CHANNEL_SCAN_CHAINS = 18;
  localparam int TOP_SCAN_CHAINS     = 15;
  localparam int SCAN_CHAINS         = CHANNELS * CHANNEL_SCAN_CHAINS + TOP_SCAN_CHAINS;
  localparam int PLAIN_CREDITS       = 8;    // egress buffer beats per channel, a power of two
  localparam int VERDICT_CREDITS     = 8;    // completion queue entries per channel
  localparam int MAX_FRAME_BYTES     = 2000;
  localparam int INGRESS_BEATS       = 48;   // ingress FIFO of a channel
  localparam int FRAME_RECORDS       = 8;    // frames a channel holds between first beat and verdict
  localparam int MASK_ENTRIES        = 8;    // tag masks a channel keeps ahead

  // VERDICT CODES
  localparam logic [3:0] VERDICT_PASS      = 4'd0;
  localparam logic [3:0] VERDICT_UNTAGGED  = 4'd1;
  localparam logic [3:0] VERDICT_ICV_FAIL  = 4'd2;
  localparam logic [3:0] VERDICT_LATE      = 4'd3;
  localparam logic [3:0] VERDICT_NO_SA     = 4'd4;
  localparam logic [3:0] VERDICT_MALFORMED = 4'd5;
  localparam logic [3:0] VERDICT_EXHAUSTED = 4'd6;
  localparam logic [3:0] VERDICT_MAC_ERROR = 4'd7;
  localparam logic [3:0] VERDICT_TRUNCATED = 4'd8;

  // CHANNEL REGISTER WORD ADDRESSES (byte offset / 4)
  localparam logic [7:0] REG_CTRL           = 8'h00;   // top slice
  localparam logic [7:0] REG_STATUS         = 8'h01;   // top slice, from status_word
  localparam logic [7:0] REG_REPLAY_WINDOW  = 8'h02;
  localparam logic [7:0] REG_ASSOC_ENABLE0  = 8'h04;
  localparam logic [7:0] REG_ASSOC_ENABLE1  = 8'h05;
  localparam logic [7:0] REG_SCI_VALID      = 8'h06;
  localparam logic [7:0] REG_EXHAUSTED0     = 8'h07;
  localparam logic [7:0] REG_EXHAUSTED1     = 8'h08;
  localparam logic [7:0] REG_DROPPED        = 8'h09;
  localparam logic [7:0] REG_SCI_TABLE      = 8'h10;   // 16 entries of two words, to 8'h2f
  localparam logic [7:0] REG_KEY_STAGE      = 8'h40;   // 8 words, to 8'h47
  localparam logic [7:0] REG_SA_STAGE       = 8'h48;   // 8 words, to 8'h4f
  localparam logic [7:0] REG_INSTALL        = 8'h50;
  localparam logic [7:0] REG_COUNTERS       = 8'h60;   // top slice, one per verdict code, to 8'h68
  localparam logic [7:0] REG_NEXT_PN        = 8'h80;   // 64 entries of two words, to 8'hff

endpackage
