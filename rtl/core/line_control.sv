// Frame and line sequencing: transmit commands on the sample grid at PRI intervals.
module line_control (
    input  logic        clk_core,
    input  logic        rst_core,          // asynchronous, core processing

    // SETTINGS
    input  logic [5:0]  n_transmits,       // 1 to 32
    input  logic [15:0] pri,               // baseband samples
    input  logic [9:0]  n_pixels,          // 1 to 512

    // CONDITIONS
    input  logic        permit,
    input  logic        receive_ok,
    input  logic [3:0]  converter_fault,
    input  logic        sample_valid,
    input  logic [31:0] sample_index,
    input  logic        line_busy,
    input  logic        transmit_ready,    // command crossing out of reset

    // TRANSMIT COMMAND
    output logic        command_valid,
    output logic [4:0]  command_transmit,
    input  logic        command_idle,
    input  logic        answer_valid,
    input  logic        answer_fired,

    // BEAMFORMER
    output logic        line_start,
    output logic [27:0] line_base,
    output logic [4:0]  line_transmit,
    output logic        line_invalid,
    output logic [9:0]  pixel_count,

    // FRAMES
    output logic [15:0] frame_number,
    output logic        frame_start,
    output logic        frame_end,         // pulse, complete or cut
    output logic        frame_incomplete,  // level, from the cut to the next frame start
    output logic        running,
    output logic        realign,           // pulse to the converter front end

    // EVENTS
    output logic        late_line,
    output logic        refused_transmit,
    output logic        invalid_line
);
    // line_busy is ignored for this many cycles after line_start, so the beamformer has time
    // to raise it.
    localparam int BUSY_GUARD = 63;

    typedef enum logic [1:0] {IDLE, WAIT_ANSWER, LINE, FINISH} state_t;

    state_t      state;
    logic        tick;
    logic [15:0] elapsed, elapsed_now;
    logic        pri_done;
    logic        last_transmit;
    logic [5:0]  since_start;
    logic        guard_over;
    logic        line_begin;
    logic        line_done;
    logic        fault;
    logic        receive_fault;
    logic        frame_open;
    logic        late_seen;
    logic        realign_sent;
    logic [15:0] frame_next;
    logic        busy_seen;

    // line_busy comes from the middle of the die and is taken one cycle late, well inside the guard.
    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core) busy_seen <= 1'b0;
        else          busy_seen <= line_busy;
    end

    assign tick          = sample_valid && sample_index[3:0] == 4'd0;
    assign elapsed_now   = elapsed == 16'hFFFF ? elapsed : elapsed + 1'b1;
    assign line_done     = !busy_seen && guard_over;
    assign receive_fault = !receive_ok || converter_fault != '0;
    assign fault         = !permit || receive_fault || !transmit_ready;
    assign running       = frame_open;
    assign line_begin    = state == IDLE && !fault && tick && pri_done && line_done && command_idle;

    // The end of the busy guard is registered with its count, so line_done is one gate.
    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core) guard_over <= 1'b1;
        else          guard_over <= !line_begin && since_start >= 6'(BUSY_GUARD - 1);
    end

    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core) begin
            state            <= IDLE;
            elapsed          <= 16'hFFFF;
            pri_done         <= 1'b1;
            last_transmit    <= 1'b0;
            since_start      <= 6'(BUSY_GUARD);
            frame_open       <= 1'b0;
            late_seen        <= 1'b0;
            realign_sent     <= 1'b0;
            frame_next       <= '0;
            frame_number     <= '0;
            command_valid    <= 1'b0;
            command_transmit <= '0;
            line_start       <= 1'b0;
            line_base        <= '0;
            line_transmit    <= '0;
            line_invalid     <= 1'b0;
            pixel_count      <= 10'd1;
            frame_start      <= 1'b0;
            frame_end        <= 1'b0;
            frame_incomplete <= 1'b0;
            realign          <= 1'b0;
            late_line        <= 1'b0;
            refused_transmit <= 1'b0;
            invalid_line     <= 1'b0;
        end else begin
            command_valid    <= 1'b0;
            line_start       <= 1'b0;
            frame_start      <= 1'b0;
            frame_end        <= 1'b0;
            realign          <= 1'b0;
            late_line        <= 1'b0;
            refused_transmit <= 1'b0;
            invalid_line     <= 1'b0;

            if (tick) elapsed <= elapsed_now;

            // Registered a cycle early. elapsed changes only on a tick, 48 cycles apart, and
            // the transmit index long before line_done can be seen.
            pri_done      <= elapsed_now >= pri;
            last_transmit <= {1'b0, command_transmit} >= n_transmits - 1'b1;
            if (since_start != 6'(BUSY_GUARD)) since_start <= since_start + 1'b1;

            case (state)
                IDLE: begin
                    if (fault) begin
                        if (frame_open) begin
                            frame_open       <= 1'b0;
                            frame_end        <= 1'b1;
                            frame_incomplete <= 1'b1;
                        end
                    end else if (line_begin) begin
                        state         <= WAIT_ANSWER;
                        command_valid <= 1'b1;
                        line_start    <= 1'b1;
                        line_base     <= sample_index[31:4];
                        line_invalid  <= 1'b0;
                        pixel_count   <= n_pixels;
                        elapsed       <= '0;
                        since_start   <= '0;
                        late_seen     <= 1'b0;

                        if (frame_open) begin
                            command_transmit <= command_transmit + 1'b1;
                            line_transmit    <= command_transmit + 1'b1;
                        end else begin
                            frame_open       <= 1'b1;
                            frame_number     <= frame_next;
                            frame_next       <= frame_next + 1'b1;
                            frame_start      <= 1'b1;
                            frame_incomplete <= 1'b0;
                            command_transmit <= '0;
                            line_transmit    <= '0;
                        end
                    end
                end

                // A refused command or a fault before the answer cancels the line. The
                // beamformer still finishes it to full length, marked invalid.
                WAIT_ANSWER: begin
                    if (answer_valid && !answer_fired) refused_transmit <= 1'b1;

                    if ((answer_valid && !answer_fired) || fault) begin
                        frame_incomplete <= 1'b1;
                        if (!line_invalid) begin
                            line_invalid <= 1'b1;
                            invalid_line <= 1'b1;
                        end
                    end

                    if (answer_valid) begin
                        if (!answer_fired || frame_incomplete || fault) state <= FINISH;
                        else                               state <= LINE;
                    end
                end

                // A fault while the line is open cuts the frame, even on its last transmit.
                LINE: begin
                    if (fault) begin
                        frame_incomplete <= 1'b1;
                        line_invalid     <= 1'b1;
                        invalid_line     <= 1'b1;
                        state            <= FINISH;
                    end else if (line_done) begin
                        state <= IDLE;
                        if (last_transmit) begin
                            frame_open <= 1'b0;
                            frame_end  <= 1'b1;
                        end
                    end else if (tick && pri_done && !late_seen) begin
                        late_seen <= 1'b1;
                        late_line <= 1'b1;
                    end
                end

                FINISH: begin
                    if (command_idle && line_done) begin
                        state            <= IDLE;
                        frame_open       <= 1'b0;
                        frame_end        <= 1'b1;
                        frame_incomplete <= 1'b1;
                    end
                end

                default: state <= IDLE;
            endcase

            // REALIGNMENT
            // Requested once per converter fault, after the open line has been finished.
            if (!receive_fault) begin
                realign_sent <= 1'b0;
            end else if (state == IDLE && !realign_sent) begin
                realign      <= 1'b1;
                realign_sent <= 1'b1;
            end
        end
    end
endmodule
