// Lane front end: input register, digital PLL and the protocol framers

module sdt_lane_decode (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [15:0] in_data,
    input  logic        in_valid,
    input  logic [1:0]  mode,
    input  logic [23:0] nco_nominal,
    input  logic [23:0] nco_data,
    input  logic [7:0]  sample_point_nominal,
    input  logic [7:0]  sample_point_data,
    input  logic [3:0]  loop_p_shift,
    input  logic [3:0]  loop_i_shift,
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
    output logic [3:0]  end_pid_dlc,
    output logic [10:0] end_length,
    output logic        end_has_data,
    output logic [3:0]  end_position,
    output logic        end_token,
    output logic        in_frame,
    output logic        data_phase,
    output logic        waiting_idle
);

    logic [15:0] word;
    logic        word_valid;

    sdt_input_register u_input_register (
        .clk(clk),
        .rst_n(rst_n),
        .in_data(in_data),
        .in_valid(in_valid),
        .word(word),
        .word_valid(word_valid)
    );

    // A mode change restarts the loop and the framers, which then wait for idle
    logic [1:0] mode_previous;
    logic       restart;
    logic       usb_enable;
    logic       can_enable;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mode_previous <= 2'd0;
        end else begin
            mode_previous <= mode;
        end
    end

    assign restart = mode != mode_previous;
    assign usb_enable = mode == 2'd1 && !restart;
    assign can_enable = mode == 2'd2 && !restart;

    // Bit recovery
    logic [2:0]  bit_count;
    logic [4:0]  bit_value;
    logic [19:0] bit_position;
    logic        bit_sync;
    logic        bit_quiet;
    logic        bit_reference;
    logic        switch_request;
    logic        switch_to_data;
    logic [3:0]  switch_position;
    logic        idle_restart;
    logic        loop_data_phase;
    logic        line_idle;

    sdt_dpll u_dpll (
        .clk(clk),
        .rst_n(rst_n),
        .mode(mode),
        .restart(restart),
        .word(word),
        .word_valid(word_valid),
        .nco_nominal(nco_nominal),
        .nco_data(nco_data),
        .sample_point_nominal(sample_point_nominal),
        .sample_point_data(sample_point_data),
        .loop_p_shift(loop_p_shift),
        .loop_i_shift(loop_i_shift),
        .switch_request(switch_request),
        .switch_to_data(switch_to_data),
        .switch_position(switch_position),
        .idle_restart(idle_restart),
        .bit_count(bit_count),
        .bit_value(bit_value),
        .bit_position(bit_position),
        .bit_sync(bit_sync),
        .bit_quiet(bit_quiet),
        .bit_reference(bit_reference),
        .data_phase(loop_data_phase),
        .line_idle(line_idle)
    );

    // USB high speed
    logic        usb_id_valid;
    logic [10:0] usb_id;
    logic        usb_byte_valid;
    logic [7:0]  usb_byte_data;
    logic [10:0] usb_byte_index;
    logic        usb_frame_end;
    logic [1:0]  usb_outcome;
    logic [10:0] usb_end_id;
    logic        usb_end_id_known;
    logic [3:0]  usb_pid;
    logic [10:0] usb_length;
    logic        usb_has_data;
    logic [3:0]  usb_position;
    logic        usb_token;
    logic        usb_in_frame;
    logic        usb_hunting;
    logic        usb_settling;

    sdt_usb_framer u_usb_framer (
        .clk(clk),
        .rst_n(rst_n),
        .enable(usb_enable),
        .bit_count(bit_count),
        .bit_value(bit_value),
        .bit_position(bit_position),
        .bit_sync(bit_sync),
        .bit_quiet(bit_quiet),
        .bit_reference(bit_reference),
        .id_valid(usb_id_valid),
        .id(usb_id),
        .byte_valid(usb_byte_valid),
        .byte_data(usb_byte_data),
        .byte_index(usb_byte_index),
        .frame_end(usb_frame_end),
        .end_outcome(usb_outcome),
        .end_id(usb_end_id),
        .end_id_known(usb_end_id_known),
        .end_pid(usb_pid),
        .end_length(usb_length),
        .end_has_data(usb_has_data),
        .end_position(usb_position),
        .end_token(usb_token),
        .in_frame(usb_in_frame),
        .hunting(usb_hunting),
        .settling(usb_settling)
    );

    // CAN and CAN FD
    logic        can_id_valid;
    logic [10:0] can_id;
    logic        can_byte_valid;
    logic [7:0]  can_byte_data;
    logic [10:0] can_byte_index;
    logic        can_frame_end;
    logic [1:0]  can_protocol;
    logic [1:0]  can_outcome;
    logic [10:0] can_end_id;
    logic        can_end_id_known;
    logic [3:0]  can_dlc;
    logic [10:0] can_length;
    logic        can_has_data;
    logic [3:0]  can_position;
    logic        can_in_frame;
    logic        can_hunting;

    sdt_can_framer u_can_framer (
        .clk(clk),
        .rst_n(rst_n),
        .enable(can_enable),
        .bit_count(bit_count),
        .bit_value(bit_value[0]),
        .bit_position(bit_position[3:0]),
        .bit_sync(bit_sync),
        .switch_request(switch_request),
        .switch_to_data(switch_to_data),
        .switch_position(switch_position),
        .idle_restart(idle_restart),
        .id_valid(can_id_valid),
        .id(can_id),
        .byte_valid(can_byte_valid),
        .byte_data(can_byte_data),
        .byte_index(can_byte_index),
        .frame_end(can_frame_end),
        .end_protocol(can_protocol),
        .end_outcome(can_outcome),
        .end_id(can_end_id),
        .end_id_known(can_end_id_known),
        .end_dlc(can_dlc),
        .end_length(can_length),
        .end_has_data(can_has_data),
        .end_position(can_position),
        .in_frame(can_in_frame),
        .hunting(can_hunting)
    );

    // Output registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            id_valid <= 1'b0;
            id <= '0;
            byte_valid <= 1'b0;
            byte_data <= '0;
            byte_index <= '0;
            frame_end <= 1'b0;
            end_protocol <= '0;
            end_outcome <= '0;
            end_id <= '0;
            end_id_known <= 1'b0;
            end_pid_dlc <= '0;
            end_length <= '0;
            end_has_data <= 1'b0;
            end_position <= '0;
            end_token <= 1'b0;
            in_frame <= 1'b0;
            data_phase <= 1'b0;
            waiting_idle <= 1'b0;
        end else if (usb_enable) begin
            id_valid <= usb_id_valid;
            id <= usb_id;
            byte_valid <= usb_byte_valid;
            byte_data <= usb_byte_data;
            byte_index <= usb_byte_index;
            frame_end <= usb_frame_end;
            end_protocol <= 2'd0;
            end_outcome <= usb_outcome;
            end_id <= usb_end_id;
            end_id_known <= usb_end_id_known;
            end_pid_dlc <= usb_pid;
            end_length <= usb_length;
            end_has_data <= usb_has_data;
            end_position <= usb_position;
            end_token <= usb_token;
            in_frame <= usb_in_frame;
            data_phase <= 1'b0;
            waiting_idle <= (usb_hunting && !line_idle) || usb_settling;
        end else if (can_enable) begin
            id_valid <= can_id_valid;
            id <= can_id;
            byte_valid <= can_byte_valid;
            byte_data <= can_byte_data;
            byte_index <= can_byte_index;
            frame_end <= can_frame_end;
            end_protocol <= can_protocol;
            end_outcome <= can_outcome;
            end_id <= can_end_id;
            end_id_known <= can_end_id_known;
            end_pid_dlc <= can_dlc;
            end_length <= can_length;
            end_has_data <= can_has_data;
            end_position <= can_position;
            end_token <= 1'b0;
            in_frame <= can_in_frame;
            data_phase <= loop_data_phase;
            waiting_idle <= can_hunting && !line_idle;
        end else begin
            id_valid <= 1'b0;
            byte_valid <= 1'b0;
            frame_end <= 1'b0;
            end_token <= 1'b0;
            in_frame <= 1'b0;
            data_phase <= 1'b0;
            waiting_idle <= mode != 2'd0;
        end
    end

endmodule
