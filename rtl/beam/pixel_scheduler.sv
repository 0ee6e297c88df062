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

    // LATE LINE START
    // Index 0 of a line is never read (N is at least 1), so only a write of index 1 or later
    // before line_start puts a sample at the wrong address.
    logic        accept;
    logic [27:0] last_index;
    logic        any_write;
    logic [27:0] last_offset;
    logic        late, late_line;

    assign accept      = line_start && !busy;
    assign last_offset = last_index - line_base;
    assign late        = any_write && !last_offset[27] && last_offset != '0;

    // WRITE COUNTER
    // The write address counts baseband outputs from line_base, and written is the number of
    // outputs of the line taken for the buffers. It is updated one edge before the distribution
    // copies write them.
    // Only the next index of the line is written, or index 1 when index 0 passed before line_start.
    // A sample out of that order (one held across a reset of the core, say) would otherwise
    // move written past samples that never arrived, so it is dropped and flagged. Every index is
    // taken on a late line, which is marked invalid anyway.
    // Both outcomes of accept are computed from registers, and accept only picks one, because
    // line_start arrives late in the cycle.
    logic [27:0] offset, offset_now, offset_new, offset_held;
    logic [11:0] written;
    logic        in_order, in_order_new, in_order_held;

    assign offset_new    = bb_index - line_base;
    assign offset_held   = bb_index - base;
    assign in_order_new  = offset_new == 28'd0 || offset_new == 28'd1 || late;
    assign in_order_held = offset_held == 28'(written) || (written == '0 && offset_held == 28'd1) || late_line;
    assign offset_now    = accept ? offset_new : offset_held;
    assign in_order      = accept ? in_order_new : in_order_held;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            write_enable <= 1'b0;
            offset       <= '0;
            last_index   <= '0;
            any_write    <= 1'b0;
        end else begin
            write_enable <= bb_valid && in_order;
            if (bb_valid) begin
                offset     <= offset_now;
                last_index <= bb_index;
                any_write  <= 1'b1;
            end
        end
    end

    assign write_address = offset[8:0];

    // EMISSION
    logic                   invalid_flag;
    logic [TIMER_WIDTH-1:0] slot_timer;
    logic                   slot_free;
    logic                   go;
    logic                   overwritten;
    logic [9:0]             started;

    assign slot_free   = slot_timer == SLOT_LAST;

    // A line marked invalid stops waiting once no sample has been written for 16 baseband periods,
    // so a stopped converter cannot hold the line open. Its pixels then carry stale buffer contents.
    logic [9:0] quiet_cycles;
    logic       starved;

    always_ff @(posedge clk or posedge rst) begin
        if (rst)                     quiet_cycles <= '0;
        else if (write_enable)       quiet_cycles <= '0;
        else if (quiet_cycles != '1) quiet_cycles <= quiet_cycles + 1'b1;
    end

    assign starved     = quiet_cycles[9] && quiet_cycles[8];
    assign go          = busy && started != total && slot_free && emit_ready
                      && (written > {1'b0, need_index} || (invalid_flag && starved));
    assign overwritten = written > {1'b0, least_index} + 12'd510;

    assign line_begin = accept;
    assign line_total = pixel_count == '0 ? 10'd1 : pixel_count > 10'd512 ? 10'd512 : pixel_count;
    assign emit_pixel = started[8:0];
    assign emit       = go;

    // RESULT COUNTERS
    logic [1:0] out_beam;
    logic [9:0] out_pixel;
    logic       invalid_sticky;
    logic [3:0] invalid_tag;     // by pixel mod 4

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            busy               <= 1'b0;
            base               <= '0;
            line_transmit_held <= '0;
            total              <= 10'd1;
            written            <= '0;
            started            <= '0;
            slot_timer         <= SLOT_LAST;
            out_beam           <= '0;
            out_pixel          <= '0;
            invalid_sticky     <= 1'b0;
            late_line          <= 1'b0;
            invalid_tag        <= '0;
            fault              <= '0;
        end else begin
            if (go)              slot_timer <= '0;
            else if (!slot_free) slot_timer <= slot_timer + 1'b1;

            if (accept) begin
                busy               <= 1'b1;
                base               <= line_base;
                line_transmit_held <= line_transmit;
                total              <= line_total;
                written            <= '0;
                started            <= '0;
                out_beam           <= '0;
                out_pixel          <= '0;
                invalid_sticky     <= line_invalid || late;
                late_line          <= late;
                if (late) fault[1] <= 1'b1;
            end else begin
                if (write_enable && !offset[27])
                    written <= offset >= 28'd4095 ? 12'd4095 : offset[11:0] + 12'd1;

                if (busy && line_invalid) invalid_sticky <= 1'b1;

                if (go) begin
                    started                      <= started + 10'd1;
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
                        if (out_pixel + 10'd1 == total) busy <= 1'b0;
                    end
                end
            end

            if (line_start && busy)        fault[2] <= 1'b1;
            if (bb_valid && !in_order && busy) fault[3] <= 1'b1;
        end
    end

`ifndef SYNTHESIS
    // CHECKS
    always_ff @(posedge clk or posedge rst) begin
        if (!rst) begin
            if (go) assert (!overwritten)
                else $error("pixel %0d emitted after its least index %0d was overwritten", started, least_index);
            if (accept) assert (!late)
                else $error("line_start after index %0d of the line was written", last_offset);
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
