// Pixel sequencing of a line: data-ready emissions and result tags.
module pixel_scheduler #(
    parameter int SLOT_CYCLES = 48
) (
    input  logic        clk,
    input  logic        rst,

    // LINE
    input  logic        line_start,
    input  logic [27:0] line_base,
    input  logic [4:0]  line_transmit,
    input  logic        line_invalid,
    input  logic [9:0]  pixel_count,
    output logic        line_busy,

    // BASEBAND WRITES
    input  logic        bb_valid,
    input  logic [27:0] bb_index,
    output logic        write_enable,
    output logic [8:0]  write_address,

    // DELAY UNIT
    output logic        line_begin,         // line accepted, in the cycle of line_start
    output logic [9:0]  line_total,         // pixel_count limited to 1 to 512
    output logic [8:0]  emit_pixel,
    input  logic        emit_ready,
    input  logic [10:0] need_index,
    input  logic [10:0] least_index,
    output logic        emit,

    // RESULTS
    input  logic        result_valid,
    output logic [1:0]  result_beam,
    output logic [8:0]  result_pixel,
    output logic [4:0]  result_transmit,
    output logic        result_invalid,

    output logic [3:0]  fault               // sticky: overwritten read, late line start, start while busy,
                                            // sample out of order
);
    localparam int TIMER_WIDTH = $clog2(SLOT_CYCLES);
    localparam logic [TIMER_WIDTH-1:0] SLOT_LAST = TIMER_WIDTH'(SLOT_CYCLES - 1);

    if (SLOT_CYCLES < 48) begin : slot_check
        $error("the channel units take one pixel per 48 cycles");
    end

    logic        busy;
    logic [27:0] base;
    logic [4:0]  line_transmit_held;
    logic [9:0]  total;
    logic        accept;

    assign accept = line_start && !busy;

    // SAMPLE PIPELINE
    // bb_index and line_base come from other units late in the cycle, so the write side runs two
    // cycles behind the line control. A sample is taken, then offset against base (which already
    // holds line_base if the line started with it), then checked. Every decision is the one the
    // sample would get in its own cycle, because written, late_line and the accept are delayed
    // to match.
    logic        taken_valid, checked_valid;
    logic [27:0] taken_index;
    logic        accepted, accepted_late;       // accept one and two cycles ago
    logic        busy_taken, busy_checked;
    logic [27:0] last_index;
    logic        any_write, any_write_checked;
    logic [27:0] offset_checked, late_offset;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            taken_valid       <= 1'b0;
            taken_index       <= '0;
            accepted          <= 1'b0;
            busy_taken        <= 1'b0;
            last_index        <= '0;
            any_write         <= 1'b0;
            checked_valid     <= 1'b0;
            offset_checked    <= '0;
            late_offset       <= '0;
            any_write_checked <= 1'b0;
            accepted_late     <= 1'b0;
            busy_checked      <= 1'b0;
        end else begin
            taken_valid <= bb_valid;
            taken_index <= bb_index;
            accepted    <= accept;
            busy_taken  <= busy;
            if (taken_valid) begin
                last_index <= taken_index;
                any_write  <= 1'b1;
            end

            checked_valid     <= taken_valid;
            offset_checked    <= taken_index - base;
            late_offset       <= last_index - base;
            any_write_checked <= any_write;
            accepted_late     <= accepted;
            busy_checked      <= busy_taken;
        end
    end

    // LATE LINE START
    // Index 0 of a line is never read (N is at least 1), so only a write of index 1 or later
    // before line_start puts a sample at the wrong address. late is valid with accepted_late.
    logic late, late_line, late_sample;

    assign late        = any_write_checked && !late_offset[27] && late_offset != '0;
    assign late_sample = accepted_late ? late : late_line;

    // WRITE COUNTER
    // The write address counts baseband outputs from line_base, and written is the number of
    // outputs of the line taken for the buffers. It is updated one edge before the distribution
    // copies write them.
    // Only the next index of the line is written, or index 1 when index 0 passed before line_start.
    // A sample out of that order (one held across a reset of the core, say) would otherwise
    // move written past samples that never arrived, so it is dropped and flagged. Every index is
    // taken on a late line, which is marked invalid anyway.
    // written is cleared with both delayed accepts. The first clear stands for the accept itself,
    // and the second keeps a sample from the cycle before line_start out of the new count.
    logic [27:0] offset;
    logic [11:0] written;
    logic        in_order, advance;

    assign in_order = offset_checked == 28'(written) || (written == '0 && offset_checked == 28'd1) || late_sample;
    assign advance  = write_enable && !offset[27];

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            write_enable <= 1'b0;
            offset       <= '0;
            written      <= '0;
        end else begin
            write_enable <= checked_valid && in_order;
            if (checked_valid) offset <= offset_checked;

            if (accepted || accepted_late) written <= '0;
            else if (advance)              written <= offset >= 28'd4095 ? 12'd4095 : offset[11:0] + 12'd1;
        end
    end

    assign write_address = offset[8:0];

    // EMISSION
    // go is a gate of registers. data_ready and overwritten are formed a cycle ahead from written
    // as it will be after the edge. With advance, written becomes offset + 1 (at most 4095), which
    // passes a bound exactly when offset reaches it. Both use an answer that was valid a cycle
    // earlier already, and the answer for a pixel does not change while emit_ready stays high.
    logic                   invalid_flag;
    logic [TIMER_WIDTH-1:0] slot_timer;
    logic                   slot_free;
    logic                   pixels_left;
    logic                   go;
    logic                   ready_before;
    logic [11:0]            least_limit;     // least_index + 510
    logic                   data_ready, overwritten;
    logic [9:0]             started;

    // A line marked invalid stops waiting once no sample has been written for 16 baseband periods,
    // so a stopped converter cannot hold the line open. Its pixels then carry stale buffer contents.
    logic [9:0] quiet_cycles;
    logic       starved, starved_next;

    always_ff @(posedge clk or posedge rst) begin
        if (rst)                     quiet_cycles <= '0;
        else if (write_enable)       quiet_cycles <= '0;
        else if (quiet_cycles != '1) quiet_cycles <= quiet_cycles + 1'b1;
    end

    assign starved      = quiet_cycles[9] && quiet_cycles[8];
    assign starved_next = !write_enable && (starved || quiet_cycles == 10'b10_1111_1111);

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            ready_before <= 1'b0;
            least_limit  <= '0;
            data_ready   <= 1'b0;
            overwritten  <= 1'b0;
        end else begin
            ready_before <= emit_ready;
            least_limit  <= {1'b0, least_index} + 12'd510;

            if (advance)
                data_ready <= emit_ready && ready_before
                              && (offset[26:0] >= 27'(need_index) || (invalid_flag && starved_next));
            else
                data_ready <= emit_ready && ready_before
                              && (written > {1'b0, need_index} || (invalid_flag && starved_next));

            if (advance) overwritten <= offset[26:0] >= 27'(least_limit);
            else         overwritten <= written > least_limit;
        end
    end

    assign go = busy && pixels_left && slot_free && emit_ready && data_ready;

    assign line_begin = accept;
    assign line_total = pixel_count == '0 ? 10'd1 : pixel_count > 10'd512 ? 10'd512 : pixel_count;
    assign emit_pixel = started[8:0];
    assign emit       = go;

    // RESULT COUNTERS
    logic [1:0] out_beam;
    logic [9:0] out_pixel;
    logic       last_pixel_out;
    logic       invalid_sticky;
    logic [3:0] invalid_tag;     // by pixel mod 4

    // Registered a cycle ahead of use, because out_beam counts four results between its updates.
    always_ff @(posedge clk) last_pixel_out <= out_pixel + 10'd1 == total;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            busy               <= 1'b0;
            base               <= '0;
            line_transmit_held <= '0;
            total              <= 10'd1;
            started            <= '0;
            pixels_left        <= 1'b1;
            slot_timer         <= SLOT_LAST;
            slot_free          <= 1'b1;
            out_beam           <= '0;
            out_pixel          <= '0;
            invalid_sticky     <= 1'b0;
            late_line          <= 1'b0;
            invalid_tag        <= '0;
            fault              <= '0;
        end else begin
            if (go) begin
                slot_timer <= '0;
                slot_free  <= 1'b0;
            end else if (!slot_free) begin
                slot_timer <= slot_timer + 1'b1;
                slot_free  <= slot_timer == SLOT_LAST - 1'b1;
            end

            if (accept) begin
                busy               <= 1'b1;
                base               <= line_base;
                line_transmit_held <= line_transmit;
                total              <= line_total;
                started            <= '0;
                pixels_left        <= 1'b1;
                out_beam           <= '0;
                out_pixel          <= '0;
                invalid_sticky     <= line_invalid;
            end else begin
                if (busy && line_invalid) invalid_sticky <= 1'b1;

                if (go) begin
                    started                      <= started + 10'd1;
                    pixels_left                  <= started + 10'd1 != total;
                    invalid_tag[started[1:0]]    <= invalid_sticky || line_invalid || overwritten;
                    if (overwritten) begin
                        invalid_sticky <= 1'b1;
                        fault[0]       <= 1'b1;
                    end
                end

                if (result_valid) begin
                    out_beam <= out_beam + 2'd1;
                    if (out_beam == 2'd3) begin
                        out_pixel <= out_pixel + 10'd1;
                        if (last_pixel_out) busy <= 1'b0;
                    end
                end
            end

            // The late start is known two cycles after the accept, long before the first emission.
            if (accepted_late) begin
                late_line <= late;
                if (late) begin
                    invalid_sticky <= 1'b1;
                    fault[1]       <= 1'b1;
                end
            end

            if (line_start && busy)                          fault[2] <= 1'b1;
            if (checked_valid && !in_order && busy_checked)  fault[3] <= 1'b1;
        end
    end

`ifndef SYNTHESIS
    // CHECKS
    always_ff @(posedge clk or posedge rst) begin
        if (!rst) begin
            if (go) assert (!overwritten)
                else $error("pixel %0d emitted after its least index %0d was overwritten", started, least_index);
            if (accepted_late) assert (!late)
                else $error("line_start after index %0d of the line was written", late_offset);
            assert (!(line_start && busy))
                else $error("line_start while the line is busy");
        end
    end
`endif

    assign line_busy       = busy;
    assign result_beam     = out_beam;
    assign result_pixel    = out_pixel[8:0];
    assign result_transmit = line_transmit_held;
    assign result_invalid  = invalid_tag[out_pixel[1:0]];
    assign invalid_flag    = invalid_sticky || line_invalid;
endmodule
