// Capture of the compared data bytes and of the first two data bytes

module sdt_byte_window #(
    parameter int COMPARATORS = 4
) (
    input  logic                          clk,
    input  logic                          rst_n,
    input  logic [7:0]                    compare_base,
    input  logic                          byte_valid,
    input  logic [7:0]                    byte_data,
    input  logic [10:0]                   byte_index,
    output logic [COMPARATORS+6:0][7:0]   window_data,
    output logic [15:0]                   first_data
);

    localparam int WINDOW_BYTES = COMPARATORS + 7;

    logic        capture_valid;
    logic [7:0]  capture_data;
    logic [11:0] capture_offset;
    logic        capture_first;
    logic        capture_second;

    // Offset from the compare base, one cycle ahead of the write
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_valid <= 1'b0;
            capture_offset <= 12'd0;
            capture_first <= 1'b0;
            capture_second <= 1'b0;
        end else begin
            capture_valid <= byte_valid;
            capture_offset <= {1'b0, byte_index} - {4'd0, compare_base};
            capture_first <= byte_valid & (byte_index == 11'd0);
            capture_second <= byte_valid & (byte_index == 11'd1);
        end
    end

    always_ff @(posedge clk) begin
        capture_data <= byte_data;
    end

    // Window and first bytes
    always_ff @(posedge clk) begin
        for (int slot = 0; slot < WINDOW_BYTES; slot++) begin
            if (capture_valid & (capture_offset == 12'(slot))) begin
                window_data[slot] <= capture_data;
            end
        end
        if (capture_first) begin
            first_data[15:8] <= capture_data;
        end
        if (capture_second) begin
            first_data[7:0] <= capture_data;
        end
    end

endmodule
