// Unit bench of the sequencer's window across the 25-bit wrap of event time

`timescale 1ns/1ps

module sdt_sequencer_tb;

  localparam int WINDOW = 100;
  localparam int WRAP   = 1 << 25;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.31 clk = ~clk;

  logic             released_valid = 1'b0;
  logic [1:0]       released_lane = 2'd0;
  logic [31:0]      released_time = 32'd0;
  logic [3:0][31:0] stage_match;
  logic [3:0][23:0] stage_window;
  logic             request_valid;
  logic [3:0]       request_position;
  logic [7:0]       request_remaining;
  logic [1:0]       last_request_lane;
  logic [31:0]      last_request_time;
  logic [63:0]      last_request_event;
  logic             record_valid;
  logic [63:0]      record_data;
  logic [31:0]      cycle = 32'd0;

  // Stage 0 takes good frames of class 0 on lane 0, stage 1 the same on lane 1
  assign stage_match[0] = 32'h0001_0011;
  assign stage_match[1] = 32'h0001_0012;
  assign stage_match[2] = 32'h0;
  assign stage_match[3] = 32'h0;
  assign stage_window[0] = 24'(WINDOW);
  assign stage_window[1] = 24'd0;
  assign stage_window[2] = 24'd0;
  assign stage_window[3] = 24'd0;

  sdt_sequencer dut (
    .clk(clk),
    .rst_n(rst_n),
    .time_low(cycle[7:0]),
    .released_valid(released_valid),
    .released_lane(released_lane),
    .released_time(released_time),
    .released_event(64'h0),
    .record_enable(1'b0),
    .record_filter(32'h0),
    .stages(3'd2),
    .stage_match(stage_match),
    .stage_window(stage_window),
    .request_valid(request_valid),
    .request_position(request_position),
    .request_remaining(request_remaining),
    .arriving_fired(1'b0),
    .arriving_held(1'b0),
    .held_decided(1'b0),
    .held_fired(1'b0),
    .last_request_lane(last_request_lane),
    .last_request_time(last_request_time),
    .last_request_event(last_request_event),
    .record_valid(record_valid),
    .record_data(record_data)
  );

  logic [31:0] stage_time;
  int requests = 0;
  int errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 32'd1;
    if (rst_n && request_valid)
      requests++;
  end

  // One event of a lane, released 20 cycles after its T
  task automatic release_event(logic [1:0] lane, logic [31:0] event_time);
    @(negedge clk);
    released_valid = 1'b1;
    released_lane = lane;
    released_time = event_time;
    @(negedge clk);
    released_valid = 1'b0;
  endtask

  task automatic expect_requests(int count, string what);
    repeat (4) @(posedge clk);
    if (requests != count) begin
      $error("%s: %0d trigger requests, expected %0d", what, requests, count);
      errors++;
    end
  endtask

  initial begin
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);

    // Stage 1 inside the window
    release_event(2'd0, cycle - 32'd20);
    repeat (WINDOW - 2) @(posedge clk);
    release_event(2'd1, cycle - 32'd20);
    expect_requests(1, "lane 1 event 100 cycles after lane 0");

    // Stage 1 after the 25-bit field has wrapped, where the low time bits
    // alone would place it inside the window
    stage_time = cycle - 32'd20;
    release_event(2'd0, stage_time);
    repeat (WRAP + 40) @(posedge clk);
    release_event(2'd1, stage_time + 32'(WRAP) + 32'd50);
    expect_requests(1, "lane 1 event 2^25 cycles after lane 0");

    if (errors == 0)
      $display("sequencer window: PASS");
    else
      $display("sequencer window: FAIL, %0d errors", errors);
    $finish;
  end

endmodule
