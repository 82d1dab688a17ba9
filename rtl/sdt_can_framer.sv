// CAN and CAN FD framer: stuffing, fields, CRC-15, CRC-17 and CRC-21
//
// The first stage takes the word's first picked bit and counts equal bits in
// a row, which marks the dynamic stuff positions. The second stage walks the
// frame one bit per cycle, checks the stuff, form and CRC rules, and asks the
// digital PLL to change bit rate at BRS and back at the CRC delimiter or at
// an error. A CAN bit lasts many words, so one bit per word is enough here.

module sdt_can_framer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        enable,
    input  logic [2:0]  bit_count,
    input  logic        bit_value,
    input  logic [3:0]  bit_position,
    input  logic        bit_sync,
    output logic        switch_request,
    output logic        switch_to_data,
    output logic [3:0]  switch_position,
    output logic        idle_restart,
    output logic        id_valid,
    output logic [10:0] id,
    output logic        byte_valid,
    output logic [7:0]  byte_data,
    output logic [10:0] byte_index,
    output logic        frame_end,
    output logic [1:0]  end_protocol,
    output logic [1:0]  end_outcome,
    output logic [10:0] end_id,
    output logic        end_id_known,
    output logic [3:0]  end_dlc,
    output logic [10:0] end_length,
    output logic        end_has_data,
    output logic [3:0]  end_position,
    output logic        in_frame,
    output logic        hunting
);

    typedef enum logic [4:0] {
        HUNT,
        START,
        IDENT,
        SRR_RTR,
        IDE,
        EXTENDED,
        RTR_EXTENDED,
        FDF,
        R0,
        RES,
        BRS,
        ESI,
        DLC,
        DATA,
        CRC_CLASSIC,
        STUFF_COUNT,
        CRC_FD,
        CRC_DELIMITER,
        ACK_SLOT,
        ACK_DELIMITER,
        EOF
    } field_t;

    localparam logic [1:0] GOOD = 2'd0;
    localparam logic [1:0] CRC_ERROR = 2'd1;
    localparam logic [1:0] STUFF_ERROR = 2'd2;
    localparam logic [1:0] FORM_ERROR = 2'd3;

    function automatic logic [14:0] crc15_step(input logic [14:0] crc, input logic data);
        return {crc[13:0], 1'b0} ^ ((data ^ crc[14]) ? 15'h4599 : 15'h0000);
    endfunction

    function automatic logic [16:0] crc17_step(input logic [16:0] crc, input logic data);
        return {crc[15:0], 1'b0} ^ ((data ^ crc[16]) ? 17'h1685B : 17'h00000);
    endfunction

    function automatic logic [20:0] crc21_step(input logic [20:0] crc, input logic data);
        return {crc[19:0], 1'b0} ^ ((data ^ crc[20]) ? 21'h102899 : 21'h000000);
    endfunction

    function automatic logic [6:0] data_bytes(input logic [3:0] code, input logic flexible);
        if (code <= 4'd8) begin
            return {3'd0, code};
        end
        if (!flexible) begin
            return 7'd8;
        end
        case (code)
            4'd9:    return 7'd12;
            4'd10:   return 7'd16;
            4'd11:   return 7'd20;
            4'd12:   return 7'd24;
            4'd13:   return 7'd32;
            4'd14:   return 7'd48;
            default: return 7'd64;
        endcase
    endfunction

    // Stage 1: first picked bit and the run of equal bits
    logic       previous;
    logic [2:0] run;
    logic       c_valid;
    logic       c_bit;
    logic [3:0] c_position;
    logic       c_stuff_slot;
    logic       c_equal;
    logic       c_sync;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            previous <= 1'b1;
            run <= '0;
            c_valid <= 1'b0;
            c_bit <= 1'b1;
            c_position <= '0;
            c_stuff_slot <= 1'b0;
            c_equal <= 1'b0;
            c_sync <= 1'b0;
        end else begin
            c_valid <= enable && bit_count != 3'd0;
            c_bit <= bit_value;
            c_position <= bit_position;
            c_stuff_slot <= run >= 3'd5;
            c_equal <= bit_value == previous;
            c_sync <= enable && bit_sync;
            if (bit_count != 3'd0) begin
                previous <= bit_value;
                if (bit_value != previous) begin
                    run <= 3'd1;
                end else if (run != 3'd5) begin
                    run <= run + 3'd1;
                end
            end
        end
    end

    // Stage 2: frame fields
    field_t      field;
    logic [4:0]  counter;
    logic [10:0] ident;
    logic        ident_done;
    logic        remote;
    logic        extended;
    logic        flexible;
    logic        fast;
    logic [3:0]  dlc;
    logic        dlc_done;
    logic [6:0]  length;
    logic [6:0]  shift;
    logic [2:0]  byte_bits;
    logic [6:0]  byte_count;
    logic [14:0] crc15;
    logic [16:0] crc17;
    logic [20:0] crc21;
    logic [2:0]  stuff_total;
    logic        dynamic;
    logic        fixed_due;
    logic [1:0]  fixed_group;

    field_t      field_start;
    field_t      field_next;
    logic [4:0]  counter_next;
    logic        finish;
    logic [1:0]  outcome;
    logic        to_data;
    logic        to_nominal;
    logic        field_bit;
    logic        stuff_bit;
    logic        fixed_bit;
    logic        crc15_use;
    logic        crc_fd_use;
    logic        entering_crc;
    logic        frame_start;
    logic [6:0]  dlc_length;
    logic [2:0]  gray;

    assign field_start = (c_sync && (field == HUNT || field == START)) ? START : field;
    assign dlc_length = data_bytes({dlc[2:0], c_bit}, flexible);
    assign gray = stuff_total ^ {1'b0, stuff_total[2:1]};

    always_comb begin
        field_next = field_start;
        counter_next = counter + 5'd1;
        finish = 1'b0;
        outcome = GOOD;
        to_data = 1'b0;
        to_nominal = 1'b0;
        field_bit = 1'b0;
        stuff_bit = 1'b0;
        fixed_bit = 1'b0;
        crc15_use = 1'b0;
        crc_fd_use = 1'b0;
        entering_crc = 1'b0;
        frame_start = 1'b0;
        id_valid = 1'b0;
        byte_valid = 1'b0;

        if (c_valid) begin
            if (field_start == HUNT) begin
                counter_next = counter;
            end else if (field_start == START) begin
                if (!c_bit) begin
                    frame_start = 1'b1;
                    field_next = IDENT;
                    counter_next = 5'd0;
                end else begin
                    field_next = HUNT;
                end
            end else if (dynamic && c_stuff_slot) begin
                counter_next = counter;
                stuff_bit = 1'b1;
                if (c_equal) begin
                    finish = 1'b1;
                    outcome = STUFF_ERROR;
                end
            end else if (fixed_due) begin
                counter_next = counter;
                fixed_bit = 1'b1;
                if (c_equal) begin
                    finish = 1'b1;
                    outcome = STUFF_ERROR;
                end
            end else begin
                field_bit = 1'b1;
                case (field_start)
                    IDENT: begin
                        crc15_use = 1'b1;
                        crc_fd_use = 1'b1;
                        if (counter == 5'd10) begin
                            id_valid = 1'b1;
                            field_next = SRR_RTR;
                        end
                    end
                    SRR_RTR: begin
                        crc15_use = 1'b1;
                        crc_fd_use = 1'b1;
                        field_next = IDE;
                    end
                    IDE: begin
                        crc15_use = 1'b1;
                        crc_fd_use = 1'b1;
                        field_next = c_bit ? EXTENDED : FDF;
                        counter_next = 5'd0;
                    end
                    EXTENDED: begin
                        crc15_use = 1'b1;
                        crc_fd_use = 1'b1;
                        if (counter == 5'd17) begin
                            field_next = RTR_EXTENDED;
                        end
                    end
                    RTR_EXTENDED: begin
                        crc15_use = 1'b1;
                        crc_fd_use = 1'b1;
                        field_next = FDF;
                    end
                    FDF: begin
                        crc15_use = 1'b1;
                        crc_fd_use = 1'b1;
                        counter_next = 5'd0;
                        field_next = c_bit ? RES : (extended ? R0 : DLC);
                    end
                    R0: begin
                        crc15_use = 1'b1;
                        crc_fd_use = 1'b1;
                        counter_next = 5'd0;
                        field_next = DLC;
                    end
                    RES: begin
                        crc15_use = 1'b1;
                        crc_fd_use = 1'b1;
                        if (c_bit) begin
                            finish = 1'b1;
                            outcome = FORM_ERROR;
                        end
                        field_next = BRS;
                    end
                    BRS: begin
                        crc15_use = 1'b1;
                        crc_fd_use = 1'b1;
                        to_data = c_bit;
                        field_next = ESI;
                    end
                    ESI: begin
                        crc15_use = 1'b1;
                        crc_fd_use = 1'b1;
                        counter_next = 5'd0;
                        field_next = DLC;
                    end
                    DLC: begin
                        crc15_use = 1'b1;
                        crc_fd_use = 1'b1;
                        if (counter == 5'd3) begin
                            counter_next = 5'd0;
                            if (dlc_length == 7'd0 || (!flexible && remote)) begin
                                field_next = flexible ? STUFF_COUNT : CRC_CLASSIC;
                                entering_crc = flexible;
                            end else begin
                                field_next = DATA;
                            end
                        end
                    end
                    DATA: begin
                        crc15_use = 1'b1;
                        crc_fd_use = 1'b1;
                        counter_next = 5'd0;
                        if (byte_bits == 3'd7) begin
                            byte_valid = 1'b1;
                            if (byte_count + 7'd1 == length) begin
                                field_next = flexible ? STUFF_COUNT : CRC_CLASSIC;
                                entering_crc = flexible;
                            end
                        end
                    end
                    CRC_CLASSIC: begin
                        crc15_use = 1'b1;
                        if (counter == 5'd14) begin
                            field_next = CRC_DELIMITER;
                            if (crc15_step(crc15, c_bit) != 15'd0) begin
                                finish = 1'b1;
                                outcome = CRC_ERROR;
                            end
                        end
                    end
                    STUFF_COUNT: begin
                        crc_fd_use = 1'b1;
                        if (counter == 5'd3) begin
                            field_next = CRC_FD;
                            counter_next = 5'd0;
                            if (shift[2:0] != gray || c_bit != ^gray) begin
                                finish = 1'b1;
                                outcome = CRC_ERROR;
                            end
                        end
                    end
                    CRC_FD: begin
                        crc_fd_use = 1'b1;
                        if (counter == (length > 7'd16 ? 5'd20 : 5'd16)) begin
                            field_next = CRC_DELIMITER;
                            if (length > 7'd16 ? (crc21_step(crc21, c_bit) != 21'd0)
                                               : (crc17_step(crc17, c_bit) != 17'd0)) begin
                                finish = 1'b1;
                                outcome = CRC_ERROR;
                            end
                        end
                    end
                    CRC_DELIMITER: begin
                        to_nominal = fast;
                        field_next = ACK_SLOT;
                        if (!c_bit) begin
                            finish = 1'b1;
                            outcome = FORM_ERROR;
                        end
                    end
                    ACK_SLOT: begin
                        field_next = ACK_DELIMITER;
                    end
                    ACK_DELIMITER: begin
                        field_next = EOF;
                        counter_next = 5'd0;
                        if (!c_bit) begin
                            finish = 1'b1;
                            outcome = FORM_ERROR;
                        end
                    end
                    EOF: begin
                        if (!c_bit) begin
                            finish = 1'b1;
                            outcome = FORM_ERROR;
                        end else if (counter == 5'd6) begin
                            finish = 1'b1;
                        end
                    end
                    default: begin
                        field_next = HUNT;
                    end
                endcase
            end

            if (finish) begin
                field_next = HUNT;
                to_data = 1'b0;
                to_nominal = fast;
            end
        end
    end

    // Results
    assign id = {ident[9:0], c_bit};
    assign byte_data = {shift[6:0], c_bit};
    assign byte_index = {4'd0, byte_count};
    assign frame_end = finish;
    assign end_protocol = flexible ? 2'd2 : 2'd1;
    assign end_outcome = outcome;
    assign end_id = ident_done ? ident : 11'd0;
    assign end_id_known = ident_done;
    assign end_dlc = dlc_done ? dlc : 4'd0;
    assign end_length = (dlc_done && !(remote && !flexible)) ? {4'd0, length} : 11'd0;
    assign end_has_data = outcome == GOOD && dlc_done && !(remote && !flexible);
    assign end_position = c_position;
    assign in_frame = field != HUNT && field != START;
    assign hunting = field == HUNT;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            field <= HUNT;
            counter <= '0;
            ident <= '0;
            ident_done <= 1'b0;
            remote <= 1'b0;
            extended <= 1'b0;
            flexible <= 1'b0;
            fast <= 1'b0;
            dlc <= '0;
            dlc_done <= 1'b0;
            length <= '0;
            shift <= '0;
            byte_bits <= '0;
            byte_count <= '0;
            crc15 <= '0;
            crc17 <= '0;
            crc21 <= '0;
            stuff_total <= '0;
            dynamic <= 1'b0;
            fixed_due <= 1'b0;
            fixed_group <= '0;
            switch_request <= 1'b0;
            switch_to_data <= 1'b0;
            switch_position <= '0;
            idle_restart <= 1'b0;
        end else if (!enable) begin
            field <= HUNT;
            fast <= 1'b0;
            dynamic <= 1'b0;
            fixed_due <= 1'b0;
            switch_request <= 1'b0;
            idle_restart <= 1'b0;
        end else begin
            field <= field_next;
            switch_request <= to_data || to_nominal;
            switch_to_data <= to_data;
            switch_position <= c_position;
            idle_restart <= finish && outcome != GOOD;

            if (c_valid && field_start != HUNT) begin
                counter <= counter_next;
            end

            if (frame_start) begin
                ident_done <= 1'b0;
                remote <= 1'b0;
                extended <= 1'b0;
                flexible <= 1'b0;
                fast <= 1'b0;
                dlc_done <= 1'b0;
                length <= '0;
                byte_bits <= '0;
                byte_count <= '0;
                stuff_total <= '0;
                dynamic <= 1'b1;
                fixed_due <= 1'b0;
                fixed_group <= '0;
                crc15 <= 15'd0;
                crc17 <= crc17_step(17'h10000, 1'b0);
                crc21 <= crc21_step(21'h100000, 1'b0);
            end

            if (stuff_bit && !finish) begin
                crc17 <= crc17_step(crc17, c_bit);
                crc21 <= crc21_step(crc21, c_bit);
                stuff_total <= stuff_total + 3'd1;
            end

            if (fixed_bit && !finish) begin
                fixed_due <= 1'b0;
                dynamic <= 1'b0;
            end

            if (field_bit) begin
                shift <= {shift[5:0], c_bit};
                if (crc15_use) begin
                    crc15 <= crc15_step(crc15, c_bit);
                end
                if (crc_fd_use) begin
                    crc17 <= crc17_step(crc17, c_bit);
                    crc21 <= crc21_step(crc21, c_bit);
                end
                case (field_start)
                    IDENT: begin
                        ident <= {ident[9:0], c_bit};
                        if (counter == 5'd10) begin
                            ident_done <= 1'b1;
                        end
                    end
                    SRR_RTR: remote <= c_bit;
                    IDE: extended <= c_bit;
                    RTR_EXTENDED: remote <= c_bit;
                    FDF: flexible <= c_bit;
                    BRS: fast <= c_bit;
                    DLC: begin
                        dlc <= {dlc[2:0], c_bit};
                        if (counter == 5'd3) begin
                            dlc_done <= 1'b1;
                            length <= dlc_length;
                        end
                    end
                    DATA: begin
                        byte_bits <= byte_bits + 3'd1;
                        if (byte_bits == 3'd7) begin
                            byte_count <= byte_count + 7'd1;
                        end
                    end
                    CRC_DELIMITER: begin
                        fast <= 1'b0;
                        dynamic <= 1'b0;
                    end
                    default: begin
                    end
                endcase

                if (field_start == STUFF_COUNT || field_start == CRC_FD) begin
                    fixed_group <= fixed_group + 2'd1;
                    if (fixed_group == 2'd3) begin
                        fixed_due <= 1'b1;
                    end
                end

                // Dynamic stuffing stays on for one more bit, so five equal
                // bits at the end of the data field still get their stuff bit
                // ahead of the first fixed one.
                if (entering_crc) begin
                    fixed_due <= 1'b1;
                    fixed_group <= '0;
                end
            end

            if (finish) begin
                fast <= 1'b0;
                dynamic <= 1'b0;
                fixed_due <= 1'b0;
            end
        end
    end

endmodule
