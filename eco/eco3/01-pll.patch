diff -ruN a/model/lane.py b/model/lane.py
--- a/model/lane.py	2026-12-21 21:32:06.073770571 +0000
+++ b/model/lane.py	2026-12-21 21:39:25.531027027 +0000
@@ -636,6 +636,9 @@
                 shifts = self.loop_shifts()
                 self.phase = (self.phase - (error >> (shifts & 0xF))) % PHASE_ONE
                 self.integral -= error >> (shifts >> 4 & 0xF)
+                # The integral term stays within 1/32 of the rate's step
+                bound = step >> 5
+                self.integral = max(-bound, min(bound, self.integral))
         self.level = level
         delta = signed_phase(self.phase - previous)
         if delta > 0:
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py	2026-12-21 22:01:04.765223183 +0000
+++ b/model/test_model.py	2026-12-21 22:01:03.969768401 +0000
@@ -391,6 +391,40 @@
     assert match_events(found, expected), 'corrupted waveform went unnoticed'
 
 
+def test_integral_term_stays_near_the_step():
+    """An FD frame whose BRS bit is seen dominant, so that its data phase is
+    sampled at the nominal rate, then a classic frame 20 nominal bits after
+    its intermission. The integral term stays within 1/32 of NCO_NOMINAL,
+    the frame ends with a stuff error and the next one is decoded."""
+    timing = CanTiming(1e6, 8e6, 0xB0, 0xB0)
+    bit = timing.nominal_samples
+    bound = nco_step(timing.nominal_rate) >> 5
+    largest = []
+    original = LaneModel.sample
+
+    def watched(self, level, index):
+        original(self, level, index)
+        largest.append(abs(self.integral))
+
+    data = bytes((7 + 37 * n) & 0xFF for n in range(64))
+    bits, last, frame = can_frame(0x74A, data=data, fd=True)
+    brs = next(i for i, b in enumerate(bits) if b.timing == 'B')
+    bits[brs].level = 0
+    wave = Waveform(level=1)
+    wave.idle(12 * bit)
+    wave.can_frame(bits, last, frame, timing, error_flag=False)
+    wave.idle(23 * bit)
+    wave.can_frame(*can_frame(0x75F, b'\x12\x34'), timing)
+    wave.idle(12 * bit)
+    LaneModel.sample = watched
+    try:
+        frames = LaneModel(can_config(timing)).run(wave.runs(int(wave.time)))
+    finally:
+        LaneModel.sample = original
+    assert max(largest) <= bound, (max(largest), bound)
+    assert [(f.outcome, f.identifier) for f in frames] == [(STUFF_ERROR, 0x74A), (GOOD, 0x75F)], frames
+
+
 def test_valid_gaps_are_not_samples():
     """Decode a case with laneN_valid gaps as if every word were taken:
     the match must fail."""
diff -ruN a/rtl/sdt_dpll.sv b/rtl/sdt_dpll.sv
--- a/rtl/sdt_dpll.sv	2026-12-21 21:32:06.075436039 +0000
+++ b/rtl/sdt_dpll.sv	2026-12-21 22:02:41.758110830 +0000
@@ -128,18 +128,11 @@
     assign switch_term = (switch_count == 4'd1) ? switch_step : switch_addend;
 
     // Idle detection for the hard sync
-    logic [7:0]  idle_samples;
-    logic        idle_samples_ready;
-    logic [27:0] idle_accumulator;
-    logic [7:0]  idle_counter;
-    logic [8:0]  idle_remaining;
     logic [29:0] quiet_time;
     logic        quiet_done;
-    logic [8:0]  long_samples;
-    logic        long_samples_ready;
-    logic [27:0] long_accumulator;
-    logic [8:0]  long_counter;
-    logic [8:0]  edge_distance;
+    logic [28:0] edge_distance;
+    logic [28:0] edge_to_first;
+    logic        usb_idle;
     logic        long_quiet;
 
     // Stage A: transitions and hard sync
@@ -153,6 +146,10 @@
     logic        hard_sync;
     logic [9:0]  error_split;
     logic [9:0]  sync_split;
+    logic [9:0]  first_split;
+    logic [9:0]  last_split;
+    logic [9:0]  spread_split;
+    logic [23:0] spread;
 
     assign transitions = word_valid ? (word ^ {word[14:0], previous_sample}) : 16'd0;
     assign any_edge = |transitions;
@@ -175,14 +172,33 @@
         end
     end
 
-    assign armed_usb = usb_mode && idle_samples_ready && idle_remaining == 9'd0;
-    assign armed_can = can_mode && quiet_done && previous_sample;
-    assign hard_sync = any_edge && (armed_usb || armed_can) && !switch_busy && !restart;
-    assign long_quiet = long_samples_ready
-                     && {1'b0, edge_distance} + {6'd0, first_edge} + 10'd1 >= {1'b0, long_samples};
-
     assign error_split = factor_split({1'b0, first_edge} + 5'd1);
     assign sync_split = factor_split(5'd16 - {1'b0, first_edge});
+    assign first_split = factor_split({1'b0, first_edge});
+    assign last_split = factor_split(5'd16 - {1'b0, last_edge});
+    assign spread_split = factor_split({1'b0, last_edge - first_edge});
+
+    // USB: phase from the word's first to its last edge at the nominal step,
+    // less whole bits. Adding half of it takes the hard sync and the phase
+    // error at the mean of the two edges rather than at the first alone.
+    // CAN keeps its single edge into dominant.
+    assign spread = usb_mode ? phase_addend(spread_split[9:5], nco_nominal, nominal_triple[23:0])
+                             + phase_addend(spread_split[4:0], nco_nominal, nominal_triple[23:0])
+                             : 24'd0;
+
+    // USB idle tests, timed from the line at NCO_NOMINAL so that they hold
+    // from reset and follow a write at once. A decoder that settles after an
+    // error takes a packet only if its first edge comes 8 bit times after the
+    // centre of the last bit, which is 15.5 bit times after the EOP's
+    // transition.
+    assign edge_to_first = edge_distance + {1'b0, wide_addend(first_split[9:5], nco_nominal, nominal_triple)}
+                         + {1'b0, wide_addend(first_split[4:0], nco_nominal, nominal_triple)};
+    assign usb_idle = |edge_distance[28:27];
+    assign long_quiet = edge_to_first >= 29'h0F800000;
+
+    assign armed_usb = usb_mode && usb_idle;
+    assign armed_can = can_mode && quiet_done && previous_sample;
+    assign hard_sync = any_edge && (armed_usb || armed_can) && !switch_busy && !restart;
 
     logic [15:0] a_word;
     logic        a_valid;
@@ -194,6 +210,7 @@
     logic [23:0] a_error_term1;
     logic [23:0] a_sync_term0;
     logic [23:0] a_sync_term1;
+    logic [23:0] a_spread;
 
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
@@ -208,6 +225,7 @@
             a_error_term1 <= '0;
             a_sync_term0 <= '0;
             a_sync_term1 <= '0;
+            a_spread <= '0;
         end else begin
             if (word_valid) begin
                 previous_sample <= word[15];
@@ -225,6 +243,7 @@
             a_error_term1 <= phase_addend(error_split[4:0], step, step_triple[23:0]);
             a_sync_term0 <= phase_addend(sync_split[9:5], nco_nominal, nominal_triple[23:0]);
             a_sync_term1 <= phase_addend(sync_split[4:0], nco_nominal, nominal_triple[23:0]);
+            a_spread <= spread;
         end
     end
 
@@ -254,9 +273,13 @@
     logic [23:0] d_step_change;
     logic        d_valid;
     logic [23:0] error_offset;
+    logic [23:0] word_error;
+    logic        first_correction;
+    logic [23:0] first_change;
 
     assign phase_advance = a_valid ? {b_step[21:0], 4'd0} : 26'd0;
-    assign phase_correction = d_valid ? {{2{d_phase_change[23]}}, d_phase_change} : 26'd0;
+    assign phase_correction = first_correction ? {{2{first_change[23]}}, first_change}
+                            : d_valid ? {{2{d_phase_change[23]}}, d_phase_change} : 26'd0;
     assign phase_sum = phase + phase_advance - phase_correction;
     // Whole bits already picked in this word, modulo four like the sum
     assign phase_crossings = (!a_valid || whole[15] == 5'd0) ? 2'd0 : whole[15][1:0] - 2'd1;
@@ -351,6 +374,15 @@
     logic        e_valid;
 
     assign flush = hard_sync || switch_start || restart;
+
+    // USB: the word after the sync word corrects the next word at once, by
+    // half its error, instead of three words later through the filter. A
+    // hard sync from one edge is up to 1.08 samples off at the interface's
+    // jitter, and the SYNC's bits last as little as 2.7 samples.
+    assign word_error = phase[23:0] + a_error_term0 + a_error_term1 + error_offset
+                      + 24'($signed(a_spread) >>> 1);
+    assign first_correction = usb_mode && b_sync && a_measure && !flush;
+    assign first_change = 24'($signed(word_error) >>> 1);
     assign step_change_wide = {{2{d_step_change[23]}}, d_step_change};
 
     // Phase error at the first transition of the word in stage B, then shifted
@@ -362,8 +394,8 @@
             d_step_change <= '0;
             d_valid <= 1'b0;
         end else begin
-            c_error <= phase[23:0] + a_error_term0 + a_error_term1 + error_offset;
-            c_measure <= a_measure && !flush && !switch_busy;
+            c_error <= word_error;
+            c_measure <= a_measure && !flush && !switch_busy && !first_correction;
             d_phase_change <= 24'($signed(c_error) >>> loop_p_shift);
             d_step_change <= 24'($signed(c_error) >>> loop_i_shift);
             d_valid <= c_measure && !flush;
@@ -398,6 +430,28 @@
         end
     end
 
+    // The integral term stays within 1/32 of the rate's own step. Edges
+    // that the decoder does not follow, such as a data phase sampled at the
+    // nominal rate or a line between frames, would otherwise pull it
+    // without limit.
+    logic [23:0] step_base;
+    logic [24:0] step_high;
+    logic [23:0] step_low;
+    logic [25:0] step_high_triple;
+    logic [25:0] step_low_triple;
+    logic [25:0] step_sum;
+    logic        step_high_hit;
+    logic        step_low_hit;
+
+    assign step_base = b_rate_data ? nco_data : nco_nominal;
+    assign step_high = {1'b0, step_base} + {6'd0, step_base[23:5]};
+    assign step_low = step_base - {5'd0, step_base[23:5]};
+    assign step_high_triple = {1'b0, step_high} + {step_high, 1'b0};
+    assign step_low_triple = {2'd0, step_low} + {1'b0, step_low, 1'b0};
+    assign step_sum = {2'd0, step} - {{2{e_step_change[23]}}, e_step_change};
+    assign step_high_hit = $signed(step_sum) > $signed({1'b0, step_high});
+    assign step_low_hit = $signed(step_sum) < $signed({2'd0, step_low});
+
     // Phase, step and rate
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
@@ -428,7 +482,7 @@
             end
         end else if (hard_sync) begin
             // The sync word itself is picked from the sync base at the nominal step
-            phase <= {2'b01, sync_base};
+            phase <= {2'b01, sync_base - 24'($signed(spread) >>> 1)};
             step <= nco_nominal;
             step_triple <= nominal_triple;
             b_step <= nco_nominal;
@@ -439,8 +493,16 @@
             b_step <= step;
             b_step_triple <= step_triple;
             if (e_valid && !switch_start) begin
-                step <= step - e_step_change;
-                step_triple <= step_triple - e_triple_change;
+                if (step_high_hit) begin
+                    step <= step_high[23:0];
+                    step_triple <= step_high_triple;
+                end else if (step_low_hit) begin
+                    step <= step_low;
+                    step_triple <= step_low_triple;
+                end else begin
+                    step <= step_sum[23:0];
+                    step_triple <= step_triple - e_triple_change;
+                end
             end
         end
     end
@@ -492,87 +554,21 @@
         end
     end
 
-    // Samples in 8 bit periods at the nominal step, for the USB idle test
-    always_ff @(posedge clk or negedge rst_n) begin
-        if (!rst_n) begin
-            idle_samples <= 8'hFF;
-            idle_samples_ready <= 1'b0;
-            idle_accumulator <= '0;
-            idle_counter <= '0;
-        end else if (restart) begin
-            idle_samples_ready <= 1'b0;
-            idle_accumulator <= '0;
-            idle_counter <= '0;
-        end else begin
-            logic [27:0] total;
-            total = idle_accumulator + {4'd0, nco_nominal};
-            if (total[27] || idle_counter == 8'hFE) begin
-                idle_samples <= idle_counter + 8'd1;
-                idle_samples_ready <= 1'b1;
-                idle_accumulator <= '0;
-                idle_counter <= '0;
-            end else begin
-                idle_accumulator <= total;
-                idle_counter <= idle_counter + 8'd1;
-            end
-        end
-    end
-
-    // Samples in 15.5 bit periods, and samples since the last edge. A USB
-    // decoder that settles after an error takes a packet only if its first
-    // edge comes 8 bit times after the centre of the last bit, which is 15.5
-    // bit times after the EOP's transition.
-    always_ff @(posedge clk or negedge rst_n) begin
-        if (!rst_n) begin
-            long_samples <= 9'h1FF;
-            long_samples_ready <= 1'b0;
-            long_accumulator <= '0;
-            long_counter <= '0;
-        end else if (restart) begin
-            long_samples_ready <= 1'b0;
-            long_accumulator <= '0;
-            long_counter <= '0;
-        end else begin
-            logic [27:0] total;
-            total = long_accumulator + {4'd0, nco_nominal};
-            if (total >= 28'hF800000 || long_counter == 9'h1FE) begin
-                long_samples <= long_counter + 9'd1;
-                long_samples_ready <= 1'b1;
-                long_accumulator <= '0;
-                long_counter <= '0;
-            end else begin
-                long_accumulator <= total;
-                long_counter <= long_counter + 9'd1;
-            end
-        end
-    end
-
+    // Time since the last edge at the nominal step, counted from the edge's
+    // own sample and held once it passes 16 bit times. A write that changes
+    // MODE starts it again, so the decoder waits for 8 idle bit times.
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             edge_distance <= '0;
-        end else if (word_valid) begin
-            if (any_edge) begin
-                edge_distance <= 9'd15 - {5'd0, last_edge};
-            end else if (edge_distance < 9'h1F0) begin
-                edge_distance <= edge_distance + 9'd16;
-            end
-        end
-    end
-
-    // Samples still needed before the line counts as idle
-    always_ff @(posedge clk or negedge rst_n) begin
-        if (!rst_n) begin
-            idle_remaining <= 9'h1FF;
         end else if (restart) begin
-            idle_remaining <= {1'b0, idle_samples};
+            edge_distance <= '0;
         end else if (word_valid) begin
-            logic [9:0] remaining;
             if (any_edge) begin
-                remaining = {2'd0, idle_samples} + {6'd0, last_edge} - 10'd16;
-            end else begin
-                remaining = {1'b0, idle_remaining} - 10'd16;
+                edge_distance <= {1'b0, wide_addend(last_split[9:5], nco_nominal, nominal_triple)}
+                               + {1'b0, wide_addend(last_split[4:0], nco_nominal, nominal_triple)};
+            end else if (!edge_distance[28]) begin
+                edge_distance <= edge_distance + {1'b0, nco_nominal, 4'd0};
             end
-            idle_remaining <= remaining[9] ? 9'd0 : remaining[8:0];
         end
     end
 
@@ -611,8 +607,7 @@
             line_idle <= 1'b0;
         end else begin
             data_phase <= b_rate_data;
-            line_idle <= usb_mode ? (idle_samples_ready && idle_remaining == 9'd0)
-                       : can_mode ? quiet_done : 1'b0;
+            line_idle <= usb_mode ? usb_idle : can_mode ? quiet_done : 1'b0;
         end
     end
 
