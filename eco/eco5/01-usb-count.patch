diff -ruN a/model/lane.py b/model/lane.py
--- a/model/lane.py
+++ b/model/lane.py
@@ -651,7 +651,7 @@
         sync = (level == 0 and self.quiet(word)) if can else self.receiver.wants_sync()
         if edge and sync:
             # USB takes the sync at the mean of the word's first and last edges
-            spread = 0 if can else self.last_error(0, index, step, True)
+            spread = 0 if can else self.last_error(0, index, step, 'sync')
             self.phase = (step // 2 - (spread >> 1)) % PHASE_ONE
             self.integral = 0
             self.data_rate = False
@@ -698,10 +698,13 @@
         edge, correct it from the next word on by their whole error, a half
         and a quarter, and leave the integral term alone."""
         word = index // WORD_SAMPLES
-        first = word == self.sync_word + 1
-        error = signed_phase((error + self.last_error(error, index, step, first)) >> 1)
+        place = 'next' if word == self.sync_word + 1 else None
+        error = signed_phase((error + self.last_error(error, index, step, place)) >> 1)
         if word == self.sync_word + 1 + self.quick and self.quick < 3:
-            self.pending.append((word + 1, error >> self.quick, 0))
+            end = (word + 1) * WORD_SAMPLES
+            single = bisect.bisect_left(self.edges, end) - bisect.bisect_right(self.edges, index) == 0
+            shift = 1 if self.quick == 0 and single else self.quick
+            self.pending.append((word + 1, error >> shift, 0))
             self.quick += 1
         else:
             shifts = self.loop_shifts()
@@ -725,22 +728,28 @@
         else:
             self.pick(level, index)
 
-    def last_error(self, error, index, step, sync):
+    def last_error(self, error, index, step, word):
         """USB: the phase error at the last edge of the word whose first edge
         is at index, from the error there. The edges' distance at the nominal
-        step is taken less whole bits, and the error within half a bit. In
-        the sync word and the next, every edge starts a SYNC bit, so the
-        whole bits are the edges less one while that leaves at most 0.625
-        bit."""
+        step is taken less whole bits. Where it leaves 7/16 to 9/16 bit with
+        at least as many whole bits as edges less one, either count can hold
+        at the interface's jitter: in the sync word (word 'sync') the lower,
+        since its first three edges start SYNC bits, and elsewhere the one
+        that leaves the error within half a bit. In the sync word and the
+        next (word 'next') the nearest number of bits is the count
+        otherwise, and later the error is taken within half a bit."""
         end = (index // WORD_SAMPLES + 1) * WORD_SAMPLES
         later = bisect.bisect_left(self.edges, end) - bisect.bisect_right(self.edges, index)
         if not later:
             return error
         last = self.edges[bisect.bisect_left(self.edges, end) - 1]
         distance = (last - index) * step
-        rest = distance - later * PHASE_ONE
-        if sync and abs(rest) <= PHASE_ONE * 5 // 8:
+        whole, rest = divmod(distance, PHASE_ONE)
+        open_band = 7 * PHASE_ONE // 16 <= rest < 9 * PHASE_ONE // 16 and whole >= later
+        if word == 'sync' and open_band:
             return error + rest
+        if word in ('sync', 'next') and not open_band:
+            return error + distance - ((distance + PHASE_ONE // 2) // PHASE_ONE) * PHASE_ONE
         return signed_phase(error + distance)
 
     def constant(self, level, index, last):
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -424,9 +424,10 @@
 
 def test_usb_sync_at_the_mean_of_its_edges():
     """The sync word holds two SYNC edges 6 samples apart, 1.55 bits at the
-    nominal step. The whole bits are the edges less one, so the sync lies
-    0.28 bit before the first edge, where rounding would put it 0.22 bit
-    after. The word after it corrects the phase from the next word on by
+    nominal step, where one bit and two are both possible at the interface's
+    jitter. The first three edges of a SYNC are a bit apart, so the count is
+    the lower, and the sync lies 0.28 bit before the first edge, where
+    rounding would put it 0.22 bit after. The word after it corrects the phase from the next word on by
     its whole error, the mean of its edges' errors, and leaves the integral
     term alone."""
     runs = [(1, 643), (0, 6), (1, 9), (0, 4), (1, 300)]
@@ -478,6 +479,37 @@
     assert seen[692][2] == [(46, mean >> 3, mean >> 15)]
 
 
+def test_usb_whole_bits_after_a_short_sync():
+    """A 7-bit SYNC whose sync word holds its first three edges. The next
+    word holds SYNC bits 3 to 5 and the PID's first bit, with the SYNC's
+    closing 1 between them, at 0, 3, 7 and 14 samples. The 14 samples are
+    3.62 bits, so the count is four whole bits."""
+    runs = [(1, 643), (0, 4), (1, 4), (0, 5), (1, 3), (0, 4), (1, 7), (0, 4), (1, 300)]
+    _, seen = watched_usb(runs)
+    assert round(14 * USB_STEP / PHASE_ONE) == 4
+    assert seen[656][2] == [(42, word_mean(seen, 656, 670, sync=True), 0)]
+
+
+def test_usb_open_count_after_the_sync():
+    """Two edges 6 samples apart in the word after the sync word can be a
+    bit apart or two, since the PID's first bits can follow the SYNC's
+    closing 1 there. Their count is the one that leaves the last edge's
+    error within half a bit of the phase."""
+    runs = [(1, 643), (0, 4), (1, 4), (0, 9), (1, 6), (0, 10), (1, 300)]
+    _, seen = watched_usb(runs)
+    assert seen[660][2] == [(42, word_mean(seen, 660, 666), 0)]
+
+
+def test_usb_single_edge_after_the_sync():
+    """After a SYNC of four bits the word after the sync word can hold a
+    single edge, which corrects the next word by half its error."""
+    runs = [(1, 643), (0, 4), (1, 4), (0, 9), (1, 300)]
+    _, seen = watched_usb(runs)
+    error = signed_phase(seen[660][0] - USB_STEP // 2)
+    assert error != 0
+    assert seen[660][2] == [(42, error >> 1, 0)]
+
+
 def nrzi_levels(bits, level=1):
     levels = []
     for bit in bits:
diff -ruN a/rtl/sdt_dpll.sv b/rtl/sdt_dpll.sv
--- a/rtl/sdt_dpll.sv
+++ b/rtl/sdt_dpll.sv
@@ -183,21 +183,23 @@
     // error at the mean of the two edges rather than at the first alone.
     // CAN keeps its single edge into dominant.
     //
-    // Two edges of one word can differ by 2.16 samples from their ideal
-    // distance at the interface's jitter, more than half a bit, so rounding
-    // the distance to whole bits can miss by one. Every bit of a SYNC starts
-    // with an edge, so in the sync word and the next the whole bits are the
-    // edges less one, unless that leaves more than 0.625 bit (a SYNC shorter
-    // than the word).
+    // Two edges can lie up to 2.16 samples (0.56 bit) off their ideal
+    // distance at the interface's jitter, so the nearest number of bits is
+    // the count except where the distance leaves 7/16 to 9/16 bit, with
+    // at least as many whole bits as edges less one. Within a word that
+    // open band holds only two edges 6 samples apart, one bit or two. In
+    // the sync word they are SYNC bits 0 and 1, so we take the lower count.
+    // In the next word the SYNC's closing 1 can lie between them, so we
+    // take the count that leaves the last edge within half a bit of the
+    // phase, as in later words. Elsewhere in these two words the count does
+    // not depend on the phase.
     //
     // Only the sign of the spread depends on the count, which keeps the
     // hard sync's path to the phase short.
     logic [2:0]  edge_count;
     logic [27:0] spread_whole;
     logic [2:0]  whole_bits;
-    logic        sync_ahead;
-    logic        sync_behind;
-    logic        sync_fits;
+    logic        spread_open;
     logic        spread_sign;
 
     always_comb begin
@@ -210,10 +212,9 @@
     assign spread_whole = wide_addend(spread_split[9:5], nco_nominal, nominal_triple)
                         + wide_addend(spread_split[4:0], nco_nominal, nominal_triple);
     assign whole_bits = spread_whole[26:24];
-    assign sync_ahead = (whole_bits == edge_count - 3'd1) && (spread_whole[23:0] <= 24'hA00000);
-    assign sync_behind = (whole_bits == edge_count - 3'd2) && (spread_whole[23:0] >= 24'h600000);
-    assign sync_fits = sync_ahead || sync_behind;
-    assign spread_sign = ((hard_sync || a_sync) && sync_fits) ? sync_behind : spread_whole[23];
+    assign spread_open = ((spread_whole[23:20] == 4'b0111) || (spread_whole[23:20] == 4'b1000))
+                       && (whole_bits >= edge_count - 3'd1);
+    assign spread_sign = (hard_sync && spread_open) ? 1'b0 : spread_whole[23];
     assign spread = usb_mode ? {spread_sign, spread_whole[23:0]} : 25'd0;
 
     // USB idle tests, timed from the line at NCO_NOMINAL so that they hold
@@ -236,6 +237,7 @@
     logic        a_quiet;
     logic [3:0]  a_shift;
     logic        a_measure;
+    logic        a_single;
     logic [23:0] a_error_term0;
     logic [23:0] a_error_term1;
     logic [23:0] a_sync_term0;
@@ -252,6 +254,7 @@
             a_quiet <= 1'b0;
             a_shift <= '0;
             a_measure <= 1'b0;
+            a_single <= 1'b0;
             a_error_term0 <= '0;
             a_error_term1 <= '0;
             a_sync_term0 <= '0;
@@ -276,7 +279,8 @@
             a_sync_term0 <= phase_addend(sync_split[9:5], nco_nominal, nominal_triple[23:0]);
             a_sync_term1 <= phase_addend(sync_split[4:0], nco_nominal, nominal_triple[23:0]);
             a_spread <= spread;
-            a_sync_spread <= usb_mode && (hard_sync || a_sync) && sync_fits;
+            a_single <= first_edge == last_edge;
+            a_sync_spread <= usb_mode && (hard_sync || a_sync) && !spread_open;
         end
     end
 
@@ -414,6 +418,9 @@
     // error, a half and a quarter, instead of three words later through the
     // filter. A hard sync from one edge is up to 1.08 samples off at the
     // interface's jitter, and the SYNC's bits last as little as 2.7 samples.
+    // After a SYNC of 4 or 5 bits the first of those words can hold a single
+    // edge, as far off as the hard sync itself, and it corrects by half its
+    // error.
     //
     // Each sum below starts from the registers, so that the three adders work
     // side by side ahead of the phase. Where the last edge's error wraps past
@@ -438,7 +445,7 @@
     assign second_correction = second_due && a_measure;
     assign third_correction = third_due && a_measure;
     assign first_correction = usb_mode && ((b_sync && a_measure) || second_correction || third_correction) && !flush;
-    assign first_change = second_correction ? 24'($signed(word_error) >>> 1)
+    assign first_change = (second_correction || (b_sync && a_single)) ? 24'($signed(word_error) >>> 1)
                         : third_correction ? 24'($signed(word_error) >>> 2)
                         : word_error;
     assign step_change_wide = {{2{d_step_change[23]}}, d_step_change};
