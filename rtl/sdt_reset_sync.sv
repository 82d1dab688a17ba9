// Reset synchronizer: asynchronous assertion, synchronous release

module sdt_reset_sync #(
    parameter int STAGES = 2
) (
    input  logic clk,
    input  logic reset_in_n,
    input  logic test_mode,
    output logic reset_out_n
);

    logic [STAGES-1:0] chain;

    always_ff @(posedge clk or negedge reset_in_n) begin
        if (!reset_in_n) begin
            chain <= '0;
        end else begin
            chain[0] <= 1'b1;
            for (int stage = 1; stage < STAGES; stage++) begin
                chain[stage] <= chain[stage-1];
            end
        end
    end

    // Scan holds every flop behind this synchronizer out of reset.
    assign reset_out_n = chain[STAGES-1] | test_mode;

endmodule
