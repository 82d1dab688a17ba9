// Pattern bank: the eight value and mask rows of one class, read from the
// 256x64 pattern table into 16 row registers, each behind its own clock gate.
// A bank load reads rows 16*class to 16*class+15 back to back and ends 18
// cycles after it starts. Loads go ahead of software. A new load needs a new
// identifier, whose id_valid aborts the running load three cycles before the
// class arrives, so a software access waits for at most one load. A pattern
// write or read is the pair of rows 2n and 2n+1 in consecutive cycles, and a
// load waits for the second row, so it never sees half a pattern.

module sdt_pattern_bank (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic             test_mode,

    input  logic             load_request,
    input  logic [3:0]       load_class,
    input  logic             load_abort,
    output logic             load_busy,
    output logic [3:0]       bank_class,
    output logic             bank_class_valid,

    input  logic             table_write_request,
    input  logic             table_read_request,
    input  logic             table_clear_request,
    input  logic [6:0]       table_pattern,
    input  logic [63:0]      table_value,
    input  logic [63:0]      table_mask,
    output logic             table_done,
    output logic             table_value_valid,
    output logic             table_mask_valid,
    output logic [63:0]      table_read_data,

    output logic [7:0][63:0] pattern_value,
    output logic [7:0][63:0] pattern_mask
);

    logic        load_pending;
    logic        load_active;
    logic [3:0]  load_row;
    logic        software_pending;
    logic        software_write;
    logic        software_second;
    logic        clearing;
    logic [7:0]  clear_row;

    logic        software_waiting;
    logic        issue_load;
    logic        issue_first;
    logic        issue_second;
    logic [3:0]  issue_row;

    logic        macro_enable;
    logic        macro_write;
    logic [7:0]  macro_address;
    logic [63:0] macro_write_data;
    logic [63:0] read_data;

    logic        issued_load;
    logic [3:0]  issued_row;
    logic        issued_value;
    logic        issued_mask;
    logic        reading_load;
    logic [3:0]  reading_row;
    logic        reading_value;
    logic        reading_mask;
    logic [15:0] row_load;
    logic        read_value;
    logic        read_mask;
    logic        write_done;
    logic        clear_done;

    // Arbitration
    assign software_waiting = software_pending | clearing;
    assign issue_second = software_second;
    assign issue_load = ~software_second & (load_active | load_pending);
    assign issue_first = ~software_second & ~issue_load & software_waiting;

    assign issue_row = load_active ? load_row : 4'd0;

    assign load_busy = load_pending | load_active;

    // Bank loads
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_pending <= 1'b0;
            load_active <= 1'b0;
            load_row <= 4'd0;
            bank_class <= 4'd0;
            bank_class_valid <= 1'b0;
        end else if (load_request) begin
            load_pending <= 1'b1;
            load_active <= 1'b0;
            bank_class <= load_class;
            bank_class_valid <= 1'b1;
        end else if (load_abort) begin
            load_pending <= 1'b0;
            load_active <= 1'b0;
        end else if (issue_load) begin
            load_pending <= 1'b0;
            load_active <= (issue_row != 4'd15);
            load_row <= issue_row + 4'd1;
        end
    end

    // Software accesses
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            software_pending <= 1'b0;
            software_write <= 1'b0;
            software_second <= 1'b0;
        end else if (table_write_request | table_read_request) begin
            software_pending <= 1'b1;
            software_write <= table_write_request;
        end else if (issue_second) begin
            software_second <= 1'b0;
        end else if (issue_first & software_pending) begin
            software_pending <= 1'b0;
            software_second <= 1'b1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clearing <= 1'b0;
            clear_row <= 8'd0;
        end else if (table_clear_request) begin
            clearing <= 1'b1;
            clear_row <= 8'd0;
        end else if (issue_first & clearing) begin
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
            macro_enable <= issue_load | issue_first | issue_second;
            macro_write <= (issue_first & clearing) | ((issue_first | issue_second) & software_write & ~clearing);
            if (issue_load) begin
                macro_address <= {bank_class, issue_row};
            end else if (clearing) begin
                macro_address <= clear_row;
            end else begin
                macro_address <= {table_pattern, issue_second};
            end
        end
    end

    always_ff @(posedge clk) begin
        if (clearing) begin
            macro_write_data <= 64'd0;
        end else if (software_second) begin
            macro_write_data <= table_mask;
        end else begin
            macro_write_data <= table_value;
        end
    end

    sdt_sram_256x64 u_sram (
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
            issued_load <= 1'b0;
            issued_row <= 4'd0;
            issued_value <= 1'b0;
            issued_mask <= 1'b0;
            reading_load <= 1'b0;
            reading_row <= 4'd0;
            reading_value <= 1'b0;
            reading_mask <= 1'b0;
            row_load <= 16'd0;
            read_value <= 1'b0;
            read_mask <= 1'b0;
        end else begin
            issued_load <= issue_load;
            issued_row <= issue_row;
            issued_value <= issue_first & software_pending & ~software_write;
            issued_mask <= issue_second & ~software_write;
            reading_load <= issued_load;
            reading_row <= issued_row;
            reading_value <= issued_value;
            reading_mask <= issued_mask;
            for (int row = 0; row < 16; row++) begin
                row_load[row] <= reading_load & (reading_row == 4'(row));
            end
            read_value <= reading_value;
            read_mask <= reading_mask;
        end
    end

    // Bank rows
    for (genvar row = 0; row < 16; row++) begin : g_row
        logic        row_clock;
        logic [63:0] row_data;

        // test_mode opens the gate for capture as well as shift.
        sdt_clock_gate u_gate (
            .clk(clk),
            .enable(row_load[row] | test_mode),
            .scan_en(scan_en),
            .gated_clk(row_clock)
        );

        always_ff @(posedge row_clock) begin
            row_data <= read_data;
        end
    end

    for (genvar pattern = 0; pattern < 8; pattern++) begin : g_pattern
        assign pattern_value[pattern] = g_row[2 * pattern].row_data;
        assign pattern_mask[pattern] = g_row[2 * pattern + 1].row_data;
    end

    // Completion
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_done <= 1'b0;
            clear_done <= 1'b0;
        end else begin
            write_done <= issue_second & software_write;
            clear_done <= issue_first & clearing & (clear_row == 8'd255);
        end
    end

    assign table_done = write_done | clear_done | read_mask;
    assign table_value_valid = read_value;
    assign table_mask_valid = read_mask;
    assign table_read_data = read_data;

endmodule
