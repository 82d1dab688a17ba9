// Probe bench of sdt_lane_decode: per-cycle reset, mode, valid, data and configuration

module tb_probe;

    logic        clk;
    logic        rst_n;
    logic [15:0] in_data;
    logic        in_valid;
    logic [1:0]  mode;
    logic [23:0] nco_nominal;
    logic [23:0] nco_data;
    logic [7:0]  sample_point_nominal;
    logic [7:0]  sample_point_data;
    logic [3:0]  loop_p_shift;
    logic [3:0]  loop_i_shift;

    logic        id_valid;
    logic [10:0] id;
    logic        byte_valid;
    logic [7:0]  byte_data;
    logic [10:0] byte_index;
    logic        frame_end;
    logic [1:0]  end_protocol;
    logic [1:0]  end_outcome;
    logic [10:0] end_id;
    logic        end_id_known;
    logic [3:0]  end_pid_dlc;
    logic [10:0] end_length;
    logic        end_has_data;
    logic [3:0]  end_position;
    logic        end_token;
    logic        in_frame;
    logic        data_phase;
    logic        waiting_idle;
    logic        mode_restart;

    sdt_lane_decode dut (.*);

    localparam int MAX_WORDS = 1 << 21;
    logic [95:0] stimulus [MAX_WORDS];
    int          word_count;
    int          log_file;
    string       stimulus_path;
    string       log_path;
    logic        trace;
    logic        picks;
    logic [23:0] step_seen;

    initial begin
        clk = 1'b0;
        forever #5 clk = !clk;
    end

    initial begin
        if (!$value$plusargs("stimulus=%s", stimulus_path)
            || !$value$plusargs("log=%s", log_path)
            || !$value$plusargs("words=%d", word_count)) begin
            $fatal(1, "missing plusargs");
        end
        trace = $test$plusargs("trace");
        picks = $test$plusargs("picks");
        $readmemh(stimulus_path, stimulus, 0, word_count - 1);
        log_file = $fopen(log_path, "w");
        {nco_nominal, nco_data, sample_point_nominal, sample_point_data, loop_p_shift, loop_i_shift}
            = stimulus[0][91:20];
        mode = 2'd0;
        in_data = '0;
        in_valid = 1'b0;
        rst_n = 1'b0;
        repeat (3) @(posedge clk);
        #1 rst_n = 1'b1;

        for (int cycle = 0; cycle < word_count; cycle++) begin
            {nco_nominal, nco_data, sample_point_nominal, sample_point_data, loop_p_shift, loop_i_shift,
             rst_n, mode, in_valid, in_data} = stimulus[cycle][91:0];
            @(posedge clk);
            #1;
            if (trace && (dut.u_dpll.hard_sync || dut.u_dpll.switch_start || dut.u_dpll.restart
                          || dut.u_dpll.idle_restart || dut.u_dpll.a_measure)) begin
                $fwrite(log_file, "dpll %0d measure %0d sync %0d switch %0d to_data %0d restart %0d idle_restart %0d quiet_done %0d\n",
                        cycle, dut.u_dpll.a_measure, dut.u_dpll.hard_sync, dut.u_dpll.switch_start, dut.u_dpll.switch_to_data,
                        dut.u_dpll.restart, dut.u_dpll.idle_restart, dut.u_dpll.quiet_done);
            end
            if (trace && (dut.u_dpll.step != step_seen)) begin
                $fwrite(log_file, "step %0d %06x busy %0d nominal %06x data %06x\n", cycle, dut.u_dpll.step,
                        dut.u_dpll.switch_busy, nco_nominal, nco_data);
            end
            step_seen = dut.u_dpll.step;
            if (picks) begin
                $fwrite(log_file, "phase %0d %07x\n", cycle, dut.u_dpll.phase);
                if (dut.bit_count != 0) begin
                    $fwrite(log_file, "pick %0d %0d %05x %02x\n", cycle, dut.bit_count, dut.bit_position,
                            dut.bit_value);
                end
            end
            if (id_valid) $fwrite(log_file, "id %0d %0d\n", cycle, id);
            if (frame_end) begin
                $fwrite(log_file, "end %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d\n", cycle,
                        end_protocol, end_outcome, end_id, end_id_known, end_pid_dlc,
                        end_length, end_has_data, end_position, end_token);
            end
        end
        $fwrite(log_file, "done %0d\n", word_count);
        $fclose(log_file);
        $finish;
    end

endmodule
