// Register requests from clk_usb to clk_core by four-phase handshake with held data.
module register_link (
    // USB SIDE
    input  logic        clk_usb,
    input  logic        rst_usb,           // asynchronous
    input  logic        request_valid,     // pulse, only while request_idle
    input  logic        request_write,
    input  logic [15:0] request_address,
    input  logic [31:0] request_data,
    output logic        request_idle,
    output logic        response_valid,    // one pulse per request
    output logic [7:0]  response_status,
    output logic [31:0] response_data,

    // CORE SIDE
    input  logic        clk_core,
    input  logic        rst_core,          // asynchronous, register domain
    output logic        register_request,  // pulse
    output logic        register_write,
    output logic [15:0] register_address,
    output logic [31:0] register_wdata,
    input  logic        register_done,     // pulse, any cycle after the request
    input  logic [7:0]  register_status,
    input  logic [31:0] register_rdata
);
    localparam logic [7:0] STATUS_IN_RESET = 8'd3;

    logic reset_usb, reset_core, ready_usb, ready_core;
    logic request_level, acknowledge_level;
    logic held_write;
    logic [15:0] held_address;
    logic [31:0] held_data;
    logic [7:0]  answer_status;
    logic [31:0] answer_data;

    crossing_reset link_reset (
        .clk_a(clk_usb), .rst_a(rst_usb), .clk_b(clk_core), .rst_b(rst_core),
        .reset_a(reset_usb), .reset_b(reset_core), .ready_a(ready_usb), .ready_b(ready_core)
    );

    // USB SIDE
    typedef enum logic [1:0] {FREE, ASK, RELEASE} usb_state_t;

    usb_state_t usb_state;
    logic       acknowledge_usb;

    sync_bit acknowledge_cross (.clk(clk_usb), .rst(reset_usb), .d(acknowledge_level), .q(acknowledge_usb));

    always_ff @(posedge clk_usb or posedge reset_usb) begin
        if (reset_usb) begin
            request_level <= 1'b0;
            held_write    <= 1'b0;
            held_address  <= '0;
            held_data     <= '0;
        end else begin
            if (request_valid && request_idle && ready_usb) begin
                request_level <= 1'b1;
                held_write    <= request_write;
                held_address  <= request_address;
                held_data     <= request_data;
            end else if (usb_state == ASK && acknowledge_usb) begin
                request_level <= 1'b0;
            end
        end
    end

    // A request that meets the crossing in reset, or is cut by a reset, is answered with the
    // in-reset status. A write cut this way may or may not have been done.
    always_ff @(posedge clk_usb or posedge rst_usb) begin
        if (rst_usb) begin
            usb_state       <= FREE;
            response_valid  <= 1'b0;
            response_status <= '0;
            response_data   <= '0;
        end else begin
            response_valid <= 1'b0;

            case (usb_state)
                FREE: begin
                    if (request_valid) begin
                        if (ready_usb) begin
                            usb_state <= ASK;
                        end else begin
                            response_valid  <= 1'b1;
                            response_status <= STATUS_IN_RESET;
                            response_data   <= '0;
                        end
                    end
                end

                ASK: begin
                    if (!ready_usb) begin
                        usb_state       <= FREE;
                        response_valid  <= 1'b1;
                        response_status <= STATUS_IN_RESET;
                        response_data   <= '0;
                    end else if (acknowledge_usb) begin
                        usb_state       <= RELEASE;
                        response_valid  <= 1'b1;
                        response_status <= answer_status;
                        response_data   <= answer_data;
                    end
                end

                RELEASE: begin
                    if (!ready_usb || !acknowledge_usb) usb_state <= FREE;
                end

                default: usb_state <= FREE;
            endcase
        end
    end

    assign request_idle = usb_state == FREE;

    // CORE SIDE
    typedef enum logic [1:0] {WAIT, BUSY, ANSWER} core_state_t;

    core_state_t core_state;
    logic        request_core;

    sync_bit request_cross (.clk(clk_core), .rst(reset_core), .d(request_level), .q(request_core));

    always_ff @(posedge clk_core or posedge reset_core) begin
        if (reset_core) begin
            core_state        <= WAIT;
            acknowledge_level <= 1'b0;
            register_request  <= 1'b0;
        end else begin
            register_request <= 1'b0;

            case (core_state)
                WAIT: begin
                    if (request_core && ready_core) begin
                        core_state       <= BUSY;
                        register_request <= 1'b1;
                    end
                end

                BUSY: begin
                    if (register_done) begin
                        core_state        <= ANSWER;
                        acknowledge_level <= 1'b1;
                    end
                end

                ANSWER: begin
                    if (!request_core) begin
                        core_state        <= WAIT;
                        acknowledge_level <= 1'b0;
                    end
                end

                default: core_state <= WAIT;
            endcase
        end
    end

    // The held answer has no reset, so a reset that meets the acknowledge on the USB side
    // leaves it whole rather than half cleared.
    always_ff @(posedge clk_core) begin
        if (core_state == BUSY && register_done) begin
            answer_status <= register_status;
            answer_data   <= register_rdata;
        end
    end

    assign register_write   = held_write;
    assign register_address = held_address;
    assign register_wdata   = held_data;
endmodule
