// Deserializers, word alignment and sample writes of one converter in its word clock domain.
module adc_word #(
    parameter int SETTLE_WORDS = 2,
    parameter int CHECK_WORDS  = 4,
    parameter int VERIFY_WORDS = 64
) (
    input  logic        clk_word,
    input  logic        rst_deserializer, // rst_word of the converter, IDDRX2F only
    input  logic        rst_word,         // its leaf, released a cycle later
    input  logic [1:0]  rst_lanes,        // copies of the leaf, lanes 0 to 3 and 4 to 7
    input  logic [1:0]  rst_captures,     // the same for the lane word registers
    input  logic        rst_crossing,     // word side of the joint crossing reset
    input  logic        crossing_ready,
    input  logic        eclk_frame,
    input  logic [7:0]  eclk_lane,
    input  logic [7:0]  lane,
    input  logic        frame,
    input  logic        request,        // request toggle from clk_core, not yet synchronized
    output logic        serviced,       // echo of the request toggle
    output logic        aligned,
    output logic [1:0]  frame_offset,   // bit delay of the frame word, 0 to 3
    output logic        activity,       // toggle while clk_word runs
    output logic        write_enable,
    output logic [95:0] write_data
);
    localparam logic [11:0] FRAME_WORD  = 12'hFC0;
    localparam logic [11:0] DESKEW_WORD = 12'hA5C;

    // DESERIALIZERS
    logic [3:0] frame_bits;
    logic [3:0] lane_bits [8];

    IDDRX2F frame_gearing (
        .D(frame), .SCLK(clk_word), .ECLK(eclk_frame), .RST(rst_deserializer), .ALIGNWD(1'b0),
        .Q0(frame_bits[3]), .Q1(frame_bits[2]), .Q2(frame_bits[1]), .Q3(frame_bits[0])
    );

    for (genvar l = 0; l < 8; l++) begin : gearing
        IDDRX2F lane_gearing (
            .D(lane[l]), .SCLK(clk_word), .ECLK(eclk_lane[l]), .RST(rst_deserializer), .ALIGNWD(1'b0),
            .Q0(lane_bits[l][3]), .Q1(lane_bits[l][2]), .Q2(lane_bits[l][1]), .Q3(lane_bits[l][0])
        );
    end

    // WORD PHASE
    // tick and the FIFO write enable are registered copies of phase 0, which follows phase 2.
    logic [1:0] phase;
    logic [1:0] phase_following;
    logic       slip_pending;
    logic       tick;

    assign phase_following = (phase == 2'd2) ? 2'd0 : (phase == 2'd1 && slip_pending) ? 2'd1 : phase + 2'd1;

    // Kept, so that tick and write_tick stay two registers.
    (* keep *)
    always_ff @(posedge clk_word or posedge rst_word) begin
        if (rst_word) begin
            phase <= 2'd0;
            tick  <= 1'b1;
        end else begin
            tick  <= (phase == 2'd2);
            phase <= phase_following;
        end
    end

    (* keep *) logic write_tick;

    (* keep *)
    always_ff @(posedge clk_word or posedge rst_word) begin
        if (rst_word) write_tick <= 1'b1;
        else          write_tick <= (phase == 2'd2);
    end

    // GEARBOXES
    // A word is captured in phase 2 less the group of its position (0 to 3, 4 to 7, 8 to 11).
    logic [11:0] frame_word;
    logic [3:0]  lane_position [8];
    logic [11:0] lane_word [8];

    // The frame word is always taken in the middle group, so every lane of the
    // converter lies within four bits of it without wrapping to another sample.
    adc_lane frame_gearbox (
        .clk_word(clk_word), .rst_word(rst_word), .rst_capture(rst_word), .bits(frame_bits),
        .shift(frame_offset), .capture(phase == 2'd1), .word(frame_word)
    );

    // The lane positions sit with their gearboxes, under the reset leaf of their half, and move
    // on registered commands from the alignment below.
    logic       position_clear;
    logic [7:0] position_load;
    logic [3:0] position_next;

    for (genvar l = 0; l < 8; l++) begin : gearbox
        logic [3:0] position;
        logic [3:0] position_following;
        logic       capture;

        assign position_following = position_clear ? 4'd0 : position_load[l] ? position_next : position;

        always_ff @(posedge clk_word or posedge rst_lanes[l / 4]) begin
            if (rst_lanes[l / 4]) position <= '0;
            else                  position <= position_following;
        end

        // The capture enable is registered from the next phase and position, so that it can sit
        // with the word registers when the FIFO pulls them away from the lane.
        always_ff @(posedge clk_word or posedge rst_captures[l / 4]) begin
            if (rst_captures[l / 4]) capture <= 1'b0;
            else                     capture <= (phase_following == 2'd2 - position_following[3:2]);
        end

        assign lane_position[l] = position;

        adc_lane lane_gearbox (
            .clk_word(clk_word), .rst_word(rst_lanes[l / 4]), .rst_capture(rst_captures[l / 4]),
            .bits(lane_bits[l]), .shift(position[1:0]), .capture(capture), .word(lane_word[l])
        );

        assign write_data[12*l +: 12] = lane_word[l];
    end

    assign write_enable = write_tick;

    // REQUEST HANDSHAKE
    logic request_seen;
    logic request_new;
    (* keep *) logic echo;
    (* keep *) logic echo_core;  // copy for clk_core

    sync_bit request_sync (.clk(clk_word), .rst(rst_crossing), .d(request), .q(request_seen));

    assign serviced = echo_core;

    // ALIGNMENT
    typedef enum logic [2:0] {IDLE, START, FRAME, LANES, VERIFY, LOCKED, LOST} state_t;

    state_t     state;
    logic       frame_match;
    logic [7:0] lane_match;
    logic [7:0] lane_locked;
    logic [7:0] lane_miss;
    logic [7:0] lane_seen;
    logic [7:0] lane_near;
    logic [7:0] lane_found;
    logic       all_found;
    logic       all_match;
    logic       all_near;
    logic [3:0] sweep;
    logic [1:0] settle;
    logic [1:0] check;
    logic [6:0] verify;
    logic       settle_done;
    logic       check_done;
    logic       sweep_done;
    logic       verify_done;

    // Word compares are registered in the write cycle, combined across the lanes in the next one
    // and judged in the cycle after, so each step has a cycle of its own.
    logic compared;
    logic judge;

    always_ff @(posedge clk_word or posedge rst_word) begin
        if (rst_word) begin
            compared    <= 1'b0;
            judge       <= 1'b0;
            frame_match <= 1'b0;
            lane_match  <= '0;
        end else begin
            compared <= tick;
            judge    <= compared;
            if (tick) begin
                frame_match <= (frame_word == FRAME_WORD);
                for (int l = 0; l < 8; l++) lane_match[l] <= (lane_word[l] == DESKEW_WORD);
            end
        end
    end

    assign request_new = crossing_ready && (request_seen != echo) && (state != START);

    for (genvar l = 0; l < 8; l++) begin : lane_check
        assign lane_seen[l] = lane_locked[l] | ~(lane_miss[l] | ~lane_match[l]);

        always_ff @(posedge clk_word) begin
            lane_near[l] <= (lane_position[l] >= {2'b00, frame_offset})
                         && (lane_position[l] <= {2'b10, frame_offset});
        end
    end

    // JUDGEMENT INPUTS
    // These registers follow their inputs without a reset. What they read changes only when the
    // state machine judges, at least three cycles apart, or in START, whose counter values are
    // taken directly, so every one is current again by the next judgement. The lane window check
    // takes one register more and is still current by then.
    logic settle_done_next;
    logic check_done_next;

    assign settle_done_next = (state == START) ? (SETTLE_WORDS == 0) : (settle == 0);
    assign check_done_next  = (state == START) ? (CHECK_WORDS == 1) : (check == 2'(CHECK_WORDS - 1));

    always_ff @(posedge clk_word) begin
        lane_found  <= lane_seen;
        all_found   <= &lane_seen;
        all_match   <= &lane_match;
        all_near    <= &lane_near;
        settle_done <= settle_done_next;
        check_done  <= check_done_next;
        sweep_done  <= (sweep == 4'd11);
        verify_done <= (verify == 7'(VERIFY_WORDS - 1));
    end

    // LANE POSITION COMMANDS
    // The position moves of a judgement are decided a cycle ahead, in the compare cycle, from the
    // values the judgement inputs take next, so they reach the gearboxes as registered commands in
    // the judgement cycle. A realign request taken in the judgement cycle itself still lets a move
    // through, which is harmless because the lane sweep starts again from position 0.
    always_ff @(posedge clk_word or posedge rst_word) begin
        if (rst_word) begin
            position_clear <= 1'b0;
            position_load  <= '0;
            position_next  <= '0;
        end else begin
            position_clear <= compared && !request_new && (state == FRAME || state == START)
                           && settle_done_next && frame_match && check_done_next;
            position_load  <= {8{compared && !request_new && state == LANES && frame_match && settle_done_next
                                 && check_done_next && sweep != 4'd11}} & ~lane_seen;
            position_next  <= sweep + 4'd1;
        end
    end

    // The aligned flag falls one cycle before the echo changes, so clk_core never
    // sees the new echo together with a stale aligned flag. The echo that clk_core takes is a
    // kept copy, so the one in the request decode can stay beside the alignment logic while the
    // copy sits beside the core side synchronizer.
    (* keep *)
    always_ff @(posedge clk_word or posedge rst_crossing) begin
        if (rst_crossing)        echo <= 1'b0;
        else if (state == START) echo <= request_seen;
    end

    (* keep *)
    always_ff @(posedge clk_word or posedge rst_crossing) begin
        if (rst_crossing)        echo_core <= 1'b0;
        else if (state == START) echo_core <= request_seen;
    end

    always_ff @(posedge clk_word or posedge rst_word) begin
        if (rst_word) begin
            state        <= IDLE;
            aligned      <= 1'b0;
            slip_pending <= 1'b0;
            frame_offset <= 2'd0;
            lane_locked  <= '0;
            lane_miss    <= '0;
            sweep        <= '0;
            settle       <= '0;
            check        <= '0;
            verify       <= '0;
        end else begin
            if (phase == 2'd1) slip_pending <= 1'b0;

            if (request_new) begin
                state   <= START;
                aligned <= 1'b0;
            end else if (state == START) begin
                state  <= FRAME;
                settle <= 2'(SETTLE_WORDS);
                check  <= '0;
            end else if (judge) begin
                case (state)
                    // frame clock, one position per step
                    FRAME: begin
                        if (!settle_done) begin
                            settle <= settle - 2'd1;
                        end else if (frame_match) begin
                            check <= check + 2'd1;
                            if (check_done) begin
                                state       <= LANES;
                                sweep       <= '0;
                                settle      <= 2'(SETTLE_WORDS);
                                check       <= '0;
                                lane_locked <= '0;
                                lane_miss   <= '0;
                            end
                        end else begin
                            // past the fourth offset the word phase slips a whole group
                            check        <= '0;
                            settle       <= 2'(SETTLE_WORDS);
                            frame_offset <= frame_offset + 2'd1;
                            if (frame_offset == 2'd3) slip_pending <= 1'b1;
                        end
                    end

                    // lanes swept together, each keeps its first match
                    LANES: begin
                        if (!frame_match) begin
                            state  <= FRAME;
                            settle <= 2'(SETTLE_WORDS);
                            check  <= '0;
                        end else if (!settle_done) begin
                            settle <= settle - 2'd1;
                        end else if (!check_done) begin
                            check     <= check + 2'd1;
                            lane_miss <= lane_miss | ~lane_match;
                        end else begin
                            lane_locked <= lane_found;
                            lane_miss   <= '0;
                            check       <= '0;
                            settle      <= 2'(SETTLE_WORDS);
                            if (sweep_done) begin
                                sweep <= '0;
                                if (all_found && all_near) begin
                                    state  <= VERIFY;
                                    verify <= '0;
                                end else begin
                                    state <= FRAME;
                                end
                            end else begin
                                sweep <= sweep + 4'd1;
                            end
                        end
                    end

                    // every lane and the frame for consecutive words
                    VERIFY: begin
                        if (!frame_match || !all_match) begin
                            state  <= FRAME;
                            settle <= 2'(SETTLE_WORDS);
                            check  <= '0;
                        end else if (verify_done) begin
                            state   <= LOCKED;
                            aligned <= 1'b1;
                        end else begin
                            verify <= verify + 7'd1;
                        end
                    end

                    LOCKED: begin
                        if (!frame_match) begin
                            state   <= LOST;
                            aligned <= 1'b0;
                        end
                    end

                    default: ;
                endcase
            end
        end
    end

    // CLOCK ACTIVITY
    logic [2:0] activity_count;

    always_ff @(posedge clk_word or posedge rst_crossing) begin
        if (rst_crossing) activity_count <= '0;
        else              activity_count <= activity_count + 3'd1;
    end

    assign activity = activity_count[2];
endmodule
