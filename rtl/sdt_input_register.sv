// Lane input register at the north edge

module sdt_input_register (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [15:0] in_data,
    input  logic        in_valid,
    output logic [15:0] word,
    output logic        word_valid
);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word <= '0;
            word_valid <= 1'b0;
        end else begin
            word <= in_data;
            word_valid <= in_valid;
        end
    end

endmodule
