diff -ruN a/model/lane.py b/model/lane.py
--- a/model/lane.py
+++ b/model/lane.py
@@ -477,10 +477,12 @@
         ack_delimiter = yield from self.raw()
         if not ack_delimiter:
             raise FrameEnd(FORM_ERROR)
-        for _ in range(7):
+        for _ in range(6):
             level = yield from self.raw()
             if not level:
                 raise FrameEnd(FORM_ERROR)
+        # A dominant last EOF bit is an overload condition, not an error
+        yield from self.raw()
         raise FrameEnd(GOOD)
 
 
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -7,7 +7,7 @@
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
 from protocols import (  # noqa: E402
-    CRC_ERROR, GOOD, STUFF_ERROR, WORD_SAMPLES, CanTiming, Waveform, bytes_lsb_first,
+    CRC_ERROR, FORM_ERROR, GOOD, STUFF_ERROR, WORD_SAMPLES, CanTiming, Waveform, bytes_lsb_first,
     bytes_msb_first, bits_to_int_lsb, can_frame, crc_bits, crc5_usb, crc15_can, crc16_usb,
     nco_step, reflect, usb_token, usb_data,
 )
@@ -342,6 +342,37 @@
         assert abs(frames[0].extras['index'] - truth.last_index) <= 2
 
 
+def test_dominant_last_eof_bit_is_an_overload_condition():
+    """Another node's flag that makes the seventh EOF bit dominant leaves the
+    frame good; one that reaches the sixth is a form error there."""
+    rate = 1.856e9 / 2048
+    for point in (128, 236):
+        timing = CanTiming(rate, rate, point, point)
+        bit = timing.nominal_samples
+        for before, outcome in ((0.05, GOOD), (0.2, GOOD), (0.4, GOOD), (0.57, GOOD), (1.8, FORM_ERROR)):
+            bits, last, truth = can_frame(0x2C3, bytes([0x12, 0x34, 0x56]))
+            wave = Waveform(level=1)
+            wave.idle(12 * bit)
+            wave.can_frame(bits, last, truth, timing)
+            eof_end = wave.time
+            wave.time -= before * bit
+            wave.drive(0, 6 * bit)
+            wave.drive(1, 8 * bit)
+            wave.idle(2.3 * bit)
+            bits, last, second = can_frame(0x1D5, bytes([0x77]))
+            wave.can_frame(bits, last, second, timing)
+            wave.idle(12 * bit)
+            frames = LaneModel(can_config(timing)).run(wave.runs(int(wave.time)))
+            found = [(f.outcome, f.identifier) for f in frames]
+            assert found == [(outcome, 0x2C3), (GOOD, 0x1D5)], (point, before, found)
+            # The last bit is EOF 7 for a good frame and EOF 6 for the error.
+            # An early flag edge resynchronizes the loop and can move the
+            # last pick up to half a bit later.
+            bits_back = 1 if outcome == GOOD else 2
+            index = frames[0].extras['index']
+            assert eof_end - bits_back * bit < index < eof_end - (bits_back - 1.5) * bit, (point, before, index)
+
+
 # generated cases
 
 def check_case(name):
diff -ruN a/rtl/sdt_can_framer.sv b/rtl/sdt_can_framer.sv
--- a/rtl/sdt_can_framer.sv
+++ b/rtl/sdt_can_framer.sv
@@ -98,6 +98,9 @@
     // Stage 1: first picked bit and the run of equal bits
     logic       previous;
     logic [2:0] run;
+    logic       stuff_restart;
+    logic       previous_start;
+    logic [2:0] run_start;
     logic       c_valid;
     logic       c_bit;
     logic [3:0] c_position;
@@ -105,6 +108,13 @@
     logic       c_equal;
     logic       c_sync;
 
+    // The stuff count starts at the start of frame, so a hard sync on a
+    // framer that waits for one drops the picks from before it. A framer
+    // still inside a frame goes on with that frame's count.
+    assign stuff_restart = bit_sync && !in_frame;
+    assign previous_start = stuff_restart ? 1'b1 : previous;
+    assign run_start = stuff_restart ? 3'd0 : run;
+
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             previous <= 1'b1;
@@ -119,16 +129,19 @@
             c_valid <= enable && bit_count != 3'd0;
             c_bit <= bit_value;
             c_position <= bit_position;
-            c_stuff_slot <= run >= 3'd5;
-            c_equal <= bit_value == previous;
+            c_stuff_slot <= run_start >= 3'd5;
+            c_equal <= bit_value == previous_start;
             c_sync <= enable && bit_sync;
             if (bit_count != 3'd0) begin
                 previous <= bit_value;
-                if (bit_value != previous) begin
+                if (bit_value != previous_start) begin
                     run <= 3'd1;
-                end else if (run != 3'd5) begin
-                    run <= run + 3'd1;
+                end else if (run_start != 3'd5) begin
+                    run <= run_start + 3'd1;
                 end
+            end else if (stuff_restart) begin
+                previous <= 1'b1;
+                run <= '0;
             end
         end
     end
@@ -362,12 +375,15 @@
                             outcome = FORM_ERROR;
                         end
                     end
+                    // A dominant last EOF bit is an overload condition
+                    // for a receiver, not an error, so only bits 1 to 6
+                    // are checked.
                     EOF: begin
-                        if (!c_bit) begin
+                        if (counter == 5'd6) begin
                             finish = 1'b1;
-                            outcome = FORM_ERROR;
-                        end else if (counter == 5'd6) begin
+                        end else if (!c_bit) begin
                             finish = 1'b1;
+                            outcome = FORM_ERROR;
                         end
                     end
                     default: begin
diff -ruN a/rtl/sdt_class_tracker.sv b/rtl/sdt_class_tracker.sv
--- a/rtl/sdt_class_tracker.sv
+++ b/rtl/sdt_class_tracker.sv
@@ -2,12 +2,16 @@
 // class of their own lookup, and a good token also becomes the USB last
 // class, which data, handshake and SPLIT packets report. In USB mode the bank
 // is brought back to the last class whenever no lookup or frame is under way,
-// which covers the first packets after reset and a failed token.
+// which covers the first packets after reset, and as soon as a frame that is
+// not a good token has ended, which covers a failed token.
 
 module sdt_class_tracker (
     input  logic       clk,
     input  logic       rst_n,
     input  logic       usb_mode,
+    input  logic       mode_restart,
+    input  logic       end_pending,
+    input  logic       failed_pending,
 
     input  logic       id_valid,
     input  logic       class_valid,
@@ -32,8 +36,14 @@
     logic       frame_in_flight;
     logic [3:0] lookup_class;
     logic [3:0] last_class;
+    logic       mode_cut;
     logic       reload;
 
+    // A MODE write cuts the frame under way, which then never reaches
+    // frame_end. Its lookup is dropped unless a frame's end is still in the
+    // frame-end delay, whose frame_end clears it anyway.
+    assign mode_cut = mode_restart & ~end_pending;
+
     // An id_valid in the cycle of frame_end belongs to the frame that ends.
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
@@ -42,6 +52,8 @@
         end else if (frame_end) begin
             own_lookup <= 1'b0;
             frame_own_lookup <= own_lookup | id_valid;
+        end else if (mode_cut) begin
+            own_lookup <= 1'b0;
         end else if (id_valid) begin
             own_lookup <= 1'b1;
         end
@@ -89,7 +101,11 @@
     end
 
     // Bank loads
-    assign reload = usb_mode & ~own_lookup & ~id_valid & ~frame_end & ~frame_in_flight & ~load_busy
+    // A failed token's own load is replaced as soon as its end is decoded,
+    // since waiting for frame_done leaves the last class's rows short of a
+    // data packet that follows after the shortest gap.
+    assign reload = usb_mode & ~id_valid & ~frame_end & ~frame_in_flight
+        & ((~own_lookup & ~load_busy) | failed_pending)
         & (~bank_class_valid | (bank_class != last_class));
 
     assign load_request = class_valid | reload;
diff -ruN a/rtl/sdt_lane.sv b/rtl/sdt_lane.sv
--- a/rtl/sdt_lane.sv
+++ b/rtl/sdt_lane.sv
@@ -64,6 +64,7 @@
     logic        in_frame;
     logic        data_phase;
     logic        waiting_idle;
+    logic        mode_restart;
 
     logic        qualifier_write_request;
     logic        qualifier_read_request;
@@ -111,7 +112,7 @@
         .clk(clk_sample),
         .rst_n(rst_sample_n),
         .test_mode(test_mode),
-        .reset_stage(in_ready),
+        .ready_stage(in_ready),
         .lane_rst_n(lane_rst_n)
     );
 
@@ -144,7 +145,8 @@
         .end_token(decoded_end_token),
         .in_frame(in_frame),
         .data_phase(data_phase),
-        .waiting_idle(waiting_idle)
+        .waiting_idle(waiting_idle),
+        .mode_restart(mode_restart)
     );
 
     // Frame-end delay
@@ -194,6 +196,19 @@
         end
     end
 
+    // Frame ends still inside the delay, for the class tracker
+    logic end_pending;
+    logic failed_pending;
+
+    always_comb begin
+        end_pending = decoded_frame_end;
+        failed_pending = 1'b0;
+        for (int stage = 0; stage < FRAME_END_DELAY - 1; stage++) begin
+            end_pending = end_pending | end_delay[stage].frame_end;
+            failed_pending = failed_pending | (end_delay[stage].frame_end & ~end_delay[stage].token);
+        end
+    end
+
     assign frame_end = end_delay[FRAME_END_DELAY-1].frame_end;
     assign end_protocol = end_delay[FRAME_END_DELAY-1].protocol;
     assign end_outcome = end_delay[FRAME_END_DELAY-1].outcome;
@@ -266,6 +281,9 @@
         .clk(clk_sample),
         .rst_n(lane_rst_n),
         .usb_mode(mode == 2'd1),
+        .mode_restart(mode_restart),
+        .end_pending(end_pending),
+        .failed_pending(failed_pending),
         .id_valid(id_valid),
         .class_valid(class_valid),
         .class_value(class_value),
diff -ruN a/rtl/sdt_lane_decode.sv b/rtl/sdt_lane_decode.sv
--- a/rtl/sdt_lane_decode.sv
+++ b/rtl/sdt_lane_decode.sv
@@ -29,7 +29,8 @@
     output logic        end_token,
     output logic        in_frame,
     output logic        data_phase,
-    output logic        waiting_idle
+    output logic        waiting_idle,
+    output logic        mode_restart
 );
 
     logic [15:0] word;
@@ -61,6 +62,7 @@
     assign restart = mode != mode_previous;
     assign usb_enable = mode == 2'd1 && !restart;
     assign can_enable = mode == 2'd2 && !restart;
+    assign mode_restart = restart;
 
     // Bit recovery
     logic [2:0]  bit_count;
diff -ruN a/rtl/sdt_lane_reset.sv b/rtl/sdt_lane_reset.sv
--- a/rtl/sdt_lane_reset.sv
+++ b/rtl/sdt_lane_reset.sv
@@ -4,18 +4,30 @@
     input  logic clk,
     input  logic rst_n,
     input  logic test_mode,
-    output logic reset_stage,
+    output logic ready_stage,
     output logic lane_rst_n
 );
 
+    logic reset_stage;
+
+    // Ready falls with the reset, so no word is offered to a lane on its way
+    // into reset.
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
-            reset_stage <= 1'b0;
+            ready_stage <= 1'b0;
         end else begin
-            reset_stage <= 1'b1;
+            ready_stage <= 1'b1;
         end
     end
 
+    // The reset stage samples the reset and has no asynchronous clear, so
+    // the lane enters reset, as it leaves it, right after a clk_sample edge.
+    // The table macros' enable, write and address flops then never change
+    // inside the macros' setup or hold window.
+    always_ff @(posedge clk) begin
+        reset_stage <= rst_n;
+    end
+
     // Scan holds every lane flop out of reset through this bypass.
     assign lane_rst_n = reset_stage | test_mode;
 
diff -ruN a/rtl/sdt_usb_framer.sv b/rtl/sdt_usb_framer.sv
--- a/rtl/sdt_usb_framer.sv
+++ b/rtl/sdt_usb_framer.sv
@@ -376,7 +376,8 @@
 
     // The seven EOP bits are kept like packet bits, so a field or PID that
     // only fills up with them was never received. A token that ends in a
-    // stuff error reports no identifier.
+    // stuff error reports no identifier, and a packet whose PID only the EOP
+    // completed is not a token and reports the last identifier.
     assign pid_received = aligned ? bytes_next != 11'd0 : bytes_next >= 11'd2;
     assign pid_bad = aligned && !pid_checked;
     assign token_complete = aligned && bytes_next >= 11'd3 && field_known;
@@ -384,7 +385,7 @@
     assign frame_end = enable && p_end;
     assign settle_start = p_end && outcome != 2'd0;
     assign end_outcome = outcome;
-    assign end_id = is_token ? (token_complete ? token_field : 11'd0) : last_id;
+    assign end_id = (is_token && pid_received) ? (token_complete ? token_field : 11'd0) : last_id;
     assign end_id_known = aligned ? !pid_bad && (!is_token || token_complete)
                                   : !(pid_received && token_nibble);
     assign end_pid = pid_received ? pid[3:0] : 4'd0;
diff -ruN a/tests/unit/decode/tb_lane_decode.sv b/tests/unit/decode/tb_lane_decode.sv
--- a/tests/unit/decode/tb_lane_decode.sv
+++ b/tests/unit/decode/tb_lane_decode.sv
@@ -32,6 +32,7 @@
     logic        in_frame;
     logic        data_phase;
     logic        waiting_idle;
+    logic        mode_restart;
 
     sdt_lane_decode dut (.*);
 
diff -ruN a/tests/unit/lane/sdt_lane_decode_puppet.sv b/tests/unit/lane/sdt_lane_decode_puppet.sv
--- a/tests/unit/lane/sdt_lane_decode_puppet.sv
+++ b/tests/unit/lane/sdt_lane_decode_puppet.sv
@@ -29,7 +29,8 @@
     output logic        end_token,
     output logic        in_frame,
     output logic        data_phase,
-    output logic        waiting_idle
+    output logic        waiting_idle,
+    output logic        mode_restart
 );
 
     assign id_valid = sdt_lane_tb.decode_id_valid;
@@ -51,4 +52,17 @@
     assign data_phase = sdt_lane_tb.decode_data_phase;
     assign waiting_idle = sdt_lane_tb.decode_waiting_idle;
 
+    // Mode change, as the decoder sees it
+    logic [1:0] mode_previous;
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            mode_previous <= 2'd0;
+        end else begin
+            mode_previous <= mode;
+        end
+    end
+
+    assign mode_restart = mode != mode_previous;
+
 endmodule
