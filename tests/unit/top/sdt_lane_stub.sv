// Lane stand-in for the top's unit bench: a word with bit 15 set ends a frame
// and gives an event 18 cycles later, and a small register file answers the
// register bus.

module sdt_lane #(
    parameter int COMPARATORS = 4
) (
    input  logic [15:0] in_data,
    input  logic        in_valid,
    output logic        in_ready,
    input  logic        clk_sample,
    input  logic        rst_sample_n,
    output logic        event_valid,
    output logic [63:0] event_data,
    input  logic        reg_req,
    input  logic        reg_write,
    input  logic [5:0]  reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [3:0]  scan_in,
    output logic [3:0]  scan_out
);

    localparam int LATENCY = 18;

    logic reset_stage;

    always_ff @(posedge clk_sample or negedge rst_sample_n) begin
        if (!rst_sample_n) begin
            reset_stage <= 1'b0;
        end else begin
            reset_stage <= 1'b1;
        end
    end

    logic lane_rst_n;

    assign lane_rst_n = reset_stage | test_mode;
    assign in_ready = reset_stage;
    assign scan_out = scan_in & {4{scan_en}};

    // Event pipeline: word in at edge T, event out in cycle T+18
    logic [LATENCY-1:0]       stage_valid;
    logic [LATENCY-1:0][15:0] stage_word;
    logic [10:0]              sequence_number;

    always_ff @(posedge clk_sample or negedge lane_rst_n) begin
        if (!lane_rst_n) begin
            stage_valid <= '0;
            stage_word <= '0;
            sequence_number <= '0;
        end else begin
            stage_valid[0] <= in_valid && in_ready && in_data[15];
            stage_word[0] <= in_data;
            for (int stage = 1; stage < LATENCY; stage++) begin
                stage_valid[stage] <= stage_valid[stage-1];
                stage_word[stage] <= stage_word[stage-1];
            end
            if (stage_valid[LATENCY-2]) begin
                sequence_number <= sequence_number + 11'd1;
            end
        end
    end

    // Fields: outcome 14:13, class 12:9, hits 8:4 (low five), position 3:0
    logic [15:0] word;

    assign word = stage_word[LATENCY-1];
    assign event_valid = stage_valid[LATENCY-1];
    assign event_data = {
        2'd1,
        word[14:13],
        sequence_number - 11'd1,
        word[12:9],
        3'd0, word[8:4],
        3'd1,
        word[3:0],
        4'd8,
        10'd8,
        16'hA55A
    };

    // Register file with a three-cycle answer
    logic [13:0][31:0] registers;
    logic [2:0]        answer_delay;
    logic              busy;

    always_ff @(posedge clk_sample or negedge lane_rst_n) begin
        if (!lane_rst_n) begin
            registers <= '0;
            answer_delay <= '0;
            busy <= 1'b0;
            reg_ack <= 1'b0;
            reg_rdata <= '0;
        end else begin
            reg_ack <= 1'b0;
            if (reg_req) begin
                busy <= 1'b1;
                answer_delay <= 3'd2;
            end else if (busy && answer_delay != 3'd0) begin
                answer_delay <= answer_delay - 3'd1;
            end else if (busy) begin
                busy <= 1'b0;
                reg_ack <= 1'b1;
                if (reg_write && reg_addr < 6'd14) begin
                    registers[reg_addr[3:0]] <= reg_wdata;
                end
                if (reg_addr < 6'd14) begin
                    reg_rdata <= registers[reg_addr[3:0]];
                end else begin
                    reg_rdata <= 32'hDEAD_0000 | 32'(reg_addr);
                end
            end
        end
    end

endmodule
