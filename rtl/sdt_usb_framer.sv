// USB high-speed framer: NRZI, unstuffing, packet framing, CRC-5 and CRC-16
//
// The first stage decodes NRZI, finds the SYNC, the stuff bits and the
// end-of-packet stuff violation, which all follow from the bit stream alone,
// and packs the packet bits it keeps. The second stage places up to five bits
// a cycle into bytes, runs both CRCs once per completed byte and classifies
// the packet at its last bit. Results leave combinationally to the caller's
// output registers. After an error the first stage settles: it ignores the
// line until 8 bits with no transition have followed the packet's last bit.
// The loop drops the picks ahead of a hard sync in its word, so a sync that
// ends the settling is judged by the loop's own quiet time instead.

module sdt_usb_framer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        enable,
    input  logic [2:0]  bit_count,
    input  logic [4:0]  bit_value,
    input  logic [19:0] bit_position,
    input  logic        bit_sync,
    input  logic        bit_quiet,
    input  logic        bit_reference,
    output logic        id_valid,
    output logic [10:0] id,
    output logic        byte_valid,
    output logic [7:0]  byte_data,
    output logic [10:0] byte_index,
    output logic        frame_end,
    output logic [1:0]  end_outcome,
    output logic [10:0] end_id,
    output logic        end_id_known,
    output logic [3:0]  end_pid,
    output logic [10:0] end_length,
    output logic        end_has_data,
    output logic [3:0]  end_position,
    output logic        end_token,
    output logic        in_frame,
    output logic        hunting,
    output logic        settling
);

    localparam logic [1:0] HUNT = 2'd0;
    localparam logic [1:0] SYNC = 2'd1;
    localparam logic [1:0] PACKET = 2'd2;
    localparam logic [1:0] SETTLE = 2'd3;
    localparam logic [3:0] SETTLE_BITS = 4'd8;

    localparam logic [4:0] CRC5_RESIDUAL = 5'b01100;
    localparam logic [15:0] CRC16_RESIDUAL = 16'h800D;

    function automatic logic [4:0] crc5_byte(input logic [4:0] crc, input logic [7:0] data);
        logic [4:0] value;
        value = crc;
        for (int i = 0; i < 8; i++) begin
            value = {value[3:0], 1'b0} ^ ((data[i] ^ value[4]) ? 5'h05 : 5'h00);
        end
        return value;
    endfunction

    function automatic logic [15:0] crc16_byte(input logic [15:0] crc, input logic [7:0] data);
        logic [15:0] value;
        value = crc;
        for (int i = 0; i < 8; i++) begin
            value = {value[14:0], 1'b0} ^ ((data[i] ^ value[15]) ? 16'h8005 : 16'h0000);
        end
        return value;
    endfunction

    // Stage 1: NRZI, SYNC, stuff bits and end of packet
    logic [1:0]  state;
    logic        level;
    logic [2:0]  ones;
    logic [1:0]  zeros;

    logic [4:0]  present;
    logic        level_before;
    logic [4:0]  nrzi;
    logic [2:0]  ones_start;
    logic [1:0]  state_start;
    logic [1:0]  zeros_start;
    logic [4:0]  long_run;
    logic [2:0]  first_one;
    logic        found_one;
    logic        sync_ok;
    logic        started;
    logic [4:0]  packet_bit;
    logic [4:0]  violation;
    logic [4:0]  stuff;
    logic [4:0]  keep;
    logic [2:0]  violation_index;
    logic [2:0]  skip;
    logic [5:0]  shifted_bits;
    logic [5:0]  shifted_keep;
    logic [4:0]  shifted_stuff;
    logic [4:0]  packed_bits;
    logic [4:0]  packed_keep;

    always_comb begin
        for (int i = 0; i < 5; i++) begin
            present[i] = bit_count > 3'(i);
        end
    end

    assign level_before = bit_sync ? bit_reference : level;
    assign ones_start = bit_sync ? 3'd0 : ones;
    assign state_start = (bit_sync && (state != SETTLE || settle_sync)) ? SYNC : state;
    assign zeros_start = bit_sync ? 2'd0 : zeros;

    always_comb begin
        nrzi[0] = !(bit_value[0] ^ level_before);
        for (int i = 1; i < 5; i++) begin
            nrzi[i] = !(bit_value[i] ^ bit_value[i - 1]);
        end
    end

    // Six ones before the bit make it a stuff bit or the violation
    always_comb begin
        logic all_ones;
        all_ones = 1'b1;
        for (int i = 0; i < 5; i++) begin
            long_run[i] = all_ones && ({1'b0, ones_start} >= 4'(6 - i));
            all_ones = all_ones && nrzi[i];
        end
    end

    always_comb begin
        first_one = 3'd0;
        found_one = 1'b0;
        for (int i = 4; i >= 0; i--) begin
            if (present[i] && nrzi[i]) begin
                first_one = 3'(i);
                found_one = 1'b1;
            end
        end
    end

    assign sync_ok = ({2'd0, zeros_start} + {1'b0, first_one}) >= 4'd3;
    assign started = (state_start == SYNC) && found_one && sync_ok;

    always_comb begin
        logic seen_violation;
        seen_violation = 1'b0;
        violation_index = 3'd0;
        for (int i = 0; i < 5; i++) begin
            packet_bit[i] = present[i] && ((state_start == PACKET) || (started && 3'(i) > first_one));
            violation[i] = packet_bit[i] && long_run[i] && nrzi[i];
            stuff[i] = packet_bit[i] && long_run[i] && !nrzi[i];
            if (violation[i] && !seen_violation) begin
                violation_index = 3'(i);
            end
            seen_violation = seen_violation || violation[i];
            keep[i] = packet_bit[i] && !stuff[i] && !seen_violation;
        end
    end

    // Pack the kept bits: drop the SYNC prefix, then the stuff bit
    assign skip = started ? first_one + 3'd1 : 3'd0;
    assign shifted_bits = {1'b0, nrzi} >> skip;
    assign shifted_keep = {1'b0, keep} >> skip;
    assign shifted_stuff = stuff >> skip;

    always_comb begin
        logic removed;
        removed = 1'b0;
        for (int j = 0; j < 5; j++) begin
            removed = removed || shifted_stuff[j];
            packed_bits[j] = removed ? shifted_bits[j + 1] : shifted_bits[j];
            packed_keep[j] = removed ? shifted_keep[j + 1] : shifted_keep[j];
        end
    end

    logic [2:0] ones_next;

    always_comb begin
        ones_next = ones_start;
        for (int i = 0; i < 5; i++) begin
            if (present[i]) begin
                ones_next = nrzi[i] ? ((ones_next == 3'd7) ? 3'd7 : ones_next + 3'd1) : 3'd0;
            end
        end
    end

    // Bits without a transition since the last packet's last bit
    logic [3:0] quiet;
    logic [3:0] quiet_next;
    logic       settled;
    logic       untouched;
    logic       untouched_next;
    logic       settle_sync;

    // A sync after a transition in the settling time comes after 8 quiet
    // bits, since the loop is armed only then.
    assign settle_sync = bit_sync && (bit_quiet || !untouched);

    always_comb begin
        quiet_next = quiet;
        untouched_next = untouched;
        settled = 1'b0;
        for (int i = 0; i < 5; i++) begin
            if (present[i]) begin
                if (violation[i] && 3'(i) == violation_index) begin
                    quiet_next = 4'd0;
                    untouched_next = 1'b1;
                end else if (!nrzi[i]) begin
                    quiet_next = 4'd0;
                    untouched_next = 1'b0;
                end else if (quiet_next != SETTLE_BITS) begin
                    quiet_next = quiet_next + 4'd1;
                end
                settled = settled || quiet_next == SETTLE_BITS;
            end
        end
    end

    logic [4:0] p_bits;
    logic [4:0] p_keep;
    logic       settle_start;
    logic       p_first;
    logic       p_end;
    logic [3:0] p_end_position;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= HUNT;
            level <= 1'b0;
            ones <= '0;
            zeros <= '0;
            quiet <= '0;
            untouched <= 1'b0;
            p_bits <= '0;
            p_keep <= '0;
            p_first <= 1'b0;
            p_end <= 1'b0;
            p_end_position <= '0;
        end else if (!enable) begin
            state <= HUNT;
            ones <= '0;
            zeros <= '0;
            quiet <= '0;
            untouched <= 1'b0;
            p_keep <= '0;
            p_first <= 1'b0;
            p_end <= 1'b0;
        end else begin
            level <= (bit_count != 3'd0) ? bit_value[bit_count - 3'd1] : level_before;
            ones <= ones_next;
            if (state_start == SYNC && !found_one) begin
                zeros <= ({2'd0, zeros_start} + {1'b0, bit_count} >= 4'd3) ? 2'd3 : zeros_start + bit_count[1:0];
            end else begin
                zeros <= 2'd0;
            end
            quiet <= quiet_next;
            untouched <= untouched_next;
            p_bits <= packed_bits;
            p_keep <= packed_keep;
            p_first <= started;
            p_end <= |violation;
            p_end_position <= bit_position[violation_index * 4 +: 4];

            // The second stage decides an error a cycle after the last bit,
            // so a packet begun in that cycle is dropped before it reaches
            // the second stage.
            if ((settle_start || state == SETTLE) && !settle_sync) begin
                state <= settled ? HUNT : SETTLE;
                p_keep <= '0;
                p_first <= 1'b0;
                p_end <= 1'b0;
            end else if (|violation) begin
                state <= HUNT;
            end else if (state_start == SYNC && found_one) begin
                state <= sync_ok ? PACKET : HUNT;
            end else begin
                state <= state_start;
            end
        end
    end

    assign in_frame = state == SYNC || state == PACKET;
    assign hunting = state == HUNT;
    assign settling = state == SETTLE;

    // Stage 2: bytes, CRCs and packet end
    logic [2:0]  bit_offset;
    logic [7:0]  partial;
    logic [10:0] byte_count;
    logic [7:0]  pid;
    logic [7:0]  token_low;
    logic [4:0]  crc5;
    logic [15:0] crc16;
    logic [10:0] token_field;
    logic        token_field_done;
    logic [10:0] last_id;

    logic [2:0]  offset_start;
    logic [7:0]  partial_start;
    logic [10:0] bytes_start;
    logic [4:0]  crc5_start;
    logic [15:0] crc16_start;
    logic        field_done_start;
    logic [2:0]  kept;
    logic [12:0] window;
    logic [3:0]  total;
    logic        complete;
    logic [7:0]  new_byte;
    logic [10:0] bytes_next;

    assign offset_start = p_first ? 3'd0 : bit_offset;
    assign partial_start = p_first ? 8'd0 : partial;
    assign bytes_start = p_first ? 11'd0 : byte_count;
    assign crc5_start = p_first ? 5'h1F : crc5;
    assign crc16_start = p_first ? 16'hFFFF : crc16;
    assign field_done_start = p_first ? 1'b0 : token_field_done;
    assign kept = 3'(p_keep[0]) + 3'(p_keep[1]) + 3'(p_keep[2]) + 3'(p_keep[3]) + 3'(p_keep[4]);
    assign window = {5'd0, partial_start} | ({8'd0, p_bits & p_keep} << offset_start);
    assign total = {1'b0, offset_start} + {1'b0, kept};
    assign complete = total[3];
    assign new_byte = window[7:0];
    assign bytes_next = (complete && bytes_start != 11'h7FF) ? bytes_start + 11'd1 : bytes_start;

    // PID classes
    logic pid_checked;
    logic token_nibble;
    logic is_token;
    logic is_split;
    logic is_data;
    logic is_handshake;

    assign pid_checked = bytes_start != 11'd0 && (pid[7:4] == ~pid[3:0]) && (pid[3:0] != 4'b0000);
    assign token_nibble = pid[3:0] == 4'b0001 || pid[3:0] == 4'b1001 || pid[3:0] == 4'b0101
                       || pid[3:0] == 4'b1101 || pid[3:0] == 4'b0100;
    assign is_token = pid_checked && token_nibble;
    assign is_split = pid_checked && pid[3:0] == 4'b1000;
    assign is_data = pid_checked && pid[1:0] == 2'b11;
    assign is_handshake = pid_checked && (pid[3:0] == 4'b0010 || pid[3:0] == 4'b1010 || pid[3:0] == 4'b1110
                                          || pid[3:0] == 4'b0110 || pid[3:0] == 4'b1100);

    // Token field after its 11th bit
    logic        cross_in_first;
    logic        cross_in_second;
    logic        field_cross;
    logic [10:0] field_value;

    assign cross_in_first = bytes_start == 11'd1 && total >= 4'd11;
    assign cross_in_second = bytes_start == 11'd2 && offset_start < 3'd3 && total >= 4'd3;
    assign field_cross = p_keep[0] && !p_first && is_token && (cross_in_first || cross_in_second);
    assign field_value = cross_in_first ? {window[10:8], window[7:0]} : {window[2:0], token_low};

    assign id_valid = enable && field_cross;
    assign id = field_value;

    assign byte_valid = enable && p_keep[0] && complete && bytes_start != 11'd0;
    assign byte_data = new_byte;
    assign byte_index = bytes_start - 11'd1;

    // Packet end
    logic        aligned;
    logic        length_ok;
    logic        crc_ok;
    logic [1:0]  outcome;
    logic        field_known;
    logic        pid_received;
    logic        pid_bad;
    logic        token_complete;

    assign aligned = total[2:0] == 3'd7;
    assign length_ok = is_token ? bytes_next == 11'd3
                     : is_split ? bytes_next == 11'd4
                     : is_data ? (bytes_next >= 11'd3 && bytes_next <= 11'd1027)
                     : is_handshake && bytes_next == 11'd1;
    assign crc_ok = (is_token || is_split) ? crc5 == CRC5_RESIDUAL
                  : is_data ? crc16 == CRC16_RESIDUAL : 1'b1;
    assign outcome = !aligned ? 2'd2
                   : (bytes_next == 11'd0 || !pid_checked || !length_ok) ? 2'd3
                   : !crc_ok ? 2'd1 : 2'd0;
    assign field_known = field_done_start || field_cross;

    // The seven EOP bits are kept like packet bits, so a field or PID that
    // only fills up with them was never received. A token that ends in a
    // stuff error reports no identifier.
    assign pid_received = aligned ? bytes_next != 11'd0 : bytes_next >= 11'd2;
    assign pid_bad = aligned && !pid_checked;
    assign token_complete = aligned && bytes_next >= 11'd3 && field_known;

    assign frame_end = enable && p_end;
    assign settle_start = p_end && outcome != 2'd0;
    assign end_outcome = outcome;
    assign end_id = is_token ? (token_complete ? token_field : 11'd0) : last_id;
    assign end_id_known = aligned ? !pid_bad && (!is_token || token_complete)
                                  : !(pid_received && token_nibble);
    assign end_pid = pid_received ? pid[3:0] : 4'd0;
    assign end_length = (is_data && bytes_next >= 11'd3) ? bytes_next - 11'd3 : 11'd0;
    assign end_has_data = outcome == 2'd0 && is_data;
    assign end_position = p_end_position;
    assign end_token = outcome == 2'd0 && is_token;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bit_offset <= '0;
            partial <= '0;
            byte_count <= '0;
            pid <= '0;
            token_low <= '0;
            crc5 <= '0;
            crc16 <= '0;
            token_field <= '0;
            token_field_done <= 1'b0;
            last_id <= '0;
        end else if (!enable) begin
            bit_offset <= '0;
            partial <= '0;
            byte_count <= '0;
            token_field_done <= 1'b0;
        end else begin
            if (p_first || p_keep[0]) begin
                bit_offset <= total[2:0];
                partial <= complete ? {3'd0, window[12:8]} : window[7:0];
                byte_count <= bytes_next;
                crc5 <= crc5_start;
                crc16 <= crc16_start;
                token_field_done <= field_done_start || field_cross;
                if (complete && bytes_start == 11'd0) begin
                    pid <= new_byte;
                end
                if (complete && bytes_start == 11'd1) begin
                    token_low <= new_byte;
                end
                if (complete && bytes_start != 11'd0) begin
                    crc5 <= crc5_byte(crc5_start, new_byte);
                    crc16 <= crc16_byte(crc16_start, new_byte);
                end
                if (field_cross) begin
                    token_field <= field_value;
                end
            end
            if (p_end && outcome == 2'd0 && is_token) begin
                last_id <= token_field;
            end
        end
    end

endmodule
