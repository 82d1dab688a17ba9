// Unit bench of the lane back end, with the decoder replaced by a puppet

`timescale 1ns / 1ps

module sdt_lane_tb;

    parameter int COMPARATORS = 2;
    localparam int LATENCY = 12;

    // Lane ports
    logic        clk_sample = 1'b0;
    logic        rst_sample_n = 1'b0;
    logic        scan_en = 1'b0;
    logic        test_mode = 1'b0;
    logic [3:0]  scan_in = 4'd0;
    logic [3:0]  scan_out;
    logic [15:0] in_data = 16'd0;
    logic        in_valid = 1'b0;
    logic        in_ready;
    logic        event_valid;
    logic [63:0] event_data;
    logic        reg_req = 1'b0;
    logic        reg_write = 1'b0;
    logic [5:0]  reg_addr = 6'd0;
    logic [31:0] reg_wdata = 32'd0;
    logic        reg_ack;
    logic [31:0] reg_rdata;

    // Puppet decoder outputs
    logic        decode_id_valid = 1'b0;
    logic [10:0] decode_id = 11'd0;
    logic        decode_byte_valid = 1'b0;
    logic [7:0]  decode_byte_data = 8'd0;
    logic [10:0] decode_byte_index = 11'd0;
    logic        decode_frame_end = 1'b0;
    logic [1:0]  decode_end_protocol = 2'd0;
    logic [1:0]  decode_end_outcome = 2'd0;
    logic [10:0] decode_end_id = 11'd0;
    logic        decode_end_id_known = 1'b0;
    logic [3:0]  decode_end_pid_dlc = 4'd0;
    logic [10:0] decode_end_length = 11'd0;
    logic        decode_end_has_data = 1'b0;
    logic [3:0]  decode_end_position = 4'd0;
    logic        decode_end_token = 1'b0;
    logic        decode_in_frame = 1'b0;
    logic        decode_data_phase = 1'b0;
    logic        decode_waiting_idle = 1'b0;

    sdt_lane #(
        .COMPARATORS(COMPARATORS)
    ) dut (
        .clk_sample(clk_sample),
        .rst_sample_n(rst_sample_n),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in),
        .scan_out(scan_out),
        .in_data(in_data),
        .in_valid(in_valid),
        .in_ready(in_ready),
        .event_valid(event_valid),
        .event_data(event_data),
        .reg_req(reg_req),
        .reg_write(reg_write),
        .reg_addr(reg_addr),
        .reg_wdata(reg_wdata),
        .reg_ack(reg_ack),
        .reg_rdata(reg_rdata)
    );

    always #4.31 clk_sample = ~clk_sample;

    int unsigned cycle = 0;
    int unsigned errors = 0;
    int unsigned events_checked = 0;
    int unsigned hits_seen = 0;
    int unsigned longest_table_ack = 0;

    always @(posedge clk_sample) begin
        cycle <= cycle + 1;
    end

    initial begin
        #5ms;
        $error("watchdog expired");
        $finish;
    end

    // Reference tables and class state
    logic [31:0] qualifier_rows [256];
    logic [63:0] value_rows [128];
    logic [63:0] mask_rows [128];
    int          usb_last_class = 0;
    logic [10:0] usb_last_id = 11'd0;

    function automatic int class_of(input logic [10:0] id);
        return int'(qualifier_rows[id[10:3]][4 * id[2:0] +: 4]);
    endfunction

    // Register bus
    task automatic register_access(input logic write, input logic [5:0] address, input logic [31:0] data,
                                   output logic [31:0] read_data);
        int unsigned start;
        @(negedge clk_sample);
        reg_req = 1'b1;
        reg_write = write;
        reg_addr = address;
        reg_wdata = data;
        start = cycle;
        @(negedge clk_sample);
        reg_req = 1'b0;
        while (!reg_ack) begin
            @(negedge clk_sample);
        end
        if (cycle - start < 2) begin
            $error("acknowledge %0d cycles after the request", cycle - start);
            errors++;
        end
        if (address == 6'h07 && cycle - start > longest_table_ack) begin
            longest_table_ack = cycle - start;
        end
        read_data = reg_rdata;
        @(negedge clk_sample);
        if (reg_ack) begin
            $error("acknowledge longer than one cycle");
            errors++;
        end
    endtask

    task automatic register_write(input logic [5:0] address, input logic [31:0] data);
        logic [31:0] unused;
        register_access(1'b1, address, data, unused);
    endtask

    task automatic register_check(input logic [5:0] address, input logic [31:0] expected);
        logic [31:0] value;
        register_access(1'b0, address, 32'd0, value);
        if (value !== expected) begin
            $error("register 0x%02h reads 0x%08h, expected 0x%08h", address * 4, value, expected);
            errors++;
        end
    endtask

    task automatic write_qualifier_row(input int row, input logic [31:0] data);
        register_write(6'h06, 32'(row));
        register_write(6'h08, data);
        register_write(6'h07, 32'h1);
        qualifier_rows[row] = data;
    endtask

    task automatic write_pattern(input int number, input logic [63:0] value, input logic [63:0] mask);
        register_write(6'h06, 32'h100 | 32'(number));
        register_write(6'h08, value[31:0]);
        register_write(6'h09, value[63:32]);
        register_write(6'h0A, mask[31:0]);
        register_write(6'h0B, mask[63:32]);
        register_write(6'h07, 32'h1);
        value_rows[number] = value;
        mask_rows[number] = mask;
    endtask

    task automatic check_qualifier_row(input int row);
        register_write(6'h06, 32'(row));
        register_write(6'h07, 32'h2);
        register_check(6'h08, qualifier_rows[row]);
    endtask

    task automatic check_pattern(input int number);
        register_write(6'h06, 32'h100 | 32'(number));
        register_write(6'h07, 32'h2);
        register_check(6'h08, value_rows[number][31:0]);
        register_check(6'h09, value_rows[number][63:32]);
        register_check(6'h0A, mask_rows[number][31:0]);
        register_check(6'h0B, mask_rows[number][63:32]);
    endtask

    // Expected events, in order
    typedef struct {
        int unsigned due;
        logic [63:0] data;
    } expected_t;

    expected_t expected_events [$];

    always @(negedge clk_sample) begin
        if (event_valid) begin
            if (expected_events.size() == 0) begin
                $error("unexpected event 0x%016h", event_data);
                errors++;
            end else begin
                if (expected_events[0].due != cycle) begin
                    $error("event in cycle %0d, due in %0d", cycle, expected_events[0].due);
                    errors++;
                end
                if (event_data !== expected_events[0].data) begin
                    $error("event 0x%016h, expected 0x%016h", event_data, expected_events[0].data);
                    errors++;
                end
                if (event_data[44:37] != 8'd0) begin
                    hits_seen++;
                end
                events_checked++;
                void'(expected_events.pop_front());
            end
        end else if (expected_events.size() != 0 && expected_events[0].due == cycle) begin
            $error("no event in cycle %0d", cycle);
            errors++;
            void'(expected_events.pop_front());
        end
    end

    // Frames
    typedef struct {
        logic [1:0]  protocol;
        logic [1:0]  outcome;
        logic [10:0] id;
        logic        id_known;
        logic        lookup;
        logic        token;
        logic        has_data;
        int          length;
        int          byte_count;
        logic [3:0]  position;
        logic [3:0]  pid_dlc;
        int          end_cycle;
    } frame_t;

    logic [7:0] frame_bytes [1100];

    function automatic logic [63:0] expected_event(input frame_t frame, input int frame_class,
                                                   input logic [7:0] base);
        logic [63:0] data;
        logic [7:0]  hits;
        logic [2:0]  offset;
        logic        found;
        logic        good;
        good = (frame.outcome == 2'd0);
        hits = 8'd0;
        offset = 3'd0;
        found = 1'b0;
        if (good && frame.has_data) begin
            for (int k = 0; k < COMPARATORS; k++) begin
                for (int p = 0; p < 8; p++) begin
                    logic pattern_hit;
                    pattern_hit = 1'b1;
                    for (int j = 0; j < 8; j++) begin
                        int index;
                        logic [7:0] value;
                        logic [7:0] mask;
                        index = int'(base) + k + j;
                        value = value_rows[8 * frame_class + p][8 * j +: 8];
                        mask = mask_rows[8 * frame_class + p][8 * j +: 8];
                        if (index < frame.length) begin
                            if (((frame_bytes[index] ^ value) & mask) != 8'd0) begin
                                pattern_hit = 1'b0;
                            end
                        end else if (mask != 8'd0) begin
                            pattern_hit = 1'b0;
                        end
                    end
                    if (pattern_hit) begin
                        hits[p] = 1'b1;
                        if (!found) begin
                            offset = 3'(k);
                            found = 1'b1;
                        end
                    end
                end
            end
        end
        data[63:62] = frame.protocol;
        data[61:60] = frame.outcome;
        data[59:49] = frame.id_known ? frame.id : 11'd0;
        data[48:45] = frame.id_known ? 4'(frame_class) : 4'd0;
        data[44:37] = hits;
        data[36:34] = offset;
        data[33:30] = frame.position;
        data[29:26] = frame.pid_dlc;
        data[25:16] = good ? ((frame.length > 1023) ? 10'd1023 : 10'(frame.length)) : 10'd0;
        data[15:8] = (good && frame.length > 0) ? frame_bytes[0] : 8'd0;
        data[7:0] = (good && frame.length > 1) ? frame_bytes[1] : 8'd0;
        return data;
    endfunction

    logic [7:0] compare_base = 8'd0;

    // Drives one frame: id_valid in its first cycle if it has a lookup, the
    // bytes one a cycle from the second, and frame_end in cycle end_cycle.
    task automatic send_frame(input frame_t frame);
        int frame_class;
        expected_t expected;
        frame_class = usb_last_class;
        for (int offset = 0; offset <= frame.end_cycle; offset++) begin
            @(negedge clk_sample);
            decode_id_valid = 1'b0;
            decode_byte_valid = 1'b0;
            decode_frame_end = 1'b0;
            if (offset == 0 && frame.lookup) begin
                decode_id_valid = 1'b1;
                decode_id = frame.id;
                frame_class = class_of(frame.id);
            end
            if (offset >= 1 && offset <= frame.byte_count) begin
                decode_byte_valid = 1'b1;
                decode_byte_index = 11'(offset - 1);
                decode_byte_data = frame_bytes[offset - 1];
            end
            if (offset == frame.end_cycle) begin
                decode_frame_end = 1'b1;
                decode_end_protocol = frame.protocol;
                decode_end_outcome = frame.outcome;
                decode_end_id = frame.id_known ? frame.id : 11'($urandom);
                decode_end_id_known = frame.id_known;
                decode_end_pid_dlc = frame.pid_dlc;
                decode_end_length = 11'(frame.length);
                decode_end_has_data = frame.has_data;
                decode_end_position = frame.position;
                decode_end_token = frame.token;
                expected.due = cycle + LATENCY;
                expected.data = expected_event(frame, frame_class, compare_base);
                expected_events.push_back(expected);
                if (frame.token && frame.outcome == 2'd0 && frame.lookup) begin
                    usb_last_class = frame_class;
                    usb_last_id = frame.id;
                end
            end
        end
        @(negedge clk_sample);
        decode_id_valid = 1'b0;
        decode_byte_valid = 1'b0;
        decode_frame_end = 1'b0;
        decode_end_length = 11'($urandom);
        decode_end_has_data = 1'($urandom);
    endtask

    task automatic idle(input int cycles);
        repeat (cycles) @(negedge clk_sample);
    endtask

    task automatic drain();
        while (expected_events.size() != 0) begin
            @(negedge clk_sample);
        end
        idle(2);
    endtask

    // A CAN data frame whose bytes repeat pattern p of the id's class at offset k
    task automatic can_frame(input int length, input logic [1:0] outcome, input int gap);
        frame_t frame;
        int frame_class;
        int pattern;
        int k;
        frame.protocol = 2'($urandom_range(1, 2));
        frame.outcome = outcome;
        frame.id = 11'($urandom);
        frame.id_known = 1'b1;
        frame.lookup = 1'b1;
        frame.token = 1'b0;
        frame.has_data = ($urandom_range(0, 7) != 0);
        frame.length = frame.has_data ? length : 0;
        frame.byte_count = frame.length;
        frame.position = 4'($urandom);
        frame.pid_dlc = 4'($urandom);
        frame.end_cycle = frame.byte_count + gap;
        frame_class = class_of(frame.id);
        pattern = 8 * frame_class + $urandom_range(0, 7);
        k = $urandom_range(0, COMPARATORS - 1);
        for (int index = 0; index < frame.length; index++) begin
            frame_bytes[index] = 8'($urandom);
        end
        if ($urandom_range(0, 1) == 1) begin
            for (int j = 0; j < 8; j++) begin
                int index;
                index = int'(compare_base) + k + j;
                if (index < frame.length) begin
                    frame_bytes[index] = value_rows[pattern][8 * j +: 8];
                end
            end
        end
        send_frame(frame);
        idle(5);
    endtask

    function automatic logic [63:0] random_mask();
        logic [63:0] mask;
        for (int j = 0; j < 8; j++) begin
            case ($urandom_range(0, 3))
                0: mask[8 * j +: 8] = 8'h00;
                1: mask[8 * j +: 8] = 8'hFF;
                default: mask[8 * j +: 8] = 8'($urandom);
            endcase
        end
        return mask;
    endfunction

    // USB token and data packet
    task automatic usb_token(input logic [10:0] id, input logic good);
        frame_t token;
        token.protocol = 2'd0;
        token.outcome = good ? 2'd0 : 2'($urandom_range(1, 3));
        token.id = id;
        token.id_known = 1'b1;
        token.lookup = 1'b1;
        token.token = good;
        token.has_data = 1'b0;
        token.length = 0;
        token.byte_count = 0;
        token.position = 4'($urandom);
        token.pid_dlc = 4'b1001;
        token.end_cycle = 4;
        send_frame(token);
    endtask

    task automatic usb_data(input int length, input int end_cycle);
        frame_t data;
        data.protocol = 2'd0;
        data.outcome = 2'd0;
        data.id = usb_last_id;
        data.id_known = 1'b1;
        data.lookup = 1'b0;
        data.token = 1'b0;
        data.has_data = 1'b1;
        data.length = length;
        data.byte_count = length + 2;
        data.position = 4'($urandom);
        data.pid_dlc = 4'b0011;
        data.end_cycle = end_cycle;
        for (int index = 0; index < data.byte_count; index++) begin
            frame_bytes[index] = 8'($urandom);
        end
        if ($urandom_range(0, 1) == 1) begin
            int pattern;
            int k;
            pattern = 8 * usb_last_class + $urandom_range(0, 7);
            k = $urandom_range(0, COMPARATORS - 1);
            for (int j = 0; j < 8; j++) begin
                if (k + j < length + 2) begin
                    frame_bytes[k + j] = value_rows[pattern][8 * j +: 8];
                end
            end
        end
        send_frame(data);
    endtask

    // Pattern versions for the rewrite tests
    logic        rewriting = 1'b0;
    logic        rewriter_busy = 1'b0;
    int          rewrite_number;
    logic [63:0] old_value;
    logic [63:0] old_mask;
    logic [63:0] new_value;
    logic [63:0] new_mask;

    // A pattern write placed at every cycle around a bank load. Both
    // versions of the pattern hit the frame's bytes and the mixed ones never do.
    task automatic collision_sweep(input logic [10:0] id);
        for (int delta = 0; delta < 24; delta++) begin
            frame_t frame;
            logic [63:0] value;
            logic [63:0] mask;
            logic ack_seen;
            expected_t expected;
            value = delta[0] ? new_value : old_value;
            mask = delta[0] ? new_mask : old_mask;
            register_write(6'h06, 32'h100 | 32'(rewrite_number));
            register_write(6'h08, value[31:0]);
            register_write(6'h09, value[63:32]);
            register_write(6'h0A, mask[31:0]);
            register_write(6'h0B, mask[63:32]);
            frame.protocol = 2'd1;
            frame.outcome = 2'd0;
            frame.id = id;
            frame.id_known = 1'b1;
            frame.lookup = 1'b1;
            frame.token = 1'b0;
            frame.has_data = 1'b1;
            frame.length = 12;
            frame.byte_count = 12;
            frame.position = 4'd2;
            frame.pid_dlc = 4'd9;
            frame.end_cycle = 26;
            ack_seen = 1'b0;
            for (int offset = 0; offset <= frame.end_cycle; offset++) begin
                @(negedge clk_sample);
                decode_id_valid = (offset == 0);
                decode_id = id;
                decode_frame_end = 1'b0;
                decode_byte_valid = (offset >= 1 && offset <= frame.byte_count);
                decode_byte_index = 11'(offset - 1);
                decode_byte_data = frame_bytes[(offset - 1) % 12];
                reg_req = (offset == delta);
                reg_write = 1'b1;
                reg_addr = 6'h07;
                reg_wdata = 32'h1;
                ack_seen = ack_seen | reg_ack;
                if (offset == frame.end_cycle) begin
                    decode_frame_end = 1'b1;
                    decode_end_protocol = frame.protocol;
                    decode_end_outcome = frame.outcome;
                    decode_end_id = frame.id;
                    decode_end_id_known = 1'b1;
                    decode_end_pid_dlc = frame.pid_dlc;
                    decode_end_length = 11'(frame.length);
                    decode_end_has_data = 1'b1;
                    decode_end_position = frame.position;
                    decode_end_token = 1'b0;
                    expected.due = cycle + LATENCY;
                    expected.data = expected_event(frame, class_of(id), compare_base);
                    expected_events.push_back(expected);
                end
            end
            @(negedge clk_sample);
            decode_frame_end = 1'b0;
            while (!ack_seen) begin
                ack_seen = reg_ack;
                @(negedge clk_sample);
            end
            value_rows[rewrite_number] = value;
            mask_rows[rewrite_number] = mask;
            idle(8);
        end
    endtask

    // A qualifier write placed at every cycle around a lookup
    task automatic qualifier_sweep(input logic [10:0] id);
        for (int delta = 0; delta < 10; delta++) begin
            frame_t frame;
            logic ack_seen;
            int row;
            logic [31:0] data;
            expected_t expected;
            row = (int'(id[10:3]) + 1 + delta) % 256;
            data = $urandom;
            register_write(6'h06, 32'(row));
            register_write(6'h08, data);
            ack_seen = 1'b0;
            for (int offset = 0; offset <= 30; offset++) begin
                @(negedge clk_sample);
                decode_id_valid = (offset == 4);
                decode_id = id;
                decode_frame_end = (offset == 30);
                reg_req = (offset == delta);
                reg_write = 1'b1;
                reg_addr = 6'h07;
                reg_wdata = 32'h1;
                ack_seen = ack_seen | reg_ack;
                if (offset == 30) begin
                    frame.protocol = 2'd2;
                    frame.outcome = 2'd1;
                    frame.id = id;
                    frame.id_known = 1'b1;
                    frame.lookup = 1'b1;
                    frame.token = 1'b0;
                    frame.has_data = 1'b1;
                    frame.length = 3;
                    frame.position = 4'd0;
                    frame.pid_dlc = 4'd3;
                    decode_end_protocol = frame.protocol;
                    decode_end_outcome = frame.outcome;
                    decode_end_id = frame.id;
                    decode_end_id_known = 1'b1;
                    decode_end_pid_dlc = frame.pid_dlc;
                    decode_end_length = 11'(frame.length);
                    decode_end_has_data = 1'b1;
                    decode_end_position = frame.position;
                    decode_end_token = 1'b0;
                    expected.due = cycle + LATENCY;
                    expected.data = expected_event(frame, class_of(id), compare_base);
                    expected_events.push_back(expected);
                end
            end
            @(negedge clk_sample);
            decode_frame_end = 1'b0;
            while (!ack_seen) begin
                ack_seen = reg_ack;
                @(negedge clk_sample);
            end
            qualifier_rows[row] = data;
            check_qualifier_row(row);
        end
    endtask

    // Pattern rewriter, run beside the frames
    initial begin
        forever begin
            @(negedge clk_sample);
            while (rewriting) begin
                rewriter_busy = 1'b1;
                register_write(6'h06, 32'h100 | 32'(rewrite_number));
                register_write(6'h08, new_value[31:0]);
                register_write(6'h09, new_value[63:32]);
                register_write(6'h0A, new_mask[31:0]);
                register_write(6'h0B, new_mask[63:32]);
                register_write(6'h07, 32'h1);
                register_write(6'h08, 32'd0);
                register_write(6'h07, 32'h2);
                register_check(6'h08, new_value[31:0]);
                register_check(6'h0B, new_mask[63:32]);
                register_write(6'h08, old_value[31:0]);
                register_write(6'h09, old_value[63:32]);
                register_write(6'h0A, old_mask[31:0]);
                register_write(6'h0B, old_mask[63:32]);
                register_write(6'h07, 32'h1);
            end
            rewriter_busy = 1'b0;
        end
    end

    int unsigned seed;
    logic [31:0] read_value;

    initial begin
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));

        // Reset
        repeat (3) @(negedge clk_sample);
        if (in_ready !== 1'b0) begin
            $error("in_ready high in reset");
            errors++;
        end
        rst_sample_n = 1'b1;
        idle(2);
        if (in_ready !== 1'b1) begin
            $error("in_ready low after reset");
            errors++;
        end
        if (scan_out !== 4'd0) begin
            $error("scan_out not driven low");
            errors++;
        end

        // Reset values and configuration
        register_check(6'h00, 32'h0);
        register_check(6'h01, 32'h4234F7);
        register_check(6'h02, 32'h011A7C);
        register_check(6'h03, 32'h8080);
        register_check(6'h04, 32'h00);
        register_check(6'h05, 32'h0);
        register_check(6'h0C, 32'h0);
        register_check(6'h3F, 32'h0);
        register_write(6'h01, 32'hFFFFFFFF);
        register_check(6'h01, 32'h00FFFFFF);
        register_write(6'h03, 32'h1234ABCD);
        register_check(6'h03, 32'h0000ABCD);
        register_write(6'h04, 32'h000000F3);
        register_check(6'h04, 32'h000000F3);
        register_write(6'h06, 32'hFFFFFFFF);
        register_check(6'h06, 32'h000001FF);
        decode_in_frame = 1'b1;
        decode_waiting_idle = 1'b1;
        register_check(6'h0D, 32'h5);
        decode_in_frame = 1'b0;
        decode_waiting_idle = 1'b0;

        // Clear, then every row written and read back
        register_write(6'h07, 32'h4);
        for (int row = 0; row < 256; row++) begin
            qualifier_rows[row] = 32'd0;
        end
        for (int number = 0; number < 128; number++) begin
            value_rows[number] = 64'd0;
            mask_rows[number] = 64'd0;
        end
        for (int row = 0; row < 256; row += 37) begin
            check_qualifier_row(row);
        end
        for (int row = 0; row < 256; row++) begin
            write_qualifier_row(row, $urandom);
        end
        for (int number = 0; number < 128; number++) begin
            write_pattern(number, {$urandom, $urandom}, random_mask());
        end
        for (int row = 0; row < 256; row++) begin
            check_qualifier_row(row);
        end
        for (int number = 0; number < 128; number++) begin
            check_pattern(number);
        end
        $display("tables written and read back");

        // CAN frames, every offset and every length around the window
        register_write(6'h00, 32'h2);
        for (int base = 0; base < 12; base += 3) begin
            compare_base = 8'(base);
            register_write(6'h05, 32'(base));
            for (int length = 0; length <= base + COMPARATORS + 8; length++) begin
                can_frame(length, 2'd0, 24);
            end
        end
        // One byte at offset 0 of a pattern, found at several offsets
        begin
            logic [10:0] id;
            int number;
            frame_t frame;
            id = 11'h155;
            number = 8 * class_of(id) + 7;
            write_pattern(number, 64'h5A, 64'hFF);
            compare_base = 8'd1;
            register_write(6'h05, 32'd1);
            for (int round = 0; round < 32; round++) begin
                frame.protocol = 2'd1;
                frame.outcome = 2'd0;
                frame.id = id;
                frame.id_known = 1'b1;
                frame.lookup = 1'b1;
                frame.token = 1'b0;
                frame.has_data = 1'b1;
                frame.length = 16;
                frame.byte_count = 16;
                frame.position = 4'd5;
                frame.pid_dlc = 4'd10;
                frame.end_cycle = 40;
                for (int index = 0; index < 16; index++) begin
                    frame_bytes[index] = 8'h33;
                end
                for (int k = 0; k < COMPARATORS; k++) begin
                    if (round[k]) begin
                        frame_bytes[1 + k] = 8'h5A;
                    end
                end
                send_frame(frame);
                idle(5);
            end
        end

        compare_base = 8'd2;
        register_write(6'h05, 32'd2);
        repeat (300) begin
            can_frame($urandom_range(0, 64), ($urandom_range(0, 3) == 0) ? 2'($urandom) : 2'd0, $urandom_range(21, 40));
        end
        drain();
        $display("CAN frames done, %0d events, %0d with hits", events_checked, hits_seen);

        // Frames that end before the identifier
        begin
            frame_t frame;
            frame.protocol = 2'd1;
            frame.outcome = 2'd2;
            frame.id = 11'd0;
            frame.id_known = 1'b0;
            frame.lookup = 1'b0;
            frame.token = 1'b0;
            frame.has_data = 1'b0;
            frame.length = 0;
            frame.byte_count = 0;
            frame.position = 4'd7;
            frame.pid_dlc = 4'd0;
            frame.end_cycle = 3;
            send_frame(frame);
        end
        drain();

        // USB: data after reset uses class 0, then tokens with minimum turnaround
        register_write(6'h00, 32'h1);
        compare_base = 8'd0;
        register_write(6'h05, 32'd0);
        idle(30);
        for (int length = 0; length < 12; length++) begin
            usb_data(length, length + 10);
            idle(5);
        end
        repeat (100) begin
            usb_token(11'($urandom), 1'b1);
            usb_data($urandom_range(0, 10), 19);
            idle($urandom_range(5, 10));
        end
        drain();

        // A failed token leaves the last good class in place
        repeat (20) begin
            usb_token(11'($urandom), 1'b1);
            usb_data(4, 19);
            idle(5);
            usb_token(11'($urandom), 1'b0);
            idle(30);
            usb_data($urandom_range(0, 10), 14);
            idle(5);
        end
        drain();
        $display("USB frames done, %0d events, %0d with hits", events_checked, hits_seen);

        // Pattern rewrites and reads during bank loads. Both versions of the
        // pattern hit the frame's bytes and the mixed ones never do.
        begin
            logic [10:0] id;
            int frame_class;
            int number;
            register_write(6'h00, 32'h2);
            compare_base = 8'd0;
            register_write(6'h05, 32'd0);
            id = 11'h2A5;
            frame_class = class_of(id);
            rewrite_number = 8 * frame_class + 5;
            for (int index = 0; index < 12; index++) begin
                frame_bytes[index] = 8'($urandom);
            end
            old_value = {frame_bytes[7], frame_bytes[6], frame_bytes[5], frame_bytes[4],
                         frame_bytes[3], frame_bytes[2], frame_bytes[1], frame_bytes[0]};
            new_value = old_value;
            old_value[63:32] = ~old_value[63:32];
            new_value[31:0] = ~new_value[31:0];
            old_mask = 64'h00000000FFFFFFFF;
            new_mask = 64'hFFFFFFFF00000000;
            write_pattern(rewrite_number, old_value, old_mask);
            collision_sweep(id);
            drain();
            write_pattern(rewrite_number, old_value, old_mask);
            longest_table_ack = 0;
            rewriting = 1'b1;
            for (int round = 0; round < 40; round++) begin
                frame_t frame;
                frame.protocol = 2'd1;
                frame.outcome = 2'd0;
                frame.id = id;
                frame.id_known = 1'b1;
                frame.lookup = 1'b1;
                frame.token = 1'b0;
                frame.has_data = 1'b1;
                frame.length = 12;
                frame.byte_count = 12;
                frame.position = 4'd1;
                frame.pid_dlc = 4'd9;
                frame.end_cycle = 25;
                send_frame(frame);
                idle($urandom_range(5, 12));
            end
            rewriting = 1'b0;
            wait (rewriter_busy == 1'b0);

            // Aborted loads leave room for software
            register_write(6'h00, 32'h1);
            rewriting = 1'b1;
            repeat (40) begin
                usb_token(11'($urandom), $urandom_range(0, 1) == 1);
                idle(5);
            end
            rewriting = 1'b0;
            wait (rewriter_busy == 1'b0);
            register_write(6'h00, 32'h2);
            drain();
            qualifier_sweep(id);
            drain();
            drain();
            value_rows[rewrite_number] = old_value;
            mask_rows[rewrite_number] = old_mask;
            check_pattern(rewrite_number);
            $display("pattern rewrites done, longest table command %0d cycles", longest_table_ack);
            if (longest_table_ack > 30) begin
                $error("a table command waited %0d cycles", longest_table_ack);
                errors++;
            end
        end

        // Frame counters
        begin
            logic [31:0] counts;
            register_access(1'b0, 6'h0C, 32'd0, counts);
            if (counts[15:0] == 16'd0 || counts[31:16] == 16'd0) begin
                $error("frame counters 0x%08h", counts);
                errors++;
            end
        end

        // Clear under traffic
        register_write(6'h07, 32'h4);
        for (int row = 0; row < 256; row++) begin
            qualifier_rows[row] = 32'd0;
        end
        for (int number = 0; number < 128; number++) begin
            value_rows[number] = 64'd0;
            mask_rows[number] = 64'd0;
        end
        for (int row = 0; row < 256; row += 15) begin
            check_qualifier_row(row);
        end
        for (int number = 0; number < 128; number += 9) begin
            check_pattern(number);
        end

        drain();
        $display("%0d events checked, %0d with hits", events_checked, hits_seen);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d errors", errors);
        end
        $finish;
    end

endmodule
