// Decoder stand-in for the lane unit bench, driven by the bench itself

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

    assign id_valid = sdt_lane_tb.decode_id_valid;
    assign id = sdt_lane_tb.decode_id;
    assign byte_valid = sdt_lane_tb.decode_byte_valid;
    assign byte_data = sdt_lane_tb.decode_byte_data;
    assign byte_index = sdt_lane_tb.decode_byte_index;
    assign frame_end = sdt_lane_tb.decode_frame_end;
    assign end_protocol = sdt_lane_tb.decode_end_protocol;
    assign end_outcome = sdt_lane_tb.decode_end_outcome;
    assign end_id = sdt_lane_tb.decode_end_id;
    assign end_id_known = sdt_lane_tb.decode_end_id_known;
    assign end_pid_dlc = sdt_lane_tb.decode_end_pid_dlc;
    assign end_length = sdt_lane_tb.decode_end_length;
    assign end_has_data = sdt_lane_tb.decode_end_has_data;
    assign end_position = sdt_lane_tb.decode_end_position;
    assign end_token = sdt_lane_tb.decode_end_token;
    assign in_frame = sdt_lane_tb.decode_in_frame;
    assign data_phase = sdt_lane_tb.decode_data_phase;
    assign waiting_idle = sdt_lane_tb.decode_waiting_idle;

endmodule
