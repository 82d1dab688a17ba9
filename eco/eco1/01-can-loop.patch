diff --git a/model/lane.py b/model/lane.py
index 102d332..bc4f4fa 100644
--- a/model/lane.py
+++ b/model/lane.py
@@ -337,12 +337,11 @@ class CanReceiver:
         self.reset()
 
     def reset(self):
-        self.state = 'wait_idle'
-        self.recessive = 0
+        self.state = 'hunt'
         self.parser = None
 
     def wants_sync(self):
-        return self.state == 'idle'
+        return self.state == 'hunt'
 
     def start(self, previous_level):
         self.state = 'frame'
@@ -352,11 +351,6 @@ class CanReceiver:
 
     def bit(self, level, sample):
         """Return (action, frame); action is 'data', 'nominal' or None."""
-        self.recessive = self.recessive + 1 if level else 0
-        if self.state == 'wait_idle':
-            if self.recessive >= 11:
-                self.state = 'idle'
-            return None, None
         if self.state != 'frame':
             return None, None
         try:
@@ -366,14 +360,11 @@ class CanReceiver:
             frame = self.frame
             frame.outcome = end.outcome
             frame.last_sample = sample
+            action = None
             if end.outcome != GOOD:
                 frame.data = None
-                self.state = 'wait_idle'
-                self.recessive = 0 if not level else self.recessive
                 action = 'nominal'
-            else:
-                self.state = 'wait_idle' if self.recessive < 11 else 'idle'
-                action = None
+            self.state = 'hunt'
             self.parser = None
             return action, frame
 
@@ -457,6 +448,9 @@ class CanReceiver:
                 self.stuffed.append(level)
                 self.stuff_count += 1
             crc_width = 17 if length <= 16 else 21
+            expected_count = [(gray3(self.stuff_count % 8) >> s) & 1
+                              for s in (2, 1, 0)]
+            expected_count.append(sum(expected_count) & 1)
             previous = self.stuffed[-1]
             fixed = []
             for i in range(4 + crc_width):
@@ -467,13 +461,13 @@ class CanReceiver:
                 level = yield from self.raw()
                 fixed.append(level)
                 previous = level
+                # A wrong count is found at its parity bit
+                if i == 3 and fixed != expected_count:
+                    raise FrameEnd(CRC_ERROR)
             count = fixed[:4]
-            expected_count = [(gray3(self.stuff_count % 8) >> s) & 1
-                              for s in (2, 1, 0)]
-            expected_count.append(sum(expected_count) & 1)
             crc_function = crc17_canfd if crc_width == 17 else crc21_canfd
             expected = crc_function(self.stuffed + count)
-            if count != expected_count or bits_to_int_msb(fixed[4:]) != expected:
+            if bits_to_int_msb(fixed[4:]) != expected:
                 raise FrameEnd(CRC_ERROR)
 
         delimiter = yield from self.raw()
@@ -514,6 +508,11 @@ class LaneModel:
         self.data_rate = False
         self.corrected_word = -1
         self.level = None
+        self.quiet_from = 0
+        self.last_word = -1
+        self.gap_before = False
+        self.change_word = 0
+        self.gap_words = []
         self.bank = None
         self.builder.reset()
 
@@ -533,6 +532,7 @@ class LaneModel:
             self.level = None
         self.new_receiver()
         self.data_rate = False
+        self.quiet_from = max(self.quiet_from, self.change_word + 1)
 
     def loop_shifts(self):
         setting = self.config.registers[LOOP] & 0xFF
@@ -557,19 +557,22 @@ class LaneModel:
         changes: (sample, offset, value) register writes."""
         sample = 0
         holes = sorted([(a, b, True) for a, b in skip] + [(a, b, False) for a, b in gaps])
+        self.gap_words = sorted((a // WORD_SAMPLES, -(-b // WORD_SAMPLES)) for a, b in gaps)
         changes = sorted(changes, key=lambda change: change[0])
         self.changing = bool(changes)
         for level, count in runs:
             end = sample + count
             while sample < end:
                 while changes and changes[0][0] <= sample:
-                    _, offset, value = changes.pop(0)
+                    at, offset, value = changes.pop(0)
+                    self.change_word = int(at) // WORD_SAMPLES
                     self.write(offset, value)
                 hole = next(((a, b, reset) for a, b, reset in holes if b > sample and a < end), None)
                 if hole and hole[0] <= sample:
                     sample = min(hole[1], end)
                     if hole[2]:
                         self.reset()
+                        self.quiet_from = sample // WORD_SAMPLES
                     continue
                 stop = hole[0] if hole else end
                 if changes and sample < math.ceil(changes[0][0]) < stop:
@@ -579,10 +582,30 @@ class LaneModel:
         return self.frames
 
     def take(self, level, first, stop):
-        if self.receiver is None:
-            return
-        self.sample(level, first)
-        self.constant(level, first, stop - 1)
+        word = first // WORD_SAMPLES
+        if word != self.last_word:
+            self.gap_before = word > self.last_word + 1 and self.last_word >= 0
+        if self.receiver is not None:
+            self.sample(level, first)
+            self.constant(level, first, stop - 1)
+        self.last_word = (stop - 1) // WORD_SAMPLES
+        if level == 0:
+            self.quiet_from = max(self.quiet_from, self.last_word + 1)
+
+    def quiet(self, word):
+        """CAN: whether the line has been recessive long enough for a start of
+        frame in this word. As in the lane, the recessive time is counted in
+        whole words at the nominal step, from the line and not from picked
+        bits, and the count seen at a word lags it by one word unless a
+        valid gap came between. Words not taken do not count."""
+        skipped = sum(max(0, min(end, word) - max(first, self.quiet_from))
+                      for first, end in self.gap_words)
+        whole = word - self.quiet_from - skipped - (0 if self.gap_before else 1)
+        if self.quiet_from > word - 1 or whole <= 0:
+            return False
+        threshold = 10 * PHASE_ONE
+        step = self.config.registers[NCO_NOMINAL] & 0xFFFFFF
+        return whole * WORD_SAMPLES * step >= threshold
 
     def sample(self, level, index):
         if self.receiver is None:
@@ -591,18 +614,28 @@ class LaneModel:
         step = self.step()
         self.phase = (self.phase + step + self.integral) % PHASE_ONE
         edge = self.level is not None and level != self.level
-        if edge and self.receiver.wants_sync():
+        can = isinstance(self.receiver, CanReceiver)
+        word = index // WORD_SAMPLES
+        # A CAN start of frame is taken from a quiet line whatever the
+        # decoder's state; a decoder still inside a frame goes on with it.
+        sync = (level == 0 and self.quiet(word)) if can else self.receiver.wants_sync()
+        if edge and sync:
             self.phase = step // 2
             self.integral = 0
-            self.receiver.start(self.level)
+            self.data_rate = False
+            if self.receiver.wants_sync():
+                self.receiver.start(self.level)
             self.level = level
             return
-        if edge and index // WORD_SAMPLES != self.corrected_word:
-            self.corrected_word = index // WORD_SAMPLES
-            error = signed_phase(self.phase - step // 2)
-            shifts = self.loop_shifts()
-            self.phase = (self.phase - (error >> (shifts & 0xF))) % PHASE_ONE
-            self.integral -= error >> (shifts >> 4 & 0xF)
+        # CAN resynchronizes on edges into dominant only, since the
+        # transceivers delay edges into recessive.
+        if edge and word != self.corrected_word:
+            self.corrected_word = word
+            if not (can and level == 1):
+                error = signed_phase(self.phase - step // 2)
+                shifts = self.loop_shifts()
+                self.phase = (self.phase - (error >> (shifts & 0xF))) % PHASE_ONE
+                self.integral -= error >> (shifts >> 4 & 0xF)
         self.level = level
         delta = signed_phase(self.phase - previous)
         if delta > 0:
@@ -629,12 +662,19 @@ class LaneModel:
         result = self.receiver.bit(level, index)
         if isinstance(self.receiver, CanReceiver):
             action, frame = result
+            # The integral term belongs to one rate and is cleared at a switch
             if action == 'data':
                 self.data_rate = True
                 self.phase = self.sample_point()
+                self.integral = 0
             elif action == 'nominal' and self.data_rate:
                 self.data_rate = False
                 self.phase = self.sample_point()
+                self.integral = 0
+            # The lane restarts its count once the error has passed its
+            # framer, five words after the word of the error bit.
+            if frame is not None and frame.outcome != GOOD:
+                self.quiet_from = max(self.quiet_from, index // WORD_SAMPLES + 6)
         else:
             frame = result
         if frame is not None:
diff --git a/rtl/sdt_dpll.sv b/rtl/sdt_dpll.sv
index 6db3254..1dc65d5 100644
--- a/rtl/sdt_dpll.sv
+++ b/rtl/sdt_dpll.sv
@@ -217,7 +217,10 @@ module sdt_dpll (
             a_sync <= hard_sync;
             a_quiet <= hard_sync && long_quiet;
             a_shift <= hard_sync ? first_edge : 4'd0;
-            a_measure <= any_edge && !hard_sync && !switch_busy && !switch_start && (mode != 2'd0);
+            // CAN resynchronizes on edges into dominant only, since the
+            // transceivers delay edges into recessive.
+            a_measure <= any_edge && !hard_sync && !switch_busy && !switch_start && (mode != 2'd0)
+                       && !(can_mode && word[first_edge]);
             a_error_term0 <= phase_addend(error_split[9:5], step, step_triple[23:0]);
             a_error_term1 <= phase_addend(error_split[4:0], step, step_triple[23:0]);
             a_sync_term0 <= phase_addend(sync_split[9:5], nco_nominal, nominal_triple[23:0]);
@@ -463,9 +466,8 @@ module sdt_dpll (
                 switch_busy <= 1'b1;
                 switch_count <= 4'd1;
                 switch_target <= switch_to_data;
-                // The integral term is the step less its nominal value, and it is kept
-                switch_step <= step + (switch_to_data ? nco_data : nco_nominal)
-                             - (b_rate_data ? nco_data : nco_nominal);
+                // The integral term belongs to the old rate, so the new one starts without it
+                switch_step <= switch_to_data ? nco_data : nco_nominal;
                 switch_multiplier <= 7'd15 - {3'd0, switch_position}
                                    + {3'(valid_history[0]) + 3'(valid_history[1])
                                       + 3'(valid_history[2]) + 3'(a_valid), 4'd0};
@@ -577,9 +579,10 @@ module sdt_dpll (
     // Recessive time for the CAN start of frame, in nominal bits. The count is
     // taken from the line and NCO_NOMINAL rather than from picked bits, so a
     // loop still running at a stale step after reset, or an FD data phase
-    // sampled at the nominal rate, never passes for an idle line. Eleven bits
-    // seen at their sample points span ten bits and the sample point, which is
-    // also all that the shortest interframe space leaves after the ACK slot.
+    // sampled at the nominal rate, never passes for an idle line. Ten bits
+    // are counted from the last dominant sample: the shortest interframe
+    // space leaves eleven after the ACK slot, and the edge into recessive
+    // that starts them may come up to 40 % of a bit late.
     logic [29:0] quiet_threshold;
 
     always_ff @(posedge clk or negedge rst_n) begin
@@ -588,7 +591,7 @@ module sdt_dpll (
             quiet_time <= '0;
             quiet_done <= 1'b0;
         end else begin
-            quiet_threshold <= {6'd10, sample_point_nominal, 16'd0};
+            quiet_threshold <= {6'd10, 24'd0};
             if (restart || idle_restart || (word_valid && !(&word))) begin
                 quiet_time <= '0;
                 quiet_done <= 1'b0;
