// Lane registers behind the registered bus from the top. A table command
// hands its request to the qualifier or the pattern bank and is acknowledged
// only once the access has completed, with read data already in TABLE_DATA.

module sdt_lane_registers (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        reg_req,
    input  logic        reg_write,
    input  logic [5:0]  reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,

    output logic [1:0]  mode,
    output logic [23:0] nco_nominal,
    output logic [23:0] nco_data,
    output logic [7:0]  sample_point_nominal,
    output logic [7:0]  sample_point_data,
    output logic [3:0]  loop_p_shift,
    output logic [3:0]  loop_i_shift,
    output logic [7:0]  compare_base,

    input  logic        frame_end,
    input  logic [1:0]  end_outcome,
    input  logic        in_frame,
    input  logic        data_phase,
    input  logic        waiting_idle,

    output logic        qualifier_write_request,
    output logic        qualifier_read_request,
    output logic        qualifier_clear_request,
    output logic [7:0]  qualifier_row,
    output logic [31:0] qualifier_write_data,
    input  logic        qualifier_done,
    input  logic [31:0] qualifier_read_data,

    output logic        pattern_write_request,
    output logic        pattern_read_request,
    output logic        pattern_clear_request,
    output logic [6:0]  pattern_number,
    output logic [63:0] pattern_value,
    output logic [63:0] pattern_mask,
    input  logic        pattern_done,
    input  logic        pattern_value_valid,
    input  logic        pattern_mask_valid,
    input  logic [63:0] pattern_read_data
);

    localparam logic [5:0] MODE = 6'h00;
    localparam logic [5:0] NCO_NOMINAL = 6'h01;
    localparam logic [5:0] NCO_DATA = 6'h02;
    localparam logic [5:0] SAMPLE_POINT = 6'h03;
    localparam logic [5:0] LOOP = 6'h04;
    localparam logic [5:0] COMPARE_BASE = 6'h05;
    localparam logic [5:0] TABLE_INDEX = 6'h06;
    localparam logic [5:0] TABLE_COMMAND = 6'h07;
    localparam logic [5:0] TABLE_DATA0 = 6'h08;
    localparam logic [5:0] TABLE_DATA1 = 6'h09;
    localparam logic [5:0] TABLE_DATA2 = 6'h0A;
    localparam logic [5:0] TABLE_DATA3 = 6'h0B;
    localparam logic [5:0] FRAME_COUNT = 6'h0C;
    localparam logic [5:0] LANE_STATUS = 6'h0D;

    logic        request;
    logic        request_write;
    logic [5:0]  request_address;
    logic [31:0] request_data;
    logic        write_access;
    logic        read_access;
    logic        command_access;

    logic [8:0]  table_index;
    logic [31:0] table_data [4];
    logic [15:0] good_frames;
    logic [15:0] error_frames;

    logic        command_clear;
    logic        command_write;
    logic        command_read;
    logic        command_pattern;
    logic        table_busy;
    logic        busy_clear;
    logic        busy_read;
    logic        busy_pattern;
    logic        qualifier_cleared;
    logic        pattern_cleared;
    logic        table_finished;
    logic [31:0] read_value;

    // Bus boundary registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request <= 1'b0;
            request_write <= 1'b0;
            request_address <= 6'd0;
            request_data <= 32'd0;
        end else begin
            request <= reg_req;
            request_write <= reg_write;
            request_address <= reg_addr;
            request_data <= reg_wdata;
        end
    end

    assign write_access = request & request_write;
    assign read_access = request & ~request_write;
    assign command_access = write_access & (request_address == TABLE_COMMAND);

    // Loop gains
    // LOOP at 0 selects each protocol's own gains: USB needs the integral
    // term for its clock tolerance, and CAN FD loses lock at high rate
    // ratios with it.
    logic [7:0] loop_setting;

    assign loop_p_shift = (loop_setting != 8'h00) ? loop_setting[3:0] : (mode == 2'd1) ? 4'h2 : 4'h1;
    assign loop_i_shift = (loop_setting != 8'h00) ? loop_setting[7:4] : (mode == 2'd1) ? 4'hA : 4'hF;

    // Configuration
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mode <= 2'd0;
            nco_nominal <= 24'h4234F7;
            nco_data <= 24'h011A7C;
            sample_point_nominal <= 8'h80;
            sample_point_data <= 8'h80;
            loop_setting <= 8'h00;
            compare_base <= 8'd0;
            table_index <= 9'd0;
        end else if (write_access) begin
            case (request_address)
                MODE: begin
                    mode <= request_data[1:0];
                end
                NCO_NOMINAL: begin
                    nco_nominal <= request_data[23:0];
                end
                NCO_DATA: begin
                    nco_data <= request_data[23:0];
                end
                SAMPLE_POINT: begin
                    sample_point_nominal <= request_data[7:0];
                    sample_point_data <= request_data[15:8];
                end
                LOOP: begin
                    loop_setting <= request_data[7:0];
                end
                COMPARE_BASE: begin
                    compare_base <= request_data[7:0];
                end
                TABLE_INDEX: begin
                    table_index <= request_data[8:0];
                end
                default: begin
                end
            endcase
        end
    end

    // Table commands
    assign command_clear = request_data[2];
    assign command_write = ~request_data[2] & request_data[0];
    assign command_read = ~request_data[2] & ~request_data[0] & request_data[1];
    assign command_pattern = table_index[8];

    assign qualifier_write_request = command_access & command_write & ~command_pattern;
    assign qualifier_read_request = command_access & command_read & ~command_pattern;
    assign qualifier_clear_request = command_access & command_clear;
    assign pattern_write_request = command_access & command_write & command_pattern;
    assign pattern_read_request = command_access & command_read & command_pattern;
    assign pattern_clear_request = command_access & command_clear;

    assign qualifier_row = table_index[7:0];
    assign qualifier_write_data = table_data[0];
    assign pattern_number = table_index[6:0];
    assign pattern_value = {table_data[1], table_data[0]};
    assign pattern_mask = {table_data[3], table_data[2]};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            table_busy <= 1'b0;
            busy_clear <= 1'b0;
            busy_read <= 1'b0;
            busy_pattern <= 1'b0;
        end else if (command_access) begin
            table_busy <= command_clear | command_write | command_read;
            busy_clear <= command_clear;
            busy_read <= command_read;
            busy_pattern <= command_pattern;
        end else if (table_finished) begin
            table_busy <= 1'b0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            qualifier_cleared <= 1'b0;
            pattern_cleared <= 1'b0;
        end else if (command_access) begin
            qualifier_cleared <= 1'b0;
            pattern_cleared <= 1'b0;
        end else begin
            if (qualifier_done) begin
                qualifier_cleared <= 1'b1;
            end
            if (pattern_done) begin
                pattern_cleared <= 1'b1;
            end
        end
    end

    always_comb begin
        if (!table_busy) begin
            table_finished = 1'b0;
        end else if (busy_clear) begin
            table_finished = (qualifier_cleared | qualifier_done) & (pattern_cleared | pattern_done);
        end else if (busy_pattern) begin
            table_finished = pattern_done;
        end else begin
            table_finished = qualifier_done;
        end
    end

    // Table data, written by software or by a table read
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int word = 0; word < 4; word++) begin
                table_data[word] <= 32'd0;
            end
        end else if (write_access & (request_address[5:2] == 4'h2)) begin
            table_data[request_address[1:0]] <= request_data;
        end else if (table_busy & busy_read & ~busy_pattern & qualifier_done) begin
            table_data[0] <= qualifier_read_data;
        end else if (pattern_value_valid) begin
            table_data[0] <= pattern_read_data[31:0];
            table_data[1] <= pattern_read_data[63:32];
        end else if (pattern_mask_valid) begin
            table_data[2] <= pattern_read_data[31:0];
            table_data[3] <= pattern_read_data[63:32];
        end
    end

    // Frame counters
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            good_frames <= 16'd0;
            error_frames <= 16'd0;
        end else if (frame_end) begin
            if (end_outcome == 2'd0) begin
                good_frames <= good_frames + 16'd1;
            end else begin
                error_frames <= error_frames + 16'd1;
            end
        end
    end

    // Read data and acknowledge
    always_comb begin
        case (request_address)
            MODE: read_value = {30'd0, mode};
            NCO_NOMINAL: read_value = {8'd0, nco_nominal};
            NCO_DATA: read_value = {8'd0, nco_data};
            SAMPLE_POINT: read_value = {16'd0, sample_point_data, sample_point_nominal};
            LOOP: read_value = {24'd0, loop_setting};
            COMPARE_BASE: read_value = {24'd0, compare_base};
            TABLE_INDEX: read_value = {23'd0, table_index};
            TABLE_DATA0: read_value = table_data[0];
            TABLE_DATA1: read_value = table_data[1];
            TABLE_DATA2: read_value = table_data[2];
            TABLE_DATA3: read_value = table_data[3];
            FRAME_COUNT: read_value = {error_frames, good_frames};
            LANE_STATUS: read_value = {29'd0, waiting_idle, data_phase, in_frame};
            default: read_value = 32'd0;
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reg_ack <= 1'b0;
            reg_rdata <= 32'd0;
        end else begin
            reg_ack <= (request & ~(command_access & (command_clear | command_write | command_read))) | table_finished;
            if (read_access) begin
                reg_rdata <= read_value;
            end else if (request) begin
                reg_rdata <= 32'd0;
            end
        end
    end

endmodule
