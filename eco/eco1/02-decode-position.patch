diff --git a/tests/unit/decode/README.rst b/tests/unit/decode/README.rst
index d22065f..c06a177 100644
--- a/tests/unit/decode/README.rst
+++ b/tests/unit/decode/README.rst
@@ -13,15 +13,22 @@ compares the log with the prediction.
 Run it from the repository root with ``make unit-decode``. The script takes
 the simulator's command and the build folder from make, writes the streams
 and logs under ``build/unit/decode`` and prints ``PASS`` or the failing checks,
-and exits nonzero on any miss. The whole run takes 45 to 55 seconds, nearly
-all of it in the three CAN streams.
+and exits nonzero on any miss. The whole run takes 40 to 55 seconds, nearly
+all of it in the CAN streams.
 
-The bench was seen to fail in two ways. ``make unit-decode
+The bench was seen to fail in four ways. ``make unit-decode
 DECODE_UNIT_FLAGS=--break-crc`` expects a CRC error on every good USB data
 packet and reports 12 outcome misses a USB run. A copy of the lane RTL in
 ``build/unit/mutants/`` with one bit of the CRC-15 polynomial changed, run
 with ``make unit-decode LANE_FILES=...``, reports the good classic CAN frames
-as CRC errors.
+as CRC errors. ``DECODE_UNIT_FLAGS="--scale-bound 0.1"`` makes the last-bit
+bounds of the reset-loop runs ten times tighter and reports 57 position
+misses (24, 28 and 5 in the three runs). A copy of the lane RTL with release
+1.0's ``sdt_dpll.sv``, run the same way, reports 41 position misses. They
+are every frame after a data phase in ``can_60_reset_loop`` and
+``can_875_reset_loop``, up to 30.5 and 35 samples early, and one in
+``can_mixed_reset_loop`` (4.25 samples against 3.8). That loop carried the
+integral term learned in the data phase into the nominal phase.
 
 Checks
 ------
@@ -52,7 +59,7 @@ Checks
        by a mode change, at sample points of 60 %, 87.5 % and 80/70 %
      - 2, 15
    * - ``can_60_reset_loop`` and the others
-     - the same three streams, with the position measured and not checked
+     - the same three streams, each last bit checked against its own bound
      - 1, 15
 
 The USB runs and the ``_reset_loop`` runs use the shifts that ``LOOP`` selects
@@ -60,9 +67,10 @@ at its reset value of 0.
 
 Each frame must end exactly 6 cycles after the word that holds its last bit
 (``frame_end`` high in cycle ``T + 6``), and the reported position must lie
-within 2 samples (USB) or 24 samples (CAN) of the ideal bit centre. The CAN
-window is wide because the integral term learned at one bit rate carries over
-to the other, which moves the sample by up to about 1 % of a nominal bit.
+within 2 samples (USB) or, in the CAN runs at shift 2, 24 samples of the ideal
+bit centre. The 24-sample window dates from release 1.0, whose loop carried
+the integral term across the rate switch. These runs now stay within 4
+samples.
 
 The CRC routines of the generator are checked against the catalogue values
 of CRC-5/USB, CRC-16/USB, CRC-15/CAN, CRC-17/CAN-FD and CRC-21/CAN-FD before
@@ -72,6 +80,69 @@ bits and the stuff count in the CRC. Five equal bits at the end of the data
 field still get their dynamic stuff bit, which is counted and sits ahead of
 the first fixed stuff bit.
 
+Last-bit bound at the reset gains
+---------------------------------
+
+At P shift 1 and I shift 15 each CAN frame's last bit is checked against a
+bound that the script works out from the sampling arithmetic. The loop sees
+an edge at the first sample at or after it and takes it as half a sample
+earlier, so it measures an edge with an error of up to 1/2 + J samples for
+edge jitter J. A correction at an edge into dominant leaves half the phase
+error it finds and half that measurement error. Between corrections the error
+grows by rho samples a bit, which is the offset of the step's bit from the
+stream's bit plus 2^-11 of the bit for the integral term. That is where the
+floor in the integral update, under one count a correction, balances what
+the corrections feed back. Stuffing puts an edge into dominant at least every
+ten bits, so after a correction the error stays within B = 1/2 + J + 10 rho,
+and a bit picked n bits after the last edge into dominant at sample point
+``sp`` lies within B + (n + sp) rho + 1 samples of its ideal sample. The
+added sample covers the pick at the first sample at or after the sample
+point.
+
+A bit picked in a data phase adds the error of the BRS pick, halved at each
+edge into dominant of the data phase before it. After a data phase the CRC
+delimiter's pick is taken as the nominal sample point and the integral term
+is cleared. The ACK slot's edge then halves the delimiter's error and updates
+the integral once, by at most one count for every 3.6 samples of measured
+error (2^15 / ``NCO_NOMINAL``), and the seventh EOF bit is picked 8 bits
+later. For example, in ``can_60_reset_loop`` (J = 1, ``sp`` = 0.6) a CRC
+delimiter 2 data bits after the last edge into dominant is picked within 4.0
+samples. The ACK slot's edge leaves half of that and half its own measurement
+error, 2.7 samples. An integral update of up to 2 counts moves the 8.6 bits
+to the seventh EOF bit by up to 2.7 samples, and the pick adds 1, for a bound
+of 6.5 samples.
+
+The streams have J = 1 sample (``can_60``, ``can_875``) or 0
+(``can_mixed``). ``NCO_NOMINAL`` = 0x00234F makes the bit 0.093 samples longer
+than the stream's 1,856, and ``NCO_DATA`` = 0x011A7C is 6 ppm off the 232
+samples of a data bit. The bounds come out as follows, in samples.
+
+.. list-table::
+   :header-rows: 1
+
+   * - last bit
+     - ``can_60``
+     - ``can_875``
+     - ``can_mixed``
+   * - after a data phase (CAN FD with BRS, good)
+     - 6.4 to 6.6
+     - 6.5 to 6.7
+     - 3.7 to 5.7
+   * - in a data phase (CAN FD errors after BRS)
+     - 3.8 to 4.4
+     - 3.7 to 4.4
+     - 2.7 to 3.4
+   * - in the nominal phase (classic, CAN FD without BRS or with an error
+       before it)
+     - 13.1 to 21.1
+     - 13.4 to 21.3
+     - 12.3 to 20.3
+
+The bound in the nominal phase is loose because the integral term learned
+from the start of frame stays in the step up to the last bit. The decoder ends
+within 4.5 samples of the ideal there, and within 2 samples in and after a
+data phase.
+
 Not checked
 -----------
 
@@ -79,14 +150,14 @@ A run with edge jitter of one sample is simulated and its mismatches are
 printed as ``MEASURED``, without failing the bench. That is beyond the USB
 limit of 0.58 sample, and a share of its packets fails.
 
-At the reset shifts the CAN streams decode every frame, but the last bit of a
-frame after an FD data phase is picked up to 35 samples early, which is
-outside the 24-sample window. The stronger proportional term at shift 1 lets
-the integral term learned in the data phase move the nominal-rate pick
-further. The project's lane model, run on the same words, picks the same
-samples to within 2, so the loop behaves as the interface describes it. The
-positions of these runs are therefore printed only, and the 24-sample check
-stays on the runs at shift 2.
+A phase error left at the switch back hardly shows at the seventh EOF bit at
+the reset gains. The ACK slot's edge takes half of it out of the phase, and
+the integral update from the same edge moves the 8.6 bits that follow by
+nearly the other half (8.6 x 1,856 / 2^15 = 0.49 of the error). A copy of the
+lane RTL whose phase after the switch back is 3/256 of a nominal bit ahead
+(about 22 samples) ended every frame within 2 samples at the reset gains, and
+within 5.5 samples at shift 2. The position check finds an integral term
+carried across the switch, as in release 1.0, but not such a phase offset.
 
 The CAN FD edge limits of the interface (edges into recessive from 10 % early
 to 40 % late) are not generated here. The CAN streams move every edge by up to
diff --git a/tests/unit/decode/run_decode_bench.py b/tests/unit/decode/run_decode_bench.py
index ca89740..4031bc9 100755
--- a/tests/unit/decode/run_decode_bench.py
+++ b/tests/unit/decode/run_decode_bench.py
@@ -11,6 +11,9 @@ import sys
 
 SAMPLE_RATE = 1.856e9
 LATENCY = 5
+PHASE_ONE = 1 << 24
+CAN_NOMINAL_BIT = SAMPLE_RATE / 1e6
+CAN_DATA_BIT = SAMPLE_RATE / 8e6
 
 
 # CRCs, bit-serial, most significant bit of the register first
@@ -413,6 +416,7 @@ class CanStream:
         else:
             last = eof_last
             outcome = 0
+        timing = can_timing(line, last)
 
         # Durations: BRS ends at the data rate, the CRC delimiter at the nominal rate
         times = []
@@ -457,19 +461,99 @@ class CanStream:
             "bytes": list(payload[:length]) if outcome == 0 else None,
             "field": ident if complete_id else None,
             "sample": sample_time,
+            "timing": timing,
         }
         if expect:
             self.expected.append(expectation)
 
 
+def edges_into_dominant(line, stop):
+    return [i for i in range(stop + 1) if line[i][0] == 0 and (i == 0 or line[i - 1][0] == 1)]
+
+
+def can_timing(line, last):
+    """Where the last bit is picked, and the bits since the edges into dominant that the bound needs."""
+    edges = edges_into_dominant(line, last)
+    data = [i for i in range(last + 1) if line[i][1] == "d"]
+    if not data:
+        return {"phase": "nominal", "bits": last - edges[-1]}
+    brs = data[0] - 1
+    pick = data[-1]
+    data_edges = [i for i in edges if data[0] <= i <= pick]
+    if not data_edges:
+        raise ValueError("no edge into dominant in the data phase before bit {}".format(pick))
+    timing = {"brs_bits": brs - edges_into_dominant(line, brs)[-1], "data_edges": len(data_edges)}
+    if last == pick:
+        timing.update(phase="data", bits=last - data_edges[-1])
+    else:
+        if edges[-1] <= pick:
+            raise ValueError("no edge into dominant between the switch back and bit {}".format(last))
+        timing.update(phase="after data", bits=last - edges[-1], delimiter_bits=pick - data_edges[-1])
+    return timing
+
+
+# Last-bit bound of the CAN runs at the reset gains (P shift 1, I shift 15)
+#
+# An edge is seen at the first sample at or after it and taken as half a
+# sample earlier, so the loop measures an edge with an error of up to
+# 1/2 + J for jitter J. At P shift 1 a correction at an edge into dominant
+# leaves half the phase error it found plus half that measurement error.
+# Between corrections the error grows by rho a bit: the offset of the step's
+# bit from the stream's bit T, plus the integral term. The floor in the
+# integral update raises the step by under one count a correction, while an
+# integral of I counts drifts the phase by I T / S samples a bit, which the
+# corrections see twice over and feed back at S / 2^15 counts a sample. With
+# corrections at least two bits apart the two meet at I T / 2^14 = 1/2, and
+# as T S = 2^24 the integral stays within 2^-11 of the stream's rate.
+# Stuffing leaves at most ten bits between edges into dominant, so after a
+# correction the error is within B = 1/2 + J + 10 rho, and a bit picked n
+# bits after the last correction at sample point sp lies within
+# B + (n + sp) rho + 1 samples of its ideal sample. The 1 is the pick at the
+# first sample at or after the sample point.
+#
+# The data phase starts with the error of the BRS pick, which its k edges
+# into dominant halve k times. At the switch back the pick of the CRC
+# delimiter is taken as the nominal sample point and the integral is
+# cleared, so up to the ACK slot's edge that pick's error grows by the step's
+# own offset alone. The ACK slot's edge halves it and updates the integral
+# once, by at most floor(M S / 2^15) counts for a measured error M, and the
+# last EOF bit is picked 8 bits later. At the sample points here that edge
+# comes 232 samples or more after the switch, by which time the loop takes
+# corrections again.
+
+def can_last_bit_bound(timing, jitter, bits, steps, points):
+    """Largest distance of a CAN frame's last bit from its ideal sample, in samples."""
+    noise = 0.5 + jitter
+
+    def offset(rate, step):
+        return abs(PHASE_ONE / step - bits[rate])
+
+    def drift(rate):
+        return offset(rate, steps[rate]) + bits[rate] * 2.0 ** -11
+
+    def pick(rate, since, start=0.0):
+        return noise + 10 * drift(rate) + start + (since + points[rate]) * drift(rate) + 1
+
+    if timing["phase"] == "nominal":
+        return pick(0, timing["bits"])
+    start = pick(0, timing["brs_bits"]) * 0.5 ** timing["data_edges"]
+    if timing["phase"] == "data":
+        return pick(1, timing["bits"], start)
+
+    carried = pick(1, timing["delimiter_bits"], start) + (1 - points[0]) * offset(0, steps[0])
+    largest = (carried + noise) * steps[0] / 2 ** 15
+    updates = range(math.floor(-largest), math.floor(largest) + 1)
+    rho = max(offset(0, steps[0] - update) for update in updates)
+    return (carried + noise) / 2 + (timing["bits"] + points[0]) * rho + 1
+
+
 def rng_extension(rng):
     return rng.randrange(1 << 18)
 
 
 def build_can(rng, nominal_point, data_point, jitter):
-    nominal_bit = SAMPLE_RATE / 1e6
-    data_bit = SAMPLE_RATE / 8e6
-    stream = CanStream(rng, nominal_bit, data_bit, nominal_point, data_point, jitter)
+    nominal_bit = CAN_NOMINAL_BIT
+    stream = CanStream(rng, nominal_bit, CAN_DATA_BIT, nominal_point, data_point, jitter)
     stream.idle(20)
 
     def payload(size):
@@ -572,11 +656,12 @@ def parse_log(path):
 
 
 def check_run(name, events, expected, word_cycles, tolerance):
-    """Compares the log with the prediction. With tolerance None the last-bit
-    position is measured only. Returns the failures and the largest distance
-    from the ideal sample."""
+    """Compares the log with the prediction. The tolerance on the last-bit
+    position is a number of samples or a function of the expectation. Returns
+    the failures and, for each frame ended, its distance from the ideal sample
+    and its tolerance."""
     failures = []
-    worst = 0.0
+    positions = []
     ends = [(values, index) for index, (kind, values) in enumerate(events) if kind == "end"]
     cycle_word = {cycle: word for word, cycle in enumerate(word_cycles)}
     if len(ends) != len(expected):
@@ -591,10 +676,12 @@ def check_run(name, events, expected, word_cycles, tolerance):
                 label, cycle, LATENCY))
         else:
             sample = 16 * word + position
-            worst = max(worst, abs(sample - expectation["sample"]))
-            if tolerance is not None and abs(sample - expectation["sample"]) > tolerance:
-                failures.append("{}: last bit at sample {}, expected near {:.1f}".format(
-                    label, sample, expectation["sample"]))
+            distance = abs(sample - expectation["sample"])
+            limit = tolerance(expectation) if callable(tolerance) else tolerance
+            positions.append((expectation, distance, limit))
+            if distance > limit:
+                failures.append("{}: last bit at sample {}, expected within {:.1f} of {:.1f}".format(
+                    label, sample, limit, expectation["sample"]))
         checks = [("protocol", protocol), ("outcome", outcome), ("pid", pid), ("token", token),
                   ("has_data", has_data)]
         if expectation["known"]:
@@ -617,7 +704,7 @@ def check_run(name, events, expected, word_cycles, tolerance):
         if expectation["field"] is not None and ids != [expectation["field"]]:
             failures.append("{}: id_valid gave {}, expected [{}]".format(label, ids, expectation["field"]))
         previous_index = index
-    return failures, worst
+    return failures, positions
 
 
 def run_case(simulator, build, name, generated, mode, configuration, rng, gap_rate, tolerance):
@@ -641,10 +728,23 @@ def run_case(simulator, build, name, generated, mode, configuration, rng, gap_ra
     events, done = parse_log(log_path)
     if done != count:
         return ["{}: log incomplete".format(name)]
-    failures, worst = check_run(name, events, expected, word_cycles, tolerance)
+    failures, positions = check_run(name, events, expected, word_cycles, tolerance)
     frames = sum(1 for kind, _ in events if kind == "end")
+    worst = max((distance for _, distance, _ in positions), default=0.0)
     print("{}: {} words, {} frames, {} failures, last bit at most {:.1f} samples from ideal".format(
         name, count, frames, len(failures), worst))
+
+    # Frames with a bound of their own, by where the last bit is picked
+    if callable(tolerance):
+        for phase, where in (("nominal", "in the nominal"), ("data", "in a data"), ("after data", "after a data")):
+            group = [(distance, limit) for expectation, distance, limit in positions
+                     if expectation["timing"]["phase"] == phase]
+            if not group:
+                continue
+            distances, limits = zip(*group)
+            margin = min(limit - distance for distance, limit in group)
+            print("  last bit {} phase, {} frames: at most {:.1f} samples from ideal, bound {:.1f} to {:.1f}, "
+                  "smallest margin {:.1f}".format(where, len(group), max(distances), min(limits), max(limits), margin))
     return failures
 
 
@@ -656,6 +756,9 @@ def main():
     parser.add_argument("--seed", type=int, default=1)
     parser.add_argument("--break-crc", action="store_true",
                         help="expect a CRC error on every good USB data packet, to see the bench fail")
+    parser.add_argument("--scale-bound", type=float, default=1.0,
+                        help="multiply the last-bit bound of the CAN reset-loop runs, such as 0.1 "
+                             "to see the bench fail")
     arguments = parser.parse_args()
     os.makedirs(arguments.build, exist_ok=True)
 
@@ -697,12 +800,16 @@ def main():
         failures += run_case(simulator, arguments.build, name, generated, 2, configuration,
                              rng, gaps, 24.0)
 
-        # The same stream at the reset gains, where the stronger proportional
-        # term lets the integral carried over from the data phase move the
-        # sample further. Everything but the position is checked.
+        # The same stream at the reset gains, each last bit within its own bound
         configuration = (nominal_step, data_step, nominal_code, data_code) + can_reset_shifts
+
+        def bound(expectation, jitter=jitter, points=(nominal_code / 256, data_code / 256)):
+            bits = (CAN_NOMINAL_BIT, CAN_DATA_BIT)
+            steps = (nominal_step, data_step)
+            return arguments.scale_bound * can_last_bit_bound(expectation["timing"], jitter, bits, steps, points)
+
         failures += run_case(simulator, arguments.build, name + "_reset_loop", generated, 2, configuration,
-                             rng, gaps, None)
+                             rng, gaps, bound)
 
     for failure in failures:
         print("FAIL", failure)
