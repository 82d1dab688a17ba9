// Register access crossing from the fabric clock to the sample clock
//
// The fabric side holds address, direction and write data and raises a
// request, which the sample side synchronizes, copies and serves before it
// raises the acknowledge until the request falls. A request is raised only
// while the synchronized acknowledge is low, and both synchronizers reset
// high, so that after a reset each side waits for the other's real level.
// The sample side drops an access whose request fell before it was done, so
// an access after a fabric reset never takes an old acknowledge.

module sdt_handshake (
    // Fabric side
    input  logic        clk_fabric,
    input  logic        rst_fabric_n,
    input  logic        fabric_start,
    input  logic        fabric_abort,
    input  logic [15:0] fabric_address,
    input  logic        fabric_write,
    input  logic [31:0] fabric_wdata,
    output logic        fabric_idle,
    output logic        fabric_done,
    output logic [31:0] fabric_rdata,
    output logic        fabric_sample_in_reset,

    // Sample side
    input  logic        clk_sample,
    input  logic        rst_sample_n,
    output logic        access_valid,
    output logic        access_write,
    output logic [15:0] access_address,
    output logic [31:0] access_wdata,
    input  logic        access_done,
    input  logic [31:0] access_rdata
);

    typedef enum logic [1:0] {
        SAMPLE_IDLE,
        SAMPLE_BUSY,
        SAMPLE_ACKNOWLEDGE
    } sample_state_t;

    // Fabric request and holding registers
    // Holding registers have no reset, so that a reset on one side never
    // changes data that the other side is still reading.
    logic        request;
    logic        acknowledge_synchronized;
    logic [15:0] held_address;
    logic        held_write;
    logic [31:0] held_wdata;

    // Sample state and holding registers
    sample_state_t sample_state;
    logic          request_synchronized;
    logic          request_seen_low;
    logic          acknowledge;
    logic [31:0]   held_rdata;
    logic          access_start;
    logic          request_dropped;
    logic          sample_in_reset;

    always_ff @(posedge clk_fabric or negedge rst_fabric_n) begin
        if (!rst_fabric_n) begin
            request <= 1'b0;
        end else if (fabric_start) begin
            request <= 1'b1;
        end else if (fabric_done || fabric_abort) begin
            request <= 1'b0;
        end
    end

    always_ff @(posedge clk_fabric) begin
        if (fabric_start) begin
            held_address <= fabric_address;
            held_write <= fabric_write;
            held_wdata <= fabric_wdata;
        end
    end

    sdt_sync #(
        .RESET_VALUE(1'b1)
    ) u_acknowledge_sync (
        .clk(clk_fabric),
        .rst_n(rst_fabric_n),
        .d(acknowledge),
        .q(acknowledge_synchronized)
    );

    // The sample reset status is stretched by one register so that even the
    // shortest sample reset spans a fabric clock edge.
    sdt_sync u_sample_reset_sync (
        .clk(clk_fabric),
        .rst_n(rst_fabric_n),
        .d(sample_in_reset),
        .q(fabric_sample_in_reset)
    );

    assign fabric_idle = !request && !acknowledge_synchronized;
    assign fabric_done = request && acknowledge_synchronized;
    assign fabric_rdata = held_rdata;

    // Sample side
    sdt_sync #(
        .RESET_VALUE(1'b1)
    ) u_request_sync (
        .clk(clk_sample),
        .rst_n(rst_sample_n),
        .d(request),
        .q(request_synchronized)
    );

    always_ff @(posedge clk_sample or negedge rst_sample_n) begin
        if (!rst_sample_n) begin
            sample_in_reset <= 1'b1;
        end else begin
            sample_in_reset <= 1'b0;
        end
    end

    assign access_start = sample_state == SAMPLE_IDLE && request_synchronized && request_seen_low;
    assign request_dropped = request_seen_low || !request_synchronized;

    always_ff @(posedge clk_sample or negedge rst_sample_n) begin
        if (!rst_sample_n) begin
            sample_state <= SAMPLE_IDLE;
            request_seen_low <= 1'b0;
            acknowledge <= 1'b0;
            access_valid <= 1'b0;
        end else begin
            access_valid <= access_start;
            case (sample_state)
                SAMPLE_IDLE: begin
                    if (access_start) begin
                        sample_state <= SAMPLE_BUSY;
                        request_seen_low <= 1'b0;
                    end else if (!request_synchronized) begin
                        request_seen_low <= 1'b1;
                    end
                end
                SAMPLE_BUSY: begin
                    if (access_done && request_dropped) begin
                        sample_state <= SAMPLE_IDLE;
                        request_seen_low <= 1'b1;
                    end else if (access_done) begin
                        sample_state <= SAMPLE_ACKNOWLEDGE;
                        acknowledge <= 1'b1;
                    end else if (!request_synchronized) begin
                        request_seen_low <= 1'b1;
                    end
                end
                SAMPLE_ACKNOWLEDGE: begin
                    if (!request_synchronized) begin
                        sample_state <= SAMPLE_IDLE;
                        acknowledge <= 1'b0;
                        request_seen_low <= 1'b1;
                    end
                end
                default: begin
                    sample_state <= SAMPLE_IDLE;
                end
            endcase
        end
    end

    // Command copy, taken when the synchronized request starts an access
    always_ff @(posedge clk_sample) begin
        if (access_start) begin
            access_address <= held_address;
            access_write <= held_write;
            access_wdata <= held_wdata;
        end
    end

    always_ff @(posedge clk_sample) begin
        if (access_done) begin
            held_rdata <= access_rdata;
        end
    end

endmodule
