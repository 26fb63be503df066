--- a/model/pmr_model_pkg.sv
+++ b/model/pmr_model_pkg.sv
@@ -213,6 +213,8 @@
     longint drain_end;
     bit     release_pending;
     longint release_edge;
+    bit     flags_reset_pending;
+    longint flags_reset_edge;
     bit     settle_pending;
     longint settle_edge;
     int     settle_value;
@@ -286,6 +288,8 @@
       drain_end = 0;
       release_pending = 1'b0;
       release_edge = 0;
+      flags_reset_pending = 1'b0;
+      flags_reset_edge = 0;
       settle_pending = 1'b0;
       settle_edge = 0;
       settle_value = IDLE_HIGH;
@@ -777,8 +781,10 @@
       boundary_open = 1'b0;
     endfunction
 
-    // Reset the core domain before edge at_edge, so that outputs more than span edges later are lost
-    function void core_reset(longint at_edge, int span);
+    // Reset the core domain before edge at_edge, so that outputs more than span edges later are lost.
+    // The synchronized reset reaches the flags and counts only at edge at_edge + lag, so events due
+    // before then still count and a read accepted up to that edge still sees them.
+    function void core_reset(longint at_edge, int span, int lag);
       longint keys [$];
       foreach (expected[e])
         if (e >= at_edge)
@@ -798,9 +804,10 @@
       restart_line();
       for (int g = 0; g < 256; g++)
         written[g] = 1'b0;
-      saturation_pending.delete();
-      push_flags(at_edge, 1'b0, 1'b0, 1'b0, 1'b0, 0, 0);
-      last_clear_edge = at_edge;
+      while (saturation_pending.size() > 0 && saturation_pending[saturation_pending.size() - 1] >= at_edge + lag)
+        void'(saturation_pending.pop_back());
+      flags_reset_pending = 1'b1;
+      flags_reset_edge = at_edge + lag;
       push_idle(at_edge, IDLE_EITHER);
       forbid(at_edge - 1, NEVER, "reset");
     endfunction
@@ -811,19 +818,25 @@
       forbid_until(at_edge + delay + 6);
     endfunction
 
+    // The core's reset follows rst_cfg_n through both synchronizers, from edge at_edge + 7 at the earliest
     function void cfg_reset(longint at_edge);
       reset_registers();
-      core_reset(at_edge, 10);
+      core_reset(at_edge, 12, 7);
     endfunction
 
     function void cfg_release(longint at_edge);
-      core_release(at_edge, 6);
+      core_release(at_edge, 8);
     endfunction
 
     // Advance the timed transitions to edge at_edge
     function void tick(longint at_edge);
       while (saturation_pending.size() > 0 && saturation_pending[0] <= at_edge)
         saturation_event(saturation_pending.pop_front());
+      if (flags_reset_pending && at_edge >= flags_reset_edge) begin
+        flags_reset_pending = 1'b0;
+        push_flags(flags_reset_edge, 1'b0, 1'b0, 1'b0, 1'b0, 0, 0);
+        last_clear_edge = flags_reset_edge;
+      end
       if (state == CORE_DRAIN && at_edge >= drain_end) begin
         state = CORE_IDLE;
         if (enable)
