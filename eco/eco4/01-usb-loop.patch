diff -ruN a/rtl/sdt_dpll.sv b/rtl/sdt_dpll.sv
--- a/rtl/sdt_dpll.sv
+++ b/rtl/sdt_dpll.sv
@@ -149,7 +149,7 @@
     logic [9:0]  first_split;
     logic [9:0]  last_split;
     logic [9:0]  spread_split;
-    logic [23:0] spread;
+    logic [24:0] spread;
 
     assign transitions = word_valid ? (word ^ {word[14:0], previous_sample}) : 16'd0;
     assign any_edge = |transitions;
@@ -182,9 +182,39 @@
     // less whole bits. Adding half of it takes the hard sync and the phase
     // error at the mean of the two edges rather than at the first alone.
     // CAN keeps its single edge into dominant.
-    assign spread = usb_mode ? phase_addend(spread_split[9:5], nco_nominal, nominal_triple[23:0])
-                             + phase_addend(spread_split[4:0], nco_nominal, nominal_triple[23:0])
-                             : 24'd0;
+    //
+    // Two edges of one word can differ by 2.16 samples from their ideal
+    // distance at the interface's jitter, more than half a bit, so rounding
+    // the distance to whole bits can miss by one. Every bit of a SYNC starts
+    // with an edge, so in the sync word and the next the whole bits are the
+    // edges less one, unless that leaves more than 0.625 bit (a SYNC shorter
+    // than the word).
+    //
+    // Only the sign of the spread depends on the count, which keeps the
+    // hard sync's path to the phase short.
+    logic [2:0]  edge_count;
+    logic [27:0] spread_whole;
+    logic [2:0]  whole_bits;
+    logic        sync_ahead;
+    logic        sync_behind;
+    logic        sync_fits;
+    logic        spread_sign;
+
+    always_comb begin
+        edge_count = 3'd0;
+        for (int k = 0; k < 16; k++) begin
+            edge_count = edge_count + 3'(transitions[k]);
+        end
+    end
+
+    assign spread_whole = wide_addend(spread_split[9:5], nco_nominal, nominal_triple)
+                        + wide_addend(spread_split[4:0], nco_nominal, nominal_triple);
+    assign whole_bits = spread_whole[26:24];
+    assign sync_ahead = (whole_bits == edge_count - 3'd1) && (spread_whole[23:0] <= 24'hA00000);
+    assign sync_behind = (whole_bits == edge_count - 3'd2) && (spread_whole[23:0] >= 24'h600000);
+    assign sync_fits = sync_ahead || sync_behind;
+    assign spread_sign = ((hard_sync || a_sync) && sync_fits) ? sync_behind : spread_whole[23];
+    assign spread = usb_mode ? {spread_sign, spread_whole[23:0]} : 25'd0;
 
     // USB idle tests, timed from the line at NCO_NOMINAL so that they hold
     // from reset and follow a write at once. A decoder that settles after an
@@ -210,7 +240,8 @@
     logic [23:0] a_error_term1;
     logic [23:0] a_sync_term0;
     logic [23:0] a_sync_term1;
-    logic [23:0] a_spread;
+    logic [24:0] a_spread;
+    logic        a_sync_spread;
 
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
@@ -226,6 +257,7 @@
             a_sync_term0 <= '0;
             a_sync_term1 <= '0;
             a_spread <= '0;
+            a_sync_spread <= 1'b0;
         end else begin
             if (word_valid) begin
                 previous_sample <= word[15];
@@ -244,6 +276,7 @@
             a_sync_term0 <= phase_addend(sync_split[9:5], nco_nominal, nominal_triple[23:0]);
             a_sync_term1 <= phase_addend(sync_split[4:0], nco_nominal, nominal_triple[23:0]);
             a_spread <= spread;
+            a_sync_spread <= usb_mode && (hard_sync || a_sync) && sync_fits;
         end
     end
 
@@ -375,14 +408,39 @@
 
     assign flush = hard_sync || switch_start || restart;
 
-    // USB: the word after the sync word corrects the next word at once, by
-    // half its error, instead of three words later through the filter. A
-    // hard sync from one edge is up to 1.08 samples off at the interface's
-    // jitter, and the SYNC's bits last as little as 2.7 samples.
-    assign word_error = phase[23:0] + a_error_term0 + a_error_term1 + error_offset
+    // USB: the error is the mean of the errors at the word's first and last
+    // edges, each within half a bit of the loop's phase. The three words
+    // after the sync word correct the next word at once, by their whole
+    // error, a half and a quarter, instead of three words later through the
+    // filter. A hard sync from one edge is up to 1.08 samples off at the
+    // interface's jitter, and the SYNC's bits last as little as 2.7 samples.
+    //
+    // Each sum below starts from the registers, so that the three adders work
+    // side by side ahead of the phase. Where the last edge's error wraps past
+    // half a bit, the mean moves by half a bit, which flips its top bit.
+    logic [23:0] error_first;
+    logic [23:0] error_last;
+    logic [23:0] error_mean;
+    logic        error_wrapped;
+
+    assign error_first = phase[23:0] + a_error_term0 + a_error_term1 + error_offset;
+    assign error_last = phase[23:0] + a_error_term0 + a_error_term1 + error_offset + a_spread[23:0];
+    assign error_mean = phase[23:0] + a_error_term0 + a_error_term1 + error_offset
                       + 24'($signed(a_spread) >>> 1);
-    assign first_correction = usb_mode && b_sync && a_measure && !flush;
-    assign first_change = 24'($signed(word_error) >>> 1);
+    assign error_wrapped = !a_sync_spread && (error_first[23] == a_spread[23])
+                        && (error_last[23] != error_first[23]);
+    assign word_error = {error_mean[23] ^ error_wrapped, error_mean[22:0]};
+    logic       second_due;
+    logic       third_due;
+    logic       second_correction;
+    logic       third_correction;
+
+    assign second_correction = second_due && a_measure;
+    assign third_correction = third_due && a_measure;
+    assign first_correction = usb_mode && ((b_sync && a_measure) || second_correction || third_correction) && !flush;
+    assign first_change = second_correction ? 24'($signed(word_error) >>> 1)
+                        : third_correction ? 24'($signed(word_error) >>> 2)
+                        : word_error;
     assign step_change_wide = {{2{d_step_change[23]}}, d_step_change};
 
     // Phase error at the first transition of the word in stage B, then shifted
@@ -390,12 +448,16 @@
         if (!rst_n) begin
             c_error <= '0;
             c_measure <= 1'b0;
+            second_due <= 1'b0;
+            third_due <= 1'b0;
             d_phase_change <= '0;
             d_step_change <= '0;
             d_valid <= 1'b0;
         end else begin
             c_error <= word_error;
             c_measure <= a_measure && !flush && !switch_busy && !first_correction;
+            second_due <= usb_mode && b_sync && a_measure && !flush;
+            third_due <= usb_mode && second_due && a_measure && !flush;
             d_phase_change <= 24'($signed(c_error) >>> loop_p_shift);
             d_step_change <= 24'($signed(c_error) >>> loop_i_shift);
             d_valid <= c_measure && !flush;
diff -ruN a/rtl/sdt_lane_registers.sv b/rtl/sdt_lane_registers.sv
--- a/rtl/sdt_lane_registers.sv
+++ b/rtl/sdt_lane_registers.sv
@@ -109,13 +109,14 @@
     assign command_access = write_access & (request_address == TABLE_COMMAND);
 
     // Loop gains
-    // LOOP at 0 selects each protocol's own gains: USB needs the integral
-    // term for its clock tolerance, and CAN FD loses lock at high rate
-    // ratios with it.
+    // LOOP at 0 selects each protocol's own gains. USB takes a slow
+    // proportional term and almost no integral term, since 500 ppm leaves
+    // a lag of 0.1 sample, and a faster loop follows the edges' jitter.
+    // CAN FD loses lock at high rate ratios with an integral term.
     logic [7:0] loop_setting;
 
-    assign loop_p_shift = (loop_setting != 8'h00) ? loop_setting[3:0] : (mode == 2'd1) ? 4'h2 : 4'h1;
-    assign loop_i_shift = (loop_setting != 8'h00) ? loop_setting[7:4] : (mode == 2'd1) ? 4'hA : 4'hF;
+    assign loop_p_shift = (loop_setting != 8'h00) ? loop_setting[3:0] : (mode == 2'd1) ? 4'h3 : 4'h1;
+    assign loop_i_shift = (loop_setting != 8'h00) ? loop_setting[7:4] : 4'hF;
 
     // Configuration
     always_ff @(posedge clk or negedge rst_n) begin
diff -ruN a/rtl/sdt_usb_framer.sv b/rtl/sdt_usb_framer.sv
--- a/rtl/sdt_usb_framer.sv
+++ b/rtl/sdt_usb_framer.sv
@@ -135,6 +135,18 @@
     end
 
     assign sync_ok = ({2'd0, zeros_start} + {1'b0, first_one}) >= 4'd3;
+
+    // 0 bits after the cycle's last 1 bit, up to three
+    logic [1:0] trailing_zeros;
+
+    always_comb begin
+        trailing_zeros = 2'd0;
+        for (int i = 0; i < 5; i++) begin
+            if (present[i]) begin
+                trailing_zeros = nrzi[i] ? 2'd0 : (trailing_zeros == 2'd3) ? 2'd3 : trailing_zeros + 2'd1;
+            end
+        end
+    end
     assign started = (state_start == SYNC) && found_one && sync_ok;
 
     always_comb begin
@@ -246,6 +258,8 @@
             ones <= ones_next;
             if (state_start == SYNC && !found_one) begin
                 zeros <= ({2'd0, zeros_start} + {1'b0, bit_count} >= 4'd3) ? 2'd3 : zeros_start + bit_count[1:0];
+            end else if (state_start == SYNC && !sync_ok) begin
+                zeros <= trailing_zeros;
             end else begin
                 zeros <= 2'd0;
             end
@@ -268,7 +282,10 @@
             end else if (|violation) begin
                 state <= HUNT;
             end else if (state_start == SYNC && found_one) begin
-                state <= sync_ok ? PACKET : HUNT;
+                // The loop can misread a bit or two of the SYNC before its
+                // first correction, so a 1 bit after fewer than three 0 bits
+                // is passed over while the line keeps toggling.
+                state <= sync_ok ? PACKET : (ones_next >= 3'd3) ? HUNT : SYNC;
             end else begin
                 state <= state_start;
             end
diff -ruN a/model/lane.py b/model/lane.py
--- a/model/lane.py
+++ b/model/lane.py
@@ -1,5 +1,6 @@
 """Lane model: qualifier, pattern comparators, lane event, digital PLL and decoders."""
 
+import bisect
 import copy
 import math
 
@@ -41,7 +42,7 @@
 }
 
 # Loop gains that LOOP at 0 selects, by protocol
-PROTOCOL_LOOP = {1: 0xA2, 2: 0xF1}
+PROTOCOL_LOOP = {1: 0xF3, 2: 0xF1}
 
 
 def lane_address(lane, offset):
@@ -227,6 +228,7 @@
     def start(self, previous_level):
         self.state = 'sync'
         self.zeros = 0
+        self.quiet = 0
         self.level = previous_level
 
     def bit(self, level, sample):
@@ -245,7 +247,12 @@
                 self.bits = []
                 self.ones = 1
             else:
-                self.state = 'idle'
+                # The loop can misread a SYNC bit or two before its first
+                # correction, so a 1 bit here is passed over. Three in a row
+                # mean the line has stopped toggling.
+                self.zeros = 0
+                if self.quiet >= 3:
+                    self.state = 'wait_idle'
             return None
         if self.state != 'packet':
             return None
@@ -509,6 +516,11 @@
         self.integral = 0
         self.data_rate = False
         self.corrected_word = -1
+        self.sync_word = -2
+        self.quick = 0
+        self.pending = []
+        self.hold = False
+        self.due = False
         self.level = None
         self.quiet_from = 0
         self.last_word = -1
@@ -534,6 +546,8 @@
             self.level = None
         self.new_receiver()
         self.data_rate = False
+        self.pending = []
+        self.hold = self.due = False
         self.quiet_from = max(self.quiet_from, self.change_word + 1)
 
     def loop_shifts(self):
@@ -560,6 +574,12 @@
         sample = 0
         holes = sorted([(a, b, True) for a, b in skip] + [(a, b, False) for a, b in gaps])
         self.gap_words = sorted((a // WORD_SAMPLES, -(-b // WORD_SAMPLES)) for a, b in gaps)
+        self.edges = []
+        position, previous = 0, None
+        for level, count in runs:
+            if previous is not None and level != previous:
+                self.edges.append(position)
+            position, previous = position + count, level
         changes = sorted(changes, key=lambda change: change[0])
         self.changing = bool(changes)
         for level, count in runs:
@@ -589,6 +609,12 @@
             self.gap_before = word > self.last_word + 1 and self.last_word >= 0
         if self.receiver is not None:
             self.sample(level, first)
+            # USB corrections land at the start of a word
+            while self.pending and first < self.pending[0][0] * WORD_SAMPLES < stop:
+                boundary = self.pending[0][0] * WORD_SAMPLES
+                self.constant(level, first, boundary - 1)
+                self.sample(level, boundary)
+                first = boundary
             self.constant(level, first, stop - 1)
         self.last_word = (stop - 1) // WORD_SAMPLES
         if level == 0:
@@ -612,28 +638,42 @@
     def sample(self, level, index):
         if self.receiver is None:
             return
+        word = index // WORD_SAMPLES
+        while self.pending and self.pending[0][0] <= word:
+            self.correct(*self.pending.pop(0)[1:])
         previous = self.phase
         step = self.step()
         self.phase = (self.phase + step + self.integral) % PHASE_ONE
         edge = self.level is not None and level != self.level
         can = isinstance(self.receiver, CanReceiver)
-        word = index // WORD_SAMPLES
         # A CAN start of frame is taken from a quiet line whatever the
         # decoder's state; a decoder still inside a frame goes on with it.
         sync = (level == 0 and self.quiet(word)) if can else self.receiver.wants_sync()
         if edge and sync:
-            self.phase = step // 2
+            # USB takes the sync at the mean of the word's first and last edges
+            spread = 0 if can else self.last_error(0, index, step, True)
+            self.phase = (step // 2 - (spread >> 1)) % PHASE_ONE
             self.integral = 0
             self.data_rate = False
+            self.pending = []
+            self.hold = self.due = False
             if self.receiver.wants_sync():
                 self.receiver.start(self.level)
             self.level = level
-            return
+            if can:
+                return
+            # The sync word's later edges are not measured, and a late mean
+            # can put the first pick on the edge's own sample.
+            self.corrected_word = self.sync_word = word
+            self.quick = 0
+            previous = self.phase - step
         # CAN resynchronizes on edges into dominant only, since the
         # transceivers delay edges into recessive.
         if edge and word != self.corrected_word:
             self.corrected_word = word
-            if not (can and level == 1):
+            if not can:
+                self.measure(signed_phase(self.phase - step // 2), index, step)
+            elif level == 0:
                 error = signed_phase(self.phase - step // 2)
                 shifts = self.loop_shifts()
                 self.phase = (self.phase - (error >> (shifts & 0xF))) % PHASE_ONE
@@ -643,10 +683,65 @@
                 self.integral = max(-bound, min(bound, self.integral))
         self.level = level
         delta = signed_phase(self.phase - previous)
-        if delta > 0:
+        if self.due:
+            self.due = False
+            self.pick(level, index)
+        elif delta > 0:
             distance = (self.sample_point() - previous) % PHASE_ONE
             if 0 < distance <= delta:
-                self.pick(level, index)
+                self.crossed(level, index)
+
+    def measure(self, error, index, step):
+        """USB: the word's error is the mean of the errors at its first and
+        last edges. As in the lane, the loop filter corrects the phase three
+        words later. The three words after the sync word, while each has an
+        edge, correct it from the next word on by their whole error, a half
+        and a quarter, and leave the integral term alone."""
+        word = index // WORD_SAMPLES
+        first = word == self.sync_word + 1
+        error = signed_phase((error + self.last_error(error, index, step, first)) >> 1)
+        if word == self.sync_word + 1 + self.quick and self.quick < 3:
+            self.pending.append((word + 1, error >> self.quick, 0))
+            self.quick += 1
+        else:
+            shifts = self.loop_shifts()
+            self.pending.append((word + 3, error >> (shifts & 0xF), error >> (shifts >> 4 & 0xF)))
+
+    def correct(self, change, integral_change):
+        """USB: move the phase back by change at the start of a word. The lane
+        counts the bits it has picked, so a phase moved back before the
+        sample point does not pick the same bit again, and one moved past it
+        picks at once."""
+        distance = ((self.sample_point() - self.phase) % PHASE_ONE or PHASE_ONE) + change
+        self.hold = self.hold or distance > PHASE_ONE
+        self.due = distance <= 0
+        self.phase = (self.phase - change) % PHASE_ONE
+        bound = self.step() >> 5
+        self.integral = max(-bound, min(bound, self.integral - integral_change))
+
+    def crossed(self, level, index):
+        if self.hold:
+            self.hold = False
+        else:
+            self.pick(level, index)
+
+    def last_error(self, error, index, step, sync):
+        """USB: the phase error at the last edge of the word whose first edge
+        is at index, from the error there. The edges' distance at the nominal
+        step is taken less whole bits, and the error within half a bit. In
+        the sync word and the next, every edge starts a SYNC bit, so the
+        whole bits are the edges less one while that leaves at most 0.625
+        bit."""
+        end = (index // WORD_SAMPLES + 1) * WORD_SAMPLES
+        later = bisect.bisect_left(self.edges, end) - bisect.bisect_right(self.edges, index)
+        if not later:
+            return error
+        last = self.edges[bisect.bisect_left(self.edges, end) - 1]
+        distance = (last - index) * step
+        rest = distance - later * PHASE_ONE
+        if sync and abs(rest) <= PHASE_ONE * 5 // 8:
+            return error + rest
+        return signed_phase(error + distance)
 
     def constant(self, level, index, last):
         """Samples index+1 to last, all at one level and without an edge."""
@@ -661,7 +756,7 @@
                 return
             index += ahead
             self.phase = (self.phase + ahead * increment) % PHASE_ONE
-            self.pick(level, index)
+            self.crossed(level, index)
 
     def pick(self, level, index):
         result = self.receiver.bit(level, index)
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -7,14 +7,16 @@
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
 from protocols import (  # noqa: E402
-    CRC_ERROR, FORM_ERROR, GOOD, STUFF_ERROR, WORD_SAMPLES, CanTiming, Waveform, bytes_lsb_first,
-    bytes_msb_first, bits_to_int_lsb, can_frame, crc_bits, crc5_usb, crc15_can, crc16_usb,
-    nco_step, reflect, usb_token, usb_data,
+    CRC_ERROR, FORM_ERROR, GOOD, PHASE_ONE, STUFF_ERROR, USB_RATE, WORD_SAMPLES, CanTiming,
+    Waveform, bytes_lsb_first, bytes_msb_first, bits_to_int_lsb, can_frame, crc_bits, crc5_usb,
+    crc15_can, crc16_usb, nco_step, reflect, samples_per_bit, usb_handshake, usb_line_bits,
+    usb_token, usb_data,
 )
 from lane import (  # noqa: E402
-    MODE, NCO_DATA, NCO_NOMINAL, SAMPLE_POINT, LaneConfig, LaneModel, lane_address,
-    write_windows,
+    LOOP, MODE, NCO_DATA, NCO_NOMINAL, SAMPLE_POINT, LaneConfig, LaneModel, UsbReceiver,
+    lane_address, signed_phase, write_windows,
 )
+from generate_cases import LIMIT_DATA, LIMIT_SIGNS  # noqa: E402
 import sweep_canfd  # noqa: E402
 from top import (  # noqa: E402
     ARM, HOLDOFF, SEQ_CONTROL, Event, Record, TopModel, decide_triggers,
@@ -380,6 +382,145 @@
             assert eof_end - bits_back * bit < index < eof_end - (bits_back - 1.5) * bit, (point, before, index)
 
 
+# USB loop and framer
+
+USB_STEP = 0x4234F7
+
+
+def usb_config():
+    config = LaneConfig()
+    config.write(MODE, 1)
+    return config
+
+
+def watched_usb(runs):
+    """Decode runs on a USB lane; returns the frames and, for every sample
+    the model takes one at a time, its phase, integral term and pending
+    corrections after it."""
+    seen = {}
+    original = LaneModel.sample
+
+    def watched(self, level, index):
+        original(self, level, index)
+        seen[index] = (self.phase, self.integral, list(self.pending))
+
+    LaneModel.sample = watched
+    try:
+        frames = LaneModel(usb_config()).run(runs)
+    finally:
+        LaneModel.sample = original
+    return frames, seen
+
+
+def test_usb_gains_at_reset():
+    config = usb_config()
+    assert LaneModel(config).loop_shifts() == 0xF3
+    config.write(LOOP, 0xA2)
+    assert LaneModel(config).loop_shifts() == 0xA2
+    config.write(LOOP, 0)
+    config.write(MODE, 2)
+    assert LaneModel(config).loop_shifts() == 0xF1
+
+
+def test_usb_sync_at_the_mean_of_its_edges():
+    """The sync word holds two SYNC edges 6 samples apart, 1.55 bits at the
+    nominal step. The whole bits are the edges less one, so the sync lies
+    0.28 bit before the first edge, where rounding would put it 0.22 bit
+    after. The word after it corrects the phase from the next word on by
+    its whole error, the mean of its edges' errors, and leaves the integral
+    term alone."""
+    runs = [(1, 643), (0, 6), (1, 9), (0, 4), (1, 300)]
+    _, seen = watched_usb(runs)
+    rest = 6 * USB_STEP - PHASE_ONE
+    assert signed_phase(6 * USB_STEP) != rest
+    sync_phase = seen[643][0]
+    assert sync_phase == (USB_STEP // 2 - (rest >> 1)) % PHASE_ONE
+    first = (sync_phase + 15 * USB_STEP) % PHASE_ONE
+    assert seen[658][0] == first
+    mean = word_mean(seen, 658, 662, sync=True)
+    assert seen[658][2] == [(42, mean, 0)]
+    assert seen[672][0] == (first + 14 * USB_STEP - mean) % PHASE_ONE
+    assert seen[672][1] == 0 and seen[672][2] == []
+
+
+def word_mean(seen, first, last, sync=False):
+    """The mean error of a word from the model's phase at its first edge."""
+    error = signed_phase(seen[first][0] - USB_STEP // 2)
+    distance = (last - first) * USB_STEP
+    if sync:
+        return signed_phase((2 * error + distance - round(distance / PHASE_ONE) * PHASE_ONE) >> 1)
+    return signed_phase((error + signed_phase(error + distance)) >> 1)
+
+
+def test_usb_quick_corrections_after_the_sync():
+    """SYNC edges every 4 samples in words 40 and 41, then words whose two
+    edges lie 6, 4 and 5 samples apart. Words 41 to 43 correct the phase
+    from the next word on by their whole error, a half and a quarter, and
+    leave the integral term alone. Word 44 goes through the loop filter,
+    which lands three words later. Away from the sync, the last edge's error
+    is taken within half a bit of the loop's phase. Without an edge in word
+    42 the quick corrections stop after word 41."""
+    runs = ([(1, 643)] + [(0, 4), (1, 4)] * 4
+            + [(0, 6), (1, 10), (0, 4), (1, 12), (0, 5), (1, 300)])
+    _, seen = watched_usb(runs)
+    assert seen[659][2] == [(42, word_mean(seen, 659, 671, sync=True), 0)]
+    assert signed_phase(6 * USB_STEP) < 0
+    assert seen[675][2] == [(43, word_mean(seen, 675, 681) >> 1, 0)]
+    assert seen[691][2] == [(44, word_mean(seen, 691, 695) >> 2, 0)]
+    mean = word_mean(seen, 707, 712)
+    assert seen[707][2] == [(47, mean >> 3, mean >> 15)]
+    assert all(integral == 0 for index, (_, integral, _) in seen.items() if index < 47 * WORD_SAMPLES)
+
+    runs = [(1, 643)] + [(0, 4), (1, 4)] * 3 + [(0, 4), (1, 21), (0, 4), (1, 300)]
+    _, seen = watched_usb(runs)
+    assert seen[659][2] == [(42, word_mean(seen, 659, 671, sync=True), 0)]
+    mean = word_mean(seen, 692, 696)
+    assert seen[692][2] == [(46, mean >> 3, mean >> 15)]
+
+
+def nrzi_levels(bits, level=1):
+    levels = []
+    for bit in bits:
+        level = level if bit else 1 - level
+        levels.append(level)
+    return levels
+
+
+def test_sync_passes_over_a_misread_bit():
+    """A 1 bit after fewer than three 0 bits of the SYNC keeps the framer in
+    the SYNC, and the packet after it is decoded. Three 1 bits in a row
+    send it back to wait for an idle line."""
+    bits, _ = usb_handshake('ACK')
+    line = usb_line_bits(bits, 12)
+    for misread in ([1], [0, 1], [0, 0, 1], [1, 0, 1], [0, 1, 1]):
+        receiver = UsbReceiver()
+        receiver.start(1)
+        frames = [receiver.bit(level, n) for n, level in enumerate(nrzi_levels(misread + line))]
+        assert [(f.outcome, f.pid_dlc) for f in frames if f] == [(GOOD, 0x2)], misread
+    receiver = UsbReceiver()
+    receiver.start(1)
+    for n, level in enumerate(nrzi_levels([0, 1, 1, 1])):
+        receiver.bit(level, n)
+    assert receiver.state == 'wait_idle'
+
+
+def test_data0_at_the_jitter_limit():
+    """The DATA0 of usb_jitter_limit at 500 ppm fast, its 61 edges 0.57
+    sample off their places, which release 1.4 decodes as a CRC error: a
+    good DATA0 with its six bytes."""
+    bit = samples_per_bit(USB_RATE) / (1 + 500e-6)
+    bits, truth = usb_data('DATA0', LIMIT_DATA)
+    wave = Waveform(level=1)
+    wave.usb_packet(bits, truth, sync_bits=17, start=300 * WORD_SAMPLES + 10.52, bit_samples=bit)
+    assert len(wave.edges) == len(LIMIT_SIGNS)
+    wave.edges = [(time + (0.57 if sign == '+' else -0.57), level)
+                  for (time, level), sign in zip(wave.edges, LIMIT_SIGNS)]
+    wave.idle(40 * bit)
+    frames = LaneModel(usb_config()).run(wave.runs(int(wave.time)))
+    assert [(f.outcome, f.pid_dlc, f.data) for f in frames] == [(GOOD, 0x3, LIMIT_DATA)]
+    assert abs(frames[0].extras['index'] - truth.last_index) <= 3
+
+
 # generated cases
 
 def check_case(name):
diff -ruN a/tests/unit/decode/run_decode_bench.py b/tests/unit/decode/run_decode_bench.py
--- a/tests/unit/decode/run_decode_bench.py
+++ b/tests/unit/decode/run_decode_bench.py
@@ -234,7 +234,7 @@
         data("DATA1", [rng.randrange(256) for _ in range(rng.randint(0, 8))], sync_length)
         gap()
 
-    # An edge with fewer than three zeros is ignored
+    # An edge followed by three 1 bits is ignored
     stream.glitch()
     gap(14)
     handshake("NAK")
@@ -770,7 +770,7 @@
     simulator = shlex.split(arguments.simulator)
     rng = random.Random(arguments.seed)
     # Loop shifts (proportional, integral) that LOOP at its reset value selects
-    usb_configuration = (0x4234F7, 0x011A7C, 0x80, 0x80, 2, 10)
+    usb_configuration = (0x4234F7, 0x011A7C, 0x80, 0x80, 3, 15)
     can_reset_shifts = (1, 15)
 
     for name, ppm, jitter, gaps in (("usb_nominal", 0, 0.0, 0.0), ("usb_fast", 500, 0.0, 0.02),
diff -ruN a/tests/unit/decode/README.rst b/tests/unit/decode/README.rst
--- a/tests/unit/decode/README.rst
+++ b/tests/unit/decode/README.rst
@@ -44,14 +44,14 @@
        SYNC of 12 to 32 bits, an ignored edge, CRC, stuff and form errors
        (among them a bad PID check and a token cut inside its field, which
        report no identifier), a packet cut by a mode change
-     - 2, 10
+     - 3, 15
    * - ``usb_fast``, ``usb_slow``
      - the same at +500 and -500 ppm, with ``in_valid`` gaps
-     - 2, 10
+     - 3, 15
    * - ``usb_jitter_limit``
      - the same at +500 ppm with every edge moved at random by up to 0.58
        sample either way
-     - 2, 10
+     - 3, 15
    * - ``can_60``, ``can_875``, ``can_mixed``
      - classic base and extended frames with DLC 0 to 15, remote frames,
        CAN FD at 1 and 8 Mb/s with DLC 0 to 15 and ESI recessive, stuff, CRC,
