// Sample time counter

module sdt_timestamp (
    input  logic        clk,
    input  logic        rst_n,
    output logic [31:0] time_now,
    output logic [31:0] boundary_time
);

    // An event held in a lane boundary register arrived 19 cycles after its
    // frame's last word (18 in the lane, 1 in the boundary register), so this
    // second counter runs 19 behind and gives that event's T directly.
    localparam logic [31:0] BOUNDARY_LATENCY = 32'd19;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            time_now <= '0;
            boundary_time <= -BOUNDARY_LATENCY;
        end else begin
            time_now <= time_now + 32'd1;
            boundary_time <= boundary_time + 32'd1;
        end
    end

endmodule
