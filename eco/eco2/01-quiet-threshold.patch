diff -ruN a/model/lane.py b/model/lane.py
--- a/model/lane.py	2026-12-21 07:08:42.968965230 +0000
+++ b/model/lane.py	2026-12-21 09:37:34.546913787 +0000
@@ -603,7 +603,7 @@
         whole = word - self.quiet_from - skipped - (0 if self.gap_before else 1)
         if self.quiet_from > word - 1 or whole <= 0:
             return False
-        threshold = 10 * PHASE_ONE
+        threshold = 9 * PHASE_ONE + 0x540000
         step = self.config.registers[NCO_NOMINAL] & 0xFFFFFF
         return whole * WORD_SAMPLES * step >= threshold
 
diff -ruN a/rtl/sdt_dpll.sv b/rtl/sdt_dpll.sv
--- a/rtl/sdt_dpll.sv	2026-12-21 07:08:42.969189871 +0000
+++ b/rtl/sdt_dpll.sv	2026-12-21 09:37:34.546679407 +0000
@@ -579,10 +579,11 @@
     // Recessive time for the CAN start of frame, in nominal bits. The count is
     // taken from the line and NCO_NOMINAL rather than from picked bits, so a
     // loop still running at a stale step after reset, or an FD data phase
-    // sampled at the nominal rate, never passes for an idle line. Ten bits
-    // are counted from the last dominant sample: the shortest interframe
-    // space leaves eleven after the ACK slot, and the edge into recessive
-    // that starts them may come up to 40 % of a bit late.
+    // sampled at the nominal rate, never passes for an idle line. The
+    // threshold of 9 21/64 bits lies between the latest overload flag in the
+    // second bit of intermission and the earliest start of frame in the
+    // third, at the oscillator tolerance and with edges into recessive from
+    // 10 % early to 40 % late.
     logic [29:0] quiet_threshold;
 
     always_ff @(posedge clk or negedge rst_n) begin
@@ -591,7 +592,7 @@
             quiet_time <= '0;
             quiet_done <= 1'b0;
         end else begin
-            quiet_threshold <= {6'd10, 24'd0};
+            quiet_threshold <= {6'd9, 24'h540000};
             if (restart || idle_restart || (word_valid && !(&word))) begin
                 quiet_time <= '0;
                 quiet_done <= 1'b0;
