// Masked comparison of one 8-byte window against the eight patterns of the bank

module sdt_comparator (
    input  logic             clk,
    input  logic             rst_n,
    input  logic [7:0][7:0]  window_data,
    input  logic [7:0]       window_valid,
    input  logic [7:0][63:0] pattern_value,
    input  logic [7:0][63:0] pattern_mask,
    output logic [7:0]       match
);

    logic [7:0][63:0] mismatch;

    // A byte past the end of the data field fails every bit its mask keeps.
    always_comb begin
        for (int pattern = 0; pattern < 8; pattern++) begin
            for (int bit_index = 0; bit_index < 64; bit_index++) begin
                mismatch[pattern][bit_index] = pattern_mask[pattern][bit_index]
                    & (~window_valid[bit_index / 8]
                       | (window_data[bit_index / 8][bit_index % 8] ^ pattern_value[pattern][bit_index]));
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            match <= 8'd0;
        end else begin
            for (int pattern = 0; pattern < 8; pattern++) begin
                match[pattern] <= ~|mismatch[pattern];
            end
        end
    end

endmodule
