--- a/tb/pmr_tb.sv
+++ b/tb/pmr_tb.sv
@@ -38,6 +38,13 @@
   localparam int FIRST_TABLE_READ  = 2;
   localparam int FIRST_REG_READ    = 3;
 
+  // accesses offered around a core reset
+  localparam int PORT_TABLE_WRITE = 0;
+  localparam int PORT_TABLE_READ  = 1;
+  localparam int PORT_STATUS_READ = 2;
+  localparam int PORT_COUNT_READ  = 3;
+  localparam int PORT_COUNT_WRITE = 4;
+
   // Clocks
 
   real    period_ns;
@@ -162,10 +169,14 @@
   longint      write_delay [2];
   longint      write_accept_edge;
   longint      read_accept_edge;
+  longint      write_response_edge;
+  longint      read_response_edge;
   int          cfg_reset_epoch;
   longint      cfg_release_edge;
   longint      ready_low_from;
   longint      ready_low_to;
+  longint      reopen_edge;
+  bit          reopen_offer;
   longint      axi_resume_edge;
   int          axi_outstanding;
   bit          b_waiting;
@@ -178,6 +189,10 @@
   int          port_timeouts;
   logic [15:0] table_reset_write;
   logic [15:0] table_reset_read;
+  bit          table_reset_okay_last [2];
+  bit          table_reset_error_first [2];
+  bit          port_last_cycle [5];
+  bit          port_reopened [5];
   bit          square_residue [256];
 
   // Drive every input from time zero, since a gate-level run starts from random values
@@ -220,10 +235,14 @@
     write_delay[1] = 2;
     write_accept_edge = -1;
     read_accept_edge = -1;
+    write_response_edge = -1;
+    read_response_edge = -1;
     cfg_reset_epoch = 0;
     cfg_release_edge = 0;
     ready_low_from = NEVER;
     ready_low_to = NEVER;
+    reopen_edge = NEVER;
+    reopen_offer = 1'b0;
     axi_resume_edge = 14;
     axi_outstanding = 0;
     b_waiting = 1'b0;
@@ -235,6 +254,10 @@
     port_timeouts = 0;
     table_reset_write = '0;
     table_reset_read = '0;
+    table_reset_okay_last = '{default: 1'b0};
+    table_reset_error_first = '{default: 1'b0};
+    port_last_cycle = '{default: 1'b0};
+    port_reopened = '{default: 1'b0};
     square_residue = '{default: 1'b0};
     units = 5;
     period = 2;
@@ -414,6 +437,13 @@
       axi_outstanding = 0;
     write_taken = s_axil_awvalid && s_axil_awready && s_axil_wvalid && s_axil_wready;
     read_taken = s_axil_arvalid && s_axil_arready;
+
+    // an access waiting through a core reset is taken at the first clk_cfg edge after it
+    if (at_edge == reopen_edge - 2)
+      reopen_offer = !s_axil_bvalid && !s_axil_rvalid && axi_outstanding == 0
+                     && ((s_axil_awvalid && s_axil_wvalid) || (s_axil_arvalid && !s_axil_awvalid && !s_axil_wvalid));
+    if (at_edge == reopen_edge && reopen_offer && !write_taken && !read_taken)
+      fail($sformatf("an access waiting through the core reset was not accepted at edge %0d, the first after it", at_edge));
     if (write_taken && read_taken)
       fail("a write and a read accepted in one cycle");
     if ((write_taken || read_taken) && axi_outstanding != 0)
@@ -492,10 +522,12 @@
       drive.s_axil_awaddr = 12'($urandom);
       drive.s_axil_wdata = $urandom;
 
-      // wait for the response
+      // wait for the response, noting the clk_cfg edge that registered it
       waited = 0;
       forever begin
         @(posedge sample_clk);
+        if (!clk_cfg && s_axil_bvalid && write_response_edge < accepted)
+          write_response_edge = edge_count - 1;
         if (!clk_cfg && s_axil_bvalid && s_axil_bready)
           break;
         waited++;
@@ -562,6 +594,8 @@
       waited = 0;
       forever begin
         @(posedge sample_clk);
+        if (!clk_cfg && s_axil_rvalid && read_response_edge < accepted)
+          read_response_edge = edge_count - 1;
         if (!clk_cfg && s_axil_rvalid && s_axil_rready)
           break;
         waited++;
@@ -1047,7 +1081,7 @@
       drive.rst_core_n = 1'b1;
       model.cfg_reset(0);
       model.cfg_release(edge_count + 1);
-      ready_low_to = edge_count + 2;
+      ready_low_to = edge_count + 8;
       wait_until_edge(edge_count + 16);
     endtask
 
@@ -1077,20 +1111,26 @@
 
     // Resets
 
+    // The core's logic is reset from edge assert_edge + 4 to release_edge + 3, and the readies are low at
+    // every clk_cfg edge of that span. clk_cfg rises at odd edges.
     static task automatic core_reset_pulse(int cycles, int first, logic [11:0] address, logic [31:0] data);
       longint assert_edge;
       longint release_edge;
       drive.rst_core_n = 1'b0;
       assert_edge = edge_count + 1;
-      model.core_reset(assert_edge, 6);
+      model.core_reset(assert_edge, 8, 4);
       ready_low_from = assert_edge + 4;
       ready_low_to = NEVER;
+      reopen_edge = NEVER;
       repeat (cycles)
         @(negedge clk_core);
       drive.rst_core_n = 1'b1;
       release_edge = edge_count + 1;
-      model.core_release(release_edge, 3);
-      ready_low_to = release_edge + 1;
+      model.core_release(release_edge, 5);
+      ready_low_to = release_edge + 3;
+      reopen_edge = release_edge + 4;
+      if (reopen_edge % 2 == 0)
+        reopen_edge++;
       case (first)
         FIRST_TABLE_WRITE: write_offer(address, data, 4'hF);
         FIRST_TABLE_READ, FIRST_REG_READ: read_offer(address);
@@ -1109,6 +1149,7 @@
       model.cfg_reset(assert_edge);
       ready_low_from = assert_edge + 6;
       ready_low_to = NEVER;
+      reopen_edge = NEVER;
       axi_resume_edge = NEVER;
       repeat (cycles)
         @(negedge clk_core);
@@ -1117,7 +1158,9 @@
       release_edge = edge_count + 1;
       cfg_release_edge = release_edge;
       model.cfg_release(release_edge);
-      ready_low_to = release_edge + 1;
+
+      // the core stays in reset up to six edges after the first clk_cfg edge that samples the release
+      ready_low_to = release_edge + 7;
       axi_resume_edge = release_edge + 2;
       if (first == FIRST_REG_READ)
         read_offer(address);
@@ -2242,17 +2285,25 @@
       clear_status();
     endtask
 
+    // Response due to a table access around a core reset first sampled at edge k (reset_edge). The edge that
+    // counts is the clk_cfg edge that registers bvalid or rvalid, one clk_cfg cycle before the master first
+    // samples it high. An access taken before k + 4 and registered from k + 4 on was ended by the core's reset.
+    static function automatic logic [1:0] table_response(longint reset_edge, longint accepted, longint responded);
+      return (accepted < reset_edge + 4 && responded >= reset_edge + 4) ? RESP_SLVERR : RESP_OKAY;
+    endfunction
+
     // A table access offered together with a rst_core_n pulse that starts lead edges later, so that the reset
-    // meets the handshake, the core's SRAM access or the response. The synchronized reset is low after edge R + 1
-    // for a port reset first sampled at edge R. An access accepted from R + 2 to R + 9 must end with SLVERR,
-    // one answered by R + 1 or accepted from R + 10 on with OKAY, and one in between with either.
+    // meets the handshake, the core's SRAM access or the response. For a port reset first sampled at edge k,
+    // the core's logic is reset from edge k + 4 to k + 11, and no access may be accepted then.
     static task automatic table_reset_trial(bit write_access, int entry, int lead);
       logic [11:0] address;
       logic [31:0] value;
       logic [31:0] data;
       logic [1:0]  response;
+      logic [1:0]  expected;
       longint      accepted;
       longint      answered;
+      longint      responded;
       longint      reset_edge;
       bit          lost;
       string       kind;
@@ -2266,7 +2317,6 @@
         begin
           if (write_access) begin
             axi_write(address, value, 4'hF, 0, 1'b0, response, accepted, lost);
-            answered = edge_count;
           end else begin
             axi_read(address, 0, data, response, accepted, answered, lost);
           end
@@ -2283,17 +2333,22 @@
       else if (offset >= -8 && offset < 8)
         table_reset_read[offset + 8] = 1'b1;
 
-      // response against the cycle at which the reset met the access
+      // response against the edge that registered it
+      responded = write_access ? write_response_edge : read_response_edge;
+      expected = table_response(reset_edge, accepted, responded);
+      if (!lost && accepted < reset_edge + 4 && responded >= reset_edge + 2 && responded <= reset_edge + 3)
+        table_reset_okay_last[write_access] = 1'b1;
+      if (!lost && accepted < reset_edge + 4 && responded >= reset_edge + 4 && responded <= reset_edge + 5)
+        table_reset_error_first[write_access] = 1'b1;
       if (lost) begin
         fail($sformatf("table %s of entry %0d was lost across rst_core_n", kind, entry));
-      end else if (response == RESP_SLVERR && (answered <= reset_edge + 1 || accepted >= reset_edge + 10)) begin
-        fail($sformatf("table %s accepted at edge %0d got SLVERR, but the core reset from edge %0d did not meet it",
-                       kind, accepted, reset_edge));
-      end else if (response == RESP_OKAY && accepted >= reset_edge + 2 && accepted <= reset_edge + 9) begin
-        fail($sformatf("table %s accepted at edge %0d, during the core reset from edge %0d, got OKAY", kind, accepted,
-                       reset_edge));
-      end else if (response != RESP_OKAY && response != RESP_SLVERR) begin
-        fail($sformatf("table %s got response %0d", kind, response));
+      end else if (accepted >= reset_edge + 4 && accepted <= reset_edge + 11) begin
+        fail($sformatf("table %s accepted at %s, while the core's reset acts (k + 4 to k + 11)", kind,
+                       from_reset(accepted - reset_edge)));
+      end else if (response != expected) begin
+        fail($sformatf("table %s accepted at %s and registered at %s got %s, expected %s", kind,
+                       from_reset(accepted - reset_edge), from_reset(responded - reset_edge), response_name(response),
+                       response_name(expected)));
       end
 
       // effect of the access
@@ -2311,8 +2366,8 @@
       wait_until_edge(reset_edge + 24);
       read_table(entry, 1);
       check_reg(ADDR_STATUS);
-      $display("reset_core: table %s accepted %0d edges after rst_core_n fell, answered %s", kind, offset,
-               response_name(response));
+      $display("reset_core: table %s accepted at %s, registered at %s, answered %s", kind, from_reset(offset),
+               from_reset(responded - reset_edge), response_name(response));
     endtask
 
     // rst_core_n in each core cycle of a table write and of a table read, on both clk_cfg phases
@@ -2331,6 +2386,14 @@
         if (!table_reset_read[n + 8])
           fail($sformatf("no table read was accepted %0d edges after rst_core_n fell", n));
       end
+
+      // and register responses on both sides of k + 4
+      for (int write_access = 0; write_access < 2; write_access++) begin
+        if (!table_reset_okay_last[write_access])
+          fail($sformatf("no table %s response was registered at k + 2 or k + 3", write_access ? "write" : "read"));
+        if (!table_reset_error_first[write_access])
+          fail($sformatf("no table %s response was registered at k + 4 or k + 5", write_access ? "write" : "read"));
+      end
     endtask
 
     static task automatic test_reset_core();
@@ -2530,6 +2593,195 @@
         fail("no matrix after the core reset");
     endtask
 
+    // Accesses offered around a core reset
+
+    static function automatic string port_access_name(int access);
+      case (access)
+        PORT_TABLE_WRITE: return "table write";
+        PORT_TABLE_READ:  return "table read";
+        PORT_STATUS_READ: return "STATUS read";
+        PORT_COUNT_READ:  return "SAT_COUNT read";
+        default:          return "SAT_COUNT write";
+      endcase
+    endfunction
+
+    static function automatic string from_reset(longint offset);
+      return $sformatf("k %s %0d", (offset < 0) ? "-" : "+", (offset < 0) ? -offset : offset);
+    endfunction
+
+    // Stop after a group with an early beat and saturated matrices, so that STATUS and SAT_COUNT are off their reset values
+    static task automatic raise_flags(int full, output logic [31:0] status, output logic [31:0] saturations);
+      load_table(5);
+      start_block(3, PIXEL_RANDOM, SPACE_EARLY_LAST);
+      last_line_with_stop(full, PIXEL_FULL_RANDOM, SPACE_REGULAR);
+      wait_idle();
+      read_reg(ADDR_STATUS, status);
+      read_reg(ADDR_SAT_COUNT, saturations);
+      if (!status[0] || !status[1] || !status[4] || saturations == 0)
+        fail($sformatf("STATUS 0x%08h and SAT_COUNT %0d before the reset, expected IDLE, DROP, SAT and a count", status,
+                       saturations));
+    endtask
+
+    // One access raised at edge k + lead, where edge k is the first to sample rst_core_n low. The core's logic is
+    // reset from k + 4 to k + 11, so the access must be taken by k + 3 or at the first clk_cfg edge after k + 11.
+    // A register read taken by k + 3 returns the values from before the reset.
+    static task automatic port_reset_trial(int access, int phase, int lead, int full);
+      logic [11:0] address;
+      logic [31:0] value;
+      logic [31:0] data;
+      logic [31:0] expected;
+      logic [31:0] reset_value;
+      logic [31:0] status_before;
+      logic [31:0] count_before;
+      logic [1:0]  response;
+      logic [1:0]  table_expected;
+      longint      accepted;
+      longint      answered;
+      longint      responded;
+      longint      reset_edge;
+      longint      reopen;
+      bit          lost;
+      bit          write_access;
+      bit          early;
+      string       name;
+
+      raise_flags(full, status_before, count_before);
+      name = port_access_name(access);
+      write_access = access == PORT_TABLE_WRITE || access == PORT_COUNT_WRITE;
+      case (access)
+        PORT_TABLE_WRITE, PORT_TABLE_READ: address = ADDR_TABLE + 12'd8;
+        PORT_STATUS_READ:                  address = ADDR_STATUS;
+        default:                           address = ADDR_SAT_COUNT;
+      endcase
+      value = $urandom;
+      data = '0;
+
+      // phase 0 puts edge k on a clk_cfg edge, phase 1 between two
+      reset_edge = edge_count + 8;
+      if ((reset_edge % 2 == 1) != (phase == 0))
+        reset_edge++;
+      reopen = reset_edge + 12;
+      if (reopen % 2 == 0)
+        reopen++;
+
+      fork
+        begin
+          if (write_access) begin
+            axi_write(address, value, 4'hF, reset_edge + lead, 1'b0, response, accepted, lost);
+          end else begin
+            axi_read(address, reset_edge + lead, data, response, accepted, answered, lost);
+          end
+        end
+        begin
+          wait_until_edge(reset_edge - 1);
+          core_reset_pulse(8, FIRST_NONE, '0, '0);
+        end
+      join
+      early = accepted < reset_edge + 4;
+      responded = write_access ? write_response_edge : read_response_edge;
+      table_expected = table_response(reset_edge, accepted, responded);
+
+      // acceptance against the core's reset
+      if (lost) begin
+        fail($sformatf("reset_port: %s raised at %s was lost", name, from_reset(lead)));
+        return;
+      end
+      if (accepted >= reset_edge + 4 && accepted <= reset_edge + 11)
+        fail($sformatf("reset_port: %s raised at %s accepted at %s, while the core's reset acts (k + 4 to k + 11)", name,
+                       from_reset(lead), from_reset(accepted - reset_edge)));
+      else if (!early && accepted != reopen)
+        fail($sformatf("reset_port: %s raised at %s accepted at %s, not at %s, the first clk_cfg edge after the core's reset",
+                       name, from_reset(lead), from_reset(accepted - reset_edge), from_reset(reopen - reset_edge)));
+      if (accepted >= reset_edge + 2 && accepted <= reset_edge + 3)
+        port_last_cycle[access] = 1'b1;
+      if (accepted == reopen)
+        port_reopened[access] = 1'b1;
+
+      // response and effect
+      case (access)
+        PORT_TABLE_WRITE: begin
+          if (response != table_expected)
+            fail($sformatf("reset_port: table write accepted at %s and registered at %s got %s, expected %s",
+                           from_reset(accepted - reset_edge), from_reset(responded - reset_edge), response_name(response),
+                           response_name(table_expected)));
+          else if (response == RESP_OKAY)
+            model.apply_write(address, value, accepted);
+          else
+            model.table_write_uncertain(2, value);
+        end
+        PORT_TABLE_READ: begin
+          if (response != table_expected)
+            fail($sformatf("reset_port: table read accepted at %s and registered at %s got %s, expected %s",
+                           from_reset(accepted - reset_edge), from_reset(responded - reset_edge), response_name(response),
+                           response_name(table_expected)));
+          else if (response == RESP_SLVERR && data != 0)
+            fail($sformatf("reset_port: table read accepted at %s returned 0x%08h with SLVERR",
+                           from_reset(accepted - reset_edge), data));
+          else if (response == RESP_OKAY && !model.table_matches(2, data))
+            fail($sformatf("reset_port: table read accepted at %s returned 0x%08h OKAY, expected 0x%08h",
+                           from_reset(accepted - reset_edge), data, model.table_word[2]));
+        end
+        PORT_STATUS_READ, PORT_COUNT_READ: begin
+          reset_value = (access == PORT_STATUS_READ) ? 32'h1 : 32'd0;
+          if (early)
+            expected = (access == PORT_STATUS_READ) ? status_before : count_before;
+          else
+            expected = reset_value;
+          if (response == RESP_OKAY && early && data == reset_value && data != expected)
+            fail($sformatf("reset_port: %s accepted at %s returned its reset value 0x%08h instead of 0x%08h, so the port took it while the core's reset acted",
+                           name, from_reset(accepted - reset_edge), data, expected));
+          else if (response != RESP_OKAY || data != expected)
+            fail($sformatf("reset_port: %s accepted at %s returned 0x%08h %s, expected 0x%08h with OKAY", name,
+                           from_reset(accepted - reset_edge), data, response_name(response), expected));
+        end
+        default: begin
+          if (response == RESP_OKAY)
+            model.apply_write(address, value, accepted);
+          else
+            fail($sformatf("reset_port: SAT_COUNT write accepted at %s got %s", from_reset(accepted - reset_edge),
+                           response_name(response)));
+        end
+      endcase
+      if (access == PORT_TABLE_WRITE || access == PORT_TABLE_READ)
+        $display("reset_port: %s raised at %s, phase %0d, accepted at %s, registered at %s, answered %s", name,
+                 from_reset(lead), phase, from_reset(accepted - reset_edge), from_reset(responded - reset_edge),
+                 response_name(response));
+      else
+        $display("reset_port: %s raised at %s, phase %0d, accepted at %s, answered %s", name, from_reset(lead), phase,
+                 from_reset(accepted - reset_edge), response_name(response));
+
+      // the entry, STATUS and SAT_COUNT afterwards
+      wait_until_edge(reset_edge + 24);
+      read_table(2, 1);
+      read_reg(ADDR_STATUS, data);
+      if (data != 32'h1)
+        fail($sformatf("reset_port: STATUS reads 0x%08h after the core reset, expected 0x00000001", data));
+      read_reg(ADDR_SAT_COUNT, data);
+      if (data != 0)
+        fail($sformatf("reset_port: SAT_COUNT reads %0d after the core reset, expected 0", data));
+    endtask
+
+    static task automatic test_reset_port();
+      int full;
+      plan_table(4, 0, 1, FRACTION_RANDOM);
+      full = (largest_index(4) + 2) * 2;
+      configure(2, 1, 4, 255, 0);
+      for (int access = PORT_TABLE_WRITE; access <= PORT_COUNT_WRITE; access++) begin
+        $display("reset_port: %s raised at each edge from k - 4 to k + 3, on both clk_cfg phases", port_access_name(access));
+        for (int phase = 0; phase < 2; phase++)
+          for (int lead = -4; lead <= 3; lead++)
+            port_reset_trial(access, phase, lead, full);
+      end
+
+      // the sweep must reach the last clk_cfg cycle before the core's reset and the first after it
+      for (int access = PORT_TABLE_WRITE; access <= PORT_COUNT_WRITE; access++) begin
+        if (!port_last_cycle[access])
+          fail($sformatf("reset_port: no %s was accepted at k + 2 or k + 3", port_access_name(access)));
+        if (!port_reopened[access])
+          fail($sformatf("reset_port: no %s waited through the core's reset", port_access_name(access)));
+      end
+    endtask
+
     static task automatic test_reset_cfg();
       logic [1:0] response;
       longint     accepted;
@@ -3242,6 +3494,45 @@
       run_case("saturation count after the clear", 2, 1, 4, 1, 0, PIXEL_FULL_RANDOM, SPACE_REGULAR, 1, 4);
     endtask
 
+    // Settle, then reset both domains and reload the table, so that the next test of a list starts as a run does
+    static task automatic next_test();
+      wait_edges(latency + 10);
+      if (model.pending_beats() != 0)
+        fail($sformatf("%0d expected output beats never came", model.pending_beats()));
+      $display("pmr_tb: both resets before the next test");
+      drive.s_axil_bready = 1'b1;
+      drive.s_axil_rready = 1'b1;
+      cfg_reset_pulse(8, 1'b1, FIRST_NONE, '0);
+      wait_edges(16);
+      idle_junk = 1'b1;
+      sync_pixels = 3;
+      hook_line = -1;
+      line_plan.delete();
+      pixel_plan.delete();
+      model.clear_check = 1'b1;
+      plan_table(256, 0, 1, FRACTION_RANDOM);
+      load_table(256);
+    endtask
+
+    static task automatic run_test(string name);
+      $display("pmr_tb: running test %s", name);
+      case (name)
+        "workload":   test_workload();
+        "looks":      test_looks();
+        "spacing":    test_spacing();
+        "short":      test_short();
+        "table":      test_table();
+        "regs":       test_regs();
+        "reset_core": test_reset_core();
+        "reset_port": test_reset_port();
+        "reset_cfg":  test_reset_cfg();
+        "reset_both": test_reset_both();
+        "abort":      test_abort();
+        "saturation": test_saturation();
+        default:      fail($sformatf("unknown test %s", name));
+      endcase
+    endtask
+
   endclass
 
   // Apply the planned inputs an eighth of a period after each negedge, and hold every beat for one edge only
@@ -3269,6 +3560,7 @@
   // Main sequence
 
   initial begin
+    int start;
     test_name = "workload";
     seed = 1;
     void'($value$plusargs("test=%s", test_name));
@@ -3283,20 +3575,15 @@
     pmr_bench::plan_table(256, 0, 1, FRACTION_RANDOM);
     pmr_bench::load_table(256);
 
-    case (test_name)
-      "workload":   pmr_bench::test_workload();
-      "looks":      pmr_bench::test_looks();
-      "spacing":    pmr_bench::test_spacing();
-      "short":      pmr_bench::test_short();
-      "table":      pmr_bench::test_table();
-      "regs":       pmr_bench::test_regs();
-      "reset_core": pmr_bench::test_reset_core();
-      "reset_cfg":  pmr_bench::test_reset_cfg();
-      "reset_both": pmr_bench::test_reset_both();
-      "abort":      pmr_bench::test_abort();
-      "saturation": pmr_bench::test_saturation();
-      default:      fail($sformatf("unknown test %s", test_name));
-    endcase
+    // a comma-separated list runs its tests one after another
+    start = 0;
+    for (int n = 0; n <= test_name.len(); n++)
+      if (n == test_name.len() || test_name[n] == ",") begin
+        if (start > 0)
+          pmr_bench::next_test();
+        pmr_bench::run_test(test_name.substr(start, n - 1));
+        start = n + 1;
+      end
 
     pmr_bench::wait_edges(latency + 10);
     if (model.pending_beats() != 0)
