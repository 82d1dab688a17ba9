// Alignment buffer macro with its read-data flops

module sdt_sram_512x64 (
    input  logic        clk,
    input  logic        write,
    input  logic        read,
    input  logic [8:0]  address,
    input  logic [63:0] write_data,
    output logic [63:0] read_data
);

    logic [63:0] macro_data;

    // BIST port tied off, A_DLY held at 1
    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
        .A_CLK(clk),
        .A_MEN(write | read),
        .A_WEN(write),
        .A_REN(read),
        .A_ADDR(address),
        .A_DIN(write_data),
        .A_DLY(1'b1),
        .A_DOUT(macro_data),
        .A_BM({64{1'b1}}),
        .A_BIST_CLK(1'b0),
        .A_BIST_EN(1'b0),
        .A_BIST_MEN(1'b0),
        .A_BIST_WEN(1'b0),
        .A_BIST_REN(1'b0),
        .A_BIST_ADDR(9'd0),
        .A_BIST_DIN(64'd0),
        .A_BIST_BM(64'd0)
    );

    // The read leaves under 1.5 ns of the cycle, so the data goes straight
    // into flops at the pins. The macro holds its output until its next read,
    // so these flops hold a record until the next read of this buffer.
    always_ff @(posedge clk) begin
        read_data <= macro_data;
    end

endmodule
