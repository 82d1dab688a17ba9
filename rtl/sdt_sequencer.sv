// Event sequencer and record selection
//
// The first stage matches each released event against the four stage masks
// and the record filter, and tests its T against the window of the stage the
// sequence waits in. The second stage keeps the sequence state and makes the
// trigger request on a match at the last stage. Records then pass through an
// eight-slot line, long enough for the trigger to decide every request, so
// that bit 62 can say whether the request fired.

module sdt_sequencer (
    input  logic             clk,
    input  logic             rst_n,
    input  logic [7:0]       time_low,
    input  logic             released_valid,
    input  logic [1:0]       released_lane,
    input  logic [31:0]      released_time,
    input  logic [63:0]      released_event,
    input  logic             record_enable,
    input  logic [31:0]      record_filter,
    input  logic [2:0]       stages,
    input  logic [3:0][31:0] stage_match,
    input  logic [3:0][23:0] stage_window,
    output logic             request_valid,
    output logic [3:0]       request_position,
    output logic [7:0]       request_remaining,
    input  logic             arriving_fired,
    input  logic             arriving_held,
    input  logic             held_decided,
    input  logic             held_fired,
    output logic [1:0]       last_request_lane,
    output logic [31:0]      last_request_time,
    output logic [63:0]      last_request_event,
    output logic             record_valid,
    output logic [63:0]      record_data
);

    // Event fields
    logic [1:0] event_outcome;
    logic [3:0] event_class;
    logic [7:0] event_hits;

    assign event_outcome = released_event[61:60];
    assign event_class = released_event[48:45];
    assign event_hits = released_event[44:37];

    // Stage and filter matching
    logic [3:0] stage_hit;
    logic       filter_pass;

    always_comb begin
        for (int stage = 0; stage < 4; stage++) begin
            stage_hit[stage] = stage_match[stage][5'(released_lane)]
                && stage_match[stage][4 + event_outcome]
                && stage_match[stage][16 + event_class]
                && (stage_match[stage][15:8] == 8'd0 || (stage_match[stage][15:8] & event_hits) != 8'd0);
        end
        filter_pass = record_filter[5'(released_lane)]
            && record_filter[4 + event_outcome]
            && record_filter[16 + event_class];
    end

    // Window tests
    // The stored test compares T with the window end of the event that moved
    // the sequence on. 25 bits of T suffice, because the guard below closes
    // the window long before T could run 2^24 past that end. The recent test
    // is for an event released in the cycle after the one that is moving the
    // sequence on just now. The two T are at most 17 apart (16 cycles of
    // waiting in the merge plus one), so five bits of the difference do.
    logic        matched_valid;
    logic [31:0] matched_time;
    logic [24:0] stage_time;
    logic [23:0] window_length;
    logic [4:0]  recent_difference;
    logic [2:0]  recent_within;
    logic        stored_within;

    always_comb begin
        recent_difference = released_time[4:0] - matched_time[4:0];
        for (int stage = 0; stage < 3; stage++) begin
            recent_within[stage] = stage_window[stage][23:5] != '0 || recent_difference <= stage_window[stage][4:0];
        end
        stored_within = $signed(stage_time + 25'(window_length) - released_time[24:0]) >= 25'sd0;
    end

    logic [3:0]  matched_stage_hit;
    logic        matched_filter_pass;
    logic [2:0]  matched_recent_within;
    logic        matched_stored_within;
    logic [1:0]  matched_lane;
    logic [63:0] matched_event;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            matched_valid <= 1'b0;
            matched_stage_hit <= '0;
            matched_filter_pass <= 1'b0;
            matched_recent_within <= '0;
            matched_stored_within <= 1'b0;
            matched_lane <= '0;
        end else begin
            matched_valid <= released_valid;
            matched_stage_hit <= stage_hit;
            matched_filter_pass <= filter_pass;
            matched_recent_within <= recent_within;
            matched_stored_within <= stored_within;
            matched_lane <= released_lane;
        end
    end

    always_ff @(posedge clk) begin
        matched_time <= released_time;
        matched_event <= released_event;
    end

    // Sequence state
    logic [1:0]  current_stage;
    logic        previous_advanced;
    logic        window_closed;
    logic [24:0] guard_count;
    logic        sequence_enabled;
    logic [1:0]  last_stage;
    logic        recent_open;
    logic        window_open;
    logic [1:0]  effective_stage;
    logic        stage_matched;
    logic        sequence_complete;
    logic        sequence_advance;

    always_comb begin
        sequence_enabled = stages != 3'd0;
        if (stages > 3'd4) begin
            last_stage = 2'd3;
        end else begin
            last_stage = 2'(stages - 3'd1);
        end

        case (current_stage)
            2'd1: recent_open = matched_recent_within[0];
            2'd2: recent_open = matched_recent_within[1];
            default: recent_open = matched_recent_within[2];
        endcase
        if (previous_advanced) begin
            window_open = recent_open;
        end else begin
            window_open = matched_stored_within;
        end

        if (current_stage > last_stage || (current_stage != 2'd0 && (window_closed || (matched_valid && !window_open)))) begin
            effective_stage = 2'd0;
        end else begin
            effective_stage = current_stage;
        end

        stage_matched = matched_valid && sequence_enabled && matched_stage_hit[effective_stage];
        sequence_complete = stage_matched && effective_stage == last_stage;
        sequence_advance = stage_matched && effective_stage != last_stage;
    end

    // Window of the next stage
    // The advancing event was checked against stage 0 or the current stage,
    // so the wide select waits only for that choice.
    logic [23:0] advance_window;

    always_comb begin
        if (effective_stage == 2'd0) begin
            advance_window = stage_window[0];
        end else begin
            advance_window = stage_window[current_stage];
        end
    end

    // Window guard
    // The guard counts down from STAGE_WINDOW[s] to -15 and then closes the
    // window, so stage s is left to events released up to STAGE_WINDOW[s] + 16
    // cycles after the stage-s event. No event of the window comes later, and
    // closing then keeps the 25-bit test within its range.
    localparam logic [24:0] GUARD_LAST = -25'd15;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            current_stage <= '0;
            previous_advanced <= 1'b0;
            window_closed <= 1'b1;
            guard_count <= '0;
            stage_time <= '0;
            window_length <= '0;
        end else begin
            previous_advanced <= sequence_advance;
            if (sequence_complete) begin
                current_stage <= 2'd0;
                window_closed <= 1'b1;
            end else if (sequence_advance) begin
                current_stage <= effective_stage + 2'd1;
                window_closed <= 1'b0;
                guard_count <= 25'(advance_window);
                stage_time <= matched_time[24:0];
                window_length <= advance_window;
            end else begin
                current_stage <= effective_stage;
                if (!window_closed) begin
                    guard_count <= guard_count - 25'd1;
                    window_closed <= guard_count == GUARD_LAST;
                end
            end
        end
    end

    // Trigger request
    // The request is due at edge T+27 and is seen by the trigger stage in the
    // cycle after this register loads, so the cycles left are T+26 less now.
    localparam logic [7:0] DUE_OFFSET = 8'd26;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_valid <= 1'b0;
            request_position <= '0;
            request_remaining <= '0;
            last_request_lane <= '0;
        end else begin
            request_valid <= sequence_complete;
            if (sequence_complete) begin
                request_position <= matched_event[33:30];
                request_remaining <= matched_time[7:0] + DUE_OFFSET - time_low;
                last_request_lane <= matched_lane;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_request_time <= '0;
            last_request_event <= '0;
        end else if (sequence_complete) begin
            last_request_time <= matched_time;
            last_request_event <= matched_event;
        end
    end

    // Record line
    // Slot 1 takes the record together with its request, and the queue takes
    // it from slot 8. A request is decided when it arrives or while it is
    // held, at most five cycles later, and the decision is written into the
    // record wherever it is in the line. Bits 63 and 61 are left for the
    // queue and bit 62 is kept from slot 2 on.
    localparam int SLOTS = 8;

    logic [SLOTS:1]       slot_valid;
    logic [SLOTS:1][60:0] slot_fields;
    logic [SLOTS:2]       slot_fired;
    logic [SLOTS-1:2]     slot_held;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_valid <= '0;
            slot_fired <= '0;
            slot_held <= '0;
        end else begin
            slot_valid <= {slot_valid[SLOTS-1:1], matched_valid && ((record_enable && matched_filter_pass) || sequence_complete)};
            slot_fired[2] <= arriving_fired;
            slot_held[2] <= arriving_held;
            for (int slot = 3; slot <= SLOTS; slot++) begin
                slot_fired[slot] <= slot_fired[slot-1] || (slot_held[slot-1] && held_fired);
            end
            for (int slot = 3; slot < SLOTS; slot++) begin
                slot_held[slot] <= slot_held[slot-1] && !held_decided;
            end
        end
    end

    always_ff @(posedge clk) begin
        slot_fields[1] <= {
            matched_lane,
            matched_event[63:62],
            matched_event[61:60],
            matched_event[59:49],
            matched_event[48:45],
            matched_event[44:37],
            matched_event[36:34],
            matched_time[24:0],
            matched_event[33:30]
        };
        for (int slot = 2; slot <= SLOTS; slot++) begin
            slot_fields[slot] <= slot_fields[slot-1];
        end
    end

    always_ff @(posedge clk) begin
        if (rst_n && slot_held[SLOTS-1]) begin
            assert (held_decided)
                else $error("record enters the last slot with its trigger request undecided");
        end
    end

    assign record_valid = slot_valid[SLOTS];
    assign record_data = {1'b0, slot_fired[SLOTS], 1'b0, slot_fields[SLOTS]};

endmodule
