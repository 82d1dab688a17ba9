// Unit bench of the record queue with a short time marker interval

`timescale 1ns/1ps

module sdt_record_queue_tb;

  // A marker is due every 64 quiet cycles here, against 2^24 in the design
  localparam int MARKER_BITS = 6;
  localparam int INTERVAL    = 1 << MARKER_BITS;
  localparam int CAPACITY    = 1024;

  // Software keeps a T field one bit wider than the marker interval, as the
  // 25-bit field does against 2^24. A record's T precedes its entry by up to
  // LATENESS cycles, as the pipeline ahead of the queue makes it.
  localparam int FIELD_BITS = MARKER_BITS + 1;
  localparam int LATENESS   = 24;

  localparam int CYCLES = 24000;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #4.31 clk = ~clk;

  logic [31:0] time_now = 32'h0;
  logic        record_in_valid = 1'b0;
  logic [63:0] record_in_data = 64'h0;
  logic [63:0] record_data;
  logic        record_valid;
  logic        record_ready = 1'b0;
  logic [15:0] dropped_count;
  logic [10:0] queued_count;

  sdt_record_queue #(
    .MARKER_INTERVAL_BITS(MARKER_BITS)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .time_now       (time_now),
    .record_in_valid(record_in_valid),
    .record_in_data (record_in_data),
    .record_data    (record_data),
    .record_valid   (record_valid),
    .record_ready   (record_ready),
    .dropped_count  (dropped_count),
    .queued_count   (queued_count)
  );

  int errors = 0;

  task automatic fail(string text);
    errors++;
    if (errors <= 20)
      $error("cycle %0d: %s", time_now, text);
  endtask

  // Stimulus state
  int  cycle = -1;
  int  record_count = 0;
  longint true_time [int];
  bit  running = 1'b0;

  // Reference of the queue, run on the inputs of each cycle, and the stream out of the port
  logic [63:0] expected [$];
  logic [63:0] taken [$];
  int  occupancy = 0;
  int  last_entry = 0;
  bit  marker_waiting = 1'b0;
  bit  dropped_flag = 1'b0;
  int  drops = 0;

  // Counts of the cases that matter
  int  markers_idle = 0;
  int  markers_waited = 0;
  int  drops_at_marker = 0;
  int  records_at_due = 0;
  int  drops_while_due = 0;

  function automatic logic [63:0] record_word(int number, longint t);
    logic [63:0] word;
    word = {$urandom(), $urandom()};
    word[63] = 1'b0;
    word[61] = 1'b0;
    word[54:29] = 26'(number);
    word[28:4] = 25'(t);
    return word;
  endfunction

  function automatic logic [63:0] marker_word(logic flag, int count, logic [31:0] written);
    return {2'b10, flag, 13'd0, 16'(count), written};
  endfunction

  always @(posedge clk) begin
    bit due;
    bit full;
    bit entered;
    if (running) begin
      // Port side, which picks up the stream again after a missing or extra entry
      if (record_valid === 1'b1 && record_ready) begin
        int found;
        found = -1;
        for (int i = 0; i < expected.size() && i < 8 && found < 0; i++)
          if (record_data === expected[i])
            found = i;
        if (found < 0) begin
          fail($sformatf("entry %016h out of the port, expected %016h", record_data,
                         expected.size() ? expected[0] : 64'h0));
        end else begin
          for (int i = 0; i < found; i++)
            fail($sformatf("entry %016h never left the port", expected.pop_front()));
          void'(expected.pop_front());
        end
        taken.push_back(record_data);
      end

      // Write side
      due = cycle - last_entry >= INTERVAL;
      full = occupancy == CAPACITY;
      entered = 1'b0;
      if (due && !full && (marker_waiting || !record_in_valid)) begin
        expected.push_back(marker_word(dropped_flag, drops, time_now));
        dropped_flag = 1'b0;
        entered = 1'b1;
        if (marker_waiting)
          markers_waited++;
        else
          markers_idle++;
        if (record_in_valid) begin
          drops_at_marker++;
          dropped_flag = 1'b1;
          drops = drops == 65535 ? drops : drops + 1;
        end
      end else if (record_in_valid && !full) begin
        expected.push_back({record_in_data[63:62], dropped_flag, record_in_data[60:0]});
        dropped_flag = 1'b0;
        entered = 1'b1;
        records_at_due += due;
      end else if (record_in_valid) begin
        dropped_flag = 1'b1;
        drops = drops == 65535 ? drops : drops + 1;
        drops_while_due += due;
      end
      marker_waiting = due && !entered;
      if (entered)
        last_entry = cycle;
      occupancy += int'(entered) - int'(record_valid === 1'b1 && record_ready);
    end
  end

  // Counters after each edge, reported where a difference starts
  bit dropped_wrong = 1'b0;
  bit queued_wrong = 1'b0;

  always @(negedge clk) begin
    if (running) begin
      if (dropped_count !== 16'(drops) && !dropped_wrong)
        fail($sformatf("dropped_count %0d, expected %0d", dropped_count, drops));
      if (queued_count !== 11'(occupancy) && !queued_wrong)
        fail($sformatf("queued_count %0d, expected %0d", queued_count, occupancy));
      dropped_wrong = dropped_count !== 16'(drops);
      queued_wrong = queued_count !== 11'(occupancy);
    end
  end

  // Inputs of the next cycle change at the falling edge
  task automatic next_cycle(bit valid, bit ready);
    @(negedge clk);
    cycle++;
    time_now = 32'(cycle);
    record_ready = ready;
    record_in_valid = valid;
    if (valid) begin
      longint t;
      t = longint'(cycle) - longint'($urandom_range(LATENESS, 0));
      if (t < 0)
        t = 0;
      record_in_data = record_word(record_count, t);
      true_time[record_count] = t;
      record_count++;
    end else begin
      record_in_data = {$urandom(), $urandom()};
    end
  endtask

  task automatic quiet(int cycles, bit ready);
    repeat (cycles)
      next_cycle(1'b0, ready);
  endtask

  // Software's view: each marker gives the full time, and each record's T
  // is the nearest value after the last reference that has its low bits
  task automatic rebuild();
    longint reference;
    longint field;
    longint modulus;
    longint rebuilt;
    int     number;
    int     records = 0;
    int     wrong = 0;
    modulus = longint'(1) << FIELD_BITS;
    reference = 0;
    foreach (taken[i]) begin
      if (taken[i][63]) begin
        reference = longint'(taken[i][31:0]);
        continue;
      end
      field = longint'(taken[i][28:4]) % modulus;
      rebuilt = reference - LATENESS - 1;
      rebuilt += ((field - rebuilt) % modulus + modulus) % modulus;
      number = int'(taken[i][54:29]);
      records++;
      if (!true_time.exists(number)) begin
        fail($sformatf("record %0d came out but was never sent", number));
      end else if (rebuilt != true_time[number]) begin
        wrong++;
        if (wrong <= 5)
          $display("record %0d rebuilt at T=%0d from the stream, sent with T=%0d", number, rebuilt, true_time[number]);
      end
      reference = rebuilt;
    end
    $display("rebuilt the time of %0d records from %0d entries, %0d wrong", records, taken.size(), wrong);
    if (wrong > 0)
      fail($sformatf("%0d records rebuilt at a wrong time", wrong));
  endtask

  initial begin
    int stall_start;

    #1 rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    running = 1'b1;

    // A record first, so that every marker follows an entry
    next_cycle(1'b1, 1'b1);

    // Markers after 2^N quiet cycles, then a record that crosses many of them
    quiet(3 * INTERVAL + 5, 1'b1);
    next_cycle(1'b1, 1'b1);
    quiet(17 * INTERVAL + 23, 1'b1);
    next_cycle(1'b1, 1'b1);

    // A record exactly when the marker falls due is written instead of it
    quiet(INTERVAL - 1, 1'b1);
    next_cycle(1'b1, 1'b1);
    quiet(INTERVAL - 1, 1'b1);
    next_cycle(1'b1, 1'b1);
    quiet(2, 1'b1);

    // The port stalls until the queue is full, records keep arriving and are
    // dropped, and the marker falls due while full. It must wait, go in the
    // first cycle with room and take that cycle from the record arriving.
    stall_start = cycle;
    while (cycle - stall_start < CAPACITY + 3 * INTERVAL)
      next_cycle(1'b1, 1'b0);
    repeat (40)
      next_cycle(1'b1, 1'b1);
    repeat (300)
      next_cycle(1'b1, $urandom_range(1, 0));

    // Stalls and quiet spells of random length with random traffic
    while (cycle < CYCLES - 3000) begin
      int length;
      int rate;
      case ($urandom_range(3, 0))
        0: begin
          length = $urandom_range(CAPACITY + 4 * INTERVAL, 50);
          repeat (length)
            next_cycle($urandom_range(3, 0) != 0, 1'b0);
        end
        1: quiet($urandom_range(5 * INTERVAL, 1), $urandom_range(1, 0));
        2: begin
          rate = $urandom_range(8, 1);
          repeat ($urandom_range(600, 50))
            next_cycle($urandom_range(rate, 0) == 0, $urandom_range(3, 0) != 0);
        end
        default: begin
          repeat ($urandom_range(300, 50))
            next_cycle($urandom_range(1, 0), 1'b1);
        end
      endcase
    end

    // Drain
    quiet(CAPACITY + 8, 1'b1);
    quiet(2 * INTERVAL, 1'b1);
    running = 1'b0;
    @(negedge clk);

    if (expected.size() > 2)
      fail($sformatf("%0d entries never left the queue", expected.size()));
    rebuild();
    $display("%0d cycles, %0d records sent, %0d dropped; markers: %0d after quiet cycles, %0d held for room; %0d records dropped by a marker, %0d records written when the marker was due, %0d records dropped while it was due",
             cycle, record_count, drops, markers_idle, markers_waited, drops_at_marker, records_at_due, drops_while_due);
    if (markers_idle == 0 || markers_waited == 0 || drops_at_marker == 0 || records_at_due == 0 || drops_while_due == 0)
      fail("a case of the marker rules was never reached");
    if (errors > 0)
      $fatal(1, "BENCH FAIL: %0d errors", errors);
    $display("BENCH PASS");
    $finish;
  end

endmodule
