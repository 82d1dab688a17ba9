// Event sequencer and record selection
//
// The first stage matches each released event against all four stage masks
// and the record filter in parallel. The second stage keeps the sequence
// state: the current stage and a window countdown loaded by the stage that
// matched. An expired window puts the sequence back at stage 0 before the
// next event is checked. A match at the last stage makes a trigger request,
// and the event goes to the record queue if it is filtered in or triggers.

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

    logic        matched_valid;
    logic [3:0]  matched_stage_hit;
    logic        matched_filter_pass;
    logic [1:0]  matched_lane;
    logic [31:0] matched_time;
    logic [63:0] matched_event;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            matched_valid <= 1'b0;
            matched_stage_hit <= '0;
            matched_filter_pass <= 1'b0;
            matched_lane <= '0;
        end else begin
            matched_valid <= released_valid;
            matched_stage_hit <= stage_hit;
            matched_filter_pass <= filter_pass;
            matched_lane <= released_lane;
        end
    end

    always_ff @(posedge clk) begin
        matched_time <= released_time;
        matched_event <= released_event;
    end

    // Sequence state
    // The window's end is kept as a flag computed a cycle ahead, so that the
    // stage decision does not wait for a 24-bit zero test.
    logic [1:0]  current_stage;
    logic [23:0] window_count;
    logic        window_closed;
    logic        sequence_enabled;
    logic [1:0]  last_stage;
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

        if (current_stage > last_stage || (current_stage != 2'd0 && window_closed)) begin
            effective_stage = 2'd0;
        end else begin
            effective_stage = current_stage;
        end

        stage_matched = matched_valid && sequence_enabled && matched_stage_hit[effective_stage];
        sequence_complete = stage_matched && effective_stage == last_stage;
        sequence_advance = stage_matched && effective_stage != last_stage;
    end

    logic [3:0] window_empty;
    logic       window_last;

    always_comb begin
        for (int stage = 0; stage < 4; stage++) begin
            window_empty[stage] = stage_window[stage] == 24'd0;
        end
        window_last = window_count == 24'd1;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            current_stage <= '0;
            window_count <= '0;
            window_closed <= 1'b1;
        end else if (sequence_complete) begin
            current_stage <= 2'd0;
            window_count <= '0;
            window_closed <= 1'b1;
        end else if (sequence_advance) begin
            current_stage <= effective_stage + 2'd1;
            window_count <= stage_window[effective_stage];
            window_closed <= window_empty[effective_stage];
        end else begin
            current_stage <= effective_stage;
            if (!window_closed) begin
                window_count <= window_count - 24'd1;
                window_closed <= window_last;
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

    // Event record, with the dropped flag left for the queue
    logic        record_triggering;
    logic [60:0] record_fields;

    assign record_data = {1'b0, record_triggering, 1'b0, record_fields};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            record_valid <= 1'b0;
            record_triggering <= 1'b0;
        end else begin
            record_valid <= matched_valid && ((record_enable && matched_filter_pass) || sequence_complete);
            record_triggering <= sequence_complete;
        end
    end

    always_ff @(posedge clk) begin
        record_fields <= {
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
    end

endmodule
