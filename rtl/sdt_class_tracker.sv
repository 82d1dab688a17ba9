// Frame class and bank load requests. A CAN frame and a USB token take the
// class of their own lookup, and a good token also becomes the USB last
// class, which data, handshake and SPLIT packets report. In USB mode the bank
// is brought back to the last class whenever no lookup or frame is under way,
// which covers the first packets after reset and a failed token.

module sdt_class_tracker (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       usb_mode,

    input  logic       id_valid,
    input  logic       class_valid,
    input  logic [3:0] class_value,

    input  logic       frame_end,
    input  logic       class_capture,
    input  logic       frame_done,
    input  logic       good_token,
    output logic [3:0] frame_class,

    input  logic       load_busy,
    input  logic [3:0] bank_class,
    input  logic       bank_class_valid,
    output logic       load_request,
    output logic [3:0] load_class,
    output logic       load_abort
);

    logic       own_lookup;
    logic       frame_own_lookup;
    logic       frame_in_flight;
    logic [3:0] lookup_class;
    logic [3:0] last_class;
    logic       reload;

    // An id_valid in the cycle of frame_end belongs to the frame that ends.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            own_lookup <= 1'b0;
            frame_own_lookup <= 1'b0;
        end else if (frame_end) begin
            own_lookup <= 1'b0;
            frame_own_lookup <= own_lookup | id_valid;
        end else if (id_valid) begin
            own_lookup <= 1'b1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_in_flight <= 1'b0;
        end else if (frame_end) begin
            frame_in_flight <= 1'b1;
        end else if (frame_done) begin
            frame_in_flight <= 1'b0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lookup_class <= 4'd0;
        end else if (class_valid) begin
            lookup_class <= class_value;
        end
    end

    // Class of the ending frame, taken once its lookup has surely returned
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_class <= 4'd0;
        end else if (class_capture) begin
            if (!frame_own_lookup) begin
                frame_class <= last_class;
            end else if (class_valid) begin
                frame_class <= class_value;
            end else begin
                frame_class <= lookup_class;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_class <= 4'd0;
        end else if (frame_done & good_token & frame_own_lookup) begin
            last_class <= frame_class;
        end
    end

    // Bank loads
    assign reload = usb_mode & ~own_lookup & ~id_valid & ~frame_end & ~frame_in_flight & ~load_busy
        & (~bank_class_valid | (bank_class != last_class));

    assign load_request = class_valid | reload;
    assign load_class = class_valid ? class_value : last_class;
    assign load_abort = id_valid;

endmodule
