// AHB-Lite slave on the fabric clock
//
// HSEL, HTRANS and HREADY decide the next HREADYOUT directly, so every
// transfer starts its data phase with a wait state. The address phase is
// registered at the pins and decoded in that first wait state. FABRIC_STATUS
// is served here. Every other register is reached through the handshake,
// and the transfer ends with ERROR if the sample domain goes into reset
// while the request is up, or is still in reset 16 cycles into the transfer.
// The address-phase registers and HREADYOUT are reset by the bus reset
// itself, so HREADYOUT is high in reset and a transfer that arrives before
// the rest of the slave leaves its synchronized reset waits for it.

module sdt_ahb_slave (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        bus_rst_n,

    // AHB-Lite port
    input  logic        ahb_hsel,
    input  logic [15:0] ahb_haddr,
    input  logic [1:0]  ahb_htrans,
    input  logic        ahb_hwrite,
    input  logic [2:0]  ahb_hsize,
    input  logic [31:0] ahb_hwdata,
    input  logic        ahb_hready,
    output logic        ahb_hreadyout,
    output logic [31:0] ahb_hrdata,
    output logic        ahb_hresp,

    // Handshake
    output logic        fabric_start,
    output logic        fabric_abort,
    output logic [15:0] fabric_address,
    output logic        fabric_write,
    output logic [31:0] fabric_wdata,
    input  logic        fabric_idle,
    input  logic        fabric_done,
    input  logic [31:0] fabric_rdata,
    input  logic        fabric_sample_in_reset
);

    typedef enum logic [2:0] {
        STATE_IDLE,
        STATE_DECODE,
        STATE_STATUS,
        STATE_REQUEST,
        STATE_WAIT,
        STATE_ERROR
    } state_t;

    localparam logic [2:0] SIZE_WORD = 3'b010;
    localparam logic [1:0] TRANS_NONSEQ = 2'b10;
    localparam logic [1:0] TRANS_SEQ = 2'b11;

    // Address phase
    // These registers leave reset with the bus, two cycles ahead of the rest
    // of the slave. A transfer taken in that time stays pending, with
    // HREADYOUT low, until the state machine is out of reset and takes it.
    logic [15:0] address_registered;
    logic        write_registered;
    logic [2:0]  size_registered;
    logic [31:0] wdata_registered;
    logic        transfer_ready;
    logic        transfer_start;
    logic        transfer_accept;
    logic        transfer_pending;
    logic        transfer_finish;

    assign transfer_start = ahb_hsel && (ahb_htrans == TRANS_NONSEQ || ahb_htrans == TRANS_SEQ) && ahb_hready;
    assign transfer_accept = transfer_start && transfer_ready;

    always_ff @(posedge clk or negedge bus_rst_n) begin
        if (!bus_rst_n) begin
            address_registered <= '0;
            write_registered <= 1'b0;
            size_registered <= '0;
            transfer_ready <= 1'b1;
            transfer_pending <= 1'b0;
        end else begin
            if (transfer_accept) begin
                address_registered <= ahb_haddr;
                write_registered <= ahb_hwrite;
                size_registered <= ahb_hsize;
                transfer_ready <= 1'b0;
            end else if (transfer_finish) begin
                transfer_ready <= 1'b1;
            end
            transfer_pending <= !rst_n && (transfer_pending || transfer_accept);
        end
    end

    always_ff @(posedge clk) begin
        wdata_registered <= ahb_hwdata;
    end

    // Address map
    logic [7:0] page;
    logic [7:0] offset;
    logic       top_mapped;
    logic       lane_mapped;
    logic       status_access;
    logic       transfer_error;

    assign page = address_registered[15:8];
    assign offset = address_registered[7:0];

    always_comb begin
        case (offset)
            8'h00, 8'h04, 8'h08, 8'h0C, 8'h10, 8'h14, 8'h18,
            8'h20, 8'h24, 8'h28, 8'h2C,
            8'h40, 8'h44, 8'h50, 8'h54, 8'h60, 8'h64, 8'h70, 8'h74: top_mapped = page == 8'd0;
            default: top_mapped = 1'b0;
        endcase
        lane_mapped = page >= 8'd1 && page <= 8'd4 && offset <= 8'h34 && offset[1:0] == 2'b00;
        status_access = page == 8'd0 && offset == 8'h08;
        transfer_error = size_registered != SIZE_WORD || !(top_mapped || lane_mapped);
    end

    // Transfer control
    state_t      state;
    logic        status_write;
    logic        sample_reset_seen;
    logic [15:0] saved_address;
    logic        saved_write;
    logic        reset_wait_over;

    assign fabric_start = state == STATE_REQUEST && !fabric_sample_in_reset && fabric_idle;
    assign fabric_abort = state == STATE_WAIT && fabric_sample_in_reset;
    assign fabric_address = saved_address;
    assign fabric_write = saved_write;
    assign fabric_wdata = wdata_registered;
    assign status_write = state == STATE_STATUS && saved_write && wdata_registered[0];
    assign ahb_hreadyout = transfer_ready;
    assign transfer_finish = state == STATE_STATUS || state == STATE_ERROR
                          || (state == STATE_WAIT && !fabric_sample_in_reset && fabric_done);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= STATE_IDLE;
            ahb_hresp <= 1'b0;
        end else begin
            case (state)
                STATE_IDLE: begin
                    ahb_hresp <= 1'b0;
                    if (transfer_accept || transfer_pending) begin
                        state <= STATE_DECODE;
                    end
                end
                STATE_DECODE: begin
                    if (transfer_error) begin
                        state <= STATE_ERROR;
                        ahb_hresp <= 1'b1;
                    end else if (status_access) begin
                        state <= STATE_STATUS;
                    end else begin
                        state <= STATE_REQUEST;
                    end
                end
                STATE_STATUS: begin
                    state <= STATE_IDLE;
                end
                STATE_REQUEST: begin
                    if (reset_wait_over) begin
                        state <= STATE_ERROR;
                        ahb_hresp <= 1'b1;
                    end else if (fabric_start) begin
                        state <= STATE_WAIT;
                    end
                end
                STATE_WAIT: begin
                    if (fabric_sample_in_reset) begin
                        state <= STATE_ERROR;
                        ahb_hresp <= 1'b1;
                    end else if (fabric_done) begin
                        state <= STATE_IDLE;
                    end
                end
                STATE_ERROR: begin
                    state <= STATE_IDLE;
                end
                default: begin
                    state <= STATE_IDLE;
                    ahb_hresp <= 1'b0;
                end
            endcase
        end
    end

    // Sample reset wait
    // The fabric sees the end of a sample reset several cycles late, so a
    // transfer that starts just after it waits for the status to clear
    // instead of failing. It fails once the wait passes 16 cycles.
    logic [3:0] reset_wait;

    assign reset_wait_over = fabric_sample_in_reset && reset_wait == 4'hF;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reset_wait <= '0;
        end else if (state != STATE_REQUEST) begin
            reset_wait <= '0;
        end else if (fabric_sample_in_reset) begin
            reset_wait <= reset_wait + 4'd1;
        end
    end

    // Address and direction of the transfer in its data phase
    always_ff @(posedge clk) begin
        if (state == STATE_DECODE) begin
            saved_address <= address_registered;
            saved_write <= write_registered;
        end
    end

    // Read data
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ahb_hrdata <= '0;
        end else if (state == STATE_STATUS) begin
            ahb_hrdata <= {30'd0, fabric_sample_in_reset, sample_reset_seen};
        end else if (state == STATE_WAIT && fabric_done && !fabric_sample_in_reset) begin
            ahb_hrdata <= fabric_rdata;
        end
    end

    // Sample reset seen, sticky until written with 1
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_reset_seen <= 1'b0;
        end else if (fabric_sample_in_reset) begin
            sample_reset_seen <= 1'b1;
        end else if (status_write) begin
            sample_reset_seen <= 1'b0;
        end
    end

endmodule
