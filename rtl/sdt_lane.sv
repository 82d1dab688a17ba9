// Lane partition: decoder, qualifier, pattern bank, comparators and event builder

module sdt_lane #(
    parameter int COMPARATORS = 2
) (
    input  logic        clk_sample,
    input  logic        rst_sample_n,
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [3:0]  scan_in,
    output logic [3:0]  scan_out,

    input  logic [15:0] in_data,
    input  logic        in_valid,
    output logic        in_ready,

    output logic        event_valid,
    output logic [63:0] event_data,

    input  logic        reg_req,
    input  logic        reg_write,
    input  logic [5:0]  reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata
);

    logic        lane_rst_n;

    logic [1:0]  mode;
    logic [23:0] nco_nominal;
    logic [23:0] nco_data;
    logic [7:0]  sample_point_nominal;
    logic [7:0]  sample_point_data;
    logic [3:0]  loop_p_shift;
    logic [3:0]  loop_i_shift;
    logic [7:0]  compare_base;

    logic        id_valid;
    logic [10:0] id;
    logic        byte_valid;
    logic [7:0]  byte_data;
    logic [10:0] byte_index;
    logic        frame_end;
    logic [1:0]  end_protocol;
    logic [1:0]  end_outcome;
    logic [10:0] end_id;
    logic        end_id_known;
    logic [3:0]  end_pid_dlc;
    logic [10:0] end_length;
    logic        end_has_data;
    logic [3:0]  end_position;
    logic        end_token;
    logic        decoded_frame_end;
    logic [1:0]  decoded_end_protocol;
    logic [1:0]  decoded_end_outcome;
    logic [10:0] decoded_end_id;
    logic        decoded_end_id_known;
    logic [3:0]  decoded_end_pid_dlc;
    logic [10:0] decoded_end_length;
    logic        decoded_end_has_data;
    logic [3:0]  decoded_end_position;
    logic        decoded_end_token;
    logic        in_frame;
    logic        data_phase;
    logic        waiting_idle;

    logic        qualifier_write_request;
    logic        qualifier_read_request;
    logic        qualifier_clear_request;
    logic [7:0]  qualifier_row;
    logic [31:0] qualifier_write_data;
    logic        qualifier_done;
    logic [31:0] qualifier_read_data;
    logic        class_valid;
    logic [3:0]  class_value;

    logic        pattern_write_request;
    logic        pattern_read_request;
    logic        pattern_clear_request;
    logic [6:0]  pattern_number;
    logic [63:0] table_value;
    logic [63:0] table_mask;
    logic        pattern_done;
    logic        pattern_value_valid;
    logic        pattern_mask_valid;
    logic [63:0] pattern_read_data;

    logic        load_request;
    logic [3:0]  load_class;
    logic        load_abort;
    logic        load_busy;
    logic [3:0]  bank_class;
    logic        bank_class_valid;
    logic [7:0][63:0] pattern_value;
    logic [7:0][63:0] pattern_mask;

    logic [COMPARATORS+6:0][7:0] window_data;
    logic [COMPARATORS+6:0]      window_valid;
    logic [15:0]                 first_data;
    logic [COMPARATORS-1:0][7:0] match;
    logic                        class_capture;
    logic                        frame_done;
    logic                        good_token;
    logic [3:0]                  frame_class;

    // Scan chains are stitched in the layout.
    assign scan_out = 4'd0;

    sdt_lane_reset u_reset (
        .clk(clk_sample),
        .rst_n(rst_sample_n),
        .test_mode(test_mode),
        .reset_stage(in_ready),
        .lane_rst_n(lane_rst_n)
    );

    sdt_lane_decode u_decode (
        .clk(clk_sample),
        .rst_n(lane_rst_n),
        .in_data(in_data),
        .in_valid(in_valid),
        .mode(mode),
        .nco_nominal(nco_nominal),
        .nco_data(nco_data),
        .sample_point_nominal(sample_point_nominal),
        .sample_point_data(sample_point_data),
        .loop_p_shift(loop_p_shift),
        .loop_i_shift(loop_i_shift),
        .id_valid(id_valid),
        .id(id),
        .byte_valid(byte_valid),
        .byte_data(byte_data),
        .byte_index(byte_index),
        .frame_end(decoded_frame_end),
        .end_protocol(decoded_end_protocol),
        .end_outcome(decoded_end_outcome),
        .end_id(decoded_end_id),
        .end_id_known(decoded_end_id_known),
        .end_pid_dlc(decoded_end_pid_dlc),
        .end_length(decoded_end_length),
        .end_has_data(decoded_end_has_data),
        .end_position(decoded_end_position),
        .end_token(decoded_end_token),
        .in_frame(in_frame),
        .data_phase(data_phase),
        .waiting_idle(waiting_idle)
    );

    // Frame-end delay
    // The frame's end is held FRAME_END_DELAY cycles before the back end
    // takes it, so that the comparators read the bank late enough. A
    // zero-length USB data packet can end 16 cycles after its token's
    // identifier, and the lookup and bank load take 21.
    localparam int FRAME_END_DELAY = 6;

    typedef struct packed {
        logic        frame_end;
        logic [1:0]  protocol;
        logic [1:0]  outcome;
        logic [10:0] id;
        logic        id_known;
        logic [3:0]  pid_dlc;
        logic [10:0] length;
        logic        has_data;
        logic [3:0]  position;
        logic        token;
    } frame_end_t;

    frame_end_t decoded_end;
    frame_end_t end_delay [FRAME_END_DELAY];

    assign decoded_end.frame_end = decoded_frame_end;
    assign decoded_end.protocol = decoded_end_protocol;
    assign decoded_end.outcome = decoded_end_outcome;
    assign decoded_end.id = decoded_end_id;
    assign decoded_end.id_known = decoded_end_id_known;
    assign decoded_end.pid_dlc = decoded_end_pid_dlc;
    assign decoded_end.length = decoded_end_length;
    assign decoded_end.has_data = decoded_end_has_data;
    assign decoded_end.position = decoded_end_position;
    assign decoded_end.token = decoded_end_token;

    always_ff @(posedge clk_sample or negedge lane_rst_n) begin
        if (!lane_rst_n) begin
            for (int stage = 0; stage < FRAME_END_DELAY; stage++) begin
                end_delay[stage] <= '0;
            end
        end else begin
            end_delay[0] <= decoded_end;
            for (int stage = 1; stage < FRAME_END_DELAY; stage++) begin
                end_delay[stage] <= end_delay[stage - 1];
            end
        end
    end

    assign frame_end = end_delay[FRAME_END_DELAY-1].frame_end;
    assign end_protocol = end_delay[FRAME_END_DELAY-1].protocol;
    assign end_outcome = end_delay[FRAME_END_DELAY-1].outcome;
    assign end_id = end_delay[FRAME_END_DELAY-1].id;
    assign end_id_known = end_delay[FRAME_END_DELAY-1].id_known;
    assign end_pid_dlc = end_delay[FRAME_END_DELAY-1].pid_dlc;
    assign end_length = end_delay[FRAME_END_DELAY-1].length;
    assign end_has_data = end_delay[FRAME_END_DELAY-1].has_data;
    assign end_position = end_delay[FRAME_END_DELAY-1].position;
    assign end_token = end_delay[FRAME_END_DELAY-1].token;

    sdt_lane_registers u_registers (
        .clk(clk_sample),
        .rst_n(lane_rst_n),
        .reg_req(reg_req),
        .reg_write(reg_write),
        .reg_addr(reg_addr),
        .reg_wdata(reg_wdata),
        .reg_ack(reg_ack),
        .reg_rdata(reg_rdata),
        .mode(mode),
        .nco_nominal(nco_nominal),
        .nco_data(nco_data),
        .sample_point_nominal(sample_point_nominal),
        .sample_point_data(sample_point_data),
        .loop_p_shift(loop_p_shift),
        .loop_i_shift(loop_i_shift),
        .compare_base(compare_base),
        .frame_end(frame_end),
        .end_outcome(end_outcome),
        .in_frame(in_frame),
        .data_phase(data_phase),
        .waiting_idle(waiting_idle),
        .qualifier_write_request(qualifier_write_request),
        .qualifier_read_request(qualifier_read_request),
        .qualifier_clear_request(qualifier_clear_request),
        .qualifier_row(qualifier_row),
        .qualifier_write_data(qualifier_write_data),
        .qualifier_done(qualifier_done),
        .qualifier_read_data(qualifier_read_data),
        .pattern_write_request(pattern_write_request),
        .pattern_read_request(pattern_read_request),
        .pattern_clear_request(pattern_clear_request),
        .pattern_number(pattern_number),
        .pattern_value(table_value),
        .pattern_mask(table_mask),
        .pattern_done(pattern_done),
        .pattern_value_valid(pattern_value_valid),
        .pattern_mask_valid(pattern_mask_valid),
        .pattern_read_data(pattern_read_data)
    );

    sdt_qualifier u_qualifier (
        .clk(clk_sample),
        .rst_n(lane_rst_n),
        .lookup_valid(id_valid),
        .lookup_id(id),
        .class_valid(class_valid),
        .class_value(class_value),
        .table_write_request(qualifier_write_request),
        .table_read_request(qualifier_read_request),
        .table_clear_request(qualifier_clear_request),
        .table_row(qualifier_row),
        .table_write_data(qualifier_write_data),
        .table_done(qualifier_done),
        .table_read_data(qualifier_read_data)
    );

    sdt_class_tracker u_class_tracker (
        .clk(clk_sample),
        .rst_n(lane_rst_n),
        .usb_mode(mode == 2'd1),
        .id_valid(id_valid),
        .class_valid(class_valid),
        .class_value(class_value),
        .frame_end(frame_end),
        .class_capture(class_capture),
        .frame_done(frame_done),
        .good_token(good_token),
        .frame_class(frame_class),
        .load_busy(load_busy),
        .bank_class(bank_class),
        .bank_class_valid(bank_class_valid),
        .load_request(load_request),
        .load_class(load_class),
        .load_abort(load_abort)
    );

    sdt_pattern_bank u_pattern_bank (
        .clk(clk_sample),
        .rst_n(lane_rst_n),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .load_request(load_request),
        .load_class(load_class),
        .load_abort(load_abort),
        .load_busy(load_busy),
        .bank_class(bank_class),
        .bank_class_valid(bank_class_valid),
        .table_write_request(pattern_write_request),
        .table_read_request(pattern_read_request),
        .table_clear_request(pattern_clear_request),
        .table_pattern(pattern_number),
        .table_value(table_value),
        .table_mask(table_mask),
        .table_done(pattern_done),
        .table_value_valid(pattern_value_valid),
        .table_mask_valid(pattern_mask_valid),
        .table_read_data(pattern_read_data),
        .pattern_value(pattern_value),
        .pattern_mask(pattern_mask)
    );

    sdt_byte_window #(
        .COMPARATORS(COMPARATORS)
    ) u_byte_window (
        .clk(clk_sample),
        .rst_n(lane_rst_n),
        .compare_base(compare_base),
        .byte_valid(byte_valid),
        .byte_data(byte_data),
        .byte_index(byte_index),
        .window_data(window_data),
        .first_data(first_data)
    );

    // Comparator k sees window bytes k to k+7
    for (genvar comparator = 0; comparator < COMPARATORS; comparator++) begin : g_comparator
        sdt_comparator u_comparator (
            .clk(clk_sample),
            .rst_n(lane_rst_n),
            .window_data(window_data[comparator +: 8]),
            .window_valid(window_valid[comparator +: 8]),
            .pattern_value(pattern_value),
            .pattern_mask(pattern_mask),
            .match(match[comparator])
        );
    end

    sdt_event_builder #(
        .COMPARATORS(COMPARATORS)
    ) u_event_builder (
        .clk(clk_sample),
        .rst_n(lane_rst_n),
        .compare_base(compare_base),
        .frame_end(frame_end),
        .end_protocol(end_protocol),
        .end_outcome(end_outcome),
        .end_id(end_id),
        .end_id_known(end_id_known),
        .end_pid_dlc(end_pid_dlc),
        .end_length(end_length),
        .end_has_data(end_has_data),
        .end_position(end_position),
        .end_token(end_token),
        .first_data(first_data),
        .window_valid(window_valid),
        .match(match),
        .class_capture(class_capture),
        .frame_done(frame_done),
        .good_token(good_token),
        .frame_class(frame_class),
        .event_valid(event_valid),
        .event_data(event_data)
    );

endmodule
