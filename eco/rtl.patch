--- a/rtl/pmr.sv
+++ b/rtl/pmr.sv
@@ -73,11 +73,15 @@
   logic        clear_order_strobe;
   logic        clear_short_strobe;
   logic        clear_count_strobe;
+  logic        clear_sat_strobe;
+  logic        clear_sat_count_strobe;
   logic        idle;
   logic        drop_flag;
   logic        order_flag;
   logic        short_flag;
   logic [15:0] drop_count;
+  logic        sat_flag;
+  logic [15:0] sat_count;
   logic        table_request;
   logic        table_write;
   logic [7:0]  table_address;
@@ -121,11 +125,15 @@
     .clear_order_strobe (clear_order_strobe),
     .clear_short_strobe (clear_short_strobe),
     .clear_count_strobe (clear_count_strobe),
+    .clear_sat_strobe   (clear_sat_strobe),
+    .clear_sat_count_strobe (clear_sat_count_strobe),
     .idle               (idle),
     .drop_flag          (drop_flag),
     .order_flag         (order_flag),
     .short_flag         (short_flag),
     .drop_count         (drop_count),
+    .sat_flag           (sat_flag),
+    .sat_count          (sat_count),
     .table_request      (table_request),
     .table_write        (table_write),
     .table_address      (table_address),
@@ -140,6 +148,7 @@
   logic drop_event;
   logic order_event;
   logic short_event;
+  logic saturation;
 
   pmr_status u_status (
     .clk                (clk_core),
@@ -153,11 +162,16 @@
     .clear_order_strobe (clear_order_strobe),
     .clear_short_strobe (clear_short_strobe),
     .clear_count_strobe (clear_count_strobe),
+    .saturation_event   (saturation),
+    .clear_sat_strobe   (clear_sat_strobe),
+    .clear_sat_count_strobe (clear_sat_count_strobe),
     .abort_pulse        (abort),
     .drop_flag          (drop_flag),
     .order_flag         (order_flag),
     .short_flag         (short_flag),
-    .drop_count         (drop_count)
+    .drop_count         (drop_count),
+    .sat_flag           (sat_flag),
+    .sat_count          (sat_count)
   );
 
   // Front end
@@ -222,7 +236,8 @@
     .cfg_shift       (cfg_shift),
     .m_axis_tvalid   (m_axis_tvalid),
     .m_axis_tdata    (m_axis_tdata),
-    .m_axis_tlast    (m_axis_tlast)
+    .m_axis_tlast    (m_axis_tlast),
+    .saturation      (saturation)
   );
 
   // Scan outputs, connected when the chains are stitched
--- a/rtl/pmr_back.sv
+++ b/rtl/pmr_back.sv
@@ -15,7 +15,8 @@
   input  logic [4:0]   cfg_shift,
   output logic         m_axis_tvalid,
   output logic [127:0] m_axis_tdata,
-  output logic         m_axis_tlast
+  output logic         m_axis_tlast,
+  output logic         saturation
 );
 
   localparam int LANES = 8;
@@ -69,7 +70,8 @@
   end
 
   // Scaling lanes
-  logic [127:0] beat_data;
+  logic [127:0]     beat_data;
+  logic [LANES-1:0] lane_saturated;
 
   for (genvar j = 0; j < LANES; j++) begin : gen_lane
     pmr_scale u_scale (
@@ -83,10 +85,35 @@
       .high_value      (sum_word[28*(j+LANES) +: 28]),
       .cfg_gain        (cfg_gain),
       .cfg_shift       (cfg_shift),
-      .result          (beat_data[16*j +: 16])
+      .result          (beat_data[16*j +: 16]),
+      .saturated       (lane_saturated[j])
     );
   end
 
+  // Report a saturated matrix while its second beat is in the output registers
+  // Beat 1 always follows beat 0 on the next edge, so beat 0's flag is held for one cycle only.
+  logic add_high;
+  logic round_high;
+  logic sent_valid;
+  logic sent_high;
+  logic beat_saturated;
+  logic first_saturated;
+
+  always_ff @(posedge clk) begin
+    add_high   <= multiply_high;
+    round_high <= add_high;
+    sent_valid <= rst_n && round_valid;
+    sent_high  <= round_high;
+  end
+
+  assign beat_saturated = |lane_saturated;
+
+  always_ff @(posedge clk) begin
+    first_saturated <= sent_valid && !sent_high && beat_saturated;
+  end
+
+  assign saturation = sent_valid && sent_high && (beat_saturated || first_saturated);
+
   // Output stream
   pmr_output u_output (
     .clk           (clk),
--- a/rtl/pmr_regs.sv
+++ b/rtl/pmr_regs.sv
@@ -37,11 +37,15 @@
   output logic        clear_order_strobe,
   output logic        clear_short_strobe,
   output logic        clear_count_strobe,
+  output logic        clear_sat_strobe,
+  output logic        clear_sat_count_strobe,
   input  logic        idle,
   input  logic        drop_flag,
   input  logic        order_flag,
   input  logic        short_flag,
   input  logic [15:0] drop_count,
+  input  logic        sat_flag,
+  input  logic [15:0] sat_count,
 
   output logic        table_request,
   output logic        table_write,
@@ -52,7 +56,7 @@
   input  logic [31:0] table_read_data
 );
 
-  localparam logic [31:0] IDENTIFIER = 32'h504D5201;
+  localparam logic [31:0] IDENTIFIER = 32'h504D5202;
   localparam int          PERIOD     = (10 + NUM_UNITS - 1) / NUM_UNITS;
   localparam int          LATENCY    = 16 + PERIOD;
 
@@ -66,6 +70,7 @@
   localparam logic [9:0] ADDRESS_GAIN          = 10'h007;
   localparam logic [9:0] ADDRESS_SHIFT         = 10'h008;
   localparam logic [9:0] ADDRESS_PARAMS        = 10'h009;
+  localparam logic [9:0] ADDRESS_SAT_COUNT     = 10'h00A;
 
   logic write_ready;
   logic read_ready;
@@ -102,6 +107,7 @@
   logic       write_ctrl;
   logic       write_status;
   logic       write_drop_count;
+  logic       write_sat_count;
   logic       write_range_looks;
   logic       write_azimuth_looks;
   logic       write_tile_length;
@@ -117,6 +123,7 @@
     write_ctrl          = 1'b0;
     write_status        = 1'b0;
     write_drop_count    = 1'b0;
+    write_sat_count     = 1'b0;
     write_range_looks   = 1'b0;
     write_azimuth_looks = 1'b0;
     write_tile_length   = 1'b0;
@@ -138,6 +145,9 @@
         ADDRESS_DROP_COUNT: begin
           write_drop_count = 1'b1;
         end
+        ADDRESS_SAT_COUNT: begin
+          write_sat_count = 1'b1;
+        end
         ADDRESS_RANGE_LOOKS: begin
           write_range_looks = configurable && s_axil_wdata >= 32'd2 && s_axil_wdata <= 32'd8;
           write_error       = !write_range_looks;
@@ -194,7 +204,7 @@
           read_value = {31'd0, enable};
         end
         ADDRESS_STATUS: begin
-          read_value = {28'd0, short_flag, order_flag, drop_flag, idle};
+          read_value = {27'd0, sat_flag, short_flag, order_flag, drop_flag, idle};
         end
         ADDRESS_DROP_COUNT: begin
           read_value = {16'd0, drop_count};
@@ -217,6 +227,9 @@
         ADDRESS_PARAMS: begin
           read_value = {16'd0, 8'(LATENCY), 4'd0, 4'(NUM_UNITS)};
         end
+        ADDRESS_SAT_COUNT: begin
+          read_value = {16'd0, sat_count};
+        end
         default: begin
           read_error = 1'b1;
         end
@@ -236,6 +249,8 @@
     clear_order_strobe <= rst_n && register_write && write_status && s_axil_wdata[2];
     clear_short_strobe <= rst_n && register_write && write_status && s_axil_wdata[3];
     clear_count_strobe <= rst_n && register_write && write_drop_count;
+    clear_sat_strobe       <= rst_n && register_write && write_status && s_axil_wdata[4];
+    clear_sat_count_strobe <= rst_n && register_write && write_sat_count;
   end
 
   // Configuration registers
--- a/rtl/pmr_scale.sv
+++ b/rtl/pmr_scale.sv
@@ -10,7 +10,8 @@
   input  logic [27:0] high_value,
   input  logic [7:0]  cfg_gain,
   input  logic [4:0]  cfg_shift,
-  output logic [15:0] result
+  output logic [15:0] result,
+  output logic        saturated
 );
 
   // Add three rows without carry propagation
@@ -103,6 +104,7 @@
   logic        in_range;
   logic        negative;
   logic        increment;
+  logic        upper_ones;
   logic        round_clk;
 
   assign shifted = 36'($signed(product) >>> shift);
@@ -132,21 +134,32 @@
     in_range  <= (&shifted[35:15]) || !(|shifted[35:15]);
     negative  <= product[35];
     increment <= round_bit && (!product[35] || sticky);
+    upper_ones <= &shifted[35:16];
   end
 
   // Round and saturate into the output register
   logic [16:0] rounded;
+  logic        overflow;
 
-  assign rounded = {window[15], window} + {16'd0, increment};
+  assign rounded  = {window[15], window} + {16'd0, increment};
+  assign overflow = rounded[16] != rounded[15];
 
   always_comb begin
     if (!in_range) begin
       result = negative ? 16'h8000 : 16'h7FFF;
-    end else if (rounded[16] != rounded[15]) begin
+    end else if (overflow) begin
       result = 16'h7FFF;
     end else begin
       result = rounded[15:0];
     end
   end
 
+  // Flag a value outside the 16-bit range after rounding
+  // The clamp hides two rounding cases: 32767 rounded up saturates, and -32769 rounded up to
+  // -32768 does not, although its floor was out of range. The flag is registered with the
+  // output beat, because the rounding carry arrives late in the cycle.
+  always_ff @(posedge clk) begin
+    saturated <= in_range ? overflow : !(upper_ones && overflow);
+  end
+
 endmodule
--- a/rtl/pmr_status.sv
+++ b/rtl/pmr_status.sv
@@ -11,28 +11,36 @@
   input  logic        clear_order_strobe,
   input  logic        clear_short_strobe,
   input  logic        clear_count_strobe,
+  input  logic        saturation_event,
+  input  logic        clear_sat_strobe,
+  input  logic        clear_sat_count_strobe,
   output logic        abort_pulse,
   output logic        drop_flag,
   output logic        order_flag,
   output logic        short_flag,
-  output logic [15:0] drop_count
+  output logic [15:0] drop_count,
+  output logic        sat_flag,
+  output logic [15:0] sat_count
 );
 
-  logic [4:0] strobe;
-  logic [4:0] strobe_seen;
-  logic [4:0] pulse;
+  logic [6:0] strobe;
+  logic [6:0] strobe_seen;
+  logic [6:0] pulse;
   logic       clear_drop;
   logic       clear_order;
   logic       clear_short;
   logic       clear_count;
+  logic       clear_sat;
+  logic       clear_sat_count;
 
   // Detect strobe edges
   // Each clk_cfg strobe lasts two core cycles, so only its rising edge makes a pulse.
-  assign strobe = {abort_strobe, clear_count_strobe, clear_short_strobe, clear_order_strobe, clear_drop_strobe};
+  assign strobe = {clear_sat_count_strobe, clear_sat_strobe, abort_strobe, clear_count_strobe,
+                   clear_short_strobe, clear_order_strobe, clear_drop_strobe};
 
   always_ff @(posedge clk) begin
-    strobe_seen <= {5{rst_n}} & strobe;
-    pulse       <= {5{rst_n}} & strobe & ~strobe_seen;
+    strobe_seen <= {7{rst_n}} & strobe;
+    pulse       <= {7{rst_n}} & strobe & ~strobe_seen;
   end
 
   assign clear_drop  = pulse[0];
@@ -40,12 +48,15 @@
   assign clear_short = pulse[2];
   assign clear_count = pulse[3];
   assign abort_pulse = pulse[4];
+  assign clear_sat       = pulse[5];
+  assign clear_sat_count = pulse[6];
 
   // Sticky flags, set wins
   always_ff @(posedge clk) begin
     drop_flag  <= rst_n && (drop_event || (drop_flag && !clear_drop));
     order_flag <= rst_n && (order_event || (order_flag && !clear_order));
     short_flag <= rst_n && (short_event || (short_flag && !clear_short));
+    sat_flag   <= rst_n && (saturation_event || (sat_flag && !clear_sat));
   end
 
   // Drop counter
@@ -68,4 +79,24 @@
     end
   end
 
+  // Saturation counter
+  logic sat_count_clk;
+
+  pmr_clock_gate u_sat_count_gate (
+    .clk         (clk),
+    .enable      (!rst_n || saturation_event || clear_sat_count),
+    .test_enable (scan_en),
+    .gated_clk   (sat_count_clk)
+  );
+
+  always_ff @(posedge sat_count_clk) begin
+    if (!rst_n) begin
+      sat_count <= '0;
+    end else if (clear_sat_count) begin
+      sat_count <= {15'd0, saturation_event};
+    end else if (sat_count != 16'hFFFF) begin
+      sat_count <= sat_count + 16'd1;
+    end
+  end
+
 endmodule
