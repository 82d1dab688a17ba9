// Event merge of the four lanes
//
// Each lane event is registered at the partition boundary and then either
// released at once or queued in the lane's four-entry FIFO. Every cycle the
// oldest candidate is released, where a lane's candidate is its FIFO head or,
// with an empty FIFO, its boundary register. Age comes from the low bits of T,
// which is safe because no event can wait more than 16 cycles.

module sdt_merge (
    input  logic             clk,
    input  logic             rst_n,
    input  logic [31:0]      boundary_time,
    input  logic [3:0]       lane_event_valid,
    input  logic [3:0][63:0] lane_event_data,
    output logic             released_valid,
    output logic [1:0]       released_lane,
    output logic [31:0]      released_time,
    output logic [63:0]      released_event,
    output logic [3:0]       lost_count
);

    localparam int LANES = 4;
    localparam int DEPTH = 4;
    localparam int AGE_BITS = 6;

    // Boundary registers
    logic [LANES-1:0]       boundary_valid;
    logic [LANES-1:0][63:0] boundary_data;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            boundary_valid <= '0;
        end else begin
            boundary_valid <= lane_event_valid;
        end
    end

    always_ff @(posedge clk) begin
        boundary_data <= lane_event_data;
    end

    // Lane FIFOs
    logic [LANES-1:0][DEPTH-1:0][63:0] fifo_event;
    logic [LANES-1:0][DEPTH-1:0][31:0] fifo_time;
    logic [LANES-1:0][1:0]             write_pointer;
    logic [LANES-1:0][1:0]             read_pointer;
    logic [LANES-1:0][2:0]             fifo_count;

    // Candidates
    logic [LANES-1:0]       candidate_valid;
    logic [LANES-1:0][63:0] candidate_event;
    logic [LANES-1:0][31:0] candidate_time;
    logic [LANES-1:0]       fifo_empty;

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            fifo_empty[lane] = fifo_count[lane] == 3'd0;
            candidate_valid[lane] = !fifo_empty[lane] || boundary_valid[lane];
            if (fifo_empty[lane]) begin
                candidate_event[lane] = boundary_data[lane];
                candidate_time[lane] = boundary_time;
            end else begin
                candidate_event[lane] = fifo_event[lane][read_pointer[lane]];
                candidate_time[lane] = fifo_time[lane][read_pointer[lane]];
            end
        end
    end

    // Pairwise order: earlier T, then lower position, then lower lane
    logic [LANES-1:0][LANES-1:0] precedes;
    logic [AGE_BITS-1:0]         age_difference;
    logic [3:0]                  position_first;
    logic [3:0]                  position_second;

    always_comb begin
        precedes = '0;
        age_difference = '0;
        position_first = '0;
        position_second = '0;
        for (int first = 0; first < LANES; first++) begin
            for (int second = 0; second < LANES; second++) begin
                if (first != second) begin
                    age_difference = candidate_time[first][AGE_BITS-1:0] - candidate_time[second][AGE_BITS-1:0];
                    position_first = candidate_event[first][33:30];
                    position_second = candidate_event[second][33:30];
                    if (age_difference != '0) begin
                        precedes[first][second] = age_difference[AGE_BITS-1];
                    end else if (position_first != position_second) begin
                        precedes[first][second] = position_first < position_second;
                    end else begin
                        precedes[first][second] = first < second;
                    end
                end
            end
        end
    end

    logic [LANES-1:0] winner;

    always_comb begin
        for (int first = 0; first < LANES; first++) begin
            winner[first] = candidate_valid[first];
            for (int second = 0; second < LANES; second++) begin
                if (first != second && candidate_valid[second] && !precedes[first][second]) begin
                    winner[first] = 1'b0;
                end
            end
        end
    end

    // FIFO control
    logic [LANES-1:0] pop;
    logic [LANES-1:0] push;
    logic [LANES-1:0] drop;

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            pop[lane] = winner[lane] && !fifo_empty[lane];
            drop[lane] = boundary_valid[lane] && fifo_count[lane] == 3'(DEPTH);
            push[lane] = boundary_valid[lane] && !drop[lane] && !(winner[lane] && fifo_empty[lane]);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer <= '0;
            fifo_count <= '0;
        end else begin
            for (int lane = 0; lane < LANES; lane++) begin
                if (push[lane]) begin
                    write_pointer[lane] <= write_pointer[lane] + 2'd1;
                end
                if (pop[lane]) begin
                    read_pointer[lane] <= read_pointer[lane] + 2'd1;
                end
                fifo_count[lane] <= fifo_count[lane] + 3'(push[lane]) - 3'(pop[lane]);
            end
        end
    end

    // The free slot at the write pointer takes every boundary event, so the
    // wide write enables do not wait for the merge decision. Only the pointer
    // update does.
    always_ff @(posedge clk) begin
        for (int lane = 0; lane < LANES; lane++) begin
            if (boundary_valid[lane] && !drop[lane]) begin
                fifo_event[lane][write_pointer[lane]] <= boundary_data[lane];
                fifo_time[lane][write_pointer[lane]] <= boundary_time;
            end
        end
    end

    // Lost events, saturating
    logic [2:0] drops_now;
    logic [4:0] lost_sum;

    always_comb begin
        drops_now = '0;
        for (int lane = 0; lane < LANES; lane++) begin
            drops_now = drops_now + 3'(drop[lane]);
        end
        lost_sum = {1'b0, lost_count} + {2'b00, drops_now};
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lost_count <= '0;
        end else if (lost_sum[4]) begin
            lost_count <= '1;
        end else begin
            lost_count <= lost_sum[3:0];
        end
    end

    // Release register
    logic [1:0]  winner_lane;
    logic [31:0] winner_time;
    logic [63:0] winner_event;

    always_comb begin
        winner_lane = '0;
        winner_time = '0;
        winner_event = '0;
        for (int lane = 0; lane < LANES; lane++) begin
            winner_lane = winner_lane | ({2{winner[lane]}} & 2'(lane));
            winner_time = winner_time | ({32{winner[lane]}} & candidate_time[lane]);
            winner_event = winner_event | ({64{winner[lane]}} & candidate_event[lane]);
        end
    end

    // The age order above and the sequencer's window guard both take 16
    // cycles as the longest wait. The boundary register holds the events
    // that arrive now, so its time less the winner's T is the wait.
    always_ff @(posedge clk) begin
        if (rst_n && |winner) begin
            assert (boundary_time - winner_time <= 32'd16)
                else $error("event released after waiting more than 16 cycles");
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            released_valid <= 1'b0;
            released_lane <= '0;
        end else begin
            released_valid <= |winner;
            released_lane <= winner_lane;
        end
    end

    always_ff @(posedge clk) begin
        released_time <= winner_time;
        released_event <= winner_event;
    end

endmodule
