--- a/model/pmr_model_pkg.sv
+++ b/model/pmr_model_pkg.sv
@@ -12,9 +12,10 @@
   localparam logic [11:0] ADDR_GAIN          = 12'h01C;
   localparam logic [11:0] ADDR_SHIFT         = 12'h020;
   localparam logic [11:0] ADDR_PARAMS        = 12'h024;
+  localparam logic [11:0] ADDR_SAT_COUNT     = 12'h028;
   localparam logic [11:0] ADDR_TABLE         = 12'h400;
 
-  localparam logic [31:0] ID_VALUE    = 32'h504D5201;
+  localparam logic [31:0] ID_VALUE    = 32'h504D5202;
   localparam logic [1:0]  RESP_OKAY   = 2'd0;
   localparam logic [1:0]  RESP_SLVERR = 2'd2;
 
@@ -55,7 +56,9 @@
     bit     drop;
     bit     order;
     bit     short_line;
+    bit     saturation;
     int     drop_count;
+    int     saturation_count;
   } flag_entry_t;
 
   typedef struct {
@@ -115,20 +118,28 @@
     return longint'(narrow);
   endfunction
 
-  function automatic longint scale(longint value, int gain, int shift);
+  // Gain and rounded shift, before saturation
+  function automatic longint round_scaled(longint value, int gain, int shift);
     longint product;
     longint magnitude;
-    longint result;
 
     product = value * longint'(gain);
-    if (shift == 0) begin
-      result = product;
-    end else begin
-      magnitude = (product < 0) ? -product : product;
-      magnitude = (magnitude + (longint'(1) <<< (shift - 1))) >>> shift;
-      result = (product < 0) ? -magnitude : magnitude;
-    end
+    if (shift == 0)
+      return product;
+    magnitude = (product < 0) ? -product : product;
+    magnitude = (magnitude + (longint'(1) <<< (shift - 1))) >>> shift;
+    return (product < 0) ? -magnitude : magnitude;
+  endfunction
+
+  function automatic bit saturates(longint value, int gain, int shift);
+    longint result;
+    result = round_scaled(value, gain, shift);
+    return result > 32767 || result < -32768;
+  endfunction
 
+  function automatic longint scale(longint value, int gain, int shift);
+    longint result;
+    result = round_scaled(value, gain, shift);
     if (result > 32767)
       result = 32767;
     if (result < -32768)
@@ -218,6 +229,7 @@
     window_t        forbidden [$];
     expected_beat_t expected [longint];
     expected_beat_t missed [$];
+    longint         saturation_pending [$];
 
     // counters
     int     beats_seen;
@@ -232,6 +244,7 @@
     int     fillers_expected;
     int     matrices_seen;
     int     fillers_seen;
+    int     matrices_saturated;
     int     latency_min;
     int     latency_max;
     int     early_even;
@@ -294,6 +307,7 @@
       fillers_expected = 0;
       matrices_seen = 0;
       fillers_seen = 0;
+      matrices_saturated = 0;
       latency_min = 1 << 30;
       latency_max = -1;
       early_even = 0;
@@ -304,7 +318,8 @@
       saturated_high = 0;
       saturated_low = 0;
       last_beat_edge = -NEVER;
-      flags.push_back('{at_edge: 0, drop: 1'b0, order: 1'b0, short_line: 1'b0, drop_count: 0});
+      flags.push_back('{at_edge: 0, drop: 1'b0, order: 1'b0, short_line: 1'b0, saturation: 1'b0, drop_count: 0,
+                        saturation_count: 0});
       idles.push_back('{at_edge: 0, idle: IDLE_HIGH});
     endfunction
 
@@ -331,8 +346,10 @@
 
     // Logs
 
-    function void push_flags(longint at_edge, bit drop, bit order, bit short_line, int drop_count);
-      flags.push_back('{at_edge: at_edge, drop: drop, order: order, short_line: short_line, drop_count: drop_count});
+    function void push_flags(longint at_edge, bit drop, bit order, bit short_line, bit saturation, int drop_count,
+                             int saturation_count);
+      flags.push_back('{at_edge: at_edge, drop: drop, order: order, short_line: short_line, saturation: saturation,
+                        drop_count: drop_count, saturation_count: saturation_count});
       while (flags.size() > 64 && flags[1].at_edge < at_edge - 1000)
         void'(flags.pop_front());
     endfunction
@@ -346,10 +363,20 @@
       now = flags_now();
       if (drop && now.drop_count < 65535)
         now.drop_count++;
-      push_flags(at_edge, now.drop | drop, now.order | order, now.short_line | short_line, now.drop_count);
+      push_flags(at_edge, now.drop | drop, now.order | order, now.short_line | short_line, now.saturation,
+                 now.drop_count, now.saturation_count);
       last_event_edge = at_edge;
     endfunction
 
+    // A saturated matrix counts at the edge that puts its beat 1 on m_axis
+    function void saturation_event(longint at_edge);
+      flag_entry_t now;
+      now = flags_now();
+      if (now.saturation_count < 65535)
+        now.saturation_count++;
+      push_flags(at_edge, now.drop, now.order, now.short_line, 1'b1, now.drop_count, now.saturation_count);
+    endfunction
+
     function void push_idle(longint at_edge, int value);
       idles.push_back('{at_edge: at_edge, idle: value});
       while (idles.size() > 64 && idles[1].at_edge < at_edge - 1000)
@@ -409,10 +436,11 @@
 
     function int write_response(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
       bit in_range;
+      address[1:0] = 2'b00;
       if (strobe != 4'hF)
         return RESP_SLVERR;
       case (address)
-        ADDR_CTRL, ADDR_STATUS, ADDR_DROP_COUNT:
+        ADDR_CTRL, ADDR_STATUS, ADDR_DROP_COUNT, ADDR_SAT_COUNT:
           return RESP_OKAY;
         ADDR_RANGE_LOOKS:   in_range = data >= 2 && data <= 8;
         ADDR_AZIMUTH_LOOKS: in_range = data >= 1 && data <= 16;
@@ -434,6 +462,7 @@
 
     // Apply a write that completes with OKAY, accepted at edge at_edge
     function void apply_write(logic [11:0] address, logic [31:0] data, longint at_edge);
+      address[1:0] = 2'b00;
       case (address)
         ADDR_CTRL: begin
           if (data[1])
@@ -441,8 +470,9 @@
           else
             set_enable(data[0], at_edge);
         end
-        ADDR_STATUS:        clear_flags(at_edge, data[1], data[2], data[3], 1'b0);
-        ADDR_DROP_COUNT:    clear_flags(at_edge, 1'b0, 1'b0, 1'b0, 1'b1);
+        ADDR_STATUS:        clear_flags(at_edge, data[1], data[2], data[3], data[4], 1'b0, 1'b0);
+        ADDR_DROP_COUNT:    clear_flags(at_edge, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0);
+        ADDR_SAT_COUNT:     clear_flags(at_edge, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1);
         ADDR_RANGE_LOOKS:   range_looks = int'(data);
         ADDR_AZIMUTH_LOOKS: azimuth_looks = int'(data);
         ADDR_TILE_LENGTH:   tile_length = int'(data);
@@ -474,6 +504,7 @@
       logic [31:0] value;
       int g;
       expectation = "";
+      address[1:0] = 2'b00;
       case (address)
         ADDR_ID:            value = ID_VALUE;
         ADDR_CTRL:          value = {31'd0, enable};
@@ -497,6 +528,13 @@
           end
           return drop_count_possible(low, high, data, expectation);
         end
+        ADDR_SAT_COUNT: begin
+          if (response != RESP_OKAY) begin
+            expectation = "OKAY";
+            return 1'b0;
+          end
+          return saturation_count_possible(low, high, data, expectation);
+        end
         default: begin
           if (!table_index_mapped(address)) begin
             expectation = "0 with SLVERR (unmapped)";
@@ -543,13 +581,14 @@
       expectation = "";
       for (int n = 0; n < flags.size(); n++) begin
         if (in_effect(n, start, high)) begin
-          expectation = {expectation, $sformatf(" 0x%0h", {flags[n].short_line, flags[n].order, flags[n].drop})};
-          if (data[3:1] == {flags[n].short_line, flags[n].order, flags[n].drop})
+          expectation = {expectation, $sformatf(" 0x%0h", {flags[n].saturation, flags[n].short_line, flags[n].order,
+                                                             flags[n].drop})};
+          if (data[4:1] == {flags[n].saturation, flags[n].short_line, flags[n].order, flags[n].drop})
             flags_ok = 1'b1;
         end
       end
-      expectation = $sformatf("IDLE %s, flags [3:1] one of%s, other bits 0", idle_text(low - 2, high), expectation);
-      return idle_ok && flags_ok && data[31:4] == 0;
+      expectation = $sformatf("IDLE %s, flags [4:1] one of%s, other bits 0", idle_text(low - 2, high), expectation);
+      return idle_ok && flags_ok && data[31:5] == 0;
     endfunction
 
     function bit drop_count_possible(longint low, longint high, logic [31:0] data, output string expectation);
@@ -570,6 +609,24 @@
       return ok;
     endfunction
 
+    function bit saturation_count_possible(longint low, longint high, logic [31:0] data, output string expectation);
+      longint start;
+      bit ok;
+      start = low - FLAG_SLACK;
+      if (start < last_clear_edge + 4 && last_clear_edge + 4 <= low)
+        start = last_clear_edge + 4;
+      ok = 1'b0;
+      expectation = "one of";
+      for (int n = 0; n < flags.size(); n++) begin
+        if (in_effect(n, start, high)) begin
+          expectation = {expectation, $sformatf(" %0d", flags[n].saturation_count)};
+          if (data == flags[n].saturation_count)
+            ok = 1'b1;
+        end
+      end
+      return ok;
+    endfunction
+
     function bit in_effect(int n, longint low, longint high);
       bit later;
       later = (n + 1 < flags.size()) && flags[n + 1].at_edge <= low;
@@ -603,12 +660,20 @@
 
     // Control events
 
-    function void clear_flags(longint at_edge, bit drop, bit order, bit short_line, bit count);
+    function void clear_flags(longint at_edge, bit drop, bit order, bit short_line, bit saturation, bit drop_count,
+                              bit saturation_count);
       flag_entry_t now;
       now = flags_now();
-      if (clear_check && (drop || order || short_line || count) && at_edge - last_event_edge < FLAG_SLACK)
+      if (clear_check && (drop || order || short_line || drop_count) && at_edge - last_event_edge < FLAG_SLACK)
         error($sformatf("bench cleared status at edge %0d, %0d edges after an event", at_edge, at_edge - last_event_edge));
-      push_flags(at_edge, now.drop & !drop, now.order & !order, now.short_line & !short_line, count ? 0 : now.drop_count);
+
+      // a saturated matrix already in the pipeline may land on either side of the clear pulse
+      if (clear_check && (saturation || saturation_count) && saturation_pending.size() > 0)
+        error($sformatf("bench cleared saturation at edge %0d with a saturated matrix due at edge %0d", at_edge,
+                        saturation_pending[0]));
+      push_flags(at_edge, now.drop & !drop, now.order & !order, now.short_line & !short_line,
+                 now.saturation & !saturation, drop_count ? 0 : now.drop_count,
+                 saturation_count ? 0 : now.saturation_count);
       last_clear_edge = at_edge;
     endfunction
 
@@ -616,7 +681,13 @@
     function void adopt_flags(longint at_edge, bit drop, int drop_count);
       flag_entry_t now;
       now = flags_now();
-      push_flags(at_edge, drop, now.order, now.short_line, drop_count);
+      push_flags(at_edge, drop, now.order, now.short_line, now.saturation, drop_count, now.saturation_count);
+    endfunction
+
+    function void adopt_saturation(longint at_edge, bit saturation, int saturation_count);
+      flag_entry_t now;
+      now = flags_now();
+      push_flags(at_edge, now.drop, now.order, now.short_line, saturation, now.drop_count, saturation_count);
     endfunction
 
     function void set_enable(bit value, longint at_edge);
@@ -727,7 +798,8 @@
       restart_line();
       for (int g = 0; g < 256; g++)
         written[g] = 1'b0;
-      push_flags(at_edge, 1'b0, 1'b0, 1'b0, 0);
+      saturation_pending.delete();
+      push_flags(at_edge, 1'b0, 1'b0, 1'b0, 1'b0, 0, 0);
       last_clear_edge = at_edge;
       push_idle(at_edge, IDLE_EITHER);
       forbid(at_edge - 1, NEVER, "reset");
@@ -750,6 +822,8 @@
 
     // Advance the timed transitions to edge at_edge
     function void tick(longint at_edge);
+      while (saturation_pending.size() > 0 && saturation_pending[0] <= at_edge)
+        saturation_event(saturation_pending.pop_front());
       if (state == CORE_DRAIN && at_edge >= drain_end) begin
         state = CORE_IDLE;
         if (enable)
@@ -866,6 +940,7 @@
       longint r [16];
       longint scaled [16];
       int fraction;
+      bit saturated;
       fraction = int'(run_table[g][7:0]);
       for (int c = 0; c < 16; c++) begin
         r[c] = resample(column_a[c], column_b[c], fraction);
@@ -879,13 +954,19 @@
         tail_fired = 1'b1;
 
       if (line == run_azimuth - 1) begin
+        saturated = 1'b0;
         for (int c = 0; c < 16; c++) begin
           scaled[c] = scale(sum[g][c], run_gain, run_shift);
+          saturated |= saturates(sum[g][c], run_gain, run_shift);
           count_rounding(sum[g][c]);
         end
         expect_beat(at_edge + latency, pack_beat(scaled, 0), 1'b0, 1'b1, 1'b0, at_edge, g);
         expect_beat(at_edge + latency + 1, pack_beat(scaled, 1), g == run_tile - 1, 1'b0, 1'b0, at_edge, g);
         matrices_expected++;
+        if (saturated) begin
+          saturation_pending.push_back(at_edge + latency + 1);
+          matrices_saturated++;
+        end
       end
 
       // skip entries that do not move forward
