// Boucle-SDT top level
//
// Four lane partitions decode their probe inputs and each give one event per
// frame. The top merges the events in time order, runs the trigger sequencer,
// fires the timebase trigger a fixed 28 cycles after the frame's last word,
// and queues trigger records for the fabric. Registers are reached from the
// AHB-Lite port on the fabric clock through a request and acknowledge
// handshake into the sample domain.

module sdt_top (
    input  logic        clk_sample,
    input  logic        rst_sample_n,
    input  logic        clk_fabric,
    input  logic        rst_fabric_n,

    // Lane inputs
    input  logic [15:0] lane0_data,
    input  logic        lane0_valid,
    output logic        lane0_ready,
    input  logic [15:0] lane1_data,
    input  logic        lane1_valid,
    output logic        lane1_ready,
    input  logic [15:0] lane2_data,
    input  logic        lane2_valid,
    output logic        lane2_ready,
    input  logic [15:0] lane3_data,
    input  logic        lane3_valid,
    output logic        lane3_ready,

    // Timebase
    output logic        timebase_trigger,
    output logic [3:0]  timebase_position,
    input  logic        timebase_arm,
    input  logic        timebase_holdoff,

    // AHB-Lite
    input  logic        ahb_hsel,
    input  logic [15:0] ahb_haddr,
    input  logic [1:0]  ahb_htrans,
    input  logic        ahb_hwrite,
    input  logic [2:0]  ahb_hsize,
    input  logic [2:0]  ahb_hburst,
    input  logic [3:0]  ahb_hprot,
    input  logic [31:0] ahb_hwdata,
    input  logic        ahb_hready,
    output logic        ahb_hreadyout,
    output logic [31:0] ahb_hrdata,
    output logic        ahb_hresp,

    // Trigger records
    output logic [63:0] record_data,
    output logic        record_valid,
    input  logic        record_ready,

    // Test
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [20:0] scan_in,
    output logic [20:0] scan_out
);

    // Resets
    // The lanes take the synchronized sample reset through one more register
    // of their own, and the top's sample logic gets the same extra stage, so
    // the whole sample domain leaves reset in one cycle.
    logic sample_reset_n;
    logic top_reset_n;
    logic fabric_reset_n;

    sdt_reset_sync u_sample_reset_sync (
        .clk(clk_sample),
        .reset_in_n(rst_sample_n),
        .test_mode(test_mode),
        .reset_out_n(sample_reset_n)
    );

    sdt_reset_sync #(
        .STAGES(1)
    ) u_top_reset_stage (
        .clk(clk_sample),
        .reset_in_n(sample_reset_n),
        .test_mode(test_mode),
        .reset_out_n(top_reset_n)
    );

    sdt_reset_sync u_fabric_reset_sync (
        .clk(clk_fabric),
        .reset_in_n(rst_fabric_n),
        .test_mode(test_mode),
        .reset_out_n(fabric_reset_n)
    );

    // The AHB port's address phase leaves reset with the bus itself, whose
    // release is synchronous to clk_fabric. Scan holds it out of reset.
    logic fabric_bus_reset_n;

    assign fabric_bus_reset_n = rst_fabric_n | test_mode;

    // Lane partitions
    logic [3:0][15:0] lane_data;
    logic [3:0]       lane_valid;
    logic [3:0]       lane_ready;
    logic [3:0]       lane_event_valid;
    logic [3:0][63:0] lane_event_data;
    logic [3:0]       reg_req;
    logic [3:0]       reg_write;
    logic [3:0][5:0]  reg_addr;
    logic [3:0][31:0] reg_wdata;
    logic [3:0]       reg_ack;
    logic [3:0][31:0] reg_rdata;

    assign lane_data = {lane3_data, lane2_data, lane1_data, lane0_data};
    assign lane_valid = {lane3_valid, lane2_valid, lane1_valid, lane0_valid};
    assign lane0_ready = lane_ready[0];
    assign lane1_ready = lane_ready[1];
    assign lane2_ready = lane_ready[2];
    assign lane3_ready = lane_ready[3];

    sdt_lane u_lane0 (
        .in_data(lane_data[0]),
        .in_valid(lane_valid[0]),
        .in_ready(lane_ready[0]),
        .clk_sample(clk_sample),
        .rst_sample_n(sample_reset_n),
        .event_valid(lane_event_valid[0]),
        .event_data(lane_event_data[0]),
        .reg_req(reg_req[0]),
        .reg_write(reg_write[0]),
        .reg_addr(reg_addr[0]),
        .reg_wdata(reg_wdata[0]),
        .reg_ack(reg_ack[0]),
        .reg_rdata(reg_rdata[0]),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in[3:0]),
        .scan_out(scan_out[3:0])
    );

    sdt_lane u_lane1 (
        .in_data(lane_data[1]),
        .in_valid(lane_valid[1]),
        .in_ready(lane_ready[1]),
        .clk_sample(clk_sample),
        .rst_sample_n(sample_reset_n),
        .event_valid(lane_event_valid[1]),
        .event_data(lane_event_data[1]),
        .reg_req(reg_req[1]),
        .reg_write(reg_write[1]),
        .reg_addr(reg_addr[1]),
        .reg_wdata(reg_wdata[1]),
        .reg_ack(reg_ack[1]),
        .reg_rdata(reg_rdata[1]),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in[7:4]),
        .scan_out(scan_out[7:4])
    );

    sdt_lane u_lane2 (
        .in_data(lane_data[2]),
        .in_valid(lane_valid[2]),
        .in_ready(lane_ready[2]),
        .clk_sample(clk_sample),
        .rst_sample_n(sample_reset_n),
        .event_valid(lane_event_valid[2]),
        .event_data(lane_event_data[2]),
        .reg_req(reg_req[2]),
        .reg_write(reg_write[2]),
        .reg_addr(reg_addr[2]),
        .reg_wdata(reg_wdata[2]),
        .reg_ack(reg_ack[2]),
        .reg_rdata(reg_rdata[2]),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in[11:8]),
        .scan_out(scan_out[11:8])
    );

    sdt_lane u_lane3 (
        .in_data(lane_data[3]),
        .in_valid(lane_valid[3]),
        .in_ready(lane_ready[3]),
        .clk_sample(clk_sample),
        .rst_sample_n(sample_reset_n),
        .event_valid(lane_event_valid[3]),
        .event_data(lane_event_data[3]),
        .reg_req(reg_req[3]),
        .reg_write(reg_write[3]),
        .reg_addr(reg_addr[3]),
        .reg_wdata(reg_wdata[3]),
        .reg_ack(reg_ack[3]),
        .reg_rdata(reg_rdata[3]),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in[15:12]),
        .scan_out(scan_out[15:12])
    );

    // The top's own chains are stitched in the layout.
    assign scan_out[20:16] = '0;

    // Time
    logic [31:0] time_now;
    logic [31:0] boundary_time;

    sdt_timestamp u_timestamp (
        .clk(clk_sample),
        .rst_n(top_reset_n),
        .time_now(time_now),
        .boundary_time(boundary_time)
    );

    // Merge
    logic        released_valid;
    logic [1:0]  released_lane;
    logic [31:0] released_time;
    logic [63:0] released_event;
    logic [3:0]  lost_count;

    sdt_merge u_merge (
        .clk(clk_sample),
        .rst_n(top_reset_n),
        .boundary_time(boundary_time),
        .lane_event_valid(lane_event_valid),
        .lane_event_data(lane_event_data),
        .released_valid(released_valid),
        .released_lane(released_lane),
        .released_time(released_time),
        .released_event(released_event),
        .lost_count(lost_count)
    );

    // Sequencer
    logic             record_enable;
    logic [31:0]      record_filter;
    logic [2:0]       stages;
    logic [3:0][31:0] stage_match;
    logic [3:0][23:0] stage_window;
    logic             request_valid;
    logic [3:0]       request_position;
    logic [7:0]       request_remaining;
    logic             arriving_fired;
    logic             arriving_held;
    logic             held_decided;
    logic             held_fired;
    logic [1:0]       last_request_lane;
    logic [31:0]      last_request_time;
    logic [63:0]      last_request_event;
    logic             sequenced_record_valid;
    logic [63:0]      sequenced_record_data;

    sdt_sequencer u_sequencer (
        .clk(clk_sample),
        .rst_n(top_reset_n),
        .time_low(time_now[7:0]),
        .released_valid(released_valid),
        .released_lane(released_lane),
        .released_time(released_time),
        .released_event(released_event),
        .record_enable(record_enable),
        .record_filter(record_filter),
        .stages(stages),
        .stage_match(stage_match),
        .stage_window(stage_window),
        .request_valid(request_valid),
        .request_position(request_position),
        .request_remaining(request_remaining),
        .arriving_fired(arriving_fired),
        .arriving_held(arriving_held),
        .held_decided(held_decided),
        .held_fired(held_fired),
        .last_request_lane(last_request_lane),
        .last_request_time(last_request_time),
        .last_request_event(last_request_event),
        .record_valid(sequenced_record_valid),
        .record_data(sequenced_record_data)
    );

    // Trigger output
    logic        armed;
    logic        request_waiting;
    logic [7:0]  late_count;
    logic [15:0] fired_count;

    sdt_trigger u_trigger (
        .clk(clk_sample),
        .rst_n(top_reset_n),
        .timebase_arm(timebase_arm),
        .timebase_holdoff(timebase_holdoff),
        .request_valid(request_valid),
        .request_position(request_position),
        .request_remaining(request_remaining),
        .arriving_fired(arriving_fired),
        .arriving_held(arriving_held),
        .held_decided(held_decided),
        .held_fired(held_fired),
        .timebase_trigger(timebase_trigger),
        .timebase_position(timebase_position),
        .armed(armed),
        .request_waiting(request_waiting),
        .late_count(late_count),
        .fired_count(fired_count)
    );

    // Record queue
    logic [15:0] dropped_count;
    logic [10:0] queued_count;

    sdt_record_queue u_record_queue (
        .clk(clk_sample),
        .rst_n(top_reset_n),
        .time_now(time_now),
        .record_in_valid(sequenced_record_valid),
        .record_in_data(sequenced_record_data),
        .record_data(record_data),
        .record_valid(record_valid),
        .record_ready(record_ready),
        .dropped_count(dropped_count),
        .queued_count(queued_count)
    );

    // Register access
    logic        fabric_start;
    logic        fabric_abort;
    logic [15:0] fabric_address;
    logic        fabric_write;
    logic [31:0] fabric_wdata;
    logic        fabric_idle;
    logic        fabric_done;
    logic [31:0] fabric_rdata;
    logic        fabric_sample_in_reset;
    logic        access_valid;
    logic        access_write;
    logic [15:0] access_address;
    logic [31:0] access_wdata;
    logic        access_done;
    logic [31:0] access_rdata;

    sdt_ahb_slave u_ahb_slave (
        .clk(clk_fabric),
        .rst_n(fabric_reset_n),
        .bus_rst_n(fabric_bus_reset_n),
        .ahb_hsel(ahb_hsel),
        .ahb_haddr(ahb_haddr),
        .ahb_htrans(ahb_htrans),
        .ahb_hwrite(ahb_hwrite),
        .ahb_hsize(ahb_hsize),
        .ahb_hwdata(ahb_hwdata),
        .ahb_hready(ahb_hready),
        .ahb_hreadyout(ahb_hreadyout),
        .ahb_hrdata(ahb_hrdata),
        .ahb_hresp(ahb_hresp),
        .fabric_start(fabric_start),
        .fabric_abort(fabric_abort),
        .fabric_address(fabric_address),
        .fabric_write(fabric_write),
        .fabric_wdata(fabric_wdata),
        .fabric_idle(fabric_idle),
        .fabric_done(fabric_done),
        .fabric_rdata(fabric_rdata),
        .fabric_sample_in_reset(fabric_sample_in_reset)
    );

    sdt_handshake u_handshake (
        .clk_fabric(clk_fabric),
        .rst_fabric_n(fabric_reset_n),
        .fabric_start(fabric_start),
        .fabric_abort(fabric_abort),
        .fabric_address(fabric_address),
        .fabric_write(fabric_write),
        .fabric_wdata(fabric_wdata),
        .fabric_idle(fabric_idle),
        .fabric_done(fabric_done),
        .fabric_rdata(fabric_rdata),
        .fabric_sample_in_reset(fabric_sample_in_reset),
        .clk_sample(clk_sample),
        .rst_sample_n(top_reset_n),
        .access_valid(access_valid),
        .access_write(access_write),
        .access_address(access_address),
        .access_wdata(access_wdata),
        .access_done(access_done),
        .access_rdata(access_rdata)
    );

    logic [3:0]       lane_command_valid;
    logic             lane_command_write;
    logic [5:0]       lane_command_offset;
    logic [31:0]      lane_command_wdata;
    logic [3:0]       lane_command_done;
    logic [3:0][31:0] lane_command_rdata;

    sdt_top_registers u_registers (
        .clk(clk_sample),
        .rst_n(top_reset_n),
        .access_valid(access_valid),
        .access_write(access_write),
        .access_address(access_address),
        .access_wdata(access_wdata),
        .access_done(access_done),
        .access_rdata(access_rdata),
        .lane_command_valid(lane_command_valid),
        .lane_command_write(lane_command_write),
        .lane_command_offset(lane_command_offset),
        .lane_command_wdata(lane_command_wdata),
        .lane_command_done(lane_command_done),
        .lane_command_rdata(lane_command_rdata),
        .record_enable(record_enable),
        .record_filter(record_filter),
        .stages(stages),
        .stage_match(stage_match),
        .stage_window(stage_window),
        .time_now(time_now),
        .dropped_count(dropped_count),
        .queued_count(queued_count),
        .lost_count(lost_count),
        .armed(armed),
        .request_waiting(request_waiting),
        .last_request_lane(last_request_lane),
        .late_count(late_count),
        .fired_count(fired_count),
        .last_request_time(last_request_time),
        .last_request_event(last_request_event)
    );

    // Lane register buses
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane_bus
        sdt_lane_bus u_lane_bus (
            .clk(clk_sample),
            .rst_n(top_reset_n),
            .command_valid(lane_command_valid[lane]),
            .command_write(lane_command_write),
            .command_offset(lane_command_offset),
            .command_wdata(lane_command_wdata),
            .command_done(lane_command_done[lane]),
            .command_rdata(lane_command_rdata[lane]),
            .reg_req(reg_req[lane]),
            .reg_write(reg_write[lane]),
            .reg_addr(reg_addr[lane]),
            .reg_wdata(reg_wdata[lane]),
            .reg_ack(reg_ack[lane]),
            .reg_rdata(reg_rdata[lane])
        );
    end

endmodule
