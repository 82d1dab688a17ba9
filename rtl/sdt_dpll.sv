// Digital PLL: phase detector, PI loop filter, NCO and bit centre picker
//
// We keep the phase relative to the sample point, so a bit centre falls on
// every sample where the running phase crosses a whole bit. Stage A finds the
// word's transitions and decides a hard sync, stage B adds the phase to the
// sixteen multiples of the step and keeps the integer parts, and stage C turns
// them into up to five picked bits with their sample positions. The CAN FD
// rate switch arrives from the framer four cycles after its bit was picked, so
// the new phase is computed for all samples that passed since that bit.

module sdt_dpll (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [1:0]  mode,
    input  logic        restart,
    input  logic [15:0] word,
    input  logic        word_valid,
    input  logic [23:0] nco_nominal,
    input  logic [23:0] nco_data,
    input  logic [7:0]  sample_point_nominal,
    input  logic [7:0]  sample_point_data,
    input  logic [3:0]  loop_p_shift,
    input  logic [3:0]  loop_i_shift,
    input  logic        switch_request,
    input  logic        switch_to_data,
    input  logic [3:0]  switch_position,
    input  logic        idle_restart,
    output logic [2:0]  bit_count,
    output logic [4:0]  bit_value,
    output logic [19:0] bit_position,
    output logic        bit_sync,
    output logic        bit_quiet,
    output logic        bit_reference,
    output logic        data_phase,
    output logic        line_idle
);

    // A factor of 0 to 16 as two shifted addends of single or triple: each
    // addend is {used, triple, shift[2:0]}
    function automatic logic [9:0] factor_split(input logic [4:0] factor);
        case (factor)
            5'd1:    factor_split = {5'b10000, 5'b00000};
            5'd2:    factor_split = {5'b10001, 5'b00000};
            5'd3:    factor_split = {5'b11000, 5'b00000};
            5'd4:    factor_split = {5'b10010, 5'b00000};
            5'd5:    factor_split = {5'b10010, 5'b10000};
            5'd6:    factor_split = {5'b11001, 5'b00000};
            5'd7:    factor_split = {5'b10010, 5'b11000};
            5'd8:    factor_split = {5'b10011, 5'b00000};
            5'd9:    factor_split = {5'b10011, 5'b10000};
            5'd10:   factor_split = {5'b10011, 5'b10001};
            5'd11:   factor_split = {5'b10011, 5'b11000};
            5'd12:   factor_split = {5'b11010, 5'b00000};
            5'd13:   factor_split = {5'b11010, 5'b10000};
            5'd14:   factor_split = {5'b11010, 5'b10001};
            5'd15:   factor_split = {5'b11010, 5'b11000};
            5'd16:   factor_split = {5'b10100, 5'b00000};
            default: factor_split = 10'd0;
        endcase
    endfunction

    function automatic logic [27:0] wide_addend(input logic [4:0] code, input logic [23:0] single,
                                                 input logic [25:0] triple);
        logic [27:0] base;
        base = code[3] ? {2'd0, triple} : {4'd0, single};
        return code[4] ? base << code[2:0] : 28'd0;
    endfunction

    function automatic logic [23:0] phase_addend(input logic [4:0] code, input logic [23:0] single,
                                                 input logic [23:0] triple);
        logic [23:0] base;
        base = code[3] ? triple : single;
        return code[4] ? base << code[2:0] : 24'd0;
    endfunction

    logic usb_mode;
    logic can_mode;

    assign usb_mode = mode == 2'd1;
    assign can_mode = mode == 2'd2;

    // Constants derived from the configuration
    logic [23:0] sample_point_nominal_phase;
    logic [23:0] sample_point_data_phase;
    logic [25:0] nominal_triple;
    logic [23:0] sync_base;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_point_nominal_phase <= '0;
            sample_point_data_phase <= '0;
            nominal_triple <= '0;
            sync_base <= '0;
        end else begin
            // USB takes the sample nearest the bit centre, half a step ahead
            // of 0.5. At 3.87 samples a bit the first sample after the centre
            // left too little margin for a jittered first edge.
            sample_point_nominal_phase <= usb_mode ? 24'h800000 - {1'b0, nco_nominal[23:1]}
                                                   : {sample_point_nominal, 16'd0};
            sample_point_data_phase <= {sample_point_data, 16'd0};
            nominal_triple <= {2'd0, nco_nominal} + {1'b0, nco_nominal, 1'b0};
            sync_base <= 24'd0 - sample_point_nominal_phase - {1'b0, nco_nominal[23:1]};
        end
    end

    // Loop state
    logic [25:0] phase;
    logic [23:0] step;
    logic [25:0] step_triple;
    logic [23:0] b_step;
    logic [25:0] b_step_triple;
    logic        b_rate_data;

    // Rate switch state
    logic        switch_busy;
    logic [3:0]  switch_count;
    logic        switch_target;
    logic [23:0] switch_step;
    logic [25:0] switch_triple;
    logic [6:0]  switch_multiplier;
    logic [23:0] switch_addend;
    logic [23:0] switch_term;
    logic [23:0] switch_accumulator;
    logic [2:0]  valid_history;
    logic        switch_start;

    assign switch_start = switch_request && !switch_busy && can_mode;
    assign switch_term = (switch_count == 4'd1) ? switch_step : switch_addend;

    // Idle detection for the hard sync
    logic [7:0]  idle_samples;
    logic        idle_samples_ready;
    logic [27:0] idle_accumulator;
    logic [7:0]  idle_counter;
    logic [8:0]  idle_remaining;
    logic [29:0] quiet_time;
    logic        quiet_done;
    logic [8:0]  long_samples;
    logic        long_samples_ready;
    logic [27:0] long_accumulator;
    logic [8:0]  long_counter;
    logic [8:0]  edge_distance;
    logic        long_quiet;

    // Stage A: transitions and hard sync
    logic        previous_sample;
    logic [15:0] transitions;
    logic        any_edge;
    logic [3:0]  first_edge;
    logic [3:0]  last_edge;
    logic        armed_usb;
    logic        armed_can;
    logic        hard_sync;
    logic [9:0]  error_split;
    logic [9:0]  sync_split;

    assign transitions = word_valid ? (word ^ {word[14:0], previous_sample}) : 16'd0;
    assign any_edge = |transitions;

    always_comb begin
        first_edge = 4'd0;
        for (int k = 15; k >= 0; k--) begin
            if (transitions[k]) begin
                first_edge = 4'(k);
            end
        end
    end

    always_comb begin
        last_edge = 4'd0;
        for (int k = 0; k < 16; k++) begin
            if (transitions[k]) begin
                last_edge = 4'(k);
            end
        end
    end

    assign armed_usb = usb_mode && idle_samples_ready && idle_remaining == 9'd0;
    assign armed_can = can_mode && quiet_done && previous_sample;
    assign hard_sync = any_edge && (armed_usb || armed_can) && !switch_busy && !restart;
    assign long_quiet = long_samples_ready
                     && {1'b0, edge_distance} + {6'd0, first_edge} + 10'd1 >= {1'b0, long_samples};

    assign error_split = factor_split({1'b0, first_edge} + 5'd1);
    assign sync_split = factor_split(5'd16 - {1'b0, first_edge});

    logic [15:0] a_word;
    logic        a_valid;
    logic        a_sync;
    logic        a_quiet;
    logic [3:0]  a_shift;
    logic        a_measure;
    logic [23:0] a_error_term0;
    logic [23:0] a_error_term1;
    logic [23:0] a_sync_term0;
    logic [23:0] a_sync_term1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            previous_sample <= 1'b0;
            a_word <= '0;
            a_valid <= 1'b0;
            a_sync <= 1'b0;
            a_quiet <= 1'b0;
            a_shift <= '0;
            a_measure <= 1'b0;
            a_error_term0 <= '0;
            a_error_term1 <= '0;
            a_sync_term0 <= '0;
            a_sync_term1 <= '0;
        end else begin
            if (word_valid) begin
                previous_sample <= word[15];
            end
            a_word <= word;
            a_valid <= word_valid;
            a_sync <= hard_sync;
            a_quiet <= hard_sync && long_quiet;
            a_shift <= hard_sync ? first_edge : 4'd0;
            a_measure <= any_edge && !hard_sync && !switch_busy && !switch_start && (mode != 2'd0);
            a_error_term0 <= phase_addend(error_split[9:5], step, step_triple[23:0]);
            a_error_term1 <= phase_addend(error_split[4:0], step, step_triple[23:0]);
            a_sync_term0 <= phase_addend(sync_split[9:5], nco_nominal, nominal_triple[23:0]);
            a_sync_term1 <= phase_addend(sync_split[4:0], nco_nominal, nominal_triple[23:0]);
        end
    end

    // Stage B: integer part of the phase at every sample. The phase register
    // holds one whole bit more than the phase, so a correction that moves it
    // past the sample point gives a pick at the next sample, and one that moves
    // it back before the sample point does not pick the same bit twice.
    logic [4:0]  whole [16];

    always_comb begin
        for (int k = 0; k < 16; k++) begin
            logic [9:0] split;
            split = factor_split(5'(k + 1));
            whole[k] = 5'(({4'd0, phase} + {2'd0, wide_addend(split[9:5], b_step, b_step_triple)}
                           + {2'd0, wide_addend(split[4:0], b_step, b_step_triple)}) >> 24);
        end
    end

    logic [25:0] phase_advance;
    logic [25:0] phase_correction;
    logic [25:0] phase_sum;
    logic [1:0]  phase_crossings;
    logic [1:0]  phase_whole;
    logic [25:0] phase_next;
    logic [23:0] sync_next;
    logic [23:0] d_phase_change;
    logic [23:0] d_step_change;
    logic        d_valid;
    logic [23:0] error_offset;

    assign phase_advance = a_valid ? {b_step[21:0], 4'd0} : 26'd0;
    assign phase_correction = d_valid ? {{2{d_phase_change[23]}}, d_phase_change} : 26'd0;
    assign phase_sum = phase + phase_advance - phase_correction;
    // Whole bits already picked in this word, modulo four like the sum
    assign phase_crossings = (!a_valid || whole[15] == 5'd0) ? 2'd0 : whole[15][1:0] - 2'd1;
    assign phase_whole = phase_sum[25:24] - phase_crossings;
    assign phase_next = {phase_whole, phase_sum[23:0]};
    assign sync_next = phase[23:0] + a_sync_term0 + a_sync_term1;

    logic [4:0]  b_whole [16];
    logic        b_valid;
    logic [15:0] b_word;
    logic [3:0]  b_shift;
    logic        b_sync;
    logic        b_quiet;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 0; k < 16; k++) begin
                b_whole[k] <= '0;
            end
            b_valid <= 1'b0;
            b_word <= '0;
            b_shift <= '0;
            b_sync <= 1'b0;
            b_quiet <= 1'b0;
        end else begin
            for (int k = 0; k < 16; k++) begin
                b_whole[k] <= whole[k];
            end
            b_valid <= a_valid;
            b_word <= a_word >> a_shift;
            b_shift <= a_shift;
            b_sync <= a_sync;
            b_quiet <= a_quiet;
        end
    end

    // Stage C: picked bits and their positions
    logic [15:0] c_in_word;
    logic [4:0]  c_present;
    logic [4:0]  c_value;
    logic [3:0]  c_position [5];

    assign c_in_word = 16'hFFFF >> b_shift;

    always_comb begin
        for (int t = 0; t < 5; t++) begin
            logic [15:0] crossed;
            logic [15:0] select;
            logic [3:0]  index;
            for (int k = 0; k < 16; k++) begin
                crossed[k] = b_whole[k] > 5'(t + 1);
            end
            for (int k = 0; k < 16; k++) begin
                select[k] = b_valid && crossed[k] && (k == 0 || !crossed[k - 1]) && c_in_word[k];
            end
            index = 4'd0;
            for (int k = 0; k < 16; k++) begin
                index = index | (select[k] ? 4'(k) : 4'd0);
            end
            c_present[t] = |select;
            c_value[t] = |(select & b_word);
            c_position[t] = index + b_shift;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bit_count <= '0;
            bit_value <= '0;
            bit_position <= '0;
            bit_sync <= 1'b0;
            bit_quiet <= 1'b0;
            bit_reference <= 1'b0;
        end else begin
            bit_count <= 3'(c_present[0]) + 3'(c_present[1]) + 3'(c_present[2])
                       + 3'(c_present[3]) + 3'(c_present[4]);
            bit_value <= c_value & c_present;
            bit_position <= {c_position[4], c_position[3], c_position[2], c_position[1], c_position[0]};
            bit_sync <= b_sync;
            bit_quiet <= b_quiet;
            bit_reference <= !b_word[0];
        end
    end

    // Loop filter
    logic [23:0] c_error;
    logic        c_measure;
    logic        flush;
    logic [25:0] step_change_wide;
    logic [23:0] e_step_change;
    logic [25:0] e_triple_change;
    logic        e_valid;

    assign flush = hard_sync || switch_start || restart;
    assign step_change_wide = {{2{d_step_change[23]}}, d_step_change};

    // Phase error at the first transition of the word in stage B, then shifted
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            c_error <= '0;
            c_measure <= 1'b0;
            d_phase_change <= '0;
            d_step_change <= '0;
            d_valid <= 1'b0;
        end else begin
            c_error <= phase[23:0] + a_error_term0 + a_error_term1 + error_offset;
            c_measure <= a_measure && !flush && !switch_busy;
            d_phase_change <= 24'($signed(c_error) >>> loop_p_shift);
            d_step_change <= 24'($signed(c_error) >>> loop_i_shift);
            d_valid <= c_measure && !flush;
        end
    end

    // The step and its triple change together, one cycle after the phase
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            e_step_change <= '0;
            e_triple_change <= '0;
            e_valid <= 1'b0;
        end else begin
            e_step_change <= d_step_change;
            e_triple_change <= step_change_wide + {step_change_wide[24:0], 1'b0};
            e_valid <= d_valid && !flush;
        end
    end

    // Sample point less half a step, for the step and rate that stage B uses next
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            error_offset <= '0;
        end else if (restart || hard_sync) begin
            error_offset <= sample_point_nominal_phase - {1'b0, nco_nominal[23:1]};
        end else if (switch_busy && switch_count == 4'd8) begin
            error_offset <= (switch_target ? sample_point_data_phase : sample_point_nominal_phase)
                          - {1'b0, step[23:1]};
        end else begin
            error_offset <= (b_rate_data ? sample_point_data_phase : sample_point_nominal_phase)
                          - {1'b0, step[23:1]};
        end
    end

    // Phase, step and rate
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= 26'h1000000;
            step <= '0;
            step_triple <= '0;
            b_step <= '0;
            b_step_triple <= '0;
            b_rate_data <= 1'b0;
        end else if (restart) begin
            phase <= 26'h1000000;
            step <= nco_nominal;
            step_triple <= nominal_triple;
            b_step <= nco_nominal;
            b_step_triple <= nominal_triple;
            b_rate_data <= 1'b0;
        end else if (switch_busy) begin
            phase <= a_sync ? {2'b01, sync_next} : phase_next;
            b_step <= step;
            b_step_triple <= step_triple;
            if (switch_count == 4'd7) begin
                step <= switch_step;
                step_triple <= switch_triple;
            end
            if (switch_count == 4'd8) begin
                phase <= {2'b01, switch_accumulator + (a_valid ? {switch_step[19:0], 4'd0} : 24'd0)};
                b_rate_data <= switch_target;
            end
        end else if (hard_sync) begin
            // The sync word itself is picked from the sync base at the nominal step
            phase <= {2'b01, sync_base};
            step <= nco_nominal;
            step_triple <= nominal_triple;
            b_step <= nco_nominal;
            b_step_triple <= nominal_triple;
            b_rate_data <= 1'b0;
        end else begin
            phase <= a_sync ? {2'b01, sync_next} : phase_next;
            b_step <= step;
            b_step_triple <= step_triple;
            if (e_valid && !switch_start) begin
                step <= step - e_step_change;
                step_triple <= step_triple - e_triple_change;
            end
        end
    end

    // Rate switch: phase at the new sample point at the switching bit's sample
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            switch_busy <= 1'b0;
            switch_count <= '0;
            switch_target <= 1'b0;
            switch_step <= '0;
            switch_triple <= '0;
            switch_multiplier <= '0;
            switch_addend <= '0;
            switch_accumulator <= '0;
            valid_history <= '0;
        end else begin
            valid_history <= {valid_history[1:0], a_valid};
            if (restart) begin
                switch_busy <= 1'b0;
                switch_count <= '0;
            end else if (switch_start) begin
                switch_busy <= 1'b1;
                switch_count <= 4'd1;
                switch_target <= switch_to_data;
                // The integral term is the step less its nominal value, and it is kept
                switch_step <= step + (switch_to_data ? nco_data : nco_nominal)
                             - (b_rate_data ? nco_data : nco_nominal);
                switch_multiplier <= 7'd15 - {3'd0, switch_position}
                                   + {3'(valid_history[0]) + 3'(valid_history[1])
                                      + 3'(valid_history[2]) + 3'(a_valid), 4'd0};
                switch_accumulator <= '0;
            end else if (switch_busy) begin
                switch_count <= switch_count + 4'd1;
                if (switch_count == 4'd1) begin
                    switch_triple <= {2'd0, switch_step} + {1'b0, switch_step, 1'b0};
                end
                // Shift and add, one multiplier bit a cycle
                if (switch_count <= 4'd7) begin
                    switch_accumulator <= switch_accumulator
                        + (switch_multiplier[0] ? switch_term : 24'd0)
                        + (a_valid ? {switch_step[19:0], 4'd0} : 24'd0);
                    switch_multiplier <= {1'b0, switch_multiplier[6:1]};
                    switch_addend <= {switch_term[22:0], 1'b0};
                end
                if (switch_count == 4'd8) begin
                    switch_busy <= 1'b0;
                end
            end
        end
    end

    // Samples in 8 bit periods at the nominal step, for the USB idle test
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            idle_samples <= 8'hFF;
            idle_samples_ready <= 1'b0;
            idle_accumulator <= '0;
            idle_counter <= '0;
        end else if (restart) begin
            idle_samples_ready <= 1'b0;
            idle_accumulator <= '0;
            idle_counter <= '0;
        end else begin
            logic [27:0] total;
            total = idle_accumulator + {4'd0, nco_nominal};
            if (total[27] || idle_counter == 8'hFE) begin
                idle_samples <= idle_counter + 8'd1;
                idle_samples_ready <= 1'b1;
                idle_accumulator <= '0;
                idle_counter <= '0;
            end else begin
                idle_accumulator <= total;
                idle_counter <= idle_counter + 8'd1;
            end
        end
    end

    // Samples in 15.5 bit periods, and samples since the last edge. A USB
    // decoder that settles after an error takes a packet only if its first
    // edge comes 8 bit times after the centre of the last bit, which is 15.5
    // bit times after the EOP's transition.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            long_samples <= 9'h1FF;
            long_samples_ready <= 1'b0;
            long_accumulator <= '0;
            long_counter <= '0;
        end else if (restart) begin
            long_samples_ready <= 1'b0;
            long_accumulator <= '0;
            long_counter <= '0;
        end else begin
            logic [27:0] total;
            total = long_accumulator + {4'd0, nco_nominal};
            if (total >= 28'hF800000 || long_counter == 9'h1FE) begin
                long_samples <= long_counter + 9'd1;
                long_samples_ready <= 1'b1;
                long_accumulator <= '0;
                long_counter <= '0;
            end else begin
                long_accumulator <= total;
                long_counter <= long_counter + 9'd1;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            edge_distance <= '0;
        end else if (word_valid) begin
            if (any_edge) begin
                edge_distance <= 9'd15 - {5'd0, last_edge};
            end else if (edge_distance < 9'h1F0) begin
                edge_distance <= edge_distance + 9'd16;
            end
        end
    end

    // Samples still needed before the line counts as idle
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            idle_remaining <= 9'h1FF;
        end else if (restart) begin
            idle_remaining <= {1'b0, idle_samples};
        end else if (word_valid) begin
            logic [9:0] remaining;
            if (any_edge) begin
                remaining = {2'd0, idle_samples} + {6'd0, last_edge} - 10'd16;
            end else begin
                remaining = {1'b0, idle_remaining} - 10'd16;
            end
            idle_remaining <= remaining[9] ? 9'd0 : remaining[8:0];
        end
    end

    // Recessive time for the CAN start of frame, in nominal bits. The count is
    // taken from the line and NCO_NOMINAL rather than from picked bits, so a
    // loop still running at a stale step after reset, or an FD data phase
    // sampled at the nominal rate, never passes for an idle line. Eleven bits
    // seen at their sample points span ten bits and the sample point, which is
    // also all that the shortest interframe space leaves after the ACK slot.
    logic [29:0] quiet_threshold;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            quiet_threshold <= '0;
            quiet_time <= '0;
            quiet_done <= 1'b0;
        end else begin
            quiet_threshold <= {6'd10, sample_point_nominal, 16'd0};
            if (restart || idle_restart || (word_valid && !(&word))) begin
                quiet_time <= '0;
                quiet_done <= 1'b0;
            end else begin
                quiet_done <= quiet_time >= quiet_threshold;
                if (word_valid && !quiet_done) begin
                    quiet_time <= quiet_time + {2'd0, nco_nominal, 4'd0};
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            data_phase <= 1'b0;
            line_idle <= 1'b0;
        end else begin
            data_phase <= b_rate_data;
            line_idle <= usb_mode ? (idle_samples_ready && idle_remaining == 9'd0)
                       : can_mode ? quiet_done : 1'b0;
        end
    end

endmodule
