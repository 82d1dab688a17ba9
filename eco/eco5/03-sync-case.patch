diff -ruN a/model/generate_cases.py b/model/generate_cases.py
--- a/model/generate_cases.py
+++ b/model/generate_cases.py
@@ -2927,6 +2927,13 @@
 # framer must pass over.
 PASSED_SIGNS = '-+++----+----+--+-'
 
+# A SETUP to address 56, endpoint 0, after a 4-bit SYNC, at 500 ppm fast,
+# whose first edge is due 13.52 samples into a word after 40 idle bit times.
+# Its 20 edges move by 0.58 sample with these signs, and the word after the
+# sync word holds two of them, which correct the next word by their whole
+# error. From the probe bench.
+SETUP_SIGNS = '----++++---++++++--+'
+
 # Edge displacement in samples and clock offset in ppm of each lane's draws
 LIMIT_GROUPS = [(0.58, -500), (0.58, 500), (0.57, -500), (0.57, 500)]
 LIMIT_RANDOM = 150
@@ -3323,6 +3330,12 @@
             (1, usb_handshake('NAK'), 14, 500, 10.5613, PASSED_SIGNS, 0.58)):
         moves = [1 if sign == '+' else -1 for sign in signs]
         limit_packet(case, lane, packet, sync, ppm, word * WORD_SAMPLES + phase, moves, limit)
+    # The SETUP from the probe bench on lane 2, 40 bit times after the DATA0
+    bit = USB_BIT / (1 + 500e-6)
+    earliest = case.waves[2].time + 40 * bit
+    start = math.ceil((earliest - 13.522) / WORD_SAMPLES) * WORD_SAMPLES + 13.522
+    moves = [1 if sign == '+' else -1 for sign in SETUP_SIGNS]
+    limit_packet(case, 2, usb_token('SETUP', 56, 0), 4, 500, start, moves, 0.58)
     # An edge alone on lane 1, which the framer drops at the third 1 bit
     wave = case.waves[1]
     wave.idle_until(wave.time + 40 * USB_BIT)
diff -ruN a/tests/cases/README.rst b/tests/cases/README.rst
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -592,9 +592,9 @@
        error packets after a ``MODE`` write with a SPLIT and two with an ACK,
        two tokens at 265 Mb/s, the STALL at all 16 word phases, the
        reported DATA0 of ``usb_jitter_limit`` on lane 2, a DATA1 on lane
-       3 and a NAK on lane 1 with every edge at 0.58 sample (below), an edge
-       alone on lane 1, and two remote frames cut by ``MODE`` writes, each
-       followed by a DATA1
+       3, a NAK on lane 1 and a SETUP on lane 2 with every edge at 0.58
+       sample (below), an edge alone on lane 1, and two remote frames cut by
+       ``MODE`` writes, each followed by a DATA1
    * - ``errors``
      - 103,436
      - lane 0 back to USB with the tables of ``usb_bank_after_error`` and
@@ -658,7 +658,7 @@
 so does the model. The generator decodes each lane with the model and stops
 with an error unless every packet comes out as it was sent.
 
-The section of ``usb_sync`` adds two packets whose every edge sits at 0.58
+The section of ``usb_sync`` adds three packets whose every edge sits at 0.58
 sample. A DATA1 of 17 bytes after a 22-bit SYNC at 500 ppm slow, its first
 edge due 4.97 samples into a word, has its 102 edges early through most of
 the SYNC and late after it (``THIRD_SIGNS`` in the generator). Release
@@ -668,8 +668,13 @@
 samples into a word after a line at 1 (``PASSED_SIGNS``), has its SYNC's
 second bit misread, which the framer must pass over. Release 1.4's framer
 loses it. An edge alone on lane 1 then leaves the line at the other level,
-and the framer drops it at the third 1 bit. These are the parts by which
-the sign-off runs see the third quick correction and the framer's rule.
+and the framer drops it at the third 1 bit. A SETUP to address 56 after a
+4-bit SYNC at 500 ppm fast, from the probe bench, follows the DATA0 on lane
+2 after 40 idle bit times, its first edge due 13.52 samples into a word
+(``SETUP_SIGNS``). The word after its sync word holds two edges, which
+correct the next word by their whole error, where a single edge would take
+half. These are the parts by which the sign-off runs see the first and
+third quick corrections and the framer's rule.
 
 USB HS with short SYNCs
 -----------------------
diff -ruN a/tests/cases/summary.txt b/tests/cases/summary.txt
--- a/tests/cases/summary.txt
+++ b/tests/cases/summary.txt
@@ -2,7 +2,7 @@
 case cycles events records
 workload 60000 1700 1700
 short_fields 49128 298 298
-usb_sync 254845 463 463
+usb_sync 254845 464 464
 canfd_rates 138206 46 46
 record_stall 14699 3598 3152
 ahb 25000 110 110
diff -ruN a/tests/cases/usb_sync/events.hex b/tests/cases/usb_sync/events.hex
--- a/tests/cases/usb_sync/events.hex
+++ b/tests/cases/usb_sync/events.hex
@@ -454,6 +454,7 @@
 003118b9000300020d6e000038000000
 00311fed000300010fea000028000000
 003120f0000300020d6e1fe00c06da88
+00312217000300020070000034000000
 003126aa000300030ae4000038000000
 00312c8a000300030ae41fe02c11dc34
 0035f421000200000247200004000000
diff -ruN a/tests/cases/usb_sync/lane2.hex b/tests/cases/usb_sync/lane2.hex
--- a/tests/cases/usb_sync/lane2.hex
+++ b/tests/cases/usb_sync/lane2.hex
@@ -18117,5 +18117,25 @@
 00000004
 80000009
 00000002
-800d16fe
+800000bb
+00000004
+80000004
+0000000c
+8000000d
+00000007
+80000004
+00000004
+80000003
+00000004
+8000000f
+00000005
+80000004
+00000004
+80000004
+00000007
+80000004
+00000003
+80000004
+00000005
+800d15d5
 00000000
diff -ruN a/tests/cases/usb_sync/records.hex b/tests/cases/usb_sync/records.hex
--- a/tests/cases/usb_sync/records.hex
+++ b/tests/cases/usb_sync/records.hex
@@ -454,6 +454,7 @@
 003118b900030000106b700000000000
 00311fed00030000087f500000000000
 003120f000030000106b70ff00000000
+00312217000300001003800000000000
 003126aa000300001857200000000000
 00312c8a00030000185720ff00000000
 0035f421000200000012390000000000
