// Unit testbench of sdt_lane_decode: replays a stimulus file, logs every output event

module tb_lane_decode;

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

    sdt_lane_decode dut (.*);

    // One stimulus line a cycle as {mode, valid, data}, the configuration in a file of its own
    localparam int MAX_WORDS = 1 << 22;
    logic [18:0] stimulus [MAX_WORDS];
    logic [95:0] configuration [1];
    int          word_count;
    int          log_file;
    string       stimulus_path;
    string       configuration_path;
    string       log_path;

    initial begin
        clk = 1'b0;
        forever #5 clk = !clk;
    end

    initial begin
        if (!$value$plusargs("stimulus=%s", stimulus_path)
            || !$value$plusargs("configuration=%s", configuration_path)
            || !$value$plusargs("log=%s", log_path)
            || !$value$plusargs("words=%d", word_count)) begin
            $fatal(1, "missing plusargs");
        end
        $readmemh(stimulus_path, stimulus, 0, word_count - 1);
        $readmemh(configuration_path, configuration);
        log_file = $fopen(log_path, "w");
        if (log_file == 0) begin
            $fatal(1, "cannot open %s", log_path);
        end

        {nco_nominal, nco_data, sample_point_nominal, sample_point_data, loop_p_shift, loop_i_shift}
            = configuration[0][71:0];
        mode = 2'd0;
        in_data = '0;
        in_valid = 1'b0;
        rst_n = 1'b0;
        repeat (3) @(posedge clk);
        #1 rst_n = 1'b1;

        for (int cycle = 0; cycle < word_count; cycle++) begin
            {mode, in_valid, in_data} = stimulus[cycle];
            @(posedge clk);
            #1;
            if (id_valid) begin
                $fwrite(log_file, "id %0d %0d\n", cycle, id);
            end
            if (byte_valid) begin
                $fwrite(log_file, "byte %0d %0d %0d\n", cycle, byte_index, byte_data);
            end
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
