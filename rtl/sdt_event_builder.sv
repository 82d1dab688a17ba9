// Frame-end pipeline from frame_end (cycle T+12) to the lane event (cycle T+18).
// The frame's fields are taken at frame_end with the zeroing rules already
// applied and move one stage a cycle. Stage 3 marks the window bytes that lie
// inside the data field, the comparators take the bank in stage 4, stage 5
// reduces their matches to hits and an offset, and the event leaves from the
// south-edge register in the next cycle. The frame's class is taken in
// stage 4, when even a lookup started in the cycle of frame_end has returned.

module sdt_event_builder #(
    parameter int COMPARATORS = 4
) (
    input  logic                          clk,
    input  logic                          rst_n,
    input  logic [7:0]                    compare_base,

    input  logic                          frame_end,
    input  logic [1:0]                    end_protocol,
    input  logic [1:0]                    end_outcome,
    input  logic [10:0]                   end_id,
    input  logic                          end_id_known,
    input  logic [3:0]                    end_pid_dlc,
    input  logic [10:0]                   end_length,
    input  logic                          end_has_data,
    input  logic [3:0]                    end_position,
    input  logic                          end_token,
    input  logic [15:0]                   first_data,

    output logic [COMPARATORS+6:0]        window_valid,
    input  logic [COMPARATORS-1:0][7:0]   match,

    output logic                          class_capture,
    output logic                          frame_done,
    output logic                          good_token,
    input  logic [3:0]                    frame_class,

    output logic                          event_valid,
    output logic [63:0]                   event_data
);

    localparam int STAGES = 5;
    localparam int WINDOW_BYTES = COMPARATORS + 7;

    typedef struct packed {
        logic [1:0]  protocol;
        logic [1:0]  outcome;
        logic [10:0] identifier;
        logic        id_known;
        logic [3:0]  position;
        logic [3:0]  pid_dlc;
        logic [9:0]  length;
        logic [15:0] first_data;
        logic        good_token;
        logic        compare;
    } frame_fields_t;

    frame_fields_t     fields [STAGES];
    frame_fields_t     captured;
    logic [STAGES-1:0] stage_valid;
    logic              good;
    logic [11:0]       remaining;
    logic [11:0]       remaining_delayed;
    logic [1:0]        first_keep;
    logic [7:0]        hits;
    logic [2:0]        offset;
    logic [COMPARATORS-1:0] offset_hit;
    logic [2:0]        first_offset;

    // Fields at frame end
    assign good = (end_outcome == 2'd0);

    always_comb begin
        captured.protocol = end_protocol;
        captured.outcome = end_outcome;
        captured.identifier = end_id_known ? end_id : 11'd0;
        captured.id_known = end_id_known;
        captured.position = end_position;
        captured.pid_dlc = end_pid_dlc;
        if (!good) begin
            captured.length = 10'd0;
        end else if (end_length[10]) begin
            captured.length = 10'd1023;
        end else begin
            captured.length = end_length[9:0];
        end
        captured.first_data = 16'd0;
        captured.good_token = good & end_token;
        captured.compare = good & end_has_data;
    end

    // Stage registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= '0;
            for (int stage = 0; stage < STAGES; stage++) begin
                fields[stage] <= '0;
            end
            remaining <= 12'd0;
            remaining_delayed <= 12'd0;
            first_keep <= 2'd0;
        end else begin
            stage_valid <= {stage_valid[STAGES-2:0], frame_end};
            if (frame_end) begin
                fields[0] <= captured;
                remaining <= {1'b0, end_length} - {4'd0, compare_base};
                first_keep[1] <= good & (end_length != 11'd0);
                first_keep[0] <= good & (end_length > 11'd1);
            end
            fields[1] <= fields[0];
            fields[1].first_data <= first_data & {{8{first_keep[1]}}, {8{first_keep[0]}}};
            remaining_delayed <= remaining;
            for (int stage = 2; stage < STAGES; stage++) begin
                fields[stage] <= fields[stage - 1];
            end
        end
    end

    // Window bytes inside the data field, for the comparators in stage 4
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_valid <= '0;
        end else begin
            for (int slot = 0; slot < WINDOW_BYTES; slot++) begin
                window_valid[slot] <= ($signed(remaining_delayed) > $signed(12'(slot)));
            end
        end
    end

    // Hits and the lowest hitting offset
    always_comb begin
        for (int comparator = 0; comparator < COMPARATORS; comparator++) begin
            offset_hit[comparator] = |match[comparator];
        end
        first_offset = 3'd0;
        for (int comparator = COMPARATORS - 1; comparator >= 0; comparator--) begin
            if (offset_hit[comparator]) begin
                first_offset = 3'(comparator);
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hits <= 8'd0;
            offset <= 3'd0;
        end else begin
            for (int pattern = 0; pattern < 8; pattern++) begin
                hits[pattern] <= 1'b0;
                for (int comparator = 0; comparator < COMPARATORS; comparator++) begin
                    if (fields[3].compare & match[comparator][pattern]) begin
                        hits[pattern] <= 1'b1;
                    end
                end
            end
            offset <= fields[3].compare ? first_offset : 3'd0;
        end
    end

    // Lane event at the south edge
    assign class_capture = stage_valid[2];
    assign frame_done = stage_valid[STAGES-1];
    assign good_token = fields[STAGES-1].good_token;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            event_valid <= 1'b0;
            event_data <= 64'd0;
        end else begin
            event_valid <= frame_done;
            if (frame_done) begin
                event_data[63:62] <= fields[STAGES-1].protocol;
                event_data[61:60] <= fields[STAGES-1].outcome;
                event_data[59:49] <= fields[STAGES-1].identifier;
                event_data[48:45] <= fields[STAGES-1].id_known ? frame_class : 4'd0;
                event_data[44:37] <= hits;
                event_data[36:34] <= offset;
                event_data[33:30] <= fields[STAGES-1].position;
                event_data[29:26] <= fields[STAGES-1].pid_dlc;
                event_data[25:16] <= fields[STAGES-1].length;
                event_data[15:0] <= fields[STAGES-1].first_data;
            end
        end
    end

endmodule
