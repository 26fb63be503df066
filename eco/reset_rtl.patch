--- a/rtl/pmr.sv
+++ b/rtl/pmr.sv
@@ -41,8 +41,11 @@
 
   // Reset synchronizers
   // The core reset also follows the clk_cfg reset, because the datapath cannot run on reset
-  // configuration.
+  // configuration. The core's logic is reset two cycles after the stage that closes the
+  // control port, because the port's readies are registered a clk_cfg cycle ahead of the
+  // handshake and must be low at every edge at which the core is in reset.
   logic cfg_rst_n;
+  logic core_rst_early_n;
   logic core_rst_n;
 
   pmr_reset_sync u_cfg_reset (
@@ -50,14 +53,18 @@
     .reset_in_n (rst_cfg_n),
     .scan_mode  (scan_mode),
     .bypass_n   (rst_cfg_n),
+    .early_n    (),
     .reset_n    (cfg_rst_n)
   );
 
-  pmr_reset_sync u_core_reset (
+  pmr_reset_sync #(
+    .STAGES (4)
+  ) u_core_reset (
     .clk        (clk_core),
     .reset_in_n (rst_core_n && cfg_rst_n),
     .scan_mode  (scan_mode),
     .bypass_n   (rst_core_n),
+    .early_n    (core_rst_early_n),
     .reset_n    (core_rst_n)
   );
 
@@ -96,6 +103,7 @@
     .clk                (clk_cfg),
     .rst_n              (cfg_rst_n),
     .core_rst_n         (core_rst_n),
+    .core_rst_early_n   (core_rst_early_n),
     .scan_en            (scan_en),
     .s_axil_awvalid     (s_axil_awvalid),
     .s_axil_awready     (s_axil_awready),
--- a/rtl/pmr_regs.sv
+++ b/rtl/pmr_regs.sv
@@ -5,6 +5,7 @@
   input  logic        clk,
   input  logic        rst_n,
   input  logic        core_rst_n,
+  input  logic        core_rst_early_n,
   input  logic        scan_en,
 
   input  logic        s_axil_awvalid,
@@ -82,8 +83,10 @@
 
   // Accept one transfer at a time
   // Readies are registered because the port budgets leave no time for a path from valid to ready.
+  // They follow the core's early reset, which leads the core's reset by two core cycles, so that
+  // a ready is low at every clk_cfg edge at which the core's logic is reset.
   assign table_busy = table_request || table_release;
-  assign port_free  = rst_n && core_rst_n && !write_ready && !read_ready && !table_busy
+  assign port_free  = rst_n && core_rst_early_n && !write_ready && !read_ready && !table_busy
                       && !s_axil_bvalid && !s_axil_rvalid;
 
   always_ff @(posedge clk) begin
--- a/rtl/pmr_reset_sync.sv
+++ b/rtl/pmr_reset_sync.sv
@@ -1,19 +1,23 @@
 // Reset synchronizer
-module pmr_reset_sync (
+module pmr_reset_sync #(
+  parameter int STAGES = 2
+) (
   input  logic clk,
   input  logic reset_in_n,
   input  logic scan_mode,
   input  logic bypass_n,
+  output logic early_n,
   output logic reset_n
 );
 
-  logic [1:0] stage;
+  logic [STAGES-1:0] stage;
 
   always_ff @(posedge clk) begin
-    stage <= {stage[0], reset_in_n};
+    stage <= {stage[STAGES-2:0], reset_in_n};
   end
 
   // Let the reset port drive the domain directly in test mode
-  assign reset_n = scan_mode ? bypass_n : stage[1];
+  assign early_n = scan_mode ? bypass_n : stage[1];
+  assign reset_n = scan_mode ? bypass_n : stage[STAGES-1];
 
 endmodule
