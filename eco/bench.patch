--- a/tb/msrx_tb.sv
+++ b/tb/msrx_tb.sv
@@ -22,6 +22,11 @@
   localparam int          IN_ORDER_LATENCY = 86;         // cycles from the last beat at the pins to cpl_valid
   localparam int          OTHER_LATENCY  = 230;
   localparam int          STEADY_FRAMES  = 8;            // in-order frames ahead of one held to IN_ORDER_LATENCY
+  localparam int          LOCKOUT_FAILURES = 8;
+  localparam int          STATUS_LOCKED  = 2;
+  localparam int          STATUS_FAILS   = 4;            // FAILS in bits 6 to 4
+  localparam int          LOCKED_STATE   = 8;            // lockout states 0 to 7 count failures
+  localparam int          HELD_STATE     = 9;
 
   typedef enum int {APB_OK, APB_ERROR, APB_CUT, APB_HUNG} apb_result_t;
   typedef enum int {READY_HIGH, READY_LOW, READY_RANDOM} ready_mode_t;
@@ -81,6 +86,7 @@
     bit              in_order;
     bit              steady;                             // held to IN_ORDER_LATENCY
     bit              clean;                              // no back-pressure since the engine last held no frame
+    int              clear_seen;                         // CLEAR writes done before the frame started
     // result
     longint          cpl_edge;
     logic [3:0]      status;
@@ -96,6 +102,10 @@
     bit              window_switched;
     bit              ctrl_on;
     bit              ctrl_window;
+    logic [31:0]     ctrl_word;
+    bit              clear_values [$];                   // CLEAR after reset and after each write that changed it
+    logic [9:0]      lock_sets [$];                      // lockout states possible with each of those values
+    int              clear_done;
     bit              relaxed;
     logic [63:0]     enable_mask;
     logic [15:0]     sci_valid_mask;
@@ -416,6 +426,7 @@
         VERDICT_EXHAUSTED: return "EXHAUSTED";
         VERDICT_MAC_ERROR: return "MAC_ERROR";
         VERDICT_TRUNCATED: return "TRUNCATED";
+        VERDICT_CANCELLED: return "CANCELLED";
         default:           return $sformatf("code %0d", status);
       endcase
     endfunction
@@ -444,12 +455,101 @@
         lane.in_order_valid[a] = 1'b0;
         lane.in_order_pn[a] = '0;
       end
+      lane.state.burn = 1'b0;
       lane.state_new = lane.state;
       lane.enable_mask = '0;
       lane.sci_valid_mask = '0;
       lane.beats_seen = '0;
       lane.steady_run = 0;
       lane.recent_assoc = '{-1, -1};
+      lane.ctrl_word = '0;
+      reset_lockout(lane);
+    endfunction
+
+    // FAIL LOCKOUT
+    // The run of ICV failures is followed at each completion, in frame order, as the set of
+    // states that the completions so far allow: 0 to 7 failures, locked, or held at 0 by CLEAR.
+    // A frame in flight during a CLEAR write may or may not see it, so the set is kept apart for
+    // each CLEAR value since reset, and a frame may move on to any value written before its
+    // completion but not back to one that was replaced before it started.
+    function automatic void reset_lockout(lane_t lane);
+      lane.clear_values = '{1'b0};
+      lane.lock_sets = '{10'd1};
+      lane.clear_done = 0;
+    endfunction
+
+    function automatic logic [9:0] lock_after_write(logic [9:0] states, bit clear);
+      if (states == '0)
+        return '0;
+      if (clear)
+        return 10'd1 << HELD_STATE;
+      return states[HELD_STATE] ? 10'd1 : states;
+    endfunction
+
+    function automatic logic [9:0] lock_after_verdict(logic [9:0] states, logic [3:0] own, logic [3:0] seen);
+      logic [9:0] result;
+      result = '0;
+      if (states[LOCKED_STATE] && seen == VERDICT_CANCELLED)
+        result[LOCKED_STATE] = 1'b1;
+      if (seen != own || seen == VERDICT_CANCELLED)
+        return result;
+      result[HELD_STATE] = states[HELD_STATE];
+      for (int k = 0; k < LOCKOUT_FAILURES; k++)
+        if (states[k]) begin
+          if (own == VERDICT_ICV_FAIL)
+            result[k + 1] = 1'b1;
+          else if (own == VERDICT_PASS)
+            result[0] = 1'b1;
+          else
+            result[k] = 1'b1;
+        end
+      return result;
+    endfunction
+
+    // Whether a completion seen with code seen fits a frame whose own verdict is own, and with
+    // follow set, the model moved past it.
+    function automatic bit lock_step(lane_t lane, frame_item item, logic [3:0] own, logic [3:0] seen, bit follow);
+      logic [9:0] next [$];
+      logic [9:0] states;
+      bit         fits;
+      fits = 1'b0;
+      foreach (lane.lock_sets[e])
+        next.push_back('0);
+      foreach (lane.lock_sets[e]) begin
+        states = lane.lock_sets[e];
+        for (int w = e; w < lane.clear_values.size(); w++) begin
+          if (w > e)
+            states = lock_after_write(states, lane.clear_values[w]);
+          if (w >= item.clear_seen)
+            next[w] |= lock_after_verdict(states, own, seen);
+        end
+      end
+      foreach (next[w])
+        if (next[w] != '0)
+          fits = 1'b1;
+      if (fits && follow)
+        lane.lock_sets = next;
+      return fits;
+    endfunction
+
+    // states once every CLEAR write has been taken
+    function automatic logic [9:0] lock_settled(lane_t lane);
+      logic [9:0] states;
+      logic [9:0] all;
+      all = '0;
+      foreach (lane.lock_sets[e]) begin
+        states = lane.lock_sets[e];
+        for (int w = e + 1; w < lane.clear_values.size(); w++)
+          states = lock_after_write(states, lane.clear_values[w]);
+        all |= states;
+      end
+      return all;
+    endfunction
+
+    function automatic logic [9:0] lock_shown(logic [31:0] status);
+      if (status[STATUS_LOCKED])
+        return status[STATUS_FAILS +: 3] == 0 ? 10'd1 << LOCKED_STATE : '0;
+      return (10'd1 << status[STATUS_FAILS +: 3]) | (status[STATUS_FAILS +: 3] == 0 ? 10'd1 << HELD_STATE : '0);
     endfunction
 
     function automatic bit is_tagged(byte_array_t frame);
@@ -675,6 +775,7 @@
         note($sformatf("start %s", frame_name(item)));
       // no beat is taken until the core has left reset, and the rest of the frame is ignored
       if (checking && item.sof_edge >= core_release_edge + CORE_RESET_EXIT) begin
+        item.clear_seen = lane.clear_done;
         expect_at_start(lane, item);
         follow_steady(lane, item);
         item.clean = !backed_up;
@@ -812,20 +913,22 @@
 
     // Returns the matching alternative, -2 for a cut frame, -3 for an optional frame, -1 for none.
     function automatic int match_item(frame_item item, delivery_t delivery, output string why);
+      lane_t lane;
+      lane = lanes[item.lane];
       foreach (item.alts[i])
-        if (delivery.bytes == item.alts[i].bytes && cpl_status == item.alts[i].cpl.status
+        if (delivery.bytes == item.alts[i].bytes && lock_step(lane, item, item.alts[i].cpl.status, cpl_status, 1'b0)
             && cpl_assoc == item.alts[i].cpl.association)
           return i;
-      if (item.may_truncate && cpl_status == VERDICT_TRUNCATED && is_prefix(delivery.bytes, item.image)
-          && (cpl_assoc == item.image_assoc || cpl_assoc == '0))
+      if (item.may_truncate && lock_step(lane, item, VERDICT_TRUNCATED, cpl_status, 1'b0)
+          && is_prefix(delivery.bytes, item.image) && (cpl_assoc == item.image_assoc || cpl_assoc == '0))
         return -2;
       if (item.optional)
         return -3;
       if (item.alts.size() != 0)
-        why = $sformatf("verdict %s assoc %0d length %0d, expected %s assoc %0d length %0d; %s",
+        why = $sformatf("verdict %s assoc %0d length %0d, expected %s assoc %0d length %0d (lockout states %b); %s",
                         status_name(cpl_status), cpl_assoc, delivery.bytes.size(),
                         status_name(item.alts[0].cpl.status), item.alts[0].cpl.association,
-                        item.alts[0].bytes.size(), first_difference(delivery.bytes, item.alts[0].bytes));
+                        item.alts[0].bytes.size(), lock_settled(lane), first_difference(delivery.bytes, item.alts[0].bytes));
       else
         why = $sformatf("verdict %s assoc %0d length %0d, expected TRUNCATED with a prefix of %0d bytes (%s)",
                         status_name(cpl_status), cpl_assoc, delivery.bytes.size(), item.image.size(),
@@ -848,14 +951,15 @@
     endfunction
 
     function automatic void take_completion(longint first_edge);
-      lane_t     lane;
-      delivery_t delivery;
-      frame_item item;
-      string     why;
-      int        result;
-      int        latency;
-      int        bound;
-      int        found;
+      lane_t      lane;
+      delivery_t  delivery;
+      frame_item  item;
+      string      why;
+      int         result;
+      int         latency;
+      int         bound;
+      int         found;
+      logic [3:0] own;
       if (cpl_channel >= 3'(LANES)) begin
         fail($sformatf("completion for channel %0d", cpl_channel));
         return;
@@ -873,7 +977,9 @@
       if (int'(cpl_length) != delivery.bytes.size())
         fail($sformatf("channel %0d: cpl_length %0d but %0d bytes delivered", cpl_channel, cpl_length,
                        delivery.bytes.size()));
-      lane.counts[cpl_status < 4'd9 ? cpl_status : 4'd8]++;
+      // COUNT has no word for CANCELLED
+      if (cpl_status != VERDICT_CANCELLED)
+        lane.counts[cpl_status < 4'd9 ? cpl_status : 4'd8]++;
       lane.completed++;
       lane.completion_ns.push_back(now_ns());
 
@@ -916,6 +1022,10 @@
       item.done = 1'b1;
       item.cpl_edge = first_edge;
       item.status = cpl_status;
+      own = result >= 0 ? item.alts[result].cpl.status : result == -2 ? VERDICT_TRUNCATED : cpl_status;
+      if (!lock_step(lane, item, own, cpl_status, 1'b1))
+        fail($sformatf("%s: %s, which no lockout state allows (%b)", frame_name(item), status_name(cpl_status),
+                       lock_settled(lane)));
       if (result == -3) begin
         lane.optional_seen++;
         note($sformatf("%s while the channel was disabled: %s, %0d bytes", frame_name(item),
@@ -1361,13 +1471,59 @@
       model_after_write(lane, change);
     endtask
 
-    // A change of CTRL is taken at the next frame start, so frames that start while the write is
-    // in flight may see either value.
+    // A change of ENABLE is taken at the next frame start, so frames that start while the write is
+    // in flight may see either value. BURN is taken at each verdict, and the model applies it to
+    // frames that start after the write, so runs change it only between frames.
     task automatic set_ctrl(int c, logic [31:0] value);
-      lanes[c].ctrl_window = 1'b1;
+      lane_t lane;
+      lane = lanes[c];
+      lane.ctrl_window = value[CTRL_ENABLE] != lane.ctrl_on;
+      if (value[CTRL_CLEAR] != lane.clear_values[lane.clear_values.size() - 1]) begin
+        lane.clear_values.push_back(value[CTRL_CLEAR]);
+        lane.lock_sets.push_back('0);
+      end
       reg_write(c, {REG_CTRL, 2'b00}, value);
-      lanes[c].ctrl_on = value[0];
-      lanes[c].ctrl_window = 1'b0;
+      lane.ctrl_word = value;
+      lane.ctrl_on = value[CTRL_ENABLE];
+      lane.ctrl_window = 1'b0;
+      lane.clear_done = lane.clear_values.size() - 1;
+      lane.state.burn = value[CTRL_BURN];
+      lane.state_new.burn = value[CTRL_BURN];
+    endtask
+
+    // CLEAR set and then returned to 0, with ENABLE and BURN as before
+    task automatic clear_lockout(int c);
+      set_ctrl(c, lanes[c].ctrl_word | (32'd1 << CTRL_CLEAR));
+      set_ctrl(c, lanes[c].ctrl_word & ~(32'd1 << CTRL_CLEAR));
+    endtask
+
+    // STATUS once the channel's frames have completed: LOCKED and FAILS as the model allows, and as
+    // given unless negative, the exhausted bit, and zeros. Bit 0 is not judged, since the clock
+    // runs on for a while after traffic and opens for a CLEAR write.
+    task automatic expect_lockout(int c, string what, int locked = -1, int fails = -1);
+      lane_t       lane;
+      logic [31:0] value;
+      logic [9:0]  states;
+      bit          exhausted;
+      lane = lanes[c];
+      reg_read(c, {REG_STATUS, 2'b00}, value);
+      exhausted = 1'b0;
+      for (int a = 0; a < 64; a++)
+        exhausted |= lane.state.assoc[a].exhausted;
+      if (value[31:7] != '0 || value[3] || value[1] != exhausted
+          || (locked >= 0 && value[STATUS_LOCKED] != locked[0])
+          || (fails >= 0 && int'(value[STATUS_FAILS +: 3]) != fails))
+        fail($sformatf("%s: channel %0d STATUS reads %08x, expected LOCKED %0d FAILS %0d exhausted %0d", what, c,
+                       value, locked, fails, exhausted));
+      states = lock_settled(lane);
+      if ((states & lock_shown(value)) == '0) begin
+        fail($sformatf("%s: channel %0d STATUS reads %08x, LOCKED %0d FAILS %0d, which no lockout state (%b) allows",
+                       what, c, value, value[STATUS_LOCKED], value[STATUS_FAILS +: 3], states));
+        return;
+      end
+      foreach (lane.lock_sets[e])
+        lane.lock_sets[e] = '0;
+      lane.lock_sets[lane.lock_sets.size() - 1] = states & lock_shown(value);
     endtask
 
     function automatic logic [63:0] random_sci();
@@ -1431,6 +1587,8 @@
       lane.window_open = 1'b0;
       lane.ctrl_on = 1'b0;
       lane.ctrl_window = 1'b0;
+      lane.ctrl_word = '0;
+      lane.state.burn = 1'b0;
       lane.enable_mask = '0;
       lane.sci_valid_mask = '0;
       lane.state.window = '0;
@@ -1446,7 +1604,9 @@
       lane.state_new = lane.state;
     endfunction
 
-    // Frames that started before the core left reset are lost, and the counters start again.
+    // Frames that started before the core left reset are lost, and the counters and the lockout
+    // start again. The lockout is reset here rather than when rst_n falls, because a completion can
+    // still be taken at the first edge after the fall.
     function automatic void scoreboard_core_release(longint release_edge);
       lane_t     lane;
       frame_item keep [$];
@@ -1462,6 +1622,7 @@
         for (int v = 0; v < 9; v++)
           lane.counts[v] = 0;
         lane.dropped = 0;
+        reset_lockout(lane);
       end
       cpl_pending = 1'b0;
     endfunction
@@ -2791,6 +2952,7 @@
       reg_expect(c, {REG_DROPPED, 2'b00}, '0, "DROPPED after rst_n");
       for (int v = 0; v < 9; v++)
         reg_expect(c, {REG_COUNTERS, 2'b00} + 4 * v, '0, $sformatf("COUNT %s after rst_n", status_name(4'(v))));
+      expect_lockout(c, "STATUS after rst_n", 0, 0);
     endtask
 
     task automatic test_core_reset();
@@ -3325,6 +3487,460 @@
                        $sformatf("channel %0d SCI entry %0d word %0d after rst_n", c, w / 2, w % 2));
     endtask
 
+    // REVISION B
+    // Failures that repeat a PN take the channel about 42 cycles each, so minimum frames of them
+    // back to back would queue for context slots and be cut. A run of failures uses 240-byte
+    // frames to keep every frame whole.
+    function automatic frame_item failing_frame(int c, int a, logic [63:0] pn, int size = 240);
+      frame_item item;
+      item = tagged_frame(c, a, pn, size);
+      item.options.corrupt_icv = 1'b1;
+      return item;
+    endfunction
+
+    function automatic void expect_status(frame_item item, logic [3:0] status, string what);
+      if (!item.done || item.status != status)
+        fail($sformatf("%s: %s ended %s, expected %s", what, frame_name(item),
+                       item.done ? status_name(item.status) : "without a completion", status_name(status)));
+    endfunction
+
+    // One frame of each verdict that neither adds to a run of failures nor ends it. PN 0 is late
+    // only on an association whose lowest acceptable PN is 0.
+    function automatic void other_verdicts(int c, int a, logic [63:0] pn, int late_assoc, int exhausted_assoc,
+                                           logic [63:0] unknown_sci, output frame_item items [$]);
+      frame_item item;
+      items.delete();
+      items.push_back(raw_frame(c, 64, 16'h0800));
+      item = tagged_frame(c, a, pn, 80);
+      item.options.sci = unknown_sci;
+      items.push_back(item);
+      item = tagged_frame(c, a, pn, 70);
+      patch(item, 14, 8'h80);
+      items.push_back(item);
+      items.push_back(tagged_frame(c, late_assoc, 64'd0, 80));
+      items.push_back(tagged_frame(c, exhausted_assoc, '1, 80));
+      item = tagged_frame(c, a, pn, 100);
+      item.mac_error = 1'b1;
+      items.push_back(item);
+      items.push_back(tagged_frame(c, a, pn, 2040));
+      foreach (items[i])
+        send(items[i]);
+    endfunction
+
+    function automatic int count_status(frame_item items [$], logic [3:0] status);
+      int count;
+      count = 0;
+      foreach (items[i])
+        if (items[i].done && items[i].status == status)
+          count++;
+      return count;
+    endfunction
+
+    // BURN AND FAIL LOCKOUT
+    task automatic test_burn_lockout();
+      localparam int C = 1;
+      localparam logic [63:0] WRAP32 = 64'h1_0000_0000;
+      lane_t       lane;
+      logic [63:0] pn;
+      logic [63:0] pn3;
+      logic [63:0] unknown_sci;
+      frame_item   item;
+      frame_item   other;
+      frame_item   others [$];
+      frame_item   burst [$];
+      lane = lanes[C];
+      unknown_sci = random_sci();
+      configure_lane(0);
+      add_association(C, 0, 1, 64'd1);
+      write_next_pn(C, 0, 64'd5000);
+      pn = 64'd5000;
+
+      // burn clear, then set
+      send(failing_frame(C, 0, pn));
+      wait_quiet(6'b000010, 4000, 100);
+      expect_next_pn(C, 0, pn, "ICV failure with BURN clear");
+      set_ctrl(C, 32'h3);
+      reg_expect(C, {REG_CTRL, 2'b00}, 32'h3, "CTRL with BURN set");
+      send(failing_frame(C, 0, pn));
+      wait_quiet(6'b000010, 4000, 100);
+      expect_next_pn(C, 0, pn + 1, "ICV failure with BURN set");
+      expect_lockout(C, "two ICV failures", 0, 2);
+
+      // MAC errors and cut frames are restored under BURN
+      send(tagged_frame(C, 0, pn, 80));
+      item = tagged_frame(C, 0, pn + 4, 100);
+      item.mac_error = 1'b1;
+      send(item);
+      send(tagged_frame(C, 0, pn + 8, 2040));
+      wait_quiet(6'b000010, 4000, 100);
+      expect_next_pn(C, 0, pn + 1, "MAC error and over-length frame with BURN set");
+      expect_lockout(C, "a pass after two ICV failures", 0, 0);
+
+      // a replay under BURN moves next PN past the sender until NEXT_PN is written
+      pn3 = lane.state.assoc[3].next_pn;
+      send(tagged_frame(C, 3, pn3 - 100, 80));
+      send(tagged_frame(C, 3, pn3, 80));
+      wait_quiet(6'b000010, 4000, 100);
+      expect_next_pn(C, 3, WRAP32 + pn3 + 1, "replay and the frame after it with BURN set");
+      write_next_pn(C, 3, pn3);
+      send(tagged_frame(C, 3, pn3, 80));
+
+      // the last PN failing under BURN leaves its exhausted flag set
+      write_next_pn(C, 2, '1);
+      send(failing_frame(C, 2, '1, 80));
+      send(tagged_frame(C, 2, '1, 80));
+      wait_quiet(6'b000010, 4000, 100);
+      reg_expect(C, {REG_EXHAUSTED0, 2'b00}, 32'h4, "EXHAUSTED after the last PN failed with BURN set");
+      expect_lockout(C, "last PN failed with BURN set", 0, 1);
+
+      // seven failures among every other verdict, then a pass
+      set_ctrl(C, 32'h1);
+      pn = lane.state.assoc[0].next_pn;
+      send(tagged_frame(C, 0, pn, 80));
+      pn++;
+      for (int n = 0; n < 3; n++)
+        send(failing_frame(C, 0, pn));
+      other_verdicts(C, 0, pn, 1, 2, unknown_sci, others);
+      wait_quiet(6'b000010, 4000, 100);
+      expect_next_pn(C, 0, pn, "ICV failures with BURN clear again");
+      expect_lockout(C, "three ICV failures and every other verdict", 0, 3);
+      for (int n = 0; n < 4; n++)
+        send(failing_frame(C, 0, pn));
+      wait_quiet(6'b000010, 4000, 100);
+      expect_lockout(C, "seven ICV failures", 0, 7);
+      item = tagged_frame(C, 0, pn, 80);
+      send(item);
+      pn++;
+      wait_quiet(6'b000010, 4000, 100);
+      expect_status(item, VERDICT_PASS, "a pass after seven failures");
+      expect_lockout(C, "a pass after seven failures", 0, 0);
+
+      // The eighth failure locks the channel. Later verdicts are CANCELLED, frames decided behind
+      // it included, and PNs move as usual. Channel 0 is not affected.
+      burst.delete();
+      for (int n = 0; n < LOCKOUT_FAILURES; n++)
+        burst.push_back(failing_frame(C, 0, pn));
+      burst.push_back(tagged_frame(C, 0, pn, 80));
+      burst.push_back(failing_frame(C, 0, pn + 1));
+      foreach (burst[i])
+        send(burst[i]);
+      other_verdicts(C, 0, pn + 1, 1, 2, unknown_sci, others);
+      send(failing_frame(0, 0, 64'd1));
+      other = tagged_frame(0, 0, 64'd1, 80);
+      send(other);
+      wait_quiet(6'b000011, 6000, 100);
+      for (int n = 0; n < LOCKOUT_FAILURES; n++)
+        expect_status(burst[n], VERDICT_ICV_FAIL, "run of eight ICV failures");
+      for (int n = LOCKOUT_FAILURES; n < burst.size(); n++)
+        expect_status(burst[n], VERDICT_CANCELLED, "after the eighth ICV failure");
+      foreach (others[i])
+        expect_status(others[i], VERDICT_CANCELLED, "after the eighth ICV failure");
+      expect_status(other, VERDICT_PASS, "another channel");
+      expect_next_pn(C, 0, pn + 1, "a cancelled pass");
+      expect_lockout(C, "eight ICV failures", 1, 0);
+      expect_lockout(0, "another channel", 0, 0);
+      check_counters(C, "lockout");
+
+      // CLEAR releases the channel and, while set, holds the count at 0
+      set_ctrl(C, 32'h5);
+      expect_lockout(C, "CLEAR set", 0, 0);
+      pn++;
+      for (int n = 0; n < 10; n++)
+        send(failing_frame(C, 0, pn));
+      wait_quiet(6'b000010, 4000, 100);
+      expect_lockout(C, "ten ICV failures with CLEAR set", 0, 0);
+      set_ctrl(C, 32'h1);
+      for (int n = 0; n < 2; n++)
+        send(failing_frame(C, 0, pn));
+      wait_quiet(6'b000010, 4000, 100);
+      expect_lockout(C, "two ICV failures after CLEAR returned to 0", 0, 2);
+
+      // Frames decided while completions are held back wait for a completion entry and are
+      // cancelled as they leave. The frames may be cut, as in any stall.
+      relax(6'b000010, 1'b1);
+      cpl_ready_mode = READY_LOW;
+      burst.delete();
+      for (int n = 0; n < LOCKOUT_FAILURES - 2; n++)
+        burst.push_back(failing_frame(C, 0, pn));
+      for (int n = 0; n < 4; n++)
+        burst.push_back(tagged_frame(C, 0, pn + 64'(n), 60));
+      foreach (burst[i])
+        send(burst[i]);
+      while (burst[burst.size() - 1].last_edge == 0)
+        @(posedge clk);
+      repeat (300) @(posedge clk);
+      cpl_ready_mode = READY_HIGH;
+      repeat (100) @(posedge clk);
+      wait_quiet(6'b000010, 4000, 100);
+      relax(6'b000010, 1'b0);
+      note($sformatf("channel %0d: behind held completions, %0d ICV_FAIL, %0d CANCELLED, %0d TRUNCATED of %0d frames",
+                     C, count_status(burst, VERDICT_ICV_FAIL), count_status(burst, VERDICT_CANCELLED),
+                     count_status(burst, VERDICT_TRUNCATED), burst.size()));
+      expect_lockout(C, "failures behind held completions");
+
+      // a pass on one association ends a run on the other
+      clear_lockout(C);
+      pn = lane.state.assoc[0].next_pn;
+      pn3 = lane.state.assoc[3].next_pn;
+      for (int n = 0; n < 5; n++)
+        send(failing_frame(C, 0, pn));
+      send(tagged_frame(C, 3, pn3, 80));
+      pn3++;
+      for (int n = 0; n < 7; n++)
+        send(failing_frame(C, 3, pn3));
+      wait_quiet(6'b000010, 4000, 100);
+      expect_lockout(C, "seven ICV failures after a pass on the other association", 0, 7);
+
+      // eight failures split across two associations
+      clear_lockout(C);
+      burst.delete();
+      for (int n = 0; n < LOCKOUT_FAILURES / 2; n++) begin
+        burst.push_back(failing_frame(C, 0, pn));
+        burst.push_back(failing_frame(C, 3, pn3));
+      end
+      burst.push_back(tagged_frame(C, 0, pn, 80));
+      burst.push_back(tagged_frame(C, 3, pn3, 80));
+      foreach (burst[i])
+        send(burst[i]);
+      wait_quiet(6'b000010, 4000, 100);
+      for (int n = 0; n < LOCKOUT_FAILURES; n++)
+        expect_status(burst[n], VERDICT_ICV_FAIL, "eight ICV failures on two associations");
+      for (int n = LOCKOUT_FAILURES; n < burst.size(); n++)
+        expect_status(burst[n], VERDICT_CANCELLED, "after eight ICV failures on two associations");
+      expect_next_pn(C, 3, pn3 + 1, "a cancelled pass on the second association");
+      expect_lockout(C, "eight ICV failures on two associations", 1, 0);
+
+      // cleared, the channel gives its own verdicts again
+      clear_lockout(C);
+      item = tagged_frame(C, 0, pn + 1, 80);
+      send(item);
+      other = tagged_frame(C, 3, pn3 + 1, 80);
+      send(other);
+      wait_quiet(6'b000010, 4000, 100);
+      expect_status(item, VERDICT_PASS, "after the clear");
+      expect_status(other, VERDICT_PASS, "after the clear");
+      expect_lockout(C, "after the clear", 0, 0);
+      check_counters(C, "burn and lockout");
+    endtask
+
+    // LOCKOUT WITH FRAMES IN FLIGHT
+    // Minimum frames arrive at line rate while CLEAR is written, so that several are in flight
+    // during each write.
+    task automatic test_lockout_traffic();
+      localparam int C = 4;
+      lane_t       lane;
+      logic [31:0] ctrl;
+      logic [31:0] clear;
+      logic [63:0] pn;
+      frame_item   burst [$];
+      frame_item   eighth;
+      frame_item   after;
+      int          first;
+      int          cancelled;
+      lane = lanes[C];
+      ctrl = lane.ctrl_word;
+      clear = ctrl | (32'd1 << CTRL_CLEAR);
+
+      // locked, then cleared while passing frames arrive
+      pn = lane.state.assoc[0].next_pn;
+      burst.delete();
+      for (int n = 0; n < LOCKOUT_FAILURES; n++)
+        burst.push_back(failing_frame(C, 0, pn));
+      for (int n = 0; n < 40; n++)
+        burst.push_back(tagged_frame(C, 0, pn + 64'(n), 60));
+      foreach (burst[i])
+        send(burst[i]);
+      wait_started(burst[14], 0);
+      clear_lockout(C);
+      wait_quiet(6'b010000, 4000, 100);
+      for (int n = 0; n < LOCKOUT_FAILURES; n++)
+        expect_status(burst[n], VERDICT_ICV_FAIL, "eight ICV failures at line rate");
+      expect_status(burst[burst.size() - 1], VERDICT_PASS, "after a clear during traffic");
+      note($sformatf("channel %0d: %0d of 40 passes cancelled around a clear", C,
+                     count_status(burst, VERDICT_CANCELLED)));
+      expect_lockout(C, "cleared during traffic", 0, 0);
+
+      // failures in flight while CLEAR returns to 0 may or may not count
+      set_ctrl(C, clear);
+      pn = lane.state.assoc[0].next_pn;
+      burst.delete();
+      for (int n = 0; n < 24; n++)
+        burst.push_back(failing_frame(C, 0, pn));
+      foreach (burst[i])
+        send(burst[i]);
+      wait_started(burst[4], 0);
+      set_ctrl(C, ctrl);
+      wait_quiet(6'b010000, 4000, 100);
+      expect_status(burst[0], VERDICT_ICV_FAIL, "failure with CLEAR set");
+      expect_status(burst[burst.size() - 1], VERDICT_CANCELLED, "after CLEAR returned to 0 during failures");
+      first = -1;
+      foreach (burst[i])
+        if (first < 0 && burst[i].status == VERDICT_CANCELLED)
+          first = i;
+      note($sformatf("channel %0d: CLEAR returned to 0 at failure 4, first CANCELLED at failure %0d", C, first));
+      expect_lockout(C, "CLEAR returned to 0 during failures", 1, 0);
+
+      // a clear during a run of failures on a locked channel
+      burst.delete();
+      for (int n = 0; n < 30; n++)
+        burst.push_back(failing_frame(C, 0, pn));
+      foreach (burst[i])
+        send(burst[i]);
+      wait_started(burst[6], 0);
+      clear_lockout(C);
+      wait_quiet(6'b010000, 4000, 100);
+      expect_status(burst[0], VERDICT_CANCELLED, "failure on a locked channel");
+      expect_status(burst[burst.size() - 1], VERDICT_CANCELLED, "failure after the clear and eight more");
+      if (count_status(burst, VERDICT_ICV_FAIL) < LOCKOUT_FAILURES)
+        fail($sformatf("channel %0d: only %0d ICV_FAIL around a clear during failures, expected at least %0d", C,
+                       count_status(burst, VERDICT_ICV_FAIL), LOCKOUT_FAILURES));
+      expect_lockout(C, "a clear during failures", 1, 0);
+      clear_lockout(C);
+
+      // The eighth failure starts from 20 cycles after the call that sets CLEAR to 25 cycles
+      // before it, which moves its verdict and the next one across the point where the write
+      // takes effect.
+      cancelled = 0;
+      for (int offset = -20; offset <= 25; offset += 3) begin
+        pn = lane.state.assoc[0].next_pn;
+        for (int n = 0; n < LOCKOUT_FAILURES - 1; n++)
+          send(failing_frame(C, 0, pn));
+        wait_quiet(6'b010000, 4000, 100);
+        eighth = failing_frame(C, 0, pn, 60);
+        after = tagged_frame(C, 0, pn, 60);
+        if (offset < 0)
+          eighth.not_before = cycle - offset;
+        send(eighth);
+        send(after);
+        if (offset >= 0)
+          wait_started(eighth, offset);
+        clear_lockout(C);
+        wait_quiet(6'b010000, 4000, 100);
+        expect_status(eighth, VERDICT_ICV_FAIL, $sformatf("eighth ICV failure %0d cycles from a clear", offset));
+        expect_lockout(C, $sformatf("eighth ICV failure %0d cycles from a clear", offset), 0, 0);
+        if (after.status == VERDICT_CANCELLED)
+          cancelled++;
+      end
+      note($sformatf("channel %0d: the pass after the eighth failure was cancelled at %0d of 16 offsets", C, cancelled));
+      check_counters(C, "lockout during traffic");
+    endtask
+
+    // LOCKOUT OVER RESETS
+    task automatic test_lockout_core_reset();
+      longint      release_edge;
+      logic [31:0] value;
+      logic [63:0] pn;
+      frame_item   burst [$];
+      frame_item   item;
+
+      // channel 0 locked with BURN set, channel 2 part way
+      set_ctrl(0, 32'h3);
+      pn = lanes[0].state.assoc[0].next_pn;
+      for (int n = 0; n < LOCKOUT_FAILURES; n++)
+        burst.push_back(failing_frame(0, 0, pn + 64'(n)));
+      burst.push_back(tagged_frame(0, 0, pn + 64'(LOCKOUT_FAILURES), 80));
+      foreach (burst[i])
+        send(burst[i]);
+      for (int n = 0; n < 3; n++)
+        send(failing_frame(2, 0, lanes[2].state.assoc[0].next_pn));
+      wait_quiet(6'b000101, 4000, 100);
+      expect_status(burst[LOCKOUT_FAILURES], VERDICT_CANCELLED, "pass after eight failures");
+      expect_next_pn(0, 0, pn + 64'(LOCKOUT_FAILURES) + 1, "eight failures with BURN set");
+      expect_lockout(0, "eight ICV failures", 1, 0);
+      expect_lockout(2, "three ICV failures", 0, 3);
+
+      // rst_n clears CTRL, LOCKED and FAILS
+      core_reset_pulse(CORE_RESET_MIN, release_edge);
+      read_after_reset(0, {REG_CTRL, 2'b00}, value, "CTRL after rst_n on a locked channel");
+      expect_reset_values(0);
+      expect_lockout(2, "rst_n after three ICV failures", 0, 0);
+
+      // the lockout is on again and BURN is off
+      pn += 64'd100;
+      reconfigure_after_reset(0, pn);
+      send(failing_frame(0, 0, pn));
+      wait_quiet(6'b000001, 4000, 100);
+      expect_next_pn(0, 0, pn, "ICV failure after rst_n");
+      for (int n = 1; n < LOCKOUT_FAILURES - 1; n++)
+        send(failing_frame(0, 0, pn));
+      wait_quiet(6'b000001, 4000, 100);
+      expect_lockout(0, "seven ICV failures after rst_n", 0, 7);
+      send(failing_frame(0, 0, pn));
+      item = tagged_frame(0, 0, pn, 80);
+      send(item);
+      wait_quiet(6'b000001, 4000, 100);
+      expect_status(item, VERDICT_CANCELLED, "pass after eight failures since rst_n");
+      expect_lockout(0, "eight ICV failures after rst_n", 1, 0);
+      check_counters(0, "lockout over rst_n");
+    endtask
+
+    task automatic test_lockout_apb_reset();
+      localparam int C = 5;
+      logic [63:0] pn;
+      frame_item   item;
+      frame_item   other;
+
+      // locked with BURN set
+      set_ctrl(C, 32'h3);
+      pn = lanes[C].state.assoc[0].next_pn;
+      for (int n = 0; n < LOCKOUT_FAILURES; n++)
+        send(failing_frame(C, 0, pn + 64'(n)));
+      pn += 64'(LOCKOUT_FAILURES);
+      wait_quiet(6'b100000, 4000, 100);
+      expect_lockout(C, "eight ICV failures", 1, 0);
+
+      // presetn leaves CTRL, LOCKED and FAILS
+      apb_reset_pulse(APB_RESET_MIN);
+      expect_lockout(C, "LOCKED after presetn", 1, 0);
+      reg_expect(C, {REG_CTRL, 2'b00}, 32'h3, "CTRL after presetn");
+      item = failing_frame(C, 0, pn);
+      send(item);
+      other = tagged_frame(C, 0, pn + 1, 80);
+      send(other);
+      wait_quiet(6'b100000, 4000, 100);
+      expect_status(item, VERDICT_CANCELLED, "failure after presetn");
+      expect_status(other, VERDICT_CANCELLED, "pass after presetn");
+      expect_next_pn(C, 0, pn + 2, "frames after presetn with BURN set");
+      pn += 2;
+      clear_lockout(C);
+      for (int n = 0; n < 3; n++)
+        send(failing_frame(C, 0, pn + 64'(n)));
+      pn += 3;
+      wait_quiet(6'b100000, 4000, 100);
+      apb_reset_pulse(APB_RESET_MIN);
+      expect_lockout(C, "FAILS after presetn", 0, 3);
+      set_ctrl(C, 32'h1);
+      send(tagged_frame(C, 0, pn, 80));
+      wait_quiet(6'b100000, 4000, 100);
+      expect_lockout(C, "a pass after presetn", 0, 0);
+      check_counters(C, "lockout over presetn");
+    endtask
+
+    // LOCKOUT AT REST
+    // A CLEAR write reaches a channel whose clock has stopped.
+    task automatic test_lockout_idle();
+      localparam int C = 3;
+      logic [63:0] pn;
+      pn = lanes[C].state.assoc[0].next_pn;
+      for (int n = 0; n < LOCKOUT_FAILURES; n++)
+        send(failing_frame(C, 0, pn));
+      wait_quiet(6'b001000, 4000);
+      repeat (800) @(posedge clk);
+      reg_expect(C, {REG_STATUS, 2'b00}, 32'h4, "STATUS of a locked channel at rest");
+      set_ctrl(C, 32'h5);
+      expect_lockout(C, "CLEAR written to a locked channel at rest", 0, 0);
+      set_ctrl(C, 32'h1);
+      for (int n = 0; n < 3; n++)
+        send(failing_frame(C, 0, pn));
+      wait_quiet(6'b001000, 4000);
+      repeat (800) @(posedge clk);
+      reg_expect(C, {REG_STATUS, 2'b00}, 32'h30, "STATUS at rest after three ICV failures");
+      clear_lockout(C);
+      expect_lockout(C, "a clear at rest", 0, 0);
+      repeat (800) @(posedge clk);
+      reg_expect(C, {REG_STATUS, 2'b00}, '0, "STATUS at rest after a clear");
+    endtask
+
   endclass
 
   bench_t tb = new;
@@ -3419,7 +4035,7 @@
     case (test_name)
       "workload":     watchdog_us = 60;
       "verdicts":     watchdog_us = 80;
-      "install":      watchdog_us = 180;
+      "install":      watchdog_us = 190;
       "stall":        watchdog_us = 90;
       "idle_config":  watchdog_us = 150;
       "reset_random": watchdog_us = 150;
@@ -3442,6 +4058,7 @@
       "residue":     tb.test_residue();
       "verdicts": begin
         tb.test_verdicts();
+        tb.test_burn_lockout();
         tb.test_stopped_hash();
       end
       "replay": begin
@@ -3450,14 +4067,22 @@
       end
       "install": begin
         tb.test_install();
+        tb.test_lockout_traffic();
         tb.test_mask_race();
       end
       "stall":       tb.test_stall();
-      "core_reset":  tb.test_core_reset();
-      "apb_reset":   tb.test_apb_reset();
+      "core_reset": begin
+        tb.test_core_reset();
+        tb.test_lockout_core_reset();
+      end
+      "apb_reset": begin
+        tb.test_apb_reset();
+        tb.test_lockout_apb_reset();
+      end
       "reset_random": tb.test_reset_random();
       "idle_config": begin
         tb.test_idle_config();
+        tb.test_lockout_idle();
         tb.check_register_map();
         tb.check_sci_tables();
       end
--- a/tb/msrx_tb_gcm_pkg.sv
+++ b/tb/msrx_tb_gcm_pkg.sv
@@ -20,6 +20,7 @@
     bit          sci_valid [16];
     logic [31:0] window;
     assoc_t      assoc [64];
+    bit          burn;           // CTRL BURN: an ICV failure keeps its advance
   } channel_state_t;
 
   typedef struct {
@@ -459,7 +460,7 @@
       status = VERDICT_TRUNCATED;
     else if (mac_error)
       status = VERDICT_MAC_ERROR;
-    if (advance.valid && status != VERDICT_PASS) begin
+    if (advance.valid && status != VERDICT_PASS && !(state.burn && status == VERDICT_ICV_FAIL)) begin
       if (advance.changed)
         state.assoc[advance.index].next_pn = advance.old_next_pn;
       if (advance.set_exhausted)
