// Ring state, slot table and the arbiter that steps the writer and both readers.
module cine_ring (
    input  logic        clk,
    input  logic        rst,               // asynchronous

    // CONTROLLER
    input  logic        memory_ready,
    output logic        cmd_valid,
    input  logic        cmd_ready,
    output logic        cmd_write,
    output logic [23:0] cmd_address,
    output logic [8:0]  cmd_words,
    input  logic        wr_take,
    output logic [15:0] wr_data,
    output logic [1:0]  wr_mask,
    input  logic        rd_valid,
    input  logic [15:0] rd_data,
    input  logic        burst_done,

    // RECORDS FROM THE LINE INPUT
    input  logic        record_valid,
    input  logic [1:0]  record_kind,
    input  logic [7:0]  record_flags,
    input  logic [7:0]  record_index,
    input  logic [15:0] record_frame,
    input  logic [9:0]  record_length,
    output logic        record_release,
    input  logic [15:0] word_data,
    output logic        word_take,

    // OUTPUT BUFFER
    output logic        push,
    output logic [15:0] push_data,
    output logic        push_first,
    output logic        push_single,
    input  logic [10:0] free_words,

    // CONTROL
    input  logic        request_valid,
    input  logic [7:0]  request_slot,
    input  logic        request_stop,
    output logic        answer_valid,
    output logic [1:0]  answer_status,
    output logic [10:0] status,
    output logic [31:0] dropped
);
    localparam logic [7:0] LAST_SLOT = 8'd128;

    localparam logic [1:0] KIND_LINE = 2'd0, KIND_FRAME_END = 2'd1;

    localparam logic [1:0] EMPTY = 2'd0, OPEN = 2'd1, COMPLETE = 2'd2, INCOMPLETE = 2'd3;

    localparam logic [1:0] STATUS_TAKEN = 2'd0, STATUS_BAD_SLOT = 2'd1, STATUS_BUSY = 2'd2,
                           STATUS_IN_RESET = 2'd3;

    typedef enum logic [3:0] {
        A_SWEEP, A_IDLE, A_SETUP, A_BASE, A_ADDRESS, A_COMMAND, A_BURST, A_DONE, A_RECORD
    } arbiter_t;

    typedef enum logic [3:0] {
        NONE, WRITER_OPEN, WRITER_LINE, WRITER_CLOSE, WRITER_DISCARD,
        STREAM_MOVE, STREAM_LINE, STREAM_CLOSE,
        PLAYBACK_HEADER, PLAYBACK_RECORD, PLAYBACK_LINE, PLAYBACK_END
    } action_t;

    typedef enum logic [1:0] {P_IDLE, P_ASK, P_RECORD, P_LINES} playback_t;

    function automatic logic [8:0] record_words(input logic [9:0] pixels);
        return 9'((pixels + 10'd9) >> 1);
    endfunction

    function automatic logic [7:0] slot_after(input logic [7:0] slot, input logic [1:0] steps);
        logic [8:0] sum;
        sum = {1'b0, slot} + 9'(steps);
        return sum > 9'(LAST_SLOT) ? 8'(sum - 9'd129) : sum[7:0];
    endfunction

    // RING STATE
    arbiter_t    arbiter;
    action_t     action, chosen;
    logic [7:0]  sweep_slot;
    logic        ring_ready;

    logic [7:0]  write_slot;
    logic        pass_open, last_cut;
    logic [31:0] commit;
    logic [7:0]  write_count, write_lpf;
    logic [15:0] write_frame;
    logic [9:0]  write_length;
    logic [8:0]  write_words;
    logic        write_cut;           // a line of the pass was flagged frame incomplete

    logic        stream_hold;
    logic [7:0]  stream_slot, stream_line, stream_count, stream_lpf;
    logic        slot_shared;         // stream_slot == write_slot, kept with both
    logic [31:0] stream_next;
    logic [15:0] stream_frame;
    logic [9:0]  stream_length;
    logic [8:0]  stream_words;
    logic        stream_incomplete;

    playback_t   playback;
    logic        playback_hold, playback_stop;
    logic [7:0]  playback_slot, playback_line, playback_count, playback_lpf;
    logic [15:0] playback_frame;
    logic [9:0]  playback_length;
    logic [8:0]  playback_words;

    logic [31:0] frame_first, skipped;

    assign ring_ready = memory_ready && arbiter != A_SWEEP;
    assign status     = {pass_open, playback != P_IDLE, ring_ready, write_slot};

    // SLOT TABLE
    // Header state and line count per slot, read through an output register. A table write
    // or a new playback slot comes at least two cycles before the grant that reads the entry,
    // so the block RAM needs no bypass.
    (* no_rw_check *) logic [9:0] table_memory [256];
    logic       table_write;
    logic [7:0] table_address;
    logic [9:0] table_value, table_entry;

    logic [9:0] table_read;

    always_ff @(posedge clk) begin
        if (table_write) table_memory[table_address] <= table_value;
        table_read  <= table_memory[playback_slot];
        table_entry <= table_read;
    end

    // WRITER REQUEST
    logic line_fits, close_complete;

    assign line_fits = pass_open && record_frame == write_frame && record_index == write_count
                    && record_length == write_length;
    assign close_complete = record_kind == KIND_FRAME_END && !record_flags[1] && !write_cut
                         && record_frame == write_frame && record_index == write_count;

    action_t writer_request;

    always_comb begin
        writer_request = NONE;
        if (record_valid) begin
            if (!ring_ready)                             writer_request = WRITER_DISCARD;
            else if (record_kind == KIND_LINE) begin
                if (line_fits)                           writer_request = WRITER_LINE;
                else if (pass_open)                      writer_request = WRITER_CLOSE;
                else if (record_index == '0)             writer_request = WRITER_OPEN;
                else                                     writer_request = WRITER_DISCARD;
            end else if (pass_open)                      writer_request = WRITER_CLOSE;
            else                                         writer_request = WRITER_DISCARD;
        end
    end

    // STREAM REQUEST
    logic [7:0] stream_available;
    logic       stream_closed;

    assign stream_available = slot_shared ? write_count : stream_count;
    assign stream_closed    = !(pass_open && slot_shared);

    action_t stream_request;

    always_comb begin
        stream_request = NONE;
        if (!stream_hold) begin
            if (ring_ready && (pass_open || stream_next != commit)) stream_request = STREAM_MOVE;
        end else if (stream_line < stream_available) begin
            if (free_words >= 11'(stream_words)) stream_request = STREAM_LINE;
        end else if (stream_closed && free_words >= 11'd5) begin
            stream_request = STREAM_CLOSE;
        end
    end

    // PLAYBACK REQUEST
    action_t playback_request;

    always_comb begin
        playback_request = NONE;
        case (playback)
            P_ASK: begin
                // A refused header answers with a frame record at once, so it needs the room too.
                if (playback_stop)            playback_request = PLAYBACK_END;
                else if (free_words >= 11'd5) playback_request = PLAYBACK_HEADER;
            end
            P_RECORD: begin
                if (playback_stop)            playback_request = PLAYBACK_END;
                else if (free_words >= 11'd5) playback_request = PLAYBACK_RECORD;
            end
            P_LINES: begin
                if (playback_stop || playback_line == playback_count)
                    playback_request = PLAYBACK_END;
                else if (free_words >= 11'(playback_words))
                    playback_request = PLAYBACK_LINE;
            end
            default: ;
        endcase
    end

    // GRANT ORDER
    // The requests are registered, and the arbiter spends one idle cycle before it decides, so
    // they are computed from the state after the last burst. The writer goes first, except
    // that a reader waiting behind a writer burst goes next, so a writer with a full buffer
    // still leaves every other burst to the readers.
    action_t writer_waiting, stream_waiting, playback_waiting;
    logic    writer_last, reader_waiting, settled;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            writer_waiting   <= NONE;
            stream_waiting   <= NONE;
            playback_waiting <= NONE;
        end else begin
            writer_waiting   <= writer_request;
            stream_waiting   <= stream_request;
            playback_waiting <= playback_request;
        end
    end

    assign reader_waiting = stream_waiting != NONE || playback_waiting != NONE;

    always_comb begin
        if (writer_waiting != NONE && !(writer_last && reader_waiting)) chosen = writer_waiting;
        else if (stream_waiting != NONE)                                chosen = stream_waiting;
        else if (playback_waiting != NONE)                              chosen = playback_waiting;
        else                                                            chosen = writer_waiting;
    end

    // SLOT FOR A NEW PASS
    // Two holds at most, so one of three candidates is always free. The choice is registered.
    // Its inputs change only in A_SETUP and A_DONE, and an idle cycle always comes between
    // those and the grant of an open, so the registered slot is current when it is used.
    function automatic logic held(input logic [7:0] slot, input logic stream_on,
                                  input logic [7:0] stream_at, input logic playback_on,
                                  input logic [7:0] playback_at);
        return (stream_on && stream_at == slot) || (playback_on && playback_at == slot);
    endfunction

    logic [7:0] after1, after2, after3;
    logic [7:0] candidate0, candidate1, candidate2, open_slot;

    assign candidate0 = last_cut ? write_slot : after1;
    assign candidate1 = last_cut ? after1 : after2;
    assign candidate2 = last_cut ? after2 : after3;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            after1    <= '0;
            after2    <= '0;
            after3    <= '0;
            open_slot <= '0;
        end else begin
            after1 <= slot_after(write_slot, 2'd1);
            after2 <= slot_after(write_slot, 2'd2);
            after3 <= slot_after(write_slot, 2'd3);
            if (!held(candidate0, stream_hold, stream_slot, playback_hold, playback_slot))
                open_slot <= candidate0;
            else if (!held(candidate1, stream_hold, stream_slot, playback_hold, playback_slot))
                open_slot <= candidate1;
            else
                open_slot <= candidate2;
        end
    end

    // BURST
    logic        burst_write, burst_header, burst_playback;
    logic [7:0]  burst_slot, burst_line;
    logic [8:0]  burst_words, burst_index;
    logic [23:0] burst_base, burst_offset;
    logic        burst_odd;
    logic        close_is_complete, close_releases;
    logic [7:0]  close_lpf;

    // Header fields of a header write
    logic [1:0]  header_state;
    logic [7:0]  header_count, header_lpf;
    logic [15:0] header_frame, header_length;
    logic [15:0] header_word;

    always_comb begin
        case (burst_index[2:0])
            3'd0:    header_word = 16'h5643;
            3'd1:    header_word = {6'd0, header_state, header_count};
            3'd2:    header_word = {header_frame[7:0], header_frame[15:8]};
            3'd3:    header_word = {header_length[7:0], header_length[15:8]};
            3'd4:    header_word = {burst_slot, header_lpf};
            default: header_word = '0;
        endcase
    end

    logic burst_last;

    assign burst_last = burst_index == burst_words - 9'd1;
    assign word_take  = arbiter == A_BURST && burst_write && !burst_header && wr_take;
    assign wr_data    = burst_header ? header_word : word_data;
    assign wr_mask    = !burst_header && burst_last && burst_odd ? 2'b01 : 2'b00;

    // Line reads go to the output buffer, playback lines with flags bit 2 set
    logic reading_line;

    assign reading_line = arbiter == A_BURST && !burst_write && !burst_header && rd_valid;

    // FRAME RECORDS
    logic [7:0]  frame_flags, frame_slot, frame_count, frame_lpf;
    logic [15:0] frame_number;
    logic [2:0]  frame_index;
    logic [15:0] frame_word;

    always_comb begin
        case (frame_index)
            3'd0:    frame_word = 16'hA506;
            3'd1:    frame_word = {frame_flags, frame_slot};
            3'd2:    frame_word = {frame_number[7:0], frame_number[15:8]};
            3'd3:    frame_word = 16'h0200;
            default: frame_word = {frame_count, frame_lpf};
        endcase
    end

    always_comb begin
        push        = 1'b0;
        push_data   = frame_word;
        push_first  = frame_index == 3'd0;
        push_single = 1'b0;
        if (arbiter == A_RECORD) begin
            push = 1'b1;
        end else if (reading_line) begin
            push        = 1'b1;
            push_data   = rd_data | (burst_playback && burst_index == 9'd1 ? 16'h0400 : 16'h0000);
            push_first  = burst_index == '0;
            push_single = burst_last && burst_odd;
        end
    end

    // TABLE WRITES
    always_comb begin
        table_write   = 1'b0;
        table_address = sweep_slot;
        table_value   = {EMPTY, 8'd0};
        if (arbiter == A_SWEEP) begin
            table_write = 1'b1;
        end else if (arbiter == A_SETUP && action == WRITER_OPEN) begin
            table_write   = 1'b1;
            table_address = open_slot;
            table_value   = {OPEN, 8'd0};
        end else if (arbiter == A_DONE && action == WRITER_CLOSE) begin
            table_write   = 1'b1;
            table_address = write_slot;
            table_value   = {close_is_complete ? COMPLETE : INCOMPLETE, write_count};
        end
    end

    assign record_release = (arbiter == A_SETUP && action == WRITER_DISCARD)
                         || (arbiter == A_DONE && action == WRITER_LINE)
                         || (arbiter == A_DONE && action == WRITER_CLOSE && close_releases);

    // ARBITER
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            arbiter           <= A_SWEEP;
            action            <= NONE;
            writer_last       <= 1'b0;
            settled           <= 1'b0;
            sweep_slot        <= '0;
            write_slot        <= LAST_SLOT;
            pass_open         <= 1'b0;
            last_cut          <= 1'b0;
            commit            <= '0;
            write_count       <= '0;
            write_lpf         <= '0;
            write_frame       <= '0;
            write_length      <= '0;
            write_words       <= '0;
            write_cut         <= 1'b0;
            stream_hold       <= 1'b0;
            stream_slot       <= '0;
            slot_shared       <= LAST_SLOT == 8'd0;
            stream_line       <= '0;
            stream_count      <= '0;
            stream_lpf        <= '0;
            stream_next       <= '0;
            stream_frame      <= '0;
            stream_length     <= '0;
            stream_words      <= '0;
            stream_incomplete <= 1'b0;
            playback          <= P_IDLE;
            playback_hold     <= 1'b0;
            playback_stop     <= 1'b0;
            playback_slot     <= '0;
            playback_line     <= '0;
            playback_count    <= '0;
            playback_lpf      <= '0;
            playback_frame    <= '0;
            playback_length   <= '0;
            playback_words    <= '0;
            frame_first       <= '0;
            skipped           <= '0;
            dropped           <= '0;
            answer_valid      <= 1'b0;
            answer_status     <= '0;
            cmd_valid         <= 1'b0;
            cmd_write         <= 1'b0;
            cmd_address       <= '0;
            cmd_words         <= '0;
            burst_write       <= 1'b0;
            burst_header      <= 1'b0;
            burst_playback    <= 1'b0;
            burst_slot        <= '0;
            burst_line        <= '0;
            burst_words       <= '0;
            burst_base        <= '0;
            burst_offset      <= '0;
            burst_index       <= '0;
            burst_odd         <= 1'b0;
            close_is_complete <= 1'b0;
            close_releases    <= 1'b0;
            close_lpf         <= '0;
            header_state      <= EMPTY;
            header_count      <= '0;
            header_lpf        <= '0;
            header_frame      <= '0;
            header_length     <= '0;
            frame_flags       <= '0;
            frame_slot        <= '0;
            frame_count       <= '0;
            frame_lpf         <= '0;
            frame_number      <= '0;
            frame_index       <= '0;
        end else begin
            // Registered a cycle apart. They change only in A_SETUP and A_DONE, which an idle
            // cycle always separates from the next move of the stream.
            frame_first <= commit - 32'(write_count);
            skipped     <= frame_first - stream_next;

            if (stream_hold && slot_shared) stream_count <= write_count;

            // PLAYBACK REQUESTS
            answer_valid <= request_valid;
            if (request_valid) begin
                if (!ring_ready) begin
                    answer_status <= STATUS_IN_RESET;
                end else if (request_stop) begin
                    answer_status <= STATUS_TAKEN;
                    if (playback != P_IDLE) playback_stop <= 1'b1;
                end else if (request_slot > LAST_SLOT) begin
                    answer_status <= STATUS_BAD_SLOT;
                end else if (playback != P_IDLE) begin
                    answer_status <= STATUS_BUSY;
                end else begin
                    answer_status <= STATUS_TAKEN;
                    playback      <= P_ASK;
                    playback_slot <= request_slot;
                end
            end

            case (arbiter)
                A_SWEEP: begin
                    sweep_slot <= sweep_slot + 8'd1;
                    if (sweep_slot == LAST_SLOT) arbiter <= A_IDLE;
                end

                A_IDLE: begin
                    settled <= 1'b1;
                    action  <= chosen;
                    if (settled && chosen != NONE) begin
                        arbiter     <= A_SETUP;
                        settled     <= 1'b0;
                        writer_last <= chosen == WRITER_OPEN || chosen == WRITER_LINE
                                    || chosen == WRITER_CLOSE;
                    end
                end

                // GRANT
                A_SETUP: begin
                    arbiter     <= A_BASE;
                    burst_index <= '0;
                    frame_index <= '0;

                    case (action)
                        WRITER_OPEN: begin
                            write_slot    <= open_slot;
                            slot_shared   <= open_slot == stream_slot;
                            pass_open     <= 1'b1;
                            write_count   <= '0;
                            write_frame   <= record_frame;
                            write_length  <= record_length;
                            write_words   <= record_words(record_length);
                            write_cut     <= 1'b0;
                            header_state  <= OPEN;
                            header_count  <= '0;
                            header_lpf    <= '0;
                            header_frame  <= record_frame;
                            header_length <= 16'(record_length) + 16'd8;
                            burst_write   <= 1'b1;
                            burst_header  <= 1'b1;
                            burst_slot    <= open_slot;
                            burst_words   <= 9'd8;
                        end

                        WRITER_LINE: begin
                            burst_write  <= 1'b1;
                            burst_header <= 1'b0;
                            burst_slot   <= write_slot;
                            burst_line   <= record_index;
                            burst_words  <= write_words;
                            burst_odd    <= write_length[0];
                        end

                        WRITER_CLOSE: begin
                            close_is_complete <= close_complete;
                            close_releases    <= record_kind != KIND_LINE;
                            close_lpf         <= record_kind == KIND_FRAME_END ? record_index : 8'd0;
                            header_state      <= close_complete ? COMPLETE : INCOMPLETE;
                            header_count      <= write_count;
                            header_lpf        <= record_kind == KIND_FRAME_END ? record_index : 8'd0;
                            header_frame      <= write_frame;
                            header_length     <= 16'(write_length) + 16'd8;
                            burst_write       <= 1'b1;
                            burst_header      <= 1'b1;
                            burst_slot        <= write_slot;
                            burst_words       <= 9'd8;
                        end

                        WRITER_DISCARD: begin
                            arbiter <= A_IDLE;
                            if (record_kind == KIND_LINE) dropped <= dropped + 32'd1;
                        end

                        STREAM_MOVE: begin
                            arbiter       <= A_IDLE;
                            dropped       <= dropped + skipped;
                            stream_next   <= frame_first;
                            stream_hold   <= 1'b1;
                            stream_slot   <= write_slot;
                            slot_shared   <= 1'b1;
                            stream_line   <= '0;
                            stream_count  <= write_count;
                            stream_frame  <= write_frame;
                            stream_length <= write_length;
                            stream_words  <= write_words;
                            if (!pass_open) begin
                                stream_incomplete <= last_cut;
                                stream_lpf        <= write_lpf;
                            end
                        end

                        STREAM_LINE: begin
                            burst_write    <= 1'b0;
                            burst_header   <= 1'b0;
                            burst_playback <= 1'b0;
                            burst_slot     <= stream_slot;
                            burst_line     <= stream_line;
                            burst_words    <= stream_words;
                            burst_odd      <= stream_length[0];
                        end

                        STREAM_CLOSE: begin
                            arbiter      <= A_RECORD;
                            stream_hold  <= 1'b0;
                            frame_flags  <= {7'd0, stream_incomplete};
                            frame_slot   <= stream_slot;
                            frame_number <= stream_frame;
                            frame_count  <= stream_available;
                            frame_lpf    <= stream_lpf;
                        end

                        // The hold is taken here, in the grant, and only for a complete slot
                        PLAYBACK_HEADER: begin
                            if (table_entry[9:8] == COMPLETE) begin
                                playback_hold <= 1'b1;
                                burst_write   <= 1'b0;
                                burst_header  <= 1'b1;
                                burst_slot    <= playback_slot;
                                burst_words   <= 9'd8;
                            end else begin
                                arbiter      <= A_RECORD;
                                playback     <= P_IDLE;
                                frame_flags  <= 8'h06;
                                frame_slot   <= playback_slot;
                                frame_number <= '0;
                                frame_count  <= table_entry[7:0];
                                frame_lpf    <= '0;
                            end
                        end

                        PLAYBACK_RECORD: begin
                            arbiter       <= A_RECORD;
                            playback      <= P_LINES;
                            playback_line <= '0;
                            frame_flags   <= 8'h02;
                            frame_slot    <= playback_slot;
                            frame_number  <= playback_frame;
                            frame_count   <= playback_count;
                            frame_lpf     <= playback_lpf;
                        end

                        PLAYBACK_LINE: begin
                            burst_write    <= 1'b0;
                            burst_header   <= 1'b0;
                            burst_playback <= 1'b1;
                            burst_slot     <= playback_slot;
                            burst_line     <= playback_line;
                            burst_words    <= playback_words;
                            burst_odd      <= playback_length[0];
                        end

                        PLAYBACK_END: begin
                            arbiter       <= A_IDLE;
                            playback      <= P_IDLE;
                            playback_hold <= 1'b0;
                            playback_stop <= 1'b0;
                        end

                        default: arbiter <= A_IDLE;
                    endcase
                end

                // Slot s starts at word 100,352 s and line l at word 256 + 260 l of its slot
                A_BASE: begin
                    arbiter      <= A_ADDRESS;
                    burst_base   <= {burst_slot, 16'd0} + {1'b0, burst_slot, 15'd0}
                                  + {5'd0, burst_slot, 11'd0};
                    burst_offset <= burst_header ? 24'd0
                                  : 24'd256 + {8'd0, burst_line, 8'd0} + {14'd0, burst_line, 2'd0};
                end

                A_ADDRESS: begin
                    arbiter     <= A_COMMAND;
                    cmd_valid   <= 1'b1;
                    cmd_write   <= burst_write;
                    cmd_words   <= burst_words;
                    cmd_address <= burst_base + burst_offset;
                end

                A_COMMAND: begin
                    if (cmd_ready) begin
                        cmd_valid <= 1'b0;
                        arbiter   <= A_BURST;
                    end
                end

                A_BURST: begin
                    if ((burst_write && wr_take) || (!burst_write && rd_valid))
                        burst_index <= burst_index + 9'd1;

                    // Header read of a playback
                    if (!burst_write && burst_header && rd_valid) begin
                        case (burst_index[2:0])
                            3'd1:    playback_count  <= rd_data[7:0];
                            3'd2:    playback_frame  <= {rd_data[7:0], rd_data[15:8]};
                            3'd3: begin
                                playback_length <= 10'({rd_data[7:0], rd_data[15:8]} - 16'd8);
                                playback_words  <= 9'(({rd_data[7:0], rd_data[15:8]} + 16'd1) >> 1);
                            end
                            3'd4:    playback_lpf    <= rd_data[7:0];
                            default: ;
                        endcase
                    end

                    if (burst_done) arbiter <= A_DONE;
                end

                // BURST END
                A_DONE: begin
                    arbiter <= A_IDLE;
                    case (action)
                        WRITER_LINE: begin
                            commit      <= commit + 32'd1;
                            write_count <= write_count + 8'd1;
                            if (record_flags[1]) write_cut <= 1'b1;
                        end

                        WRITER_CLOSE: begin
                            pass_open <= 1'b0;
                            last_cut  <= !close_is_complete;
                            write_lpf <= close_lpf;
                            if (stream_hold && slot_shared) begin
                                stream_incomplete <= !close_is_complete;
                                stream_lpf        <= close_lpf;
                            end
                        end

                        STREAM_LINE: begin
                            stream_line <= stream_line + 8'd1;
                            stream_next <= stream_next + 32'd1;
                        end

                        PLAYBACK_HEADER: playback <= P_RECORD;

                        PLAYBACK_LINE: playback_line <= playback_line + 8'd1;

                        default: ;
                    endcase
                end

                A_RECORD: begin
                    frame_index <= frame_index + 3'd1;
                    if (frame_index == 3'd4) arbiter <= A_IDLE;
                end

                default: arbiter <= A_IDLE;
            endcase
        end
    end
endmodule
