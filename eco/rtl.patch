--- a/rtl/common/msrx_pkg.sv
+++ b/rtl/common/msrx_pkg.sv
@@ -24,6 +24,12 @@
   localparam logic [3:0] VERDICT_EXHAUSTED = 4'd6;
   localparam logic [3:0] VERDICT_MAC_ERROR = 4'd7;
   localparam logic [3:0] VERDICT_TRUNCATED = 4'd8;
+  localparam logic [3:0] VERDICT_CANCELLED = 4'd9;   // given while the fail lockout holds
+
+  // CHANNEL CONTROL BITS
+  localparam int CTRL_ENABLE = 0;
+  localparam int CTRL_BURN   = 1;
+  localparam int CTRL_CLEAR  = 2;
 
   // CHANNEL REGISTER WORD ADDRESSES (byte offset / 4)
   localparam logic [7:0] REG_CTRL           = 8'h00;   // top slice
--- a/rtl/channel/msrx_channel.sv
+++ b/rtl/channel/msrx_channel.sv
@@ -437,6 +437,9 @@
   logic [10:0] dec_delivered;
   logic        dec_fail;
   logic        dec_restore;
+  logic        dec_burn;          // CTRL burn bit, a cycle old
+  logic        dec_clear;         // CTRL clear bit, a cycle old
+  logic        dec_keep;          // an ICV failure keeps its advance
 
   logic        pn_write_request;
   logic        pn_write_grant;
@@ -479,6 +482,9 @@
   logic [5:0]  emit_assoc;
   logic        emit;
   logic [3:0]  verdict_credits;
+  logic        lock_enable;
+  logic [2:0]  fail_count;        // ICV failures given in a row
+  logic        fail_locked;
 
   sequence_t   out_seq;
   logic [2:0]  out_record;
@@ -508,7 +514,7 @@
   logic [15:0] sci_valid;
   logic        config_busy;
 
-  logic [30:0]                    unused_ctrl;
+  logic [28:0]                    unused_ctrl;
   logic [CHANNEL_SCAN_CHAINS:0]   unused_scan;
 
   // WAKE STAGE
@@ -528,7 +534,7 @@
     .cfg_addr        (cfg_addr),
     .cfg_wdata       (cfg_wdata),
     .cfg_ack         (cfg_ack),
-    .ctrl_enable     (ctrl_word[0]),
+    .ctrl_enable     (ctrl_word[CTRL_ENABLE]),
     .busy            (busy),
     .beat_valid      (w_valid),
     .beat_sof        (w_sof),
@@ -1141,7 +1147,8 @@
 
   // The follower of a failed frame takes over its committed value a cycle after the verdict,
   // which is before the follower can be decided. A follower not yet checked keeps that value
-  // at its check.
+  // at its check. A failure that keeps its advance commits it, and the follower keeps the value
+  // that it read.
   always_ff @(posedge gclk) begin
     if (!reset_n) begin
       handover <= 1'b0;
@@ -1165,7 +1172,7 @@
   always_ff @(posedge gclk) begin
     handover_slot <= dec_slot;
     for (int s = 0; s < SLOTS; s++) begin
-      handover_valid[s] <= pred_valid[s] && slot_busy[s] && (pred_slot[s] == dec_slot);
+      handover_valid[s] <= pred_valid[s] && slot_busy[s] && (pred_slot[s] == dec_slot) && !dec_keep;
     end
   end
 
@@ -1542,6 +1549,8 @@
     dec_advanced  <= rec_advanced[dec_record];
     dec_set_exh   <= rec_set_exh[dec_record];
     dec_assoc     <= rec_assoc[dec_record];
+    dec_burn      <= ctrl_word[CTRL_BURN];
+    dec_clear     <= ctrl_word[CTRL_CLEAR];
     if (rec_cut[dec_record]) begin
       dec_base_code <= VERDICT_TRUNCATED;
     end else if (rec_mac_err[dec_record]) begin
@@ -1566,7 +1575,8 @@
   assign dec_code    = !dec_needs_icv ? dec_base_code
                      : slot_now_ok[dec_slot] ? VERDICT_PASS : VERDICT_ICV_FAIL;
   assign dec_fail    = dec_fire && (dec_code != VERDICT_PASS);
-  assign dec_restore = dec_fail && dec_advanced && !dec_followed;
+  assign dec_keep    = dec_burn && dec_needs_icv;
+  assign dec_restore = dec_fail && dec_advanced && !dec_followed && !dec_keep;
   assign restore_write = dec_restore;
 
   // A frame that restores the next PN returns its tag mask to the store a cycle after the
@@ -1711,7 +1721,7 @@
       if (resolve && set_exhausted) begin
         exhausted[r4_assoc] <= 1'b1;
       end
-      if (dec_fail && dec_set_exh) begin
+      if (dec_fail && dec_set_exh && !dec_keep) begin
         exhausted[dec_assoc] <= 1'b0;
       end
       if (software_fresh) begin
@@ -1811,11 +1821,32 @@
   always_ff @(posedge gclk) begin
     if (emit) begin
       verdict_assoc  <= emit_assoc;
-      verdict_status <= emit_code;
+      verdict_status <= fail_locked ? VERDICT_CANCELLED : emit_code;
       verdict_length <= emit_length;
     end
   end
 
+  // FAIL LOCKOUT
+  // Verdicts are counted as they are given, in frame order. Only a pass ends a run of ICV
+  // failures, because any other verdict can be had without the key. The eighth failure sets
+  // the lock and every later verdict is given as cancelled. The clear bit of CTRL holds both
+  // at zero while it is set. It is registered first, since it comes from the top's register
+  // slice with little of the cycle left.
+  assign lock_enable = !dec_clear;
+
+  always_ff @(posedge gclk) begin
+    if (!reset_n || !lock_enable) begin
+      fail_count  <= '0;
+      fail_locked <= 1'b0;
+    end else if (emit && !fail_locked) begin
+      if (emit_code == VERDICT_ICV_FAIL) begin
+        {fail_locked, fail_count} <= {1'b0, fail_count} + 4'd1;
+      end else if (emit_code == VERDICT_PASS) begin
+        fail_count <= '0;
+      end
+    end
+  end
+
   // EGRESS
 
   assign out_record = out_seq[2:0];
@@ -2147,7 +2178,8 @@
 
   // GATE, STATUS AND SCAN
   // The root gate stays open until no frame, verdict, write-back, credit or register
-  // access is outstanding.
+  // access is outstanding. It also opens for a lockout that the clear bit clears, which
+  // can rise while the channel is idle.
   assign busy = (live != '0)
               || in_frame
               || !fifo_empty
@@ -2165,9 +2197,10 @@
               || config_busy
               || egress_busy
               || verdict_valid
-              || (verdict_credits != 4'(VERDICT_CREDITS));
+              || (verdict_credits != 4'(VERDICT_CREDITS))
+              || (ctrl_word[CTRL_CLEAR] && (fail_locked || (fail_count != '0)));
 
-  assign status_word = {30'b0, |exhausted, clock_open};
+  assign status_word = {25'b0, fail_count, 1'b0, fail_locked, |exhausted, clock_open};
 
   // CHECKS
   // The checks are off while the reset is low or still unknown, as it is before the first
@@ -2292,8 +2325,8 @@
   // Scan chains are stitched after synthesis, which connects these ports.
   assign scan_out = '0;
 
-  // Control bits 31:1 reach the channel for a later change and are not read yet.
-  assign unused_ctrl = ctrl_word[31:1];
+  // Control bits 31:3 reach the channel for a later change and are not read yet.
+  assign unused_ctrl = ctrl_word[31:3];
   assign unused_scan = {scan_in, scan_en};
 
 endmodule
