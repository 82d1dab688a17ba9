// Trigger output stage at the east edge
//
// A request arrives from the sequencer with the cycles left until its due
// edge. It waits here, one at a time, and is decided on its due edge: it
// fires if the trigger is armed and the registered arm and holdoff allow it,
// otherwise it is dropped. A request that arrives on or after its due edge is
// decided at once. The decision on every accepted request is reported back,
// so that the sequencer can mark the record of the request that fired. After
// a trigger, arm must be seen low in a cycle after the pulse and high again
// before the next one.

module sdt_trigger (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        timebase_arm,
    input  logic        timebase_holdoff,
    input  logic        request_valid,
    input  logic [3:0]  request_position,
    input  logic [7:0]  request_remaining,
    output logic        arriving_fired,
    output logic        arriving_held,
    output logic        held_decided,
    output logic        held_fired,
    output logic        timebase_trigger,
    output logic [3:0]  timebase_position,
    output logic        armed,
    output logic        request_waiting,
    output logic [7:0]  late_count,
    output logic [15:0] fired_count
);

    // Pin registers
    // Both reset high, so that the reset value is never taken for arm seen low.
    logic arm_registered;
    logic holdoff_registered;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            arm_registered <= 1'b1;
            holdoff_registered <= 1'b1;
        end else begin
            arm_registered <= timebase_arm;
            holdoff_registered <= timebase_holdoff;
        end
    end

    // Decision
    logic [2:0] waiting_countdown;
    logic [3:0] waiting_position;
    logic       arm_seen_low;
    logic       trigger_delayed;
    logic       incoming_due;
    logic       incoming_late;
    logic       incoming_accepted;
    logic       waiting_due;
    logic       decide;
    logic [3:0] decide_position;
    logic       fire;

    always_comb begin
        incoming_due = request_remaining[7] || request_remaining == 8'd0;
        incoming_late = request_remaining[7];
        incoming_accepted = request_valid && !request_waiting;
        waiting_due = request_waiting && waiting_countdown == 3'd0;
        decide = waiting_due || (incoming_accepted && incoming_due);
        if (waiting_due) begin
            decide_position = waiting_position;
        end else begin
            decide_position = request_position;
        end
        fire = decide && arm_seen_low && arm_registered && !holdoff_registered;
    end

    assign armed = arm_seen_low && arm_registered;

    // Decisions for the record line
    assign arriving_fired = fire && !waiting_due;
    assign arriving_held = incoming_accepted && !incoming_due;
    assign held_decided = waiting_due;
    assign held_fired = fire && waiting_due;

    // Waiting request
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_waiting <= 1'b0;
            waiting_countdown <= '0;
            waiting_position <= '0;
        end else if (waiting_due) begin
            request_waiting <= 1'b0;
        end else if (request_waiting) begin
            waiting_countdown <= waiting_countdown - 3'd1;
        end else if (incoming_accepted && !incoming_due) begin
            request_waiting <= 1'b1;
            waiting_countdown <= request_remaining[2:0] - 3'd1;
            waiting_position <= request_position;
        end
    end

    // Output registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            timebase_trigger <= 1'b0;
            timebase_position <= '0;
            trigger_delayed <= 1'b0;
        end else begin
            timebase_trigger <= fire;
            trigger_delayed <= timebase_trigger;
            if (fire) begin
                timebase_position <= decide_position;
            end
        end
    end

    // Arm seen low
    // Arm must be seen low in a cycle after the pulse, so the samples taken
    // during the pulse and the cycle after it (arm of the two cycles before
    // the pulse ends) are ignored.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            arm_seen_low <= 1'b0;
        end else if (fire) begin
            arm_seen_low <= 1'b0;
        end else if (!timebase_trigger && !trigger_delayed && !arm_registered) begin
            arm_seen_low <= 1'b1;
        end
    end

    // Counters
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            late_count <= '0;
            fired_count <= '0;
        end else begin
            if (incoming_accepted && incoming_late && late_count != 8'hFF) begin
                late_count <= late_count + 8'd1;
            end
            if (fire) begin
                fired_count <= fired_count + 16'd1;
            end
        end
    end

endmodule
