// Lane reset stage

module sdt_lane_reset (
    input  logic clk,
    input  logic rst_n,
    input  logic test_mode,
    output logic reset_stage,
    output logic lane_rst_n
);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reset_stage <= 1'b0;
        end else begin
            reset_stage <= 1'b1;
        end
    end

    // Scan holds every lane flop out of reset through this bypass.
    assign lane_rst_n = reset_stage | test_mode;

endmodule
