// Detection, log compression and depth blending of the two bands, with line records out.
module detect_blend (
    input  logic               clk,
    input  logic               rst,

    input  logic               bf_valid,
    input  logic [1:0]         bf_beam,
    input  logic [8:0]         bf_pixel,
    input  logic [4:0]         bf_transmit,
    input  logic               bf_invalid,
    input  logic signed [22:0] bf_fund_i,
    input  logic signed [22:0] bf_fund_q,
    input  logic signed [22:0] bf_harm_i,
    input  logic signed [22:0] bf_harm_q,

    input  logic [12:0]        log_offset_f,
    input  logic [9:0]         log_gain_f,
    input  logic [12:0]        log_offset_h,
    input  logic [9:0]         log_gain_h,
    input  logic [15:0]        frame_number,
    input  logic [9:0]         pixel_count,
    input  logic               frame_incomplete,
    input  logic               frame_end,        // pulse from the line controller
    input  logic [7:0]         lines_per_frame,  // 4 * N_TRANSMITS

    input  logic               table_we,
    input  logic [3:0]         table_id,
    input  logic [11:0]        table_address,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0]        table_data,     // blend weight in [8:0], the rest is for other tables
    /* verilator lint_on UNUSEDSIGNAL */

    output logic [7:0]         rec_data,
    output logic               rec_valid,
    output logic               rec_first,
    input  logic               rec_ready,

    output logic [15:0]        lines_dropped
);
    localparam logic [3:0] BLEND_TABLE_ID = 4'd10;
    localparam int TAG_WIDTH = 2 + 9 + 5 + 1;   // beam, pixel, transmit, invalid

    // BEAM QUEUE
    // Each beam takes two cycles of the shared CORDIC, fundamental first. The four beams of a
    // pixel drain in eight cycles, so at 48 cycles per pixel the 16 entries never fill.
    localparam int ENTRY_WIDTH = TAG_WIDTH + 4 * 23;

    logic [ENTRY_WIDTH-1:0] entry_in, entry;
    logic                   queue_empty;
    logic                   harmonic_turn;
    logic [TAG_WIDTH-1:0]   entry_tag;
    logic signed [22:0]     entry_fund_i, entry_fund_q, entry_harm_i, entry_harm_q;

    assign entry_in = {bf_beam, bf_pixel, bf_transmit, bf_invalid,
                       bf_fund_i, bf_fund_q, bf_harm_i, bf_harm_q};
    assign {entry_tag, entry_fund_i, entry_fund_q, entry_harm_i, entry_harm_q} = entry;

    detect_queue #(.WIDTH(ENTRY_WIDTH), .DEPTH_LOG2(4)) beams (
        .clk(clk), .rst(rst),
        .push(bf_valid), .push_data(entry_in),
        .pop(harmonic_turn), .head(entry),
        .empty(queue_empty)
    );

    always_ff @(posedge clk or posedge rst) begin
        if (rst)              harmonic_turn <= 1'b0;
        else if (!queue_empty) harmonic_turn <= !harmonic_turn;
    end

    // BAND SELECT
    logic                 select_valid;
    logic                 select_harmonic;
    logic signed [22:0]   select_i, select_q;
    logic [TAG_WIDTH-1:0] select_tag;

    always_ff @(posedge clk) begin
        select_harmonic <= harmonic_turn;
        select_i        <= harmonic_turn ? entry_harm_i : entry_fund_i;
        select_q        <= harmonic_turn ? entry_harm_q : entry_fund_q;
        select_tag      <= entry_tag;
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) select_valid <= 1'b0;
        else     select_valid <= !queue_empty;
    end

    // MAGNITUDE
    logic                 magnitude_valid;
    logic [23:0]          magnitude;
    logic                 magnitude_band;
    logic [TAG_WIDTH-1:0] magnitude_tag;

    detect_cordic #(.TAG_WIDTH(TAG_WIDTH + 1)) cordic (
        .clk(clk), .rst(rst),
        .in_valid(select_valid), .in_i(select_i), .in_q(select_q),
        .in_tag({select_harmonic, select_tag}),
        .out_valid(magnitude_valid), .out_magnitude(magnitude),
        .out_tag({magnitude_band, magnitude_tag})
    );

    // LOG COMPRESSION
    logic                 band_valid;
    logic [7:0]           band_pixel;
    logic                 band_harmonic;
    logic [TAG_WIDTH-1:0] band_tag;

    detect_log #(.TAG_WIDTH(TAG_WIDTH)) compress (
        .clk(clk), .rst(rst),
        .in_valid(magnitude_valid), .in_magnitude(magnitude),
        .in_band(magnitude_band), .in_tag(magnitude_tag),
        .offset_f(log_offset_f), .gain_f(log_gain_f),
        .offset_h(log_offset_h), .gain_h(log_gain_h),
        .out_valid(band_valid), .out_pixel(band_pixel),
        .out_band(band_harmonic), .out_tag(band_tag)
    );

    // BLEND CURVE TABLE
    // Weights above 256 are stored as 256, so the blend never leaves the range of its two bands.
    // A pixel read in the cycle its weight is written may see either value, so the block RAM
    // needs no collision logic.
    (* no_rw_check *) logic [8:0] blend_table [512];
    logic       table_write;
    logic [8:0] table_write_address;
    logic [8:0] table_write_value;
    logic [8:0] weight;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) table_write <= 1'b0;
        else     table_write <= table_we && table_id == BLEND_TABLE_ID && table_address[11:9] == '0;
    end

    always_ff @(posedge clk) begin
        table_write_address <= table_address[8:0];
        table_write_value   <= table_data[8] && table_data[7:0] != '0 ? 9'd256 : table_data[8:0];
        if (table_write) blend_table[table_write_address] <= table_write_value;
    end

    // Read with the fundamental of a beam, used with its harmonic one cycle later
    logic [8:0] band_pixel_index;

    assign band_pixel_index = band_tag[14:6];

    always_ff @(posedge clk) weight <= blend_table[band_pixel_index];

    // DEPTH BLENDING
    // The harmonic of a beam follows its fundamental in the next cycle
    logic [7:0]           fundamental_pixel;
    logic                 blend_valid, product_valid, pixel_valid;
    logic signed [8:0]    blend_difference;
    logic [7:0]           blend_harmonic, product_harmonic, pixel_value;
    logic [8:0]           blend_weight;
    logic signed [18:0]   blend_product;
    logic signed [18:0]   rounded;
    logic [TAG_WIDTH-1:0] blend_tag, product_tag, pixel_tag;

    always_ff @(posedge clk) begin
        if (band_valid && !band_harmonic) fundamental_pixel <= band_pixel;

        blend_difference <= $signed({1'b0, fundamental_pixel}) - $signed({1'b0, band_pixel});
        blend_harmonic   <= band_pixel;
        blend_weight     <= weight;
        blend_tag        <= band_tag;

        blend_product    <= $signed({1'b0, blend_weight}) * blend_difference;
        product_harmonic <= blend_harmonic;
        product_tag      <= blend_tag;

        pixel_value      <= product_harmonic + 8'(rounded >>> 8);
        pixel_tag        <= product_tag;
    end

    assign rounded = blend_product + 19'sd128;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            blend_valid   <= 1'b0;
            product_valid <= 1'b0;
            pixel_valid   <= 1'b0;
        end else begin
            blend_valid   <= band_valid && band_harmonic;
            product_valid <= blend_valid;
            pixel_valid   <= product_valid;
        end
    end

    // LINE REORDER AND RECORDS
    logic [1:0] pixel_beam;
    logic [8:0] pixel_index;
    logic [4:0] pixel_transmit;
    logic       pixel_invalid;

    assign {pixel_beam, pixel_index, pixel_transmit, pixel_invalid} = pixel_tag;

    logic [7:0] line_data;
    logic       line_valid, line_first, line_ready;

    detect_reorder reorder (
        .clk(clk), .rst(rst),
        .pixel_valid(pixel_valid), .pixel_value(pixel_value),
        .pixel_beam(pixel_beam), .pixel_index(pixel_index),
        .pixel_transmit(pixel_transmit), .pixel_invalid(pixel_invalid),
        .frame_number(frame_number), .pixel_count(pixel_count),
        .frame_incomplete(frame_incomplete),
        .rec_data(line_data), .rec_valid(line_valid), .rec_first(line_first),
        .rec_ready(line_ready), .lines_dropped(lines_dropped)
    );

    // FRAME-END RECORDS
    // A frame end waits until every beam of its frame has reached the line store (at most 57
    // cycles after the pulse, with a full beam queue). Its record then goes in front of the
    // first line record of a later frame, which is told by the frame number in header bytes
    // 4 and 5, or out once the line records have stopped for QUIET_CYCLES. Frame ends come at
    // least 64 cycles apart, one line's busy guard, so only the newest entry can still drain.
    // The merge runs one cycle ahead of rec_valid, so it takes a frame end as due 59 cycles
    // after the pulse, which is 60 at the output.
    localparam int DRAIN_CYCLES = 59;
    localparam int QUIET_CYCLES = 16;

    typedef enum logic [1:0] {PASS, CAPTURE, SEND, REPLAY} merge_t;

    merge_t      merge;
    logic        merge_valid, merge_first, merge_ready;
    logic [7:0]  merge_data;
    logic [2:0]  captured_count, replay_index, send_index;

    logic [24:0] pending [4];          // frame number, cut flag, lines per frame
    logic [2:0]  pending_write, pending_read, pending_count;
    logic [2:0]  read_next, count_next;
    logic [5:0]  drain_timer;
    logic        accept_end, send_done, timer_done;
    logic        head_due;
    logic [15:0] head_frame;
    logic        head_cut;
    logic [7:0]  head_lines;

    assign accept_end = frame_end && pending_count != 3'd4;
    assign send_done  = merge == SEND && merge_ready && send_index == 3'd7;
    assign read_next  = pending_read + 3'(send_done);
    assign count_next = pending_count + 3'(accept_end) - 3'(send_done);
    assign timer_done = !accept_end && drain_timer <= 6'd1;

    always_ff @(posedge clk) begin
        if (accept_end) pending[pending_write[1:0]] <= {frame_number, frame_incomplete, lines_per_frame};
    end

    // The head entry and its due flag are registered from the next state. An entry written into
    // the head slot is read a cycle late, which is harmless because it is not yet due.
    always_ff @(posedge clk) {head_frame, head_cut, head_lines} <= pending[read_next[1:0]];

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            pending_write <= '0;
            pending_read  <= '0;
            pending_count <= '0;
            drain_timer   <= '0;
            head_due      <= 1'b0;
        end else begin
            pending_read  <= read_next;
            pending_count <= count_next;
            head_due      <= count_next >= 3'd2 || (count_next == 3'd1 && timer_done);

            if (accept_end) begin
                pending_write <= pending_write + 3'd1;
                drain_timer   <= 6'(DRAIN_CYCLES);
            end else if (drain_timer != '0) begin
                drain_timer <= drain_timer - 6'd1;
            end
        end
    end

    // MERGE
    logic [7:0]  captured [6];         // header bytes 0 to 5 of the next line record
    logic [4:0]  quiet;
    logic        offered;              // a byte was offered to the output stage and not taken
    logic        gate, quiet_done, other_frame;
    logic [7:0]  end_byte;

    assign gate        = merge == PASS && head_due && line_valid && line_first && !offered;
    assign quiet_done  = merge == PASS && head_due && !line_valid && quiet == 5'(QUIET_CYCLES - 1);
    assign other_frame = {captured[5], captured[4]} != head_frame;

    always_comb begin
        case (send_index)
            3'd0:    end_byte = 8'hA5;
            3'd1:    end_byte = 8'h05;
            3'd2:    end_byte = {6'd0, head_cut, 1'b0};
            3'd3:    end_byte = head_lines;
            3'd4:    end_byte = head_frame[7:0];
            3'd5:    end_byte = head_frame[15:8];
            default: end_byte = 8'h00;
        endcase
    end

    always_comb begin
        merge_valid = 1'b0;
        merge_data  = line_data;
        merge_first = 1'b0;
        line_ready  = 1'b0;
        case (merge)
            PASS: begin
                merge_valid = line_valid && !gate;
                merge_first = line_first;
                line_ready  = merge_ready && !gate;
            end
            CAPTURE: line_ready = captured_count != 3'd6;
            SEND: begin
                merge_valid = 1'b1;
                merge_data  = end_byte;
                merge_first = send_index == '0;
            end
            default: begin
                merge_valid = 1'b1;
                merge_data  = captured[replay_index];
                merge_first = replay_index == '0;
            end
        endcase
    end

    always_ff @(posedge clk) begin
        if (merge == CAPTURE && line_valid && line_ready) captured[captured_count] <= line_data;
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            merge          <= PASS;
            captured_count <= '0;
            replay_index   <= '0;
            send_index     <= '0;
            quiet          <= '0;
            offered        <= 1'b0;
        end else begin
            offered <= merge_valid && !merge_ready;

            if (merge == PASS && head_due && !line_valid) quiet <= quiet + 5'd1;
            else                                          quiet <= '0;

            case (merge)
                PASS: begin
                    if (gate)            merge <= CAPTURE;
                    else if (quiet_done) merge <= SEND;
                end

                CAPTURE: begin
                    if (line_valid && line_ready) captured_count <= captured_count + 3'd1;
                    if (captured_count == 3'd6) begin
                        if (head_due && other_frame) merge <= SEND;
                        else                         merge <= REPLAY;
                    end
                end

                SEND: begin
                    if (merge_ready) begin
                        send_index <= send_index + 3'd1;
                        if (send_index == 3'd7) begin
                            if (captured_count == '0) merge <= PASS;
                            else                      merge <= CAPTURE;
                        end
                    end
                end

                default: begin
                    if (merge_ready) begin
                        replay_index <= replay_index + 3'd1;
                        if (replay_index == 3'd5) begin
                            replay_index   <= '0;
                            captured_count <= '0;
                            merge          <= PASS;
                        end
                    end
                end
            endcase
        end
    end

    // OUTPUT STAGE
    // The merge sees a registered ready with one skid entry behind it, so rec_ready ends here
    // and the ring's line input sees registers only.
    logic       skid_valid, skid_first, merge_take, output_free;
    logic [7:0] skid_data;

    assign merge_ready = !skid_valid;
    assign merge_take  = merge_valid && merge_ready;
    assign output_free = !rec_valid || rec_ready;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            rec_valid  <= 1'b0;
            rec_first  <= 1'b0;
            skid_valid <= 1'b0;
        end else if (output_free) begin
            rec_valid  <= skid_valid || merge_take;
            rec_first  <= skid_valid ? skid_first : merge_take && merge_first;
            skid_valid <= 1'b0;
        end else if (merge_take) begin
            skid_valid <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (output_free) rec_data <= skid_valid ? skid_data : merge_data;
        if (!output_free && merge_take) begin
            skid_data  <= merge_data;
            skid_first <= merge_first;
        end
    end
endmodule
