// Qualifier table: a 4-bit class for each of the 2,048 identifiers, held in
// a 256x32 macro at row id[10:3], nibble id[2:0]. A lookup takes the macro in
// the cycle after id_valid, ahead of any software access, and its class
// leaves the read flops three cycles after id_valid. Software reads, writes
// and the clear use the cycles that lookups leave free.

module sdt_qualifier (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        lookup_valid,
    input  logic [10:0] lookup_id,
    output logic        class_valid,
    output logic [3:0]  class_value,

    input  logic        table_write_request,
    input  logic        table_read_request,
    input  logic        table_clear_request,
    input  logic [7:0]  table_row,
    input  logic [31:0] table_write_data,
    output logic        table_done,
    output logic [31:0] table_read_data
);

    logic        software_pending;
    logic        software_write;
    logic        clearing;
    logic [7:0]  clear_row;
    logic        software_grant;
    logic        clear_grant;

    logic        macro_enable;
    logic        macro_write;
    logic [7:0]  macro_address;
    logic [31:0] macro_write_data;
    logic [31:0] read_data;

    logic        issued_lookup;
    logic        issued_read;
    logic [2:0]  issued_nibble;
    logic        reading_lookup;
    logic        reading_software;
    logic [2:0]  reading_nibble;
    logic        read_lookup;
    logic        read_software;
    logic [2:0]  read_nibble;
    logic        write_done;
    logic        clear_done;

    // Software requests
    assign software_grant = software_pending & ~lookup_valid;
    assign clear_grant = clearing & ~lookup_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            software_pending <= 1'b0;
            software_write <= 1'b0;
        end else if (table_write_request | table_read_request) begin
            software_pending <= 1'b1;
            software_write <= table_write_request;
        end else if (software_grant) begin
            software_pending <= 1'b0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clearing <= 1'b0;
            clear_row <= 8'd0;
        end else if (table_clear_request) begin
            clearing <= 1'b1;
            clear_row <= 8'd0;
        end else if (clear_grant) begin
            clearing <= (clear_row != 8'd255);
            clear_row <= clear_row + 8'd1;
        end
    end

    // Macro inputs, all from flops
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            macro_enable <= 1'b0;
            macro_write <= 1'b0;
            macro_address <= 8'd0;
        end else begin
            macro_enable <= lookup_valid | software_grant | clear_grant;
            macro_write <= ~lookup_valid & ((software_grant & software_write) | clear_grant);
            if (lookup_valid) begin
                macro_address <= lookup_id[10:3];
            end else if (clearing) begin
                macro_address <= clear_row;
            end else begin
                macro_address <= table_row;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (clearing) begin
            macro_write_data <= 32'd0;
        end else begin
            macro_write_data <= table_write_data;
        end
    end

    sdt_sram_256x32 u_sram (
        .clk(clk),
        .enable(macro_enable),
        .write(macro_write),
        .address(macro_address),
        .write_data(macro_write_data),
        .read_data(read_data)
    );

    // Read tags, in step with the macro
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issued_lookup <= 1'b0;
            issued_read <= 1'b0;
            issued_nibble <= 3'd0;
            reading_lookup <= 1'b0;
            reading_software <= 1'b0;
            reading_nibble <= 3'd0;
            read_lookup <= 1'b0;
            read_software <= 1'b0;
            read_nibble <= 3'd0;
        end else begin
            issued_lookup <= lookup_valid;
            issued_read <= software_grant & ~software_write;
            issued_nibble <= lookup_id[2:0];
            reading_lookup <= issued_lookup;
            reading_software <= issued_read;
            reading_nibble <= issued_nibble;
            read_lookup <= reading_lookup;
            read_software <= reading_software;
            read_nibble <= reading_nibble;
        end
    end

    assign class_valid = read_lookup;
    assign class_value = read_data[4 * read_nibble +: 4];

    // Completion
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_done <= 1'b0;
            clear_done <= 1'b0;
        end else begin
            write_done <= software_grant & software_write;
            clear_done <= clear_grant & (clear_row == 8'd255);
        end
    end

    assign table_done = write_done | clear_done | read_software;
    assign table_read_data = read_data;

endmodule
