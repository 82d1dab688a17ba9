// Top register file in the sample domain
//
// An access arrives from the handshake as a one-cycle command with its
// address and data held until it is done. Top registers answer in the next
// cycle. Lane addresses are passed to that lane's register bus, and the
// access is done when the lane acknowledges.

module sdt_top_registers (
    input  logic             clk,
    input  logic             rst_n,

    // Access from the handshake
    input  logic             access_valid,
    input  logic             access_write,
    input  logic [15:0]      access_address,
    input  logic [31:0]      access_wdata,
    output logic             access_done,
    output logic [31:0]      access_rdata,

    // Lane register buses
    output logic [3:0]       lane_command_valid,
    output logic             lane_command_write,
    output logic [5:0]       lane_command_offset,
    output logic [31:0]      lane_command_wdata,
    input  logic [3:0]       lane_command_done,
    input  logic [3:0][31:0] lane_command_rdata,

    // Configuration
    output logic             record_enable,
    output logic [31:0]      record_filter,
    output logic [2:0]       stages,
    output logic [3:0][31:0] stage_match,
    output logic [3:0][23:0] stage_window,

    // Status
    input  logic [31:0]      time_now,
    input  logic [15:0]      dropped_count,
    input  logic [10:0]      queued_count,
    input  logic [3:0]       lost_count,
    input  logic             armed,
    input  logic             request_waiting,
    input  logic [1:0]       last_request_lane,
    input  logic [7:0]       late_count,
    input  logic [15:0]      fired_count,
    input  logic [31:0]      last_request_time,
    input  logic [63:0]      last_request_event
);

    localparam logic [31:0] IDENTIFIER = 32'h5344_5401;

    // Address decode
    logic       top_access;
    logic [2:0] lane_select;
    logic [7:0] offset;
    logic       top_write;

    assign lane_select = access_address[10:8];
    assign top_access = access_address[15:8] == 8'd0;
    assign offset = access_address[7:0];
    assign top_write = access_valid && access_write && top_access;

    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            lane_command_valid[lane] = access_valid && !top_access && lane_select == 3'(lane + 1);
        end
    end

    assign lane_command_write = access_write;
    assign lane_command_offset = access_address[7:2];
    assign lane_command_wdata = access_wdata;

    // Configuration registers
    logic [3:0]  filter_lanes;
    logic [3:0]  filter_outcomes;
    logic [15:0] filter_classes;

    assign record_filter = {filter_classes, 8'd0, filter_outcomes, filter_lanes};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            record_enable <= 1'b0;
            filter_lanes <= '0;
            filter_outcomes <= '0;
            filter_classes <= '0;
            stages <= '0;
            stage_match <= '0;
            stage_window <= '0;
        end else if (top_write) begin
            case (offset)
                8'h04: record_enable <= access_wdata[0];
                8'h10: begin
                    filter_lanes <= access_wdata[3:0];
                    filter_outcomes <= access_wdata[7:4];
                    filter_classes <= access_wdata[31:16];
                end
                8'h20: stages <= access_wdata[2:0];
                default: ;
            endcase
            for (int stage = 0; stage < 4; stage++) begin
                if (offset == 8'(8'h40 + 16 * stage)) begin
                    stage_match[stage] <= access_wdata;
                end
                if (offset == 8'(8'h44 + 16 * stage)) begin
                    stage_window[stage] <= access_wdata[23:0];
                end
            end
        end
    end

    // Read data
    logic [31:0] top_rdata;

    always_comb begin
        top_rdata = '0;
        case (offset)
            8'h00: top_rdata = IDENTIFIER;
            8'h04: top_rdata = {31'd0, record_enable};
            8'h0C: top_rdata = time_now;
            8'h10: top_rdata = record_filter;
            8'h14: top_rdata = {lost_count, 1'b0, queued_count, dropped_count};
            8'h18: top_rdata = {fired_count, late_count, 2'b00, last_request_lane, 2'b00, request_waiting, armed};
            8'h20: top_rdata = {29'd0, stages};
            8'h24: top_rdata = last_request_time;
            8'h28: top_rdata = last_request_event[31:0];
            8'h2C: top_rdata = last_request_event[63:32];
            default: ;
        endcase
        for (int stage = 0; stage < 4; stage++) begin
            if (offset == 8'(8'h40 + 16 * stage)) begin
                top_rdata = stage_match[stage];
            end
            if (offset == 8'(8'h44 + 16 * stage)) begin
                top_rdata = {8'd0, stage_window[stage]};
            end
        end
    end

    // Completion
    logic        top_done;
    logic [31:0] top_rdata_registered;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            top_done <= 1'b0;
        end else begin
            top_done <= access_valid && top_access;
        end
    end

    always_ff @(posedge clk) begin
        if (access_valid && top_access) begin
            top_rdata_registered <= top_rdata;
        end
    end

    always_comb begin
        access_done = top_done || lane_command_done != 4'd0;
        access_rdata = top_rdata_registered;
        for (int lane = 0; lane < 4; lane++) begin
            if (lane_command_done[lane]) begin
                access_rdata = lane_command_rdata[lane];
            end
        end
    end

endmodule
