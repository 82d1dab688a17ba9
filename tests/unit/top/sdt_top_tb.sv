// Unit bench of sdt_top with stand-in lanes

`timescale 1ns / 1ps

module sdt_top_tb;

    localparam real SAMPLE_PERIOD = 8.62;
    localparam real FABRIC_PERIOD = 10.0;

    // Clocks and resets
    logic clk_sample = 1'b0;
    logic clk_fabric = 1'b0;
    logic rst_sample_n = 1'b1;
    logic rst_fabric_n = 1'b1;

    always #(SAMPLE_PERIOD / 2.0) clk_sample = !clk_sample;
    always #(FABRIC_PERIOD / 2.0) clk_fabric = !clk_fabric;

    // Ports
    logic [3:0][15:0] lane_data = '0;
    logic [3:0]       lane_valid = '0;
    logic [3:0]       lane_ready;
    logic             timebase_trigger;
    logic [3:0]       timebase_position;
    logic             timebase_arm = 1'b1;
    logic             timebase_holdoff = 1'b0;
    logic             ahb_hsel = 1'b0;
    logic [15:0]      ahb_haddr = '0;
    logic [1:0]       ahb_htrans = '0;
    logic             ahb_hwrite = 1'b0;
    logic [2:0]       ahb_hsize = 3'b010;
    logic [31:0]      ahb_hwdata = '0;
    logic             ahb_hreadyout;
    logic [31:0]      ahb_hrdata;
    logic             ahb_hresp;
    logic [63:0]      record_data;
    logic             record_valid;
    logic             record_ready = 1'b1;
    logic [20:0]      scan_out;

    sdt_top dut (
        .clk_sample(clk_sample),
        .rst_sample_n(rst_sample_n),
        .clk_fabric(clk_fabric),
        .rst_fabric_n(rst_fabric_n),
        .lane0_data(lane_data[0]),
        .lane0_valid(lane_valid[0]),
        .lane0_ready(lane_ready[0]),
        .lane1_data(lane_data[1]),
        .lane1_valid(lane_valid[1]),
        .lane1_ready(lane_ready[1]),
        .lane2_data(lane_data[2]),
        .lane2_valid(lane_valid[2]),
        .lane2_ready(lane_ready[2]),
        .lane3_data(lane_data[3]),
        .lane3_valid(lane_valid[3]),
        .lane3_ready(lane_ready[3]),
        .timebase_trigger(timebase_trigger),
        .timebase_position(timebase_position),
        .timebase_arm(timebase_arm),
        .timebase_holdoff(timebase_holdoff),
        .ahb_hsel(ahb_hsel),
        .ahb_haddr(ahb_haddr),
        .ahb_htrans(ahb_htrans),
        .ahb_hwrite(ahb_hwrite),
        .ahb_hsize(ahb_hsize),
        .ahb_hburst(3'b000),
        .ahb_hprot(4'b0011),
        .ahb_hwdata(ahb_hwdata),
        .ahb_hready(ahb_hreadyout),
        .ahb_hreadyout(ahb_hreadyout),
        .ahb_hrdata(ahb_hrdata),
        .ahb_hresp(ahb_hresp),
        .record_data(record_data),
        .record_valid(record_valid),
        .record_ready(record_ready),
        .scan_en(1'b0),
        .test_mode(1'b0),
        .scan_in(21'd0),
        .scan_out(scan_out)
    );

    int errors = 0;

    function automatic void fail(string message);
        errors++;
        $display("BENCH FAIL %0t: %s", $time, message);
    endfunction

    // Sample cycle count: between edges k and k+1 the bench is in cycle k+1
    int sample_edges = 0;

    always @(posedge clk_sample) begin
        sample_edges <= sample_edges + 1;
    end

    function automatic int current_cycle();
        return sample_edges + 1;
    endfunction

    // Trigger monitor
    int fire_cycle[$];
    int fire_position[$];

    always @(negedge clk_sample) begin
        if (timebase_trigger) begin
            fire_cycle.push_back(current_cycle());
            fire_position.push_back(int'(timebase_position));
        end
    end

    // Record port: ready pattern and capture of every record taken
    int         ready_mode = 0;
    logic [63:0] received[$];

    always @(negedge clk_sample) begin
        case (ready_mode)
            0: record_ready = 1'b1;
            1: record_ready = ($urandom_range(0, 3) != 0);
            2: record_ready = ($urandom_range(0, 1) != 0);
            3: record_ready = !record_ready;
            default: record_ready = 1'b0;
        endcase
        if (record_valid && record_ready) begin
            received.push_back(record_data);
        end
    end

    // Lane words and the events they give
    typedef struct {
        int          lane;
        int          cycle;
        logic [1:0]  outcome;
        logic [3:0]  class_number;
        logic [4:0]  hits;
        logic [3:0]  position;
        int          identifier;
    } frame_t;

    frame_t frames[$];
    int     lane_frames[4] = '{0, 0, 0, 0};

    function automatic logic [15:0] frame_word(logic [1:0] outcome, logic [3:0] class_number, logic [4:0] hits, logic [3:0] position);
        return {1'b1, outcome, class_number, hits, position};
    endfunction

    // One cycle of lane words; a set bit of mask ends a frame on that lane
    task automatic present(logic [3:0] mask, logic [3:0][15:0] words);
        frame_t frame;
        @(negedge clk_sample);
        for (int lane = 0; lane < 4; lane++) begin
            lane_valid[lane] = 1'b1;
            if (mask[lane]) begin
                lane_data[lane] = words[lane];
                frame.lane = lane;
                frame.cycle = current_cycle();
                frame.outcome = words[lane][14:13];
                frame.class_number = words[lane][12:9];
                frame.hits = words[lane][8:4];
                frame.position = words[lane][3:0];
                frame.identifier = lane_frames[lane];
                lane_frames[lane]++;
                frames.push_back(frame);
            end else begin
                lane_data[lane] = 16'h0000;
            end
        end
    endtask

    task automatic quiet(int cycles);
        for (int cycle = 0; cycle < cycles; cycle++) begin
            present(4'b0000, '0);
        end
    endtask

    // One frame on one lane, at the cycle returned
    task automatic frame_on(int lane, logic [3:0] class_number, logic [3:0] position, output int cycle);
        logic [3:0][15:0] words;
        words = '0;
        words[lane] = frame_word(2'd0, class_number, 5'd1, position);
        present(4'(1 << lane), words);
        cycle = current_cycle();
    endtask

    // AHB master, driven and sampled at the falling edge
    task automatic ahb_transfer(
        input  logic        write,
        input  logic [15:0] address,
        input  logic [31:0] wdata,
        input  logic [2:0]  size,
        output logic [31:0] rdata,
        output logic        response,
        output int          waits
    );
        @(negedge clk_fabric);
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b10;
        ahb_haddr = address;
        ahb_hwrite = write;
        ahb_hsize = size;
        while (!ahb_hreadyout) begin
            @(negedge clk_fabric);
        end
        @(negedge clk_fabric);
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwdata = wdata;
        waits = 0;
        while (!ahb_hreadyout) begin
            waits++;
            if (waits > 400) begin
                fail($sformatf("AHB transfer at %h hangs", address));
                break;
            end
            @(negedge clk_fabric);
        end
        rdata = ahb_hrdata;
        response = ahb_hresp;
    endtask

    task automatic ahb_write(logic [15:0] address, logic [31:0] wdata);
        logic [31:0] rdata;
        logic        response;
        int          waits;
        ahb_transfer(1'b1, address, wdata, 3'b010, rdata, response, waits);
        if (response) begin
            fail($sformatf("write to %h answered ERROR", address));
        end
    endtask

    task automatic ahb_read(logic [15:0] address, output logic [31:0] rdata);
        logic response;
        int   waits;
        ahb_transfer(1'b0, address, 32'd0, 3'b010, rdata, response, waits);
        if (response) begin
            fail($sformatf("read of %h answered ERROR", address));
        end
    endtask

    task automatic ahb_expect(logic [15:0] address, logic [31:0] expected);
        logic [31:0] rdata;
        ahb_read(address, rdata);
        if (rdata !== expected) begin
            fail($sformatf("read of %h gave %h, expected %h", address, rdata, expected));
        end
    endtask

    task automatic ahb_expect_error(logic write, logic [15:0] address, logic [2:0] size);
        logic [31:0] rdata;
        logic        response;
        int          waits;
        ahb_transfer(write, address, 32'hFFFF_FFFF, size, rdata, response, waits);
        if (!response) begin
            fail($sformatf("access to %h size %0d was not answered with ERROR", address, size));
        end
    endtask

    // AHB protocol: ERROR takes two cycles, and the port is quiet in reset
    logic previous_error_first = 1'b0;

    always @(negedge clk_fabric) begin
        #1;
        if (previous_error_first && !(ahb_hresp && ahb_hreadyout)) begin
            fail("ERROR response without its second cycle");
        end
        previous_error_first = ahb_hresp && !ahb_hreadyout;
        if (!rst_fabric_n && !(ahb_hreadyout && !ahb_hresp)) begin
            fail("AHB port not idle in fabric reset");
        end
    end

    // Register map
    localparam logic [15:0] ID_ADDRESS = 16'h0000;
    localparam logic [15:0] CONTROL = 16'h0004;
    localparam logic [15:0] FABRIC_STATUS = 16'h0008;
    localparam logic [15:0] RECORD_FILTER = 16'h0010;
    localparam logic [15:0] RECORD_STATUS = 16'h0014;
    localparam logic [15:0] TRIGGER_STATUS = 16'h0018;
    localparam logic [15:0] SEQ_CONTROL = 16'h0020;
    localparam logic [15:0] TRIGGER_TIME = 16'h0024;
    localparam logic [15:0] STAGE_MATCH0 = 16'h0040;
    localparam logic [15:0] STAGE_WINDOW0 = 16'h0044;
    localparam logic [15:0] STAGE_MATCH1 = 16'h0050;

    // Stage or filter mask that takes one class from any lane and outcome
    function automatic logic [31:0] class_match(int class_number);
        return {16'(1 << class_number), 8'h00, 8'hFF};
    endfunction

    // Trigger checks
    task automatic expect_fire(int cycle, logic [3:0] position, string label);
        int found;
        found = 0;
        foreach (fire_cycle[index]) begin
            if (fire_cycle[index] == cycle) begin
                found = 1;
                if (fire_position[index] != int'(position)) begin
                    fail($sformatf("%s: position %0d, expected %0d", label, fire_position[index], position));
                end
            end else begin
                fail($sformatf("%s: trigger in cycle %0d, expected only %0d", label, fire_cycle[index], cycle));
            end
        end
        if (found == 0) begin
            fail($sformatf("%s: no trigger in cycle %0d", label, cycle));
        end
        fire_cycle.delete();
        fire_position.delete();
    endtask

    task automatic expect_no_fire(string label);
        foreach (fire_cycle[index]) begin
            fail($sformatf("%s: unexpected trigger in cycle %0d", label, fire_cycle[index]));
        end
        fire_cycle.delete();
        fire_position.delete();
    endtask

    task automatic rearm();
        @(negedge clk_sample);
        timebase_arm = 1'b0;
        @(negedge clk_sample);
        timebase_arm = 1'b1;
    endtask

    // Record checks against the frames presented since the last clear
    int time_offset = 0;
    logic offset_known = 1'b0;

    function automatic logic [63:0] expected_record(frame_t frame, logic request);
        logic [31:0] frame_time;
        frame_time = 32'(frame.cycle - time_offset);
        return {1'b0, request, 1'b0, 2'(frame.lane), 2'd1, frame.outcome, 11'(frame.identifier),
                frame.class_number, 3'd0, frame.hits, 3'd1, frame_time[24:0], frame.position};
    endfunction

    function automatic logic frame_before(frame_t first, frame_t second);
        if (first.cycle != second.cycle) begin
            return first.cycle < second.cycle;
        end
        if (first.position != second.position) begin
            return first.position < second.position;
        end
        return first.lane < second.lane;
    endfunction

    task automatic check_records(string label);
        frame_t ordered[$];
        frame_t frame;
        int     slot;
        ordered = {};
        foreach (frames[index]) begin
            frame = frames[index];
            slot = ordered.size();
            for (int search = 0; search < ordered.size(); search++) begin
                if (frame_before(frame, ordered[search])) begin
                    slot = search;
                    break;
                end
            end
            ordered.insert(slot, frame);
        end
        if (!offset_known && received.size() > 0) begin
            time_offset = ordered[0].cycle - int'(received[0][28:4]);
            offset_known = 1'b1;
        end
        if (received.size() != ordered.size()) begin
            fail($sformatf("%s: %0d records, expected %0d", label, received.size(), ordered.size()));
        end
        for (int index = 0; index < ordered.size() && index < received.size(); index++) begin
            if (received[index] !== expected_record(ordered[index], 1'b0)) begin
                fail($sformatf("%s: record %0d is %h, expected %h", label, index, received[index], expected_record(ordered[index], 1'b0)));
                break;
            end
        end
        frames.delete();
        received.delete();
    endtask

    task automatic sample_reset_pulse(int cycles);
        @(negedge clk_sample);
        rst_sample_n = 1'b0;
        repeat (cycles) @(negedge clk_sample);
        rst_sample_n = 1'b1;
    endtask

    // Tests
    logic [31:0] value;
    int          cycle;
    int          first_cycle;
    logic [3:0][15:0] words;

    initial begin
        int seed;
        if ($value$plusargs("seed=%d", seed)) begin
            void'($urandom(seed));
        end

        // Reset, then the sample domain alone released first. Both resets
        // fall after time 0, so that the asynchronous clears see an edge
        // before the first clock edge.
        #1;
        rst_sample_n = 1'b0;
        rst_fabric_n = 1'b0;
        lane_valid = 4'hF;
        repeat (4) @(negedge clk_fabric);
        rst_sample_n = 1'b1;
        repeat (12) @(negedge clk_fabric);
        if (lane_ready !== 4'hF) begin
            fail("lanes not ready after reset");
        end

        // Access in the first cycle after the fabric reset ends, which is two
        // edges after the pin rises
        @(negedge clk_fabric);
        rst_fabric_n = 1'b1;
        repeat (2) @(negedge clk_fabric);
        ahb_expect(ID_ADDRESS, 32'h5344_5401);
        ahb_write(FABRIC_STATUS, 32'd1);
        ahb_expect(FABRIC_STATUS, 32'd0);

        // Time marker after 2^24 quiet cycles, a run of its own because of
        // its length
        if ($test$plusargs("test=marker")) begin
            quiet((1 << 24) + 100);
            if (received.size() != 1) begin
                fail($sformatf("%0d records in 2^24 quiet cycles, expected one marker", received.size()));
            end else if (received[0] !== {3'b100, 13'd0, 16'd0, 32'h00FF_FFFF}) begin
                fail($sformatf("marker %h", received[0]));
            end
            if (errors == 0) begin
                $display("BENCH PASS");
            end else begin
                $display("BENCH FAIL with %0d errors", errors);
            end
            $finish;
        end

        // IDLE then NONSEQ: the first data-phase cycle is a wait state
        begin
            logic response;
            int   waits;
            ahb_transfer(1'b0, TRIGGER_STATUS, 32'd0, 3'b010, value, response, waits);
            if (waits == 0 || response) begin
                fail("first data phase had no wait state");
            end
        end

        // Register write and read back, top and lane
        ahb_write(STAGE_WINDOW0, 32'hFF12_3456);
        ahb_expect(STAGE_WINDOW0, 32'h0012_3456);
        ahb_write(16'h0314, 32'hCAFE_0042);
        ahb_expect(16'h0314, 32'hCAFE_0042);
        ahb_expect(16'h0214, 32'h0000_0000);

        // Back-to-back transfers, the second address phase in the first's last data cycle
        begin
            @(negedge clk_fabric);
            ahb_hsel = 1'b1;
            ahb_htrans = 2'b10;
            ahb_haddr = ID_ADDRESS;
            ahb_hwrite = 1'b0;
            while (!ahb_hreadyout) @(negedge clk_fabric);
            @(negedge clk_fabric);
            ahb_haddr = STAGE_WINDOW0;
            while (!ahb_hreadyout) @(negedge clk_fabric);
            if (ahb_hresp || ahb_hrdata !== 32'h5344_5401) fail("first back-to-back read wrong");
            @(negedge clk_fabric);
            ahb_haddr = CONTROL;
            ahb_hwrite = 1'b1;
            while (!ahb_hreadyout) @(negedge clk_fabric);
            if (ahb_hresp || ahb_hrdata !== 32'h0012_3456) fail("second back-to-back read wrong");
            @(negedge clk_fabric);
            ahb_hsel = 1'b0;
            ahb_htrans = 2'b00;
            ahb_hwdata = 32'd1;
            while (!ahb_hreadyout) @(negedge clk_fabric);
            if (ahb_hresp) fail("back-to-back write answered ERROR");
            ahb_expect(CONTROL, 32'd1);
        end

        // ERROR for size and address
        ahb_expect_error(1'b0, CONTROL, 3'b001);
        ahb_expect_error(1'b1, 16'h001C, 3'b010);
        ahb_expect_error(1'b0, 16'h0138, 3'b010);
        ahb_expect_error(1'b0, 16'h0500, 3'b010);
        ahb_expect_error(1'b0, 16'h0048, 3'b010);

        // Record queue with random stalls: 600 frames, up to four lanes a cycle
        ahb_write(RECORD_FILTER, 32'hFFFF_00FF);
        ahb_write(CONTROL, 32'd1);
        ready_mode = 1;
        for (int step = 0; step < 300; step++) begin
            logic [3:0] mask;
            mask = 4'($urandom_range(0, 15));
            if (step % 5 != 0) begin
                mask = 4'($urandom_range(0, 1) << (step % 4));
            end
            for (int lane = 0; lane < 4; lane++) begin
                words[lane] = frame_word(2'($urandom_range(0, 3)), 4'($urandom_range(0, 15)), 5'($urandom_range(0, 31)), 4'($urandom_range(0, 15)));
            end
            present(mask, words);
            if (step % 50 == 49) begin
                ready_mode = 4;
                quiet(40);
                ready_mode = 2;
            end
        end
        ready_mode = 3;
        quiet(200);
        ready_mode = 1;
        quiet(400);
        check_records("random stalls");
        ahb_expect(RECORD_STATUS, 32'd0);

        // One record a cycle when ready stays high
        ready_mode = 4;
        for (int step = 0; step < 200; step++) begin
            words = '0;
            words[step % 4] = frame_word(2'd0, 4'd3, 5'd2, 4'(step));
            present(4'(1 << (step % 4)), words);
        end
        quiet(20);
        ready_mode = 0;
        first_cycle = current_cycle();
        quiet(201);
        if (received.size() != 200) begin
            fail($sformatf("burst gave %0d records in 201 cycles", received.size()));
        end
        check_records("burst");

        // One record a cycle in and out, with writes taking the buffers
        ready_mode = 0;
        for (int step = 0; step < 400; step++) begin
            words = '0;
            words[step % 4] = frame_word(2'd1, 4'd7, 5'd4, 4'(step));
            present(4'(1 << (step % 4)), words);
        end
        quiet(12);
        ahb_read(RECORD_STATUS, value);
        if (value[26:16] > 11'd8) begin
            fail($sformatf("%0d records still queued after a sustained run", value[26:16]));
        end
        quiet(20);
        check_records("sustained");

        // Drop and flag: 1,100 records against 1,024 places
        ready_mode = 4;
        for (int step = 0; step < 1100; step++) begin
            words = '0;
            words[step % 4] = frame_word(2'd0, 4'd3, 5'd2, 4'd0);
            present(4'(1 << (step % 4)), words);
        end
        quiet(30);
        ahb_read(RECORD_STATUS, value);
        if (value[15:0] != 16'd76 || value[26:16] != 11'd1024) begin
            fail($sformatf("RECORD_STATUS %h after overflow", value));
        end
        for (int index = 0; index < 76; index++) begin
            void'(frames.pop_back());
        end
        ready_mode = 0;
        quiet(1100);
        check_records("overflow");
        frame_on(1, 4'd3, 4'd5, cycle);
        quiet(40);
        if (received.size() != 1 || received[0][61] !== 1'b1) begin
            fail("record after a drop has no dropped flag");
        end
        frames.delete();
        received.delete();
        ahb_write(CONTROL, 32'd0);

        // Trigger at T+28, once per arm
        ahb_write(SEQ_CONTROL, 32'd1);
        ahb_write(STAGE_MATCH0, class_match(5));
        timebase_arm = 1'b1;
        quiet(10);
        frame_on(2, 4'd5, 4'd9, cycle);
        quiet(40);
        expect_no_fire("arm never seen low");
        rearm();
        quiet(5);
        frame_on(2, 4'd5, 4'd9, cycle);
        quiet(40);
        expect_fire(cycle + 28, 4'd9, "armed");
        frame_on(1, 4'd5, 4'd3, cycle);
        quiet(40);
        expect_no_fire("second trigger on one arm");

        // Arm low in the pulse cycle does not count, low in the next one does
        for (int low_cycle = 28; low_cycle <= 29; low_cycle++) begin
            rearm();
            quiet(5);
            frame_on(1, 4'd5, 4'd3, cycle);
            quiet(low_cycle);
            timebase_arm = 1'b0;
            @(negedge clk_sample);
            timebase_arm = 1'b1;
            quiet(20);
            expect_fire(cycle + 28, 4'd3, "pulse before arm test");
            frame_on(1, 4'd5, 4'd4, first_cycle);
            quiet(40);
            if (low_cycle == 28) begin
                expect_no_fire("arm low only in the pulse cycle");
            end else begin
                expect_fire(first_cycle + 28, 4'd4, "arm low in the cycle after the pulse");
            end
        end

        // Arm dropped one and two cycles before the decision
        rearm();
        quiet(5);
        frame_on(0, 4'd5, 4'd1, cycle);
        quiet(26);
        timebase_arm = 1'b0;
        @(negedge clk_sample);
        timebase_arm = 1'b1;
        quiet(20);
        if (fire_cycle.size() != 0) begin
            fail("trigger with arm low in cycle T+26");
        end
        fire_cycle.delete();
        fire_position.delete();
        frame_on(0, 4'd5, 4'd2, cycle);
        quiet(25);
        timebase_arm = 1'b0;
        @(negedge clk_sample);
        timebase_arm = 1'b1;
        quiet(20);
        expect_fire(cycle + 28, 4'd2, "arm low in T+25 only");

        // Holdoff
        rearm();
        quiet(5);
        frame_on(3, 4'd5, 4'd4, cycle);
        quiet(26);
        timebase_holdoff = 1'b1;
        @(negedge clk_sample);
        timebase_holdoff = 1'b0;
        quiet(20);
        expect_no_fire("holdoff");
        frame_on(3, 4'd5, 4'd6, cycle);
        quiet(40);
        expect_fire(cycle + 28, 4'd6, "after holdoff");

        // Back-to-back requests: the earlier frame wins
        rearm();
        quiet(5);
        words = '0;
        words[0] = frame_word(2'd0, 4'd5, 5'd1, 4'd7);
        present(4'b0001, words);
        cycle = current_cycle();
        words[0] = '0;
        words[3] = frame_word(2'd0, 4'd5, 5'd1, 4'd2);
        present(4'b1000, words);
        quiet(40);
        expect_fire(cycle + 28, 4'd7, "back-to-back requests");

        // Four lanes in one word, lane 3 triggers
        rearm();
        quiet(5);
        words[0] = frame_word(2'd0, 4'd1, 5'd1, 4'd15);
        words[1] = frame_word(2'd0, 4'd1, 5'd1, 4'd15);
        words[2] = frame_word(2'd0, 4'd1, 5'd1, 4'd15);
        words[3] = frame_word(2'd0, 4'd5, 5'd1, 4'd15);
        present(4'b1111, words);
        cycle = current_cycle();
        quiet(40);
        expect_fire(cycle + 28, 4'd15, "contention of four lanes");

        // Five cycles of contention are on time, six are late
        for (int late_case = 0; late_case < 2; late_case++) begin
            rearm();
            quiet(5);
            for (int lane = 0; lane < 4; lane++) begin
                words[lane] = frame_word(2'd0, 4'd1, 5'd1, 4'd0);
            end
            present(4'b1111, words);
            if (late_case == 0) begin
                present(4'b0011, words);
            end else begin
                present(4'b0111, words);
            end
            words[3] = frame_word(2'd0, 4'd5, 5'd1, 4'd12);
            present(4'b1001, words);
            cycle = current_cycle();
            quiet(40);
            expect_fire(cycle + 28 + late_case, 4'd12, late_case == 0 ? "contention of 5" : "contention of 6");
        end
        ahb_read(TRIGGER_STATUS, value);
        if (value[15:8] != 8'd1) begin
            fail($sformatf("late count %0d, expected 1", value[15:8]));
        end

        // Sequencer window that just holds and one that expires by a cycle
        ahb_write(SEQ_CONTROL, 32'd2);
        ahb_write(STAGE_MATCH0, class_match(1));
        ahb_write(STAGE_MATCH1, class_match(2));
        ahb_write(STAGE_WINDOW0, 32'd6);
        rearm();
        quiet(5);
        frame_on(0, 4'd1, 4'd0, first_cycle);
        quiet(5);
        frame_on(2, 4'd2, 4'd8, cycle);
        quiet(40);
        expect_fire(cycle + 28, 4'd8, "window of 6 after 6 cycles");
        rearm();
        quiet(5);
        frame_on(0, 4'd1, 4'd0, first_cycle);
        quiet(6);
        frame_on(2, 4'd2, 4'd8, cycle);
        quiet(40);
        expect_no_fire("window of 6 after 7 cycles");
        ahb_read(TRIGGER_TIME, value);

        // Sample reset alone: ERROR while in reset, status sticky, config back to reset values
        @(negedge clk_sample);
        rst_sample_n = 1'b0;
        repeat (4) @(negedge clk_fabric);
        ahb_expect_error(1'b0, ID_ADDRESS, 3'b010);
        ahb_expect(FABRIC_STATUS, 32'd3);
        @(negedge clk_fabric);
        rst_sample_n = 1'b1;
        ahb_expect(SEQ_CONTROL, 32'd0);
        ahb_expect(FABRIC_STATUS, 32'd1);
        ahb_write(FABRIC_STATUS, 32'd1);
        ahb_expect(FABRIC_STATUS, 32'd0);

        // A waiting access ends with ERROR when the sample reset comes, and
        // is not carried out after it
        fork
            ahb_expect_error(1'b1, 16'h0414, 3'b010);
            begin
                repeat (5) @(negedge clk_fabric);
                sample_reset_pulse(1);
            end
        join
        ahb_write(FABRIC_STATUS, 32'd1);
        repeat (20) @(negedge clk_fabric);
        ahb_expect(16'h0414, 32'd0);

        // Fabric reset while a lane access is under way: the next access
        // must not take the old acknowledge
        ahb_write(16'h0114, 32'h0000_1111);
        for (int delay = 4; delay <= 9; delay++) begin
            fork
                begin
                    logic [31:0] ignored;
                    logic        response;
                    int          waits;
                    ahb_transfer(1'b1, 16'h0114, 32'h0000_2222, 3'b010, ignored, response, waits);
                end
                begin
                    repeat (delay) @(negedge clk_fabric);
                    rst_fabric_n = 1'b0;
                end
            join_any
            disable fork;
            ahb_hsel = 1'b0;
            ahb_htrans = 2'b00;
            @(negedge clk_fabric);
            rst_fabric_n = 1'b1;
            repeat (2) @(negedge clk_fabric);
            ahb_expect(16'h0214, 32'd0);
            ahb_write(16'h0114, 32'h0000_1111);
        end

        // Fabric reset in mid-access, then an access in its first cycle
        ahb_write(STAGE_WINDOW0, 32'h0000_0777);
        fork
            begin
                logic [31:0] ignored;
                logic        response;
                int          waits;
                ahb_transfer(1'b1, STAGE_WINDOW0, 32'h0000_0123, 3'b010, ignored, response, waits);
            end
            begin
                repeat (4) @(negedge clk_fabric);
                rst_fabric_n = 1'b0;
            end
        join_any
        disable fork;
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        repeat (2) @(negedge clk_fabric);
        rst_fabric_n = 1'b1;
        repeat (2) @(negedge clk_fabric);
        ahb_read(STAGE_WINDOW0, value);
        if (value != 32'h123 && value != 32'h777) begin
            fail($sformatf("STAGE_WINDOW0 %h after fabric reset", value));
        end
        ahb_write(STAGE_WINDOW0, 32'h0000_0055);
        ahb_expect(STAGE_WINDOW0, 32'h0000_0055);

        // Sample reset in mid-traffic, lanes and records resume
        ahb_write(RECORD_FILTER, 32'hFFFF_00FF);
        ahb_write(CONTROL, 32'd1);
        ready_mode = 1;
        for (int step = 0; step < 20; step++) begin
            words = '0;
            words[step % 4] = frame_word(2'd0, 4'd3, 5'd2, 4'd0);
            present(4'(1 << (step % 4)), words);
        end
        rst_sample_n = 1'b0;
        quiet(3);
        if (record_valid !== 1'b0 || timebase_trigger !== 1'b0 || lane_ready !== 4'h0) begin
            fail("outputs active in sample reset");
        end
        rst_sample_n = 1'b1;
        quiet(10);
        frames.delete();
        received.delete();
        lane_frames = '{0, 0, 0, 0};
        ahb_read(RECORD_STATUS, value);
        if (value != 32'd0) begin
            fail($sformatf("RECORD_STATUS %h after sample reset", value));
        end

        repeat (10) @(negedge clk_sample);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL with %0d errors", errors);
        end
        $finish;
    end

    // Watchdog
    initial begin
        #200ms;
        $display("BENCH FAIL watchdog");
        $finish;
    end

endmodule
