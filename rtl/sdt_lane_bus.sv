// Register bus master of one lane

module sdt_lane_bus (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        command_valid,
    input  logic        command_write,
    input  logic [5:0]  command_offset,
    input  logic [31:0] command_wdata,
    output logic        command_done,
    output logic [31:0] command_rdata,
    output logic        reg_req,
    output logic        reg_write,
    output logic [5:0]  reg_addr,
    output logic [31:0] reg_wdata,
    input  logic        reg_ack,
    input  logic [31:0] reg_rdata
);

    // Request side, held until the acknowledge
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reg_req <= 1'b0;
            reg_write <= 1'b0;
            reg_addr <= '0;
        end else begin
            reg_req <= command_valid;
            if (command_valid) begin
                reg_write <= command_write;
                reg_addr <= command_offset;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (command_valid) begin
            reg_wdata <= command_wdata;
        end
    end

    // Acknowledge side
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            command_done <= 1'b0;
        end else begin
            command_done <= reg_ack;
        end
    end

    always_ff @(posedge clk) begin
        if (reg_ack) begin
            command_rdata <= reg_rdata;
        end
    end

endmodule
