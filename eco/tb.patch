--- a/tb/pmr_tb.sv
+++ b/tb/pmr_tb.sv
@@ -30,6 +30,7 @@
   localparam int HOOK_NONE          = 0;
   localparam int HOOK_CONFIG_WRITES = 1;
   localparam int HOOK_STATUS_READS  = 2;
+  localparam int HOOK_SATURATION    = 3;
 
   // access offered in the first cycle after a reset
   localparam int FIRST_NONE        = 0;
@@ -603,6 +604,7 @@
         ADDR_GAIN:          return "GAIN";
         ADDR_SHIFT:         return "SHIFT";
         ADDR_PARAMS:        return "PARAMS";
+        ADDR_SAT_COUNT:     return "SAT_COUNT";
         default:            return (address[11:10] == 2'b01) ? $sformatf("TABLE[%0d]", address[9:2]) : $sformatf("0x%03h", address);
       endcase
     endfunction
@@ -671,6 +673,7 @@
       check_reg(ADDR_GAIN);
       check_reg(ADDR_SHIFT);
       check_reg(ADDR_PARAMS);
+      check_reg(ADDR_SAT_COUNT);
     endtask
 
     // Measure how many edges after its offer a write is accepted, for each core phase
@@ -873,8 +876,9 @@
     endtask
 
     static task automatic clear_status();
-      write_reg(ADDR_STATUS, 32'hE);
+      write_reg(ADDR_STATUS, 32'h1E);
       write_reg(ADDR_DROP_COUNT, 32'd0);
+      write_reg(ADDR_SAT_COUNT, 32'd0);
     endtask
 
     // Set ENABLE and send the line that SYNC discards
@@ -936,13 +940,17 @@
           check_reg(ADDR_DROP_COUNT);
           check_reg(ADDR_CTRL);
         end
+        HOOK_SATURATION: begin
+          check_reg(ADDR_SAT_COUNT);
+          check_reg(ADDR_STATUS);
+        end
         default: ;
       endcase
     endtask
 
     // Run one configuration from IDLE to IDLE with the planned table and lines
     static task automatic run_case(string name, int range, int azimuth, int tile, int gain_value, int shift_value,
-                                   int kind, int spacing, int groups);
+                                   int kind, int spacing, int groups, int saturated = -1);
       int full;
       int lines;
       int plan [$];
@@ -996,9 +1004,38 @@
       $display("%s: done, %0d matrices, %0d fillers, %0d drops, %0d skipped entries, %0d short lines",
                name, model.matrices_seen - matrices_before, model.fillers_seen - fillers_before,
                model.drops - drops_before, model.skips - skips_before, model.shorts - shorts_before);
+      if (saturated >= 0)
+        check_saturation(name, saturated);
       clear_status();
     endtask
 
+    // SAT_COUNT and STATUS.SAT once the last matrix has settled, against the count that the case was built for
+    static task automatic check_saturation(string name, int expected);
+      logic [31:0] count;
+      logic [31:0] status;
+      wait_edges(FLAG_SLACK);
+      if (model.flags_now().saturation_count != expected)
+        fail($sformatf("%s: the model predicts %0d saturated matrices, the case was built for %0d", name,
+                       model.flags_now().saturation_count, expected));
+      read_reg(ADDR_SAT_COUNT, count);
+      read_reg(ADDR_STATUS, status);
+      if (count != expected || status[4] != (expected > 0))
+        fail($sformatf("%s: SAT_COUNT %0d and STATUS.SAT %0d, expected %0d and %0d", name, count, status[4], expected,
+                       expected > 0));
+      else
+        $display("%s: SAT_COUNT %0d, STATUS.SAT %0d", name, count, status[4]);
+
+      // clear STATUS.SAT alone
+      if (expected > 0) begin
+        write_reg(ADDR_STATUS, 32'h10);
+        read_reg(ADDR_SAT_COUNT, count);
+        read_reg(ADDR_STATUS, status);
+        if (count != expected || status[4])
+          fail($sformatf("%s: SAT_COUNT %0d and STATUS.SAT %0d after a STATUS.SAT clear, expected %0d and 0", name,
+                         count, status[4], expected));
+      end
+    endtask
+
     // Start of every run
 
     static task automatic initial_reset();
@@ -1935,7 +1972,7 @@
       int          tile_values [7] = '{0, 1, 256, 257, 512, 513, 100};
       logic [31:0] gain_values [6] = '{0, 255, 256, 511, 32'h8000_0001, 17};
       int          shift_values [6] = '{0, 31, 32, 33, 64, 5};
-      logic [11:0] unmapped [7] = '{12'h028, 12'h02C, 12'h100, 12'h3FC, 12'h800, 12'hC00, 12'hFFC};
+      logic [11:0] unmapped [7] = '{12'h02C, 12'h030, 12'h100, 12'h3FC, 12'h800, 12'hC00, 12'hFFC};
 
       $display("regs: reset values");
       check_all_registers();
@@ -2071,6 +2108,9 @@
       run_case_keep_flags("regs traffic", 2, 1, 10, 3, 4, PIXEL_RANDOM, SPACE_EARLY, 2);
       check_reg(ADDR_STATUS);
       check_reg(ADDR_DROP_COUNT);
+      check_reg(ADDR_SAT_COUNT);
+      if (!model.flags_now().saturation || model.flags_now().saturation_count < 2)
+        fail("regs traffic did not saturate two matrices");
       write_reg(ADDR_STATUS, 32'h1);
       check_reg(ADDR_STATUS);
       write_reg(ADDR_STATUS, 32'h2);
@@ -2078,18 +2118,38 @@
       check_reg(ADDR_DROP_COUNT);
       write_reg(ADDR_DROP_COUNT, 32'hFFFF_FFFF);
       check_reg(ADDR_DROP_COUNT);
+      check_reg(ADDR_SAT_COUNT);
       write_reg(ADDR_STATUS, 32'h4);
       check_reg(ADDR_STATUS);
       write_reg(ADDR_STATUS, 32'h8);
       check_reg(ADDR_STATUS);
+      check_reg(ADDR_SAT_COUNT);
+
+      $display("regs: SAT_COUNT and STATUS.SAT cleared one at a time");
+      write_reg_strobe(ADDR_SAT_COUNT, 32'h0, 4'b0111);
+      write_reg_strobe(ADDR_STATUS, 32'h10, 4'b1110);
+      check_reg(ADDR_SAT_COUNT);
+      check_reg(ADDR_STATUS);
+      write_reg(ADDR_STATUS, 32'hFFFF_FFEF);
+      check_reg(ADDR_STATUS);
+      check_reg(ADDR_SAT_COUNT + 12'd2);
+      write_reg(ADDR_SAT_COUNT + 12'd1, 32'h0000_1234);
+      check_reg(ADDR_SAT_COUNT);
+      check_reg(ADDR_STATUS);
+      write_reg(ADDR_STATUS, 32'h10);
+      check_reg(ADDR_STATUS);
+      check_reg(ADDR_SAT_COUNT);
 
       $display("regs: table and configuration while ENABLE is set");
       write_reg(ADDR_CTRL, 32'h1);
       wait_until_edge(write_accept_edge + 8);
       write_reg(ADDR_GAIN, 32'd5);
       write_reg(ADDR_TABLE + 12'd4, 32'h0000_0101);
+      write_reg(ADDR_SAT_COUNT, 32'hFFFF_FFFF);
+      write_reg(ADDR_STATUS, 32'h10);
       check_reg(ADDR_TABLE + 12'd4);
       check_reg(ADDR_CTRL);
+      check_reg(ADDR_SAT_COUNT);
       send_line(3, PIXEL_RANDOM, SPACE_REGULAR);
       last_line_with_stop((largest_index(10) + 2) * 2, PIXEL_RANDOM, SPACE_REGULAR);
       wait_idle();
@@ -2128,6 +2188,27 @@
                model.flags_now().order, model.flags_now().short_line, model.flags_now().drop_count);
     endtask
 
+    // Saturating traffic, left in mid-line with saturated matrices in flight once SAT_COUNT has been seen counting
+    static task automatic saturating_traffic(output int full);
+      plan_table(8, 0, 1, FRACTION_RANDOM);
+      full = (largest_index(8) + 2) * 2;
+      configure(2, 1, 8, 255, 0);
+      load_table(9);
+      start_block(3, PIXEL_RANDOM, SPACE_REGULAR);
+      send_line(full, PIXEL_FULL_RANDOM, SPACE_REGULAR);
+      fork
+        send_line(full, PIXEL_FULL_RANDOM, SPACE_REGULAR);
+        begin
+          wait_edges(latency + 4);
+          check_reg(ADDR_SAT_COUNT);
+          check_reg(ADDR_STATUS);
+        end
+      join
+      send_pixels(full / 2, PIXEL_FULL_RANDOM, SPACE_REGULAR, 1'b0);
+      if (model.flags_now().saturation_count == 0)
+        fail("no saturated matrix before the reset");
+    endtask
+
     // A reset offset edges after the beat that completes a column on the last line, then a group to show recovery
     static task automatic pipeline_reset_sweep(bit control);
       int     full;
@@ -2138,17 +2219,21 @@
       load_table(5);
       start_block(3, PIXEL_RANDOM, SPACE_REGULAR);
       for (int offset = 2; offset <= 21; offset += control ? 3 : 1) begin
-        send_pixels(6, PIXEL_RANDOM, SPACE_REGULAR, 1'b0);
+        send_pixels(6, PIXEL_FULL_RANDOM, SPACE_REGULAR, 1'b0);
         completing = last_sent_edge;
         wait_until_edge(completing + offset - 1);
         if (control) begin
           cfg_reset_pulse(8, 1'b0, FIRST_NONE, '0);
           wait_edges(16);
+          check_reg(ADDR_SAT_COUNT);
+          check_reg(ADDR_STATUS);
           configure(2, 1, 4, 200, 11);
           start_block(3, PIXEL_RANDOM, SPACE_REGULAR);
         end else begin
           core_reset_pulse(8, FIRST_NONE, '0, '0);
           wait_edges(16);
+          check_reg(ADDR_SAT_COUNT);
+          check_reg(ADDR_STATUS);
           send_line(3, PIXEL_RANDOM, SPACE_REGULAR);
         end
       end
@@ -2376,6 +2461,20 @@
       $display("reset_core: rst_core_n 2 to 21 edges after a column-completing beat");
       pipeline_reset_sweep(1'b0);
 
+      // the core reset in saturating traffic, with SAT_COUNT read in the first clk_cfg cycle after it
+      for (int phase = 0; phase < 2; phase++) begin
+        $display("reset_core: rst_core_n in saturating traffic, SAT_COUNT read first after it, phase %0d", phase);
+        saturating_traffic(full);
+        wait_phase(phase);
+        core_reset_pulse(8, FIRST_REG_READ, ADDR_SAT_COUNT, '0);
+        finish_first_read(ADDR_SAT_COUNT);
+        check_reg(ADDR_STATUS);
+        send_line(3, PIXEL_FULL_RANDOM, SPACE_REGULAR);
+        last_line_with_stop(full, PIXEL_FULL_RANDOM, SPACE_REGULAR);
+        wait_idle();
+        clear_status();
+      end
+
       // the core reset in mid-traffic with ENABLE set
       $display("reset_core: rst_core_n in the last line of a group, with a status read and a table write pending");
       plan_table(20, 0, 2, FRACTION_RANDOM);
@@ -2467,6 +2566,18 @@
         run_case("reset_cfg traffic", 2, 2, 24, 11, 12, PIXEL_RANDOM, SPACE_REGULAR, 1);
       end
 
+      // the control reset in saturating traffic, with SAT_COUNT read in the first clk_cfg cycle after it
+      for (int phase = 0; phase < 2; phase++) begin
+        $display("reset_cfg: rst_cfg_n in saturating traffic, SAT_COUNT read first after it, phase %0d", phase);
+        saturating_traffic(full);
+        wait_phase(phase);
+        cfg_reset_pulse(8, 1'b0, FIRST_REG_READ, ADDR_SAT_COUNT);
+        finish_first_read(ADDR_SAT_COUNT);
+        check_reg(ADDR_STATUS);
+        wait_edges(16);
+        check_all_registers();
+      end
+
       $display("reset_cfg: rst_cfg_n 2 to 20 edges after a column-completing beat");
       pipeline_reset_sweep(1'b1);
     endtask
@@ -2653,6 +2764,484 @@
       check_reg(ADDR_STATUS);
     endtask
 
+    // Output saturation
+
+    // Split value into four squares of at most 511 each
+    static function automatic bit four_squares(longint value, output int squares [4]);
+      longint rest;
+      int     first;
+      int     second;
+      int     start;
+      squares = '{default: 0};
+      start = int'($sqrt(real'(value)));
+      if (start > 511)
+        start = 511;
+      for (int a = start; a >= 0; a--) begin
+        for (int b = a; b >= 0; b--) begin
+          rest = value - longint'(a) * a - longint'(b) * b;
+          if (rest < 0)
+            continue;
+          if (rest > 2 * 511 * 511)
+            break;
+          if (two_squares(rest, first, second)) begin
+            squares = '{a, b, first, second};
+            return 1'b1;
+          end
+        end
+      end
+      return 1'b0;
+    endfunction
+
+    // The pair (in_phase, quadrature) times 1, -1, -j or j, so that x_j conj(x_k) lies on +Re, -Re, +Im or -Im
+    static function automatic logic [19:0] turn(int in_phase, int quadrature, int phase);
+      case (phase)
+        0: return {10'(quadrature), 10'(in_phase)};
+        1: return {10'(-quadrature), 10'(-in_phase)};
+        2: return {10'(-in_phase), 10'(quadrature)};
+        default: return {10'(in_phase), 10'(-quadrature)};
+      endcase
+    endfunction
+
+    // Magnitude of the output for a product of that magnitude, before saturation
+    static function automatic longint rounded_magnitude(longint product, int shift_value);
+      if (shift_value == 0)
+        return product;
+      return (product + (longint'(1) <<< (shift_value - 1))) >>> shift_value;
+    endfunction
+
+    // Whether the output of an accumulated value lies outside -32768 to 32767 before saturation
+    static function automatic bit outside_range(longint value, int gain_value, int shift_value);
+      longint magnitude;
+      magnitude = rounded_magnitude(((value < 0) ? -value : value) * gain_value, shift_value);
+      return (value < 0) ? magnitude > 32768 : magnitude > 32767;
+    endfunction
+
+    // Largest accumulated value that the output does not saturate at this gain and shift
+    static function automatic longint largest_unsaturated(int gain_value, int shift_value);
+      if (shift_value == 0)
+        return 32767 / gain_value;
+      return ((longint'(32768) <<< shift_value) - (longint'(1) <<< (shift_value - 1)) - 1) / gain_value;
+    endfunction
+
+    // Gain and accumulated value that the output rounds to magnitude, the smallest such value or the largest, so
+    // that the product sits within one gain step of a rounding point. The largest value for 32768 must also have
+    // its floor at 32768 where a shift of 2 or more allows it, so that only rounding brings -32768.x back inside.
+    // A diagonal takes the first gain from 255 down, an off-diagonal the first that leaves it least above the
+    // largest unsaturated diagonal.
+    static function automatic void saturation_target(longint magnitude, int shift_value, bit diagonal, bit largest,
+                                                     output int gain_value, output longint value);
+      longint candidate;
+      longint excess;
+      longint best;
+      longint half;
+      best = NEVER;
+      gain_value = 0;
+      value = 0;
+      half = (shift_value > 0) ? longint'(1) <<< (shift_value - 1) : 0;
+      for (int g = 255; g >= 1; g--) begin
+        if (shift_value == 0 && magnitude % g != 0)
+          continue;
+        if (largest)
+          candidate = (((magnitude + 1) <<< shift_value) - half - 1) / g;
+        else
+          candidate = ((magnitude <<< shift_value) - half + g - 1) / g;
+        if (rounded_magnitude(candidate * g, shift_value) != magnitude)
+          continue;
+        if (largest && magnitude == 32768 && shift_value >= 2 && candidate * g <= (magnitude <<< shift_value))
+          continue;
+        excess = candidate - largest_unsaturated(g, shift_value);
+        if (excess < 1)
+          excess = 1;
+        if (excess < best) begin
+          best = excess;
+          gain_value = g;
+          value = candidate;
+          if (diagonal)
+            return;
+        end
+      end
+    endfunction
+
+    // Pixels of one entry at R 3 and fraction 80 over lines lines, six for each line, that sum to value in
+    // component and to zero outside its two channels. Columns a and b share two base pixels per line. For an
+    // off-diagonal component, channel k carries channel j's pixels turned onto the component's phase, and column
+    // b adds the pixel pair (2, 1) or (1, 2), so b - a is 2 in the component and 4 and 1 in the diagonals. At
+    // fraction 80 the resampler rounds these to 1 in the component and to 1 and 0 in the diagonals, and the lines
+    // alternate which diagonal gains, so the component ends lines / 2 above both diagonals. Pixel data alone
+    // keeps |C_jk| at most sqrt(C_jj C_kk), so only this rounding lets an off-diagonal component saturate alone.
+    static function automatic bit plan_saturation_entry(int component, longint value, int lines,
+                                                        output logic [79:0] pixels [16][6]);
+      int          rows [6] = '{0, 0, 0, 1, 1, 2};
+      int          columns [6] = '{1, 2, 3, 2, 3, 3};
+      int          channel;
+      int          partner;
+      int          phase;
+      int          squares [4];
+      longint      total;
+      longint      base;
+      logic [79:0] pixel;
+
+      for (int l = 0; l < 16; l++)
+        for (int slot = 0; slot < 6; slot++)
+          pixels[l][slot] = '0;
+      phase = 0;
+      if (component < 4) begin
+        channel = component;
+        partner = -1;
+        total = value;
+      end else begin
+        channel = rows[(component - 4) / 2];
+        partner = columns[(component - 4) / 2];
+        phase = 2 * ((component - 4) % 2) + ((value < 0) ? 1 : 0);
+        total = ((value < 0) ? -value : value) - lines;
+      end
+
+      for (int l = 0; l < lines; l++) begin
+        base = total / lines + ((l < total % lines) ? 1 : 0);
+        if (base < 0 || !four_squares(base, squares))
+          return 1'b0;
+        for (int half = 0; half < 2; half++) begin
+          pixel = '0;
+          pixel[20 * channel +: 20] = {10'(squares[2 * half + 1]), 10'(squares[2 * half])};
+          if (partner >= 0)
+            pixel[20 * partner +: 20] = turn(squares[2 * half], squares[2 * half + 1], phase);
+          pixels[l][half] = pixel;
+          pixels[l][3 + half] = pixel;
+        end
+        if (partner >= 0) begin
+          pixel = '0;
+          pixel[20 * channel +: 20] = {10'd0, (l % 2 == 0) ? 10'd2 : 10'd1};
+          pixel[20 * partner +: 20] = turn((l % 2 == 0) ? 1 : 2, 0, phase);
+          pixels[l][5] = pixel;
+        end
+      end
+      return 1'b1;
+    endfunction
+
+    // Azimuth sum of an entry planned at fraction 80
+    static function automatic void entry_sum(logic [79:0] pixels [16][6], int lines, output longint sum [16]);
+      longint column_a [16];
+      longint column_b [16];
+      longint component [16];
+      sum = '{default: 0};
+      for (int l = 0; l < lines; l++) begin
+        column_a = '{default: 0};
+        column_b = '{default: 0};
+        for (int slot = 0; slot < 3; slot++) begin
+          covariance(pixels[l][slot], component);
+          foreach (component[c])
+            column_a[c] += component[c];
+          covariance(pixels[l][3 + slot], component);
+          foreach (component[c])
+            column_b[c] += component[c];
+        end
+        foreach (sum[c])
+          sum[c] += resample(column_a[c], column_b[c], 80);
+      end
+    endfunction
+
+    // Check a planned entry: component at value, every other component inside the output range
+    static function automatic bit check_saturation_entry(string name, logic [79:0] pixels [16][6], int lines,
+                                                         int component, longint value, int gain_value,
+                                                         int shift_value, bit saturating);
+      longint sum [16];
+      entry_sum(pixels, lines, sum);
+      if (sum[component] != value || outside_range(sum[component], gain_value, shift_value) != saturating) begin
+        fail($sformatf("%s: planned pixels give %0d in component %0d instead of %0d", name, sum[component], component,
+                       value));
+        return 1'b0;
+      end
+      for (int c = 0; c < 16; c++)
+        if (c != component && outside_range(sum[c], gain_value, shift_value)) begin
+          fail($sformatf("%s: planned pixels give %0d in component %0d, which saturates too", name, sum[c], c));
+          return 1'b0;
+        end
+      return 1'b1;
+    endfunction
+
+    // One matrix with component at value, in a group of its own, and the SAT_COUNT it must leave
+    static task automatic component_case(string name, int component, int gain_value, int shift_value, longint value,
+                                         bit saturating);
+      logic [79:0] pixels [16][6];
+      longint      excess;
+      int          lines;
+
+      lines = 1;
+      if (component >= 4) begin
+        excess = ((value < 0) ? -value : value) - largest_unsaturated(gain_value, shift_value);
+        lines = (excess < 1) ? 2 : 2 * int'(excess);
+      end
+      if (lines > 16 || !plan_saturation_entry(component, value, lines, pixels)) begin
+        fail($sformatf("%s: no pixels found for %0d in component %0d", name, value, component));
+        return;
+      end
+      if (!check_saturation_entry(name, pixels, lines, component, value, gain_value, shift_value, saturating))
+        return;
+
+      table_plan[0] = {12'($urandom), 12'd0, 8'd80};
+      for (int l = 0; l < lines; l++) begin
+        line_plan.push_back(6);
+        for (int slot = 0; slot < 6; slot++)
+          pixel_plan.push_back(pixels[l][slot]);
+      end
+      run_case(name, 3, lines, 1, gain_value, shift_value, PIXEL_PLANNED, SPACE_REGULAR, 1, saturating ? 1 : 0);
+      pixel_plan.delete();
+    endtask
+
+    // Every component alone at 32767 and 32768, and the off-diagonals at -32768 and -32769, with shift 0 and
+    // with a shift of 2 to 6. Diagonal components are never negative.
+    static task automatic component_sweep();
+      longint targets [4] = '{32767, 32768, -32768, -32769};
+      longint target;
+      longint magnitude;
+      longint value;
+      int     component;
+      int     gain_value;
+      int     shift_value;
+      bit     saturating;
+      int     cases;
+      int     saturated;
+      cases = 0;
+      saturated = 0;
+
+      // one flat loop without continue, because Verilator 5.046 loses updates to these counters made inside
+      // nested loops or after a continue once the loop body waits
+      for (int n = 0; n < 128; n++) begin
+        component = n / 8;
+        shift_value = (n % 8 < 4) ? 0 : 2 + component % 5;
+        target = targets[n % 4];
+        if (component >= 4 || target > 0) begin
+          magnitude = (target < 0) ? -target : target;
+          saturating = target > 32767 || target < -32768;
+          saturation_target(magnitude, shift_value, component < 4, !saturating, gain_value, value);
+          component_case($sformatf("saturation component %0d at %0d, gain %0d, shift %0d", component, target,
+                                   gain_value, shift_value),
+                         component, gain_value, shift_value, (target < 0) ? -value : value, saturating);
+          cases++;
+          saturated += saturating ? 1 : 0;
+        end
+      end
+      $display("saturation: %0d single-component cases, %0d of them saturating", cases, saturated);
+    endtask
+
+    // Saturated and unsaturated matrices in one group, 12 edges apart, then alternating every 4 edges
+    static task automatic mixed_groups();
+      int          components [12] = '{9, 12, 2, 13, 5, 15, 8, 0, 11, 14, 4, 10};
+      longint      values [12] = '{-32769, 32767, 32768, -32768, 32768, 32768, 32767, 32767, -32769, -32768, -32769,
+                                   32768};
+      logic [79:0] pixels [16][6];
+      logic [79:0] entries [12][16][6];
+      logic [79:0] pixel;
+      int          squares [4];
+      int          expected;
+      bit          saturating;
+
+      expected = 0;
+      for (int g = 0; g < 12; g++) begin
+        saturating = values[g] > 32767 || values[g] < -32768;
+        expected += saturating ? 1 : 0;
+        if (!plan_saturation_entry(components[g], values[g], 4, pixels)
+            || !check_saturation_entry($sformatf("saturation mixed entry %0d", g), pixels, 4, components[g], values[g],
+                                       1, 0, saturating))
+          return;
+        entries[g] = pixels;
+        table_plan[g] = {12'($urandom), 12'(2 * g), 8'd80};
+      end
+      for (int l = 0; l < 4; l++) begin
+        line_plan.push_back(72);
+        for (int g = 0; g < 12; g++)
+          for (int slot = 0; slot < 6; slot++)
+            pixel_plan.push_back(entries[g][l][slot]);
+      end
+      run_case("saturation mixed, 12 edges apart", 3, 4, 12, 1, 0, PIXEL_PLANNED, SPACE_REGULAR, 1, expected);
+      pixel_plan.delete();
+
+      // fraction 0 passes column g unchanged, so a diagonal at 32768 and one at 32767 alternate
+      expected = 0;
+      for (int g = 0; g <= 16; g++) begin
+        table_plan[g] = {12'($urandom), 12'(g), 8'd0};
+        void'(four_squares((g % 2 == 0) ? 32768 : 32767, squares));
+        for (int half = 0; half < 2; half++) begin
+          pixel = '0;
+          pixel[20 * (g % 4) +: 20] = {10'(squares[2 * half + 1]), 10'(squares[2 * half])};
+          pixel_plan.push_back(pixel);
+        end
+        expected += (g % 2 == 0 && g < 16) ? 1 : 0;
+      end
+      line_plan.push_back(34);
+      run_case("saturation mixed, 4 edges apart", 2, 1, 16, 1, 0, PIXEL_PLANNED, SPACE_REGULAR, 1, expected);
+      pixel_plan.delete();
+    endtask
+
+    // A clear accepted at a planned edge, with beat 1 of a saturated matrix offset edges after its handshake
+    static task automatic saturation_clear_trial(bit use_status, int offset, output int actual, output int outcome);
+      longint      target;
+      longint      accepted;
+      longint      completing;
+      logic [1:0]  response;
+      logic [31:0] count;
+      logic [31:0] status;
+      longint      low;
+      longint      high;
+      bit          lost;
+      int          count_before;
+
+      count_before = model.flags_now().saturation_count;
+      target = edge_count + 70;
+      if (target % 2 == 0)
+        target++;
+      completing = target + offset - latency - 1;
+      fork
+        planned_write(use_status ? ADDR_STATUS : ADDR_SAT_COUNT, use_status ? 32'h10 : 32'h0, target, 1'b1,
+                      response, accepted);
+        begin
+          for (int n = 0; n < 4; n++)
+            beat_at(completing - period * (3 - n), make_pixel(PIXEL_FULL_RANDOM), n == 3);
+          stream_cycle(1'b0, '0, 1'b0);
+        end
+      join
+      if (response != RESP_OKAY)
+        fail($sformatf("%s write while running got %s", use_status ? "STATUS" : "SAT_COUNT", response_name(response)));
+      actual = int'(completing + latency + 1 - accepted);
+      wait_edges(40);
+      axi_read(ADDR_SAT_COUNT, 0, count, response, low, high, lost);
+      axi_read(ADDR_STATUS, 0, status, response, low, high, lost);
+      if (use_status) begin
+        outcome = status[4];
+        if (count != count_before + 1)
+          fail($sformatf("SAT_COUNT %0d after a STATUS clear and one saturated matrix, expected %0d", count,
+                         count_before + 1));
+      end else begin
+        outcome = int'(count);
+        if (count > 1)
+          fail($sformatf("SAT_COUNT %0d after a clear and one saturated matrix", count));
+        if (!status[4])
+          fail("a SAT_COUNT write cleared STATUS.SAT");
+      end
+      model.adopt_saturation(edge_count, status[4], int'(count));
+    endtask
+
+    // Beat 1 of a saturated matrix swept from 4 edges before to 9 edges after a clear's handshake
+    static task automatic saturation_clear_sweep(bit use_status, output int turn_offset);
+      int    actual;
+      int    outcome;
+      int    results [32];
+      int    last;
+      int    transitions;
+      string text;
+      for (int n = 0; n < 32; n++)
+        results[n] = -1;
+      for (int offset = -4; offset <= 9; offset++) begin
+        saturation_clear_trial(use_status, offset, actual, outcome);
+        if (actual >= -16 && actual < 16)
+          results[actual + 16] = outcome;
+      end
+
+      // cleared up to some offset and kept from there on, never lost in between
+      last = -1;
+      transitions = 0;
+      turn_offset = -100;
+      text = "";
+      for (int n = 0; n < 32; n++) begin
+        if (results[n] < 0)
+          continue;
+        text = {text, $sformatf(" %0d:%0d", n - 16, results[n])};
+        if (last == 1 && results[n] == 0)
+          fail($sformatf("saturated matrix %0d edges after the clear was lost, while an earlier one was kept", n - 16));
+        if (last == 0 && results[n] == 1) begin
+          transitions++;
+          turn_offset = n - 16;
+        end
+        last = results[n];
+      end
+      $display("saturation: %0s clear against a saturated matrix, offset of beat 1:%0s after the clear%s",
+               use_status ? "STATUS" : "SAT_COUNT", use_status ? "SAT" : "SAT_COUNT", text);
+      if (transitions != 1)
+        fail("the sweep of a saturated matrix across a clear did not show exactly one change from cleared to kept");
+    endtask
+
+    static task automatic test_saturation();
+      int          full;
+      int          status_turn;
+      int          count_turn;
+      logic [31:0] count;
+      longint      started;
+
+      $display("saturation: each component alone at the output limits");
+      component_sweep();
+
+      $display("saturation: values that rounding takes across the limit or back inside it");
+      component_case("saturation p = 65535, shift 1", 1, 255, 1, 257, 1'b1);
+      component_case("saturation p = 65534, shift 1", 3, 2, 1, 32767, 1'b0);
+      component_case("saturation p = 65535, shift 1, off-diagonal", 6, 1, 1, 65535, 1'b1);
+      component_case("saturation p = -131073, shift 2", 10, 3, 2, -43691, 1'b0);
+      component_case("saturation p = -131074, shift 2", 15, 2, 2, -65537, 1'b1);
+
+      $display("saturation: gain 0 on full-scale pixels");
+      plan_table(16, 0, 1, FRACTION_RANDOM);
+      run_case("saturation gain 0", 8, 4, 16, 0, 0, PIXEL_FULL_RANDOM, SPACE_REGULAR, 1, 0);
+
+      $display("saturation: saturated and unsaturated matrices back to back");
+      mixed_groups();
+
+      // the filler right after a saturated matrix, two edges after it, alone, and after a short middle line
+      $display("saturation: filler after a short last line");
+      plan_table(6, 0, 1, FRACTION_RANDOM);
+      full = (largest_index(6) + 2) * 2;
+      line_plan = '{full, 8};
+      run_case("saturation filler next to the last matrix", 2, 2, 6, 255, 0, PIXEL_FULL_RANDOM, SPACE_REGULAR, 1, 3);
+      line_plan = '{full, 9};
+      run_case("saturation filler one pixel later", 2, 2, 6, 255, 0, PIXEL_FULL_RANDOM, SPACE_REGULAR, 1, 3);
+      line_plan = '{full, 3};
+      run_case("saturation filler alone", 2, 2, 6, 255, 0, PIXEL_FULL_RANDOM, SPACE_REGULAR, 1, 0);
+      line_plan = '{full, full / 2, full, 1};
+      run_case("saturation filler after one pixel", 2, 2, 6, 255, 0, PIXEL_FULL_RANDOM, SPACE_REGULAR, 1, 2);
+
+      // clears while running, with the saturated matrix around the clear pulse
+      $display("saturation: STATUS.SAT and SAT_COUNT clears against a saturated matrix");
+      calibrate_writes();
+      table_plan[0] = {12'($urandom), 12'd0, 8'($urandom)};
+      configure(2, 1, 1, 255, 0);
+      load_table(2);
+      start_block(3, PIXEL_RANDOM, SPACE_REGULAR);
+      send_line(4, PIXEL_FULL_RANDOM, SPACE_REGULAR);
+      stream_idle(40);
+      model.clear_check = 1'b0;
+      saturation_clear_sweep(1'b1, status_turn);
+      saturation_clear_sweep(1'b0, count_turn);
+      model.clear_check = 1'b1;
+
+      // both writes reach the core as one clear pulse each, through the same crossing
+      if (status_turn != count_turn)
+        fail($sformatf("a saturated matrix survives a STATUS clear from %0d edges after its handshake, %s %0d",
+                       status_turn, "but a SAT_COUNT clear only from", count_turn));
+      last_line_with_stop(4, PIXEL_FULL_RANDOM, SPACE_REGULAR);
+      wait_idle();
+      wait_edges(FLAG_SLACK);
+      check_reg(ADDR_SAT_COUNT);
+      check_reg(ADDR_STATUS);
+      clear_status();
+
+      // one matrix every 4 edges, the fastest that the input allows: 256 per line of 514 pixels
+      $display("saturation: SAT_COUNT counting to 65535 and holding");
+      plan_table(256, 0, 1, FRACTION_RANDOM);
+      full = (largest_index(256) + 2) * 2;
+      for (int l = 0; l < 257; l++)
+        line_plan.push_back(full);
+      hook_line = 128;
+      hook_code = HOOK_SATURATION;
+      started = edge_count;
+      idle_junk = 1'b0;
+      run_case("saturation count", 2, 1, 256, 1, 0, PIXEL_FULL_RANDOM, SPACE_REGULAR, 1, 65535);
+      idle_junk = 1'b1;
+      $display("saturation: %0d edges to saturate SAT_COUNT", edge_count - started);
+      read_reg(ADDR_SAT_COUNT, count);
+      if (count != 0)
+        fail($sformatf("SAT_COUNT reads %0d after a clear at 65535", count));
+      plan_table(4, 0, 1, FRACTION_RANDOM);
+      run_case("saturation count after the clear", 2, 1, 4, 1, 0, PIXEL_FULL_RANDOM, SPACE_REGULAR, 1, 4);
+    endtask
+
   endclass
 
   // Apply the planned inputs an eighth of a period after each negedge, and hold every beat for one edge only
@@ -2705,6 +3294,7 @@
       "reset_cfg":  pmr_bench::test_reset_cfg();
       "reset_both": pmr_bench::test_reset_both();
       "abort":      pmr_bench::test_abort();
+      "saturation": pmr_bench::test_saturation();
       default:      fail($sformatf("unknown test %s", test_name));
     endcase
 
