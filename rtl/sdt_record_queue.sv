// Record queue over the two alignment buffers
//
// Records and time markers are written in order, even entries into one
// 512x64 buffer and odd entries into the other, and a write always takes its
// buffer in that cycle. Reads run ahead whenever the other buffer is free,
// into the pin flops, a two-entry FIFO and the output register. Four credits
// cover a read from its issue until its record leaves the port, which is
// enough for one record per cycle. A record that finds 1,024 queued is
// dropped and counted, and the next entry written carries the dropped flag.
// A time marker is never dropped: it waits for room and then goes first.

module sdt_record_queue #(
    parameter int MARKER_INTERVAL_BITS = 24
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [31:0] time_now,
    input  logic        record_in_valid,
    input  logic [63:0] record_in_data,
    output logic [63:0] record_data,
    output logic        record_valid,
    input  logic        record_ready,
    output logic [15:0] dropped_count,
    output logic [10:0] queued_count
);

    localparam logic [10:0] CAPACITY = 11'd1024;
    localparam logic [2:0] CREDITS = 3'd4;

    // Output side
    logic record_taken;
    logic output_free;

    assign record_taken = record_valid && record_ready;
    assign output_free = !record_valid || record_ready;

    // Time marker
    // The count restarts when a record or marker enters the queue and stops
    // at its last value, where the marker is due. A due marker that finds the
    // queue full waits, and in the first cycle with room it is written
    // instead of any record that arrives.
    logic [MARKER_INTERVAL_BITS-1:0] idle_cycles;
    logic marker_due;
    logic marker_waiting;
    logic queue_full;
    logic marker_write;
    logic record_write;
    logic record_drop;
    logic write_accept;
    logic dropped_flag;

    assign queue_full = queued_count == CAPACITY;
    assign marker_due = &idle_cycles;
    assign marker_write = marker_due && !queue_full && (marker_waiting || !record_in_valid);
    assign record_write = record_in_valid && !queue_full && !marker_waiting;
    assign record_drop = record_in_valid && !record_write;
    assign write_accept = marker_write || record_write;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            idle_cycles <= '0;
            marker_waiting <= 1'b0;
        end else begin
            if (write_accept) begin
                idle_cycles <= '0;
            end else if (!marker_due) begin
                idle_cycles <= idle_cycles + 1'b1;
            end
            marker_waiting <= marker_due && !write_accept;
        end
    end

    // Drop accounting
    // A record dropped in the cycle a waiting marker is written still sets
    // the flag, which the next entry carries.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dropped_count <= '0;
            dropped_flag <= 1'b0;
        end else if (record_drop) begin
            dropped_flag <= 1'b1;
            if (dropped_count != 16'hFFFF) begin
                dropped_count <= dropped_count + 16'd1;
            end
        end else if (write_accept) begin
            dropped_flag <= 1'b0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queued_count <= '0;
        end else begin
            queued_count <= queued_count + 11'(write_accept) - 11'(record_taken);
        end
    end

    // Write stage
    logic        write_valid;
    logic [63:0] write_data;
    logic [9:0]  write_pointer;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
        end else begin
            write_valid <= write_accept;
        end
    end

    always_ff @(posedge clk) begin
        if (record_in_valid && !marker_waiting) begin
            write_data <= {record_in_data[63:62], record_in_data[61] | dropped_flag, record_in_data[60:0]};
        end else begin
            write_data <= {2'b10, dropped_flag, 13'd0, dropped_count, time_now};
        end
    end

    // Buffer access
    logic [10:0] stored_count;
    logic [9:0]  read_pointer;
    logic        read_pending_even;
    logic        read_pending_odd;
    logic        holding_valid;
    logic        holding_odd;
    logic [1:0]  fifo_count;
    logic [2:0]  credits_used;
    logic        read_issue;
    logic [1:0]  buffer_write;
    logic [1:0]  buffer_read;
    logic [1:0][8:0]  buffer_address;
    logic [1:0][63:0] buffer_data;

    assign credits_used = 3'(read_pending_even || read_pending_odd)
        + 3'(holding_valid)
        + 3'(fifo_count)
        + 3'(record_valid);

    always_comb begin
        read_issue = stored_count != 11'd0
            && credits_used < CREDITS
            && !(write_valid && write_pointer[0] == read_pointer[0]);
        for (int buffer = 0; buffer < 2; buffer++) begin
            buffer_write[buffer] = write_valid && write_pointer[0] == 1'(buffer);
            buffer_read[buffer] = read_issue && read_pointer[0] == 1'(buffer);
            if (buffer_write[buffer]) begin
                buffer_address[buffer] = write_pointer[9:1];
            end else begin
                buffer_address[buffer] = read_pointer[9:1];
            end
        end
    end

    sdt_sram_512x64 u_buffer_even (
        .clk(clk),
        .write(buffer_write[0]),
        .read(buffer_read[0]),
        .address(buffer_address[0]),
        .write_data(write_data),
        .read_data(buffer_data[0])
    );

    sdt_sram_512x64 u_buffer_odd (
        .clk(clk),
        .write(buffer_write[1]),
        .read(buffer_read[1]),
        .address(buffer_address[1]),
        .write_data(write_data),
        .read_data(buffer_data[1])
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer <= '0;
            stored_count <= '0;
            read_pending_even <= 1'b0;
            read_pending_odd <= 1'b0;
        end else begin
            if (write_valid) begin
                write_pointer <= write_pointer + 10'd1;
            end
            if (read_issue) begin
                read_pointer <= read_pointer + 10'd1;
            end
            stored_count <= stored_count + 11'(write_valid) - 11'(read_issue);
            read_pending_even <= buffer_read[0];
            read_pending_odd <= buffer_read[1];
        end
    end

    // Holding stage: the pin flops of one buffer hold the oldest fetched
    // record that has not moved on. A new read only lands when this record
    // moves in the same cycle, which the credit count guarantees.
    logic        read_landing;
    logic [63:0] holding_data;
    logic        holding_move;
    logic        fifo_push;
    logic        fifo_pop;

    assign read_landing = read_pending_even || read_pending_odd;
    assign holding_data = holding_odd ? buffer_data[1] : buffer_data[0];
    assign holding_move = holding_valid && (output_free || fifo_count != 2'd2);
    assign fifo_pop = fifo_count != 2'd0 && output_free;
    assign fifo_push = holding_move && (fifo_count != 2'd0 || !output_free);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            holding_valid <= 1'b0;
            holding_odd <= 1'b0;
        end else if (read_landing) begin
            holding_valid <= 1'b1;
            holding_odd <= read_pending_odd;
        end else if (holding_move) begin
            holding_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        assert (!rst_n || !(read_landing && holding_valid && !holding_move))
            else $error("record read landed on a held record");
    end

    // Output FIFO
    logic [1:0][63:0] fifo_data;
    logic             fifo_write_pointer;
    logic             fifo_read_pointer;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fifo_count <= '0;
            fifo_write_pointer <= 1'b0;
            fifo_read_pointer <= 1'b0;
        end else begin
            fifo_count <= fifo_count + 2'(fifo_push) - 2'(fifo_pop);
            if (fifo_push) begin
                fifo_write_pointer <= !fifo_write_pointer;
            end
            if (fifo_pop) begin
                fifo_read_pointer <= !fifo_read_pointer;
            end
        end
    end

    // The slot at the write pointer is free unless both are full and none
    // leaves, so the data is written there whenever the held record could
    // move, and record_ready reaches the wide enable through one gate.
    always_ff @(posedge clk) begin
        if (holding_valid && (fifo_count != 2'd2 || output_free)) begin
            fifo_data[fifo_write_pointer] <= holding_data;
        end
    end

    // Output register, enabled by record_ready directly
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            record_valid <= 1'b0;
        end else if (output_free) begin
            record_valid <= fifo_count != 2'd0 || holding_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (output_free) begin
            if (fifo_count != 2'd0) begin
                record_data <= fifo_data[fifo_read_pointer];
            end else begin
                record_data <= holding_data;
            end
        end
    end

endmodule
