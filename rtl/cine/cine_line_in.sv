// Detection records packed into words, crossed into clk_hram and collected whole for the writer.
module cine_line_in (
    // CORE
    input  logic        clk_core,
    input  logic        rst_stream,        // asynchronous, core processing
    input  logic [7:0]  rec_data,
    input  logic        rec_valid,
    input  logic        rec_first,
    output logic        rec_ready,
    input  logic        clear_dropped,     // pulse, a clk_hram reset has begun
    output logic [31:0] crossing_dropped,  // line records dropped at the crossing

    // MEMORY SIDE
    input  logic        clk_hram,
    input  logic        rst_hram,          // asynchronous
    output logic        record_valid,      // a whole record is queued
    output logic [1:0]  record_kind,
    output logic [7:0]  record_flags,
    output logic [7:0]  record_index,      // line index, or lines per frame of a frame end
    output logic [15:0] record_frame,
    output logic [9:0]  record_length,     // pixels of a line record
    input  logic        record_release,    // the writer is done with the head record
    output logic [15:0] word_data,         // word at the read position of the head record
    input  logic        word_take          // move the read position on by one word
);
    localparam logic [1:0] WORD_MIDDLE = 2'd0, WORD_FIRST = 2'd1, WORD_LAST = 2'd2,
                           WORD_SINGLE = 2'd3;

    localparam logic [1:0] KIND_LINE = 2'd0, KIND_FRAME_END = 2'd1, KIND_CUT = 2'd2;

    // PACKER
    // The record length in bytes 6 and 7 gives the last byte, so an odd record's last byte
    // leaves at once in a word of its own. That decode is held in registers (half_zero,
    // length_next, payload_final), so only a zero test of rec_data lies between detection's
    // output registers and the write enable of the crossing.
    logic        in_record, forward, odd, payload, counted, line_type;
    logic [2:0]  header_index;
    logic [15:0] remaining;            // payload bytes left after the current one
    logic [7:0]  half;
    logic        half_zero;            // half == 0
    logic        length_next;          // header byte 7 comes next
    logic        payload_final;        // payload && remaining == 1
    logic        crossing_up;
    logic        fifo_ready;
    logic [5:0]  fifo_level;

    logic        position_odd, last_byte, forward_now, push_needed, take, push, drop_event;
    logic [15:0] length_now;
    logic [1:0]  push_kind;

    assign crossing_up  = fifo_ready | fifo_level[5];

    // Ready is a register, and a pushed word waits one cycle in push_held before it is written.
    // Three free words now leave one free for the word taken in the next cycle, since a cycle
    // pushes one word at most.
    logic ready_next;

    assign ready_next = !crossing_up || fifo_level <= 6'd29;

    always_ff @(posedge clk_core or posedge rst_stream) begin
        if (rst_stream) rec_ready <= 1'b1;
        else            rec_ready <= ready_next;
    end

    assign position_odd = rec_first ? 1'b0 : odd;
    assign length_now   = {rec_data, half};
    assign last_byte    = !rec_first && in_record
                       && (payload_final || (length_next && half_zero && rec_data == 8'h00));
    assign forward_now  = rec_first ? crossing_up : in_record && forward && crossing_up;
    assign push_needed  = forward_now && (position_odd || last_byte);
    assign take         = rec_valid && rec_ready;
    assign push         = take && push_needed;

    always_comb begin
        if (!position_odd)                            push_kind = WORD_SINGLE;
        else if (last_byte)                           push_kind = WORD_LAST;
        else if (!payload && header_index == 3'd1)    push_kind = WORD_FIRST;
        else                                          push_kind = WORD_MIDDLE;
    end

    always_ff @(posedge clk_core or posedge rst_stream) begin
        if (rst_stream) begin
            in_record     <= 1'b0;
            forward       <= 1'b0;
            odd           <= 1'b0;
            payload       <= 1'b0;
            counted       <= 1'b0;
            line_type     <= 1'b0;
            header_index  <= '0;
            remaining     <= '0;
            half          <= '0;
            half_zero     <= 1'b1;
            length_next   <= 1'b0;
            payload_final <= 1'b0;
        end else if (take) begin
            if (!position_odd) begin
                half      <= rec_data;
                half_zero <= rec_data == 8'h00;
            end
            odd <= !position_odd;

            if (rec_first) begin
                in_record     <= 1'b1;
                forward       <= crossing_up;
                payload       <= 1'b0;
                counted       <= 1'b0;
                header_index  <= 3'd1;
                length_next   <= 1'b0;
                payload_final <= 1'b0;
            end else if (in_record) begin
                if (!forward_now) forward <= 1'b0;
                if (!payload) begin
                    header_index <= header_index + 3'd1;
                    length_next  <= header_index == 3'd6;
                    if (header_index == 3'd1) line_type <= rec_data == 8'h02;
                    if (header_index == 3'd7) begin
                        payload       <= 1'b1;
                        remaining     <= length_now;
                        payload_final <= length_now == 16'd1;
                    end
                end else begin
                    remaining     <= remaining - 16'd1;
                    payload_final <= remaining == 16'd2;
                end
                if (last_byte) in_record <= 1'b0;
            end

            if (drop_event) counted <= 1'b1;
        end
    end

    // A dropped record is counted once its type byte is known
    assign drop_event = take && !rec_first && in_record && !forward_now && !counted
                     && (header_index == 3'd1 && !payload ? rec_data == 8'h02 : line_type);

    logic dropped_one;

    always_ff @(posedge clk_core or posedge rst_stream) begin
        if (rst_stream) begin
            dropped_one      <= 1'b0;
            crossing_dropped <= '0;
        end else begin
            dropped_one <= drop_event;
            if (clear_dropped)    crossing_dropped <= 32'(dropped_one);
            else if (dropped_one) crossing_dropped <= crossing_dropped + 32'd1;
        end
    end

    // CROSSING
    // The word is registered ahead of the crossing, which keeps detection's output registers
    // and the packer decode out of the write enable.
    logic [17:0] push_word, cross_word;
    logic        cross_valid, cross_take, cross_up;
    logic [5:0]  cross_level;
    logic        push_held;
    logic [17:0] push_word_held;

    assign push_word = {push_kind, position_odd ? half : rec_data, position_odd ? rec_data : 8'h00};

    always_ff @(posedge clk_core or posedge rst_stream) begin
        if (rst_stream) push_held <= 1'b0;
        else            push_held <= push;
    end

    always_ff @(posedge clk_core) begin
        if (push) push_word_held <= push_word;
    end

    cdc_fifo #(.WIDTH(18), .DEPTH_LOG2(5)) crossing (
        .wr_clk(clk_core), .wr_rst(rst_stream), .wr_en(push_held), .wr_data(push_word_held),
        .wr_ready(fifo_ready), .wr_level(fifo_level),
        .rd_clk(clk_hram), .rd_rst(rst_hram), .rd_en(cross_take), .rd_data(cross_word),
        .rd_valid(cross_valid), .rd_level(cross_level), .rd_side_ready(cross_up)
    );

    // RECORD BUFFER
    // Words are written at the fill pointer and count once the record's last word is in.
    // The writer reads committed records only, so reads and writes never meet at one address.
    (* no_rw_check *) logic [15:0] buffer [1024];

    logic [10:0] fill, committed, release_point, read_point, read_next;
    logic [15:0] buffer_q;

    // RECORD QUEUE
    // An entry waits one cycle in entry_held before it is written, which keeps the assembly
    // decode out of the queue's write port. The head is registered on the way out, and it is
    // shown as invalid in the cycle after a release, while head_held still has the old entry.
    localparam int ENTRY_WIDTH = 2 + 8 + 8 + 16 + 10;

    (* ram_style = "distributed" *) logic [ENTRY_WIDTH-1:0] queue [8];
    logic [3:0]             queue_write, queue_read;
    logic                   queue_push, entry_valid, head_valid;
    logic [ENTRY_WIDTH-1:0] queue_entry, entry_held, head_held;

    assign record_valid = head_valid;
    assign {record_kind, record_flags, record_index, record_frame, record_length} = head_held;

    always_ff @(posedge clk_hram) begin
        if (queue_push)  entry_held <= queue_entry;
        if (entry_valid) queue[queue_write[2:0]] <= entry_held;
        head_held <= queue[queue_read[2:0]];
    end

    always_ff @(posedge clk_hram or posedge rst_hram) begin
        if (rst_hram) head_valid <= 1'b0;
        else          head_valid <= queue_write != queue_read && !record_release;
    end

    // ASSEMBLY
    // Header words 1 to 3 are counted in next_word, and 0 stands for the payload. The length
    // word decides whether a record is kept, and its last word whether it is queued.
    logic        open_record, keep, is_line;
    logic [1:0]  next_word;
    logic [8:0]  payload_left;
    logic [9:0]  length_held;
    logic [7:0]  record_type, flags_held, index_held;
    logic [15:0] frame_held;
    logic        cross_was_up, cut_pending;

    logic [1:0]  word_kind;
    logic [15:0] word_value, length_value;
    logic        word_first, word_end, write_word;
    logic [10:0] write_point;
    logic        line_ok, frame_end_ok, push_line, push_frame_end;

    // Room in the buffer and the queue, registered with one place to spare, since a cycle
    // fills one place of each at most
    logic room, queue_room;

    always_ff @(posedge clk_hram or posedge rst_hram) begin
        if (rst_hram) begin
            room       <= 1'b0;
            queue_room <= 1'b0;
        end else begin
            room       <= (fill - release_point) < 11'd1023;
            queue_room <= 4'(queue_write - queue_read) + 4'(entry_valid) < 4'd7;
        end
    end

    // One word waits in a register after the crossing, which keeps the crossing's flags out of
    // the assembly logic.
    logic        stage_valid, consume;
    logic [17:0] stage_word;

    assign consume    = stage_valid && room && queue_room && !cut_pending;
    assign cross_take = cross_valid && (!stage_valid || consume);

    always_ff @(posedge clk_hram or posedge rst_hram) begin
        if (rst_hram) begin
            stage_valid <= 1'b0;
            stage_word  <= '0;
        end else if (!cross_up) begin
            stage_valid <= 1'b0;
        end else begin
            if (cross_take)   stage_word  <= cross_word;
            if (cross_take)   stage_valid <= 1'b1;
            else if (consume) stage_valid <= 1'b0;
        end
    end

    assign word_kind    = stage_word[17:16];
    assign word_value   = stage_word[15:0];
    assign word_first   = word_kind == WORD_FIRST;
    assign word_end     = word_kind == WORD_LAST || word_kind == WORD_SINGLE;
    assign length_value = {word_value[7:0], word_value[15:8]};

    assign line_ok      = record_type == 8'h02 && length_value != '0 && length_value <= 16'd512
                       && index_held < 8'd128;
    assign frame_end_ok = record_type == 8'h05 && length_value == '0;

    assign push_line      = consume && !word_first && open_record && word_end && keep
                         && is_line && next_word == 2'd0 && payload_left == 9'd1;
    assign push_frame_end = consume && !word_first && open_record && word_end && keep
                         && next_word == 2'd3 && frame_end_ok;

    assign write_point = word_first ? committed : fill;
    assign write_word  = consume && (word_first || (open_record && keep));

    always_ff @(posedge clk_hram) begin
        if (write_word) buffer[write_point[9:0]] <= word_value;
    end

    always_comb begin
        queue_push  = push_line || push_frame_end || (cut_pending && queue_room);
        if (push_line)
            queue_entry = {KIND_LINE, flags_held, index_held, frame_held, length_held};
        else if (push_frame_end)
            queue_entry = {KIND_FRAME_END, flags_held, index_held, frame_held, 10'd0};
        else
            queue_entry = {KIND_CUT, 8'd0, 8'd0, 16'd0, 10'd0};
    end

    always_ff @(posedge clk_hram or posedge rst_hram) begin
        if (rst_hram) begin
            fill         <= '0;
            committed    <= '0;
            open_record  <= 1'b0;
            keep         <= 1'b0;
            is_line      <= 1'b0;
            next_word    <= '0;
            payload_left <= '0;
            length_held  <= '0;
            record_type  <= '0;
            flags_held   <= '0;
            index_held   <= '0;
            frame_held   <= '0;
            cross_was_up <= 1'b0;
            cut_pending  <= 1'b0;
            entry_valid  <= 1'b0;
            queue_write  <= '0;
        end else begin
            cross_was_up <= cross_up;
            entry_valid  <= queue_push;
            if (entry_valid) queue_write <= queue_write + 4'd1;

            // A crossing reset cuts the open record and closes the writer's pass
            if (cross_was_up && !cross_up) begin
                cut_pending <= 1'b1;
                open_record <= 1'b0;
                fill        <= committed;
            end else if (cut_pending && queue_room) begin
                cut_pending <= 1'b0;
            end

            if (consume && word_first) begin
                open_record <= 1'b1;
                keep        <= word_value[15:8] == 8'hA5;
                is_line     <= 1'b0;
                record_type <= word_value[7:0];
                next_word   <= 2'd1;
                fill        <= committed + 11'd1;
            end else if (consume && open_record) begin
                if (keep) fill <= fill + 11'd1;

                case (next_word)
                    2'd1: begin
                        flags_held <= word_value[15:8];
                        index_held <= word_value[7:0];
                        next_word  <= 2'd2;
                    end
                    2'd2: begin
                        frame_held <= {word_value[7:0], word_value[15:8]};
                        next_word  <= 2'd3;
                    end
                    2'd3: begin
                        is_line      <= line_ok;
                        keep         <= keep && (line_ok || frame_end_ok);
                        payload_left <= 9'((length_value + 16'd1) >> 1);
                        length_held  <= length_value[9:0];
                        next_word    <= 2'd0;
                    end
                    default: payload_left <= payload_left - 9'd1;
                endcase

                if (word_end) begin
                    open_record <= 1'b0;
                    if (push_line) begin
                        fill      <= fill + 11'd1;
                        committed <= fill + 11'd1;
                    end else begin
                        fill <= committed;
                    end
                end
            end
        end
    end

    // READ SIDE
    // The end of the head record is registered. The writer releases a record at least two
    // cycles after the head has changed, so the register is current when it is used.
    logic [8:0]  record_words;
    logic [10:0] record_end;

    assign record_words = record_kind == KIND_LINE ? 9'((record_length + 10'd9) >> 1) : 9'd0;

    always_ff @(posedge clk_hram or posedge rst_hram) begin
        if (rst_hram) record_end <= '0;
        else          record_end <= release_point + 11'(record_words);
    end

    always_comb begin
        if (record_release) read_next = record_end;
        else if (word_take) read_next = read_point + 11'd1;
        else                read_next = read_point;
    end

    always_ff @(posedge clk_hram or posedge rst_hram) begin
        if (rst_hram) begin
            read_point    <= '0;
            release_point <= '0;
            queue_read    <= '0;
        end else begin
            read_point <= read_next;
            if (record_release) begin
                release_point <= record_end;
                queue_read    <= queue_read + 4'd1;
            end
        end
    end

    always_ff @(posedge clk_hram) buffer_q <= buffer[read_next[9:0]];

    assign word_data = buffer_q;
endmodule
