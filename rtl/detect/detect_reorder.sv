// Line reorder buffer and record output, one record per completed line.
module detect_reorder (
    input  logic        clk,
    input  logic        rst,

    input  logic        pixel_valid,
    input  logic [7:0]  pixel_value,
    input  logic [1:0]  pixel_beam,
    input  logic [8:0]  pixel_index,
    input  logic [4:0]  pixel_transmit,
    input  logic        pixel_invalid,

    input  logic [15:0] frame_number,
    input  logic [9:0]  pixel_count,
    input  logic        frame_incomplete,

    output logic [7:0]  rec_data,
    output logic        rec_valid,
    output logic        rec_first,
    input  logic        rec_ready,

    output logic [15:0] lines_dropped
);
    // LINE STORE
    // Two slots of 512 pixels per beam, slot number {beam, bank}. A slot is either written or
    // read, never both, so the collision logic for a read and write of one address is left out.
    (* no_rw_check *) logic [7:0] line_memory [4096];

    // LINE STATE PER BEAM
    logic [3:0]  line_open;
    logic [3:0]  line_bank;
    logic [9:0]  line_length   [4];
    logic [9:0]  line_last     [4];   // length - 1
    logic [4:0]  line_transmit [4];
    logic [15:0] line_frame    [4];
    logic [3:0]  line_invalid;
    logic [3:0]  line_incomplete;
    logic [7:0]  slot_busy;

    // PIXEL LOOKUP
    // The state of a beam is read here, one cycle ahead of its update. Pixels of one beam are
    // at least two cycles apart, so the read is never stale. Slot occupancy can also change
    // by the reader in that cycle, but only from busy to free, so the stale read can only
    // drop a line that would just have fitted.
    logic [9:0] count, count_last;
    logic       arrival_valid, arrival_start, arrival_invalid;
    logic       arrival_last_of_count, arrival_last_of_line;
    logic       arrival_open, arrival_bank, arrival_line_invalid, arrival_line_incomplete;
    logic       arrival_busy0, arrival_busy1;
    logic       arrival_write_bank;     // slot bank of the pixel, if it is valid
    logic [7:0] arrival_value;
    logic [1:0] arrival_beam;
    logic [8:0] arrival_index;
    logic [4:0] arrival_transmit;
    logic [9:0] arrival_length, arrival_count_last;

    always_ff @(posedge clk) begin
        count      <= pixel_count;
        count_last <= pixel_count - 10'd1;

        arrival_value           <= pixel_value;
        arrival_beam            <= pixel_beam;
        arrival_index           <= pixel_index;
        arrival_transmit        <= pixel_transmit;
        arrival_invalid         <= pixel_invalid;
        arrival_start           <= pixel_index == '0;
        arrival_length          <= count;
        arrival_count_last      <= count_last;
        arrival_last_of_count   <= {1'b0, pixel_index} == count_last;
        arrival_last_of_line    <= {1'b0, pixel_index} == line_last[pixel_beam];
        arrival_open            <= line_open[pixel_beam];
        arrival_bank            <= line_bank[pixel_beam];
        arrival_line_invalid    <= line_invalid[pixel_beam];
        arrival_line_incomplete <= line_incomplete[pixel_beam];
        arrival_busy0           <= slot_busy[{pixel_beam, 1'b0}];
        arrival_busy1           <= slot_busy[{pixel_beam, 1'b1}];
        arrival_write_bank      <= pixel_index == '0 ? slot_busy[{pixel_beam, 1'b0}] : line_bank[pixel_beam];
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) arrival_valid <= 1'b0;
        else     arrival_valid <= pixel_valid;
    end

    // PIXEL ARRIVAL
    logic        start, abandon, claim, drop_new;
    logic        bank_now, open_now, last_pixel;
    logic [9:0]  length_now;
    logic [4:0]  transmit_now;
    logic [15:0] frame_now;
    logic        invalid_now, incomplete_now;

    assign start    = arrival_valid && arrival_start;
    assign abandon  = start && arrival_open;
    assign claim    = start && !(arrival_busy0 && arrival_busy1);
    assign drop_new = start && arrival_busy0 && arrival_busy1;

    assign bank_now       = arrival_write_bank;
    assign length_now     = start ? arrival_length : line_length[arrival_beam];
    assign transmit_now   = start ? arrival_transmit : line_transmit[arrival_beam];
    assign frame_now      = start ? frame_number : line_frame[arrival_beam];
    assign invalid_now    = (!start && arrival_line_invalid) || arrival_invalid;
    assign incomplete_now = (!start && arrival_line_incomplete) || frame_incomplete;

    assign open_now   = start ? claim : arrival_valid && arrival_open;
    assign last_pixel = open_now && (start ? arrival_last_of_count : arrival_last_of_line);

    always_ff @(posedge clk) begin
        if (open_now) line_memory[{arrival_beam, bank_now, arrival_index}] <= arrival_value;
    end

    always_ff @(posedge clk) begin
        if (start) begin
            line_length[arrival_beam]   <= arrival_length;
            line_last[arrival_beam]     <= arrival_count_last;
            line_transmit[arrival_beam] <= arrival_transmit;
            line_frame[arrival_beam]    <= frame_number;
        end
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            line_open       <= '0;
            line_bank       <= '0;
            line_invalid    <= '0;
            line_incomplete <= '0;
        end else if (arrival_valid) begin
            line_open[arrival_beam]       <= open_now && !last_pixel;
            line_bank[arrival_beam]       <= bank_now;
            line_invalid[arrival_beam]    <= invalid_now;
            line_incomplete[arrival_beam] <= incomplete_now;
        end
    end

    // DROPPED LINES
    // A line is dropped when both slots of its beam still wait for the reader, and a line
    // cut short by a new pixel 0 of its beam is dropped as well. Counted a cycle later.
    logic [1:0]  drop_count;
    logic [16:0] dropped_sum;

    assign dropped_sum = {1'b0, lines_dropped} + 17'(drop_count);

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            drop_count    <= '0;
            lines_dropped <= '0;
        end else begin
            drop_count <= 2'(abandon) + 2'(drop_new);
            if (dropped_sum[16]) lines_dropped <= '1;
            else                 lines_dropped <= dropped_sum[15:0];
        end
    end

    // COMMITTED LINES
    localparam int DESCRIPTOR_WIDTH = 3 + 2 + 7 + 16 + 10;

    logic [DESCRIPTOR_WIDTH-1:0] descriptor_in, descriptor_head;
    logic                        descriptor_empty;
    logic                        start_record;
    logic [9:0]                  descriptor_length;

    assign descriptor_in = {arrival_beam, bank_now, incomplete_now, invalid_now,
                            transmit_now, arrival_beam, frame_now, length_now};

    assign descriptor_length = descriptor_head[9:0];

    detect_queue #(.WIDTH(DESCRIPTOR_WIDTH), .DEPTH_LOG2(3)) committed (
        .clk(clk), .rst(rst),
        .push(last_pixel), .push_data(descriptor_in),
        .pop(start_record), .head(descriptor_head),
        .empty(descriptor_empty)
    );

    // RECORD READER
    // Bytes pass a read stage (block RAM output) and a byte queue of three entries in front of
    // the output register. The block RAM output is slow (about 4 ns), so it goes straight into
    // the queue registers. Issue waits for a registered credit (at most two bytes in the read
    // stage and the queue), so neither rec_ready nor the queue state reaches the wide read
    // control in the same cycle, and the reader still issues a byte in every cycle.
    // A reader that was already idle in the cycle before issues header byte 0, a constant,
    // together with the descriptor. This wins back the cycle of the merge's output stage, and
    // records read back to back still leave one idle cycle.
    logic        reader_active;
    logic [2:0]  reader_slot;
    logic [1:0]  reader_flags;
    logic [6:0]  reader_line;
    logic [15:0] reader_frame;
    logic [9:0]  reader_length;
    logic        reader_payload;
    logic [2:0]  header_index;
    logic [9:0]  payload_index;
    logic [9:0]  payload_remaining;   // after the byte issued next
    logic        payload_final;
    logic [7:0]  header_byte;

    logic        read_valid, read_header, read_first;
    logic [7:0]  read_value, read_data;
    logic        issue_allowed, issue, start_issue, final_byte, release_slot;
    logic        rested, pop;
    logic [1:0]  queued, queued_next;

    assign issue        = reader_active && issue_allowed;
    assign final_byte   = reader_payload && payload_final;
    assign release_slot = issue && final_byte;
    assign start_record = !reader_active && !descriptor_empty;
    assign start_issue  = start_record && rested && issue_allowed;

    always_comb begin
        case (header_index)
            3'd0:    header_byte = 8'hA5;
            3'd1:    header_byte = 8'h02;
            3'd2:    header_byte = {6'd0, reader_flags};
            3'd3:    header_byte = {1'b0, reader_line};
            3'd4:    header_byte = reader_frame[7:0];
            3'd5:    header_byte = reader_frame[15:8];
            3'd6:    header_byte = reader_length[7:0];
            default: header_byte = {6'd0, reader_length[9:8]};
        endcase
    end

    always_ff @(posedge clk) begin
        if (start_record) begin
            {reader_slot, reader_flags, reader_line, reader_frame, reader_length} <= descriptor_head;
        end

        if (issue) begin
            read_header <= !reader_payload;
            read_first  <= !reader_payload && header_index == 3'd0;
            read_value  <= header_byte;
        end else if (start_issue) begin
            read_header <= 1'b1;
            read_first  <= 1'b1;
            read_value  <= 8'hA5;
        end
        if (issue && reader_payload) read_data <= line_memory[{reader_slot, payload_index[8:0]}];
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            reader_active     <= 1'b0;
            reader_payload    <= 1'b0;
            header_index      <= '0;
            payload_index     <= '0;
            payload_remaining <= '0;
            payload_final     <= 1'b0;
            read_valid        <= 1'b0;
            rested            <= 1'b1;
        end else begin
            rested     <= !reader_active;
            read_valid <= issue || start_issue;

            if (start_record) begin
                reader_active     <= 1'b1;
                reader_payload    <= 1'b0;
                header_index      <= 3'(start_issue);
                payload_index     <= '0;
                payload_remaining <= descriptor_length - 10'd1;
                payload_final     <= descriptor_length == 10'd1;
            end else if (issue) begin
                if (final_byte) reader_active <= 1'b0;
                if (!reader_payload) begin
                    header_index <= header_index + 3'd1;
                    if (header_index == 3'd7) reader_payload <= 1'b1;
                end else begin
                    payload_index     <= payload_index + 10'd1;
                    payload_remaining <= payload_remaining - 10'd1;
                    payload_final     <= payload_remaining == 10'd1;
                end
            end
        end
    end

    // SLOT OCCUPANCY
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            slot_busy <= '0;
        end else begin
            for (int slot = 0; slot < 8; slot++) begin
                if (abandon && 3'(slot) == {arrival_beam, arrival_bank})
                    slot_busy[slot] <= 1'b0;
                if (claim && 3'(slot) == {arrival_beam, bank_now})
                    slot_busy[slot] <= 1'b1;
                if (release_slot && 3'(slot) == reader_slot)
                    slot_busy[slot] <= 1'b0;
            end
        end
    end

    // BYTE QUEUE AND OUTPUT REGISTER
    // The read stage always moves on into the queue, which the credit keeps from overflowing.
    logic       byte_header [3];
    logic       byte_first  [3];
    logic [7:0] byte_value  [3];
    logic [7:0] byte_data   [3];
    logic [1:0] byte_write, byte_read;
    logic       output_free;

    assign output_free = !rec_valid || rec_ready;
    assign pop         = output_free && queued != 2'd0;
    assign queued_next = queued + 2'(read_valid) - 2'(pop);

    always_ff @(posedge clk) begin
        if (read_valid) begin
            byte_header[byte_write] <= read_header;
            byte_first[byte_write]  <= read_first;
            byte_value[byte_write]  <= read_value;
            byte_data[byte_write]   <= read_data;
        end
        if (output_free) begin
            rec_data <= byte_header[byte_read] ? byte_value[byte_read] : byte_data[byte_read];
        end
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            byte_write    <= '0;
            byte_read     <= '0;
            queued        <= '0;
            issue_allowed <= 1'b1;
            rec_valid     <= 1'b0;
            rec_first     <= 1'b0;
        end else begin
            queued        <= queued_next;
            issue_allowed <= 3'(queued_next) + 3'(issue || start_issue) <= 3'd2;
            if (read_valid) byte_write <= byte_write == 2'd2 ? 2'd0 : byte_write + 2'd1;
            if (pop)        byte_read  <= byte_read == 2'd2 ? 2'd0 : byte_read + 2'd1;
            if (output_free) begin
                rec_valid <= queued != 2'd0;
                rec_first <= queued != 2'd0 && byte_first[byte_read];
            end
        end
    end
endmodule
