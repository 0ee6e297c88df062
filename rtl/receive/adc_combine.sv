// Pairing, common read and fault watch of the four converter FIFOs in the core clock domain.
module adc_combine #(
    parameter int LEVEL_WIDTH      = 5,
    parameter int ACTIVITY_LIMIT   = 120,  // 1 us of clk_core
    parameter int WINDOW_READS     = 8,
    parameter int DEVIATION_CYCLES = 2
) (
    input  logic                     clk_core,
    input  logic                     rst_core,
    input  logic [3:0]               rst_watch,    // leaf of each converter's watch
    input  logic                     clear,        // restart pairing
    input  logic                     pair_soon,    // pair_start follows unless cleared
    input  logic                     pair_start,
    input  logic                     lock_expected,
    input  logic [3:0]               locked,
    input  logic [7:0]               frame_offset,
    input  logic [3:0]               activity,     // synchronized toggles
    input  logic [3:0]               activity_fall, // the same, through falling-edge registers
    input  logic [3:0]               fifo_ready,
    input  logic [3:0]               fifo_valid,
    input  logic [4*LEVEL_WIDTH-1:0] fifo_level,
    input  logic [4*96-1:0]          fifo_data,
    output logic [3:0]               fifo_read,
    output logic                     sample_valid,
    output logic [32*12-1:0]         samples,
    output logic [31:0]              sample_index,
    output logic                     receive_ok,
    output logic [3:0]               converter_fault
);
    localparam int MEASURE_CYCLES   = 192;  // 64 samples, so counts are in 1/64 cycle
    localparam int SAMPLES_MEASURED = MEASURE_CYCLES / 3;
    localparam int WINDOW_CYCLES    = 3 * WINDOW_READS;
    localparam int WINDOW_WIDTH     = $clog2(WINDOW_CYCLES);
    localparam int SUM_WIDTH        = LEVEL_WIDTH + WINDOW_WIDTH + 1;
    localparam int DEVIATION_LIMIT  = DEVIATION_CYCLES * WINDOW_READS;

    localparam logic signed [SUM_WIDTH:0] DEVIATION_BOUND = (SUM_WIDTH+1)'(DEVIATION_LIMIT);

    typedef enum logic [2:0] {DRAIN, MEASURE, SELECT, FLUSH, RUN} state_t;

    state_t state;

    // CORE WORD PHASE
    logic [1:0] core_phase;

    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core)                 core_phase <= 2'd0;
        else if (core_phase == 2'd2)  core_phase <= 2'd0;
        else                          core_phase <= core_phase + 2'd1;
    end

    // STEP FLAGS
    // Registered a cycle ahead: measure_last is the last measurement count, select_final the last
    // selection step while the state is SELECT, and selecting the state SELECT itself, which
    // enables the wide selection steps below from a register beside them.
    logic [7:0] measure_count;
    logic       measure_last;
    logic [3:0] select_step;
    logic       select_final;
    logic       select_final_next;
    logic       selecting;

    assign select_final_next = !clear && !pair_start && selecting
                             && (select_step == 4'd10 || (select_step == 4'd11 && core_phase != 2'd2));

    // The flags here, the read strobe and running are kept, because synthesis would otherwise
    // merge each with its copy beside one converter.
    (* keep *)
    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core) begin
            measure_count <= '0;
            measure_last  <= 1'b0;
            select_final  <= 1'b0;
            selecting     <= 1'b0;
        end else begin
            measure_count <= (state == MEASURE) ? measure_count + 8'd1 : 8'd0;
            measure_last  <= (state == MEASURE) && (measure_count == 8'(MEASURE_CYCLES - 2));
            select_final  <= select_final_next;
            selecting     <= !clear && !pair_start && ((state == MEASURE && measure_last)
                                                       || (selecting && !(select_final && core_phase == 2'd2)));
        end
    end

    // PAIRING SCHEDULE
    logic [4:0] epoch;
    logic [1:0] read_phase;
    logic       strobe_due;
    logic       read_strobe;

    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core) begin
            state      <= DRAIN;
            epoch      <= '0;
            read_phase <= '0;
        end else if (clear) begin
            state <= DRAIN;
        end else begin
            epoch      <= epoch + 5'd1;
            read_phase <= (read_phase == 2'd2) ? 2'd0 : read_phase + 2'd1;

            case (state)
                MEASURE: if (measure_last) state <= SELECT;

                SELECT: begin
                    if (select_final && core_phase == 2'd2) begin
                        state <= FLUSH;
                        epoch <= '0;
                    end
                end

                FLUSH: begin
                    if (read_strobe) begin
                        state      <= RUN;
                        read_phase <= 2'd1;
                    end
                end

                default: ;
            endcase

            if (pair_start) state <= MEASURE;
        end
    end

    // ARRIVAL SELECTION
    // Arrivals are in 1/64 cycle, modulo one sample (192), taken around the most
    // frequent core phase so that a converter near a phase edge averages correctly.
    // The frame bit delay is taken out before the choice, because a word written
    // up to three bits late is not a later sample. Each converter in turn is tried
    // as the earliest, and the choice with the smallest spread pairs every
    // converter with its nearest neighbours. The steps run once per pairing, one
    // register stage each. The phase votes and the count check are formed beside
    // each converter from its own histogram, which holds still from the first step on.
    logic [1:0]        candidate;
    logic [6:0]        histogram [4][3];
    logic [3:0]        first_wins;
    logic [3:0]        second_wins;
    logic [3:0]        early_half;
    logic [3:0]        count_bad;
    logic [1:0]        mode [4];
    logic [6:0]        early [4];
    logic [6:0]        late [4];
    logic signed [9:0] centred [4];
    logic [7:0]        mean [4];
    logic [7:0]        arrival [4];
    logic [7:0]        offset [4];
    logic [1:0][7:0]   spread;       // of converters 0 and 1, and of 2 and 3
    logic [7:0]        best_spread;
    logic [7:0]        best_base;
    logic [7:0]        best_offset [4];
    logic [8:0]        unwrapped [4];
    logic [3:0]        settle [4];
    logic [4:0]        settle_read [4]; // settle plus the 7 cycles to the last flush epoch
    logic [3:0]        cut [4];
    logic [4:0]        read_last;    // flush epoch before the first read
    logic [8:0]        fine [4];
    logic [1:0][8:0]   fine_low;     // of converters 0 and 1, and of 2 and 3
    logic [1:0][8:0]   fine_high;
    logic              skew_any;     // a high and a low pair a cycle or more apart

    function automatic logic [7:0] modulo_sample(input logic [7:0] a, input logic [7:0] b);
        logic [8:0] difference;
        difference = {1'b0, a} - {1'b0, b};
        return difference[8] ? 8'(difference + 9'd192) : difference[7:0];
    endfunction

    function automatic logic [7:0] larger(input logic [7:0] a, input logic [7:0] b);
        return (a > b) ? a : b;
    endfunction

    function automatic logic [4:0] latest(input logic [4:0] a, input logic [4:0] b);
        return (a > b) ? a : b;
    endfunction

    function automatic logic [8:0] lower(input logic [8:0] a, input logic [8:0] b);
        return (a < b) ? a : b;
    endfunction

    function automatic logic [8:0] higher(input logic [8:0] a, input logic [8:0] b);
        return (a > b) ? a : b;
    endfunction

    function automatic logic [3:0] ceiling_cycles(input logic [8:0] value);
        return 4'((10'(value) + 10'd63) >> 6);
    endfunction

    // the same plus 7, with the 7 cycles added ahead of the shift
    function automatic logic [4:0] ceiling_after(input logic [8:0] value);
        return 5'((10'(value) + 10'd511) >> 6);
    endfunction

    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core) begin
            select_step <= '0;
            candidate   <= '0;
            spread      <= '0;
            best_spread <= '0;
            best_base   <= '0;
            read_last   <= '0;
            fine_low    <= '0;
            fine_high   <= '0;
            skew_any    <= 1'b0;
            for (int c = 0; c < 4; c++) begin
                fine[c]        <= '0;
                mode[c]        <= '0;
                early[c]       <= '0;
                late[c]        <= '0;
                centred[c]     <= '0;
                mean[c]        <= '0;
                arrival[c]     <= '0;
                offset[c]      <= '0;
                best_offset[c] <= '0;
                unwrapped[c]   <= '0;
                settle[c]      <= '0;
                settle_read[c] <= '0;
                cut[c]         <= '0;
            end
        end else if (!selecting) begin
            select_step <= '0;
            candidate   <= '0;
            skew_any    <= 1'b0;
        end else begin
            case (select_step)
                // most frequent phase and its neighbours
                4'd1: begin
                    for (int c = 0; c < 4; c++) begin
                        if (first_wins[c]) begin
                            mode[c] <= 2'd0; early[c] <= histogram[c][2]; late[c] <= histogram[c][1];
                        end else if (second_wins[c]) begin
                            mode[c] <= 2'd1; early[c] <= histogram[c][0]; late[c] <= histogram[c][2];
                        end else begin
                            mode[c] <= 2'd2; early[c] <= histogram[c][1]; late[c] <= histogram[c][0];
                        end
                    end
                end

                // mean arrival
                4'd2: begin
                    for (int c = 0; c < 4; c++) begin
                        centred[c] <= $signed({2'b00, mode[c], 6'd0}) + $signed({3'b000, late[c]})
                                    - $signed({3'b000, early[c]});
                    end
                end

                4'd3: begin
                    for (int c = 0; c < 4; c++) begin
                        if (centred[c] < 0)              mean[c] <= 8'(centred[c] + 10'sd192);
                        else if (centred[c] >= 10'sd192) mean[c] <= 8'(centred[c] - 10'sd192);
                        else                             mean[c] <= 8'(centred[c]);
                    end
                end

                4'd4: begin
                    for (int c = 0; c < 4; c++)
                        arrival[c] <= modulo_sample(mean[c], {2'b00, frame_offset[2*c +: 2], 4'd0});
                    best_spread <= 8'hFF;
                end

                // candidate earliest converter
                4'd5: begin
                    for (int c = 0; c < 4; c++) offset[c] <= modulo_sample(arrival[c], arrival[candidate]);
                end

                4'd6: spread <= {larger(offset[2], offset[3]), larger(offset[0], offset[1])};

                // the candidate wins when both halves of its spread are below the best
                4'd7: begin
                    if (spread[0] < best_spread && spread[1] < best_spread) begin
                        best_spread <= larger(spread[0], spread[1]);
                        best_base   <= arrival[candidate];
                        for (int c = 0; c < 4; c++) best_offset[c] <= offset[c];
                    end
                    candidate <= candidate + 2'd1;
                end

                // observed arrivals of the chosen sample, bit delay added back
                // fine arrivals are a half cycle later in the second half, plus a common 3/4 cycle
                4'd8: begin
                    for (int c = 0; c < 4; c++) begin
                        unwrapped[c] <= {1'b0, best_base} + {1'b0, best_offset[c]}
                                      + {3'b000, frame_offset[2*c +: 2], 4'd0};
                        fine[c]      <= {1'b0, best_offset[c]} + (early_half[c] ? 9'd0 : 9'd32);
                    end
                end

                4'd9: begin
                    for (int c = 0; c < 4; c++) begin
                        settle[c]      <= ceiling_cycles(unwrapped[c]);
                        settle_read[c] <= ceiling_after(unwrapped[c]);
                    end
                    fine_low  <= {lower(fine[2], fine[3]), lower(fine[0], fine[1])};
                    fine_high <= {higher(fine[2], fine[3]), higher(fine[0], fine[1])};
                end

                // drain cut and first read, in cycles from an epoch start at core phase 0
                4'd10: begin
                    for (int c = 0; c < 4; c++) cut[c] <= 4'd4 + settle[c];
                    read_last <= latest(latest(settle_read[0], settle_read[1]), latest(settle_read[2], settle_read[3]));
                    skew_any  <= fine_high[0] >= fine_low[0] + 9'd64 || fine_high[0] >= fine_low[1] + 9'd64
                              || fine_high[1] >= fine_low[0] + 9'd64 || fine_high[1] >= fine_low[1] + 9'd64;
                end

                default: ;
            endcase

            if (select_step == 4'd7) select_step <= (candidate == 2'd3) ? 4'd8 : 4'd5;
            else if (select_step != 4'd11) select_step <= select_step + 4'd1;
        end
    end

    // READ STROBE
    // A read is decided two cycles ahead, in strobe_due, and reaches each converter through a copy
    // of the strobe beside it, because it enables every sample register. The pairing start, which
    // cancels a read, is known a cycle ahead (pair_soon), and clear is taken in the last stage.
    (* keep *)
    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core) begin
            strobe_due  <= 1'b0;
            read_strobe <= 1'b0;
        end else begin
            strobe_due  <= !clear && !pair_soon && !pair_start
                         && ((state == RUN && read_phase == 2'd1)
                             || (state == FLUSH && !read_strobe && epoch == read_last));
            read_strobe <= strobe_due && !clear;
        end
    end

    // SAMPLE OUTPUT
    logic counting;   // m counts from the second sample after a core reset

    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core) begin
            sample_valid <= 1'b0;
            sample_index <= '0;
            counting     <= 1'b0;
        end else begin
            sample_valid <= read_strobe && !clear;
            if (read_strobe && !clear) begin
                counting <= 1'b1;
                if (counting) sample_index <= sample_index + 32'd1;
            end
        end
    end

    // CONVERTER WATCH
    // Each converter's reads, histograms, level watch and fault causes take registered copies of
    // the controls above, placed beside them and decoded from the state and clear a cycle ahead,
    // so no decode of the pairing state crosses the die in the cycle it is used. They reset from
    // the converter's own leaf, which sits at the same depth as rst_core.
    logic [3:0] fault_event;

    for (genvar c = 0; c < 4; c++) begin : watch
        // CONTROL COPIES
        // The state part of the drain, measure and run flags is registered without clear, which
        // is taken from cleared after the register. Otherwise clear from line control and the
        // state decode meet in one shared gate and reach the far converters in series.
        (* keep *) logic       cleared;       // clear in the cycle before
        (* keep *) logic       pair_near;
        (* keep *) logic       read_near;
        (* keep *) logic       read_sample;   // the same for the sample registers
        (* keep *) logic       drain_near;    // state DRAIN
        (* keep *) logic       drain_state;
        (* keep *) logic       measure_state;
        (* keep *) logic       run_state;
        (* keep *) logic       final_near;
        (* keep *) logic [1:0] phase_near;
        logic                  drain_open;    // arrivals drained
        logic                  measure_near;
        logic                  run_near;

        (* keep *)
        always_ff @(posedge clk_core or posedge rst_watch[c]) begin
            if (rst_watch[c]) begin
                cleared      <= 1'b0;
                pair_near    <= 1'b0;
                read_near    <= 1'b0;
                read_sample  <= 1'b0;
                drain_near    <= 1'b1;
                drain_state   <= 1'b0;
                measure_state <= 1'b0;
                run_state     <= 1'b0;
                final_near    <= 1'b0;
                phase_near    <= 2'd0;
            end else begin
                cleared       <= clear;
                pair_near     <= pair_soon && !clear;
                read_near     <= strobe_due && !clear;
                read_sample   <= strobe_due && !clear;
                drain_near    <= clear || (state == DRAIN && !pair_start);
                drain_state   <= pair_start || state == MEASURE || state == SELECT
                              || (state == FLUSH && !read_strobe && epoch + 5'd1 < 5'(cut[c]));
                measure_state <= pair_start || (state == MEASURE && !measure_last);
                run_state     <= !pair_start && (state == RUN || (state == FLUSH && read_strobe));
                final_near    <= select_final_next;
                phase_near    <= (phase_near == 2'd2) ? 2'd0 : phase_near + 2'd1;
            end
        end

        assign drain_open   = drain_state && !cleared;
        assign measure_near = measure_state && !cleared;
        assign run_near     = run_state && !cleared;

        // FIFO STATUS
        // The FIFO level is taken into registers before any use, because its read
        // side decodes the Gray pointer combinationally. An arrival is then found a
        // cycle late from two registered levels and the entries that were taken.
        // The older level is kept less the entries taken from it, so that finding
        // an arrival is a plain compare and needs no adder.
        logic [LEVEL_WIDTH-1:0] level;
        logic [LEVEL_WIDTH-1:0] level_left;
        logic                   taken;
        logic                   arrived;
        logic                   drain_read;

        always_ff @(posedge clk_core or posedge rst_watch[c]) begin
            if (rst_watch[c]) begin
                taken      <= 1'b0;
                level      <= '0;
                level_left <= '0;
                drain_read <= 1'b0;
            end else begin
                taken      <= fifo_read[c] & fifo_valid[c];
                level      <= fifo_level[LEVEL_WIDTH*c +: LEVEL_WIDTH];
                level_left <= level - LEVEL_WIDTH'(taken);
                drain_read <= drain_open && arrived;
            end
        end

        assign arrived = (level != level_left);

        // DRAIN empties the FIFO completely, later states read each arrival once.
        assign fifo_read[c] = read_near || drain_near || drain_read;

        // SAMPLES
        logic [95:0] sample_word;

        always_ff @(posedge clk_core) begin
            if (read_sample) sample_word <= fifo_data[96*c +: 96];
        end

        assign samples[96*c +: 96] = sample_word;

        // ARRIVAL HISTOGRAM
        logic [6:0] phase_count [3];

        always_ff @(posedge clk_core or posedge rst_watch[c]) begin
            if (rst_watch[c]) begin
                for (int p = 0; p < 3; p++) phase_count[p] <= '0;
            end else if (measure_near) begin
                if (arrived) phase_count[phase_near] <= phase_count[phase_near] + 7'd1;
            end else if (pair_near) begin
                for (int p = 0; p < 3; p++) phase_count[p] <= '0;
            end
        end

        for (genvar p = 0; p < 3; p++) begin : bin_out
            assign histogram[c][p] = phase_count[p];
        end

        // WORD CLOCK HALF
        // A toggle change that the falling-edge copy shows in the same cycle happened in the first
        // half of the core cycle before the capturing edge. The same holds for the FIFO arrivals,
        // because every word clock edge falls at the same point of the core cycle.
        logic       activity_last;
        logic [5:0] changes;
        logic [5:0] early_changes;

        always_ff @(posedge clk_core or posedge rst_watch[c]) begin
            if (rst_watch[c]) begin
                changes       <= '0;
                early_changes <= '0;
            end else if (measure_near) begin
                if (activity[c] != activity_last) begin
                    changes <= changes + 6'd1;
                    if (activity_fall[c] == activity[c]) early_changes <= early_changes + 6'd1;
                end
            end else if (pair_near) begin
                changes       <= '0;
                early_changes <= '0;
            end
        end

        // PAIRING INPUTS
        // Formed every cycle. They are read only while selecting, when the counts hold still.
        logic [8:0] total;
        logic       first_win;
        logic       second_win;
        logic       early_arrival;
        logic       total_bad;

        always_ff @(posedge clk_core or posedge rst_watch[c]) begin
            if (rst_watch[c]) begin
                first_win     <= 1'b0;
                second_win    <= 1'b0;
                early_arrival <= 1'b0;
                total         <= '0;
                total_bad     <= 1'b0;
            end else begin
                first_win     <= phase_count[0] >= phase_count[1] && phase_count[0] >= phase_count[2];
                second_win    <= phase_count[1] >= phase_count[2];
                early_arrival <= {early_changes, 1'b0} > {1'b0, changes};
                total         <= 9'(phase_count[0]) + 9'(phase_count[1]) + 9'(phase_count[2]);
                total_bad     <= (total < 9'(SAMPLES_MEASURED - 1)) || (total > 9'(SAMPLES_MEASURED + 1));
            end
        end

        assign first_wins[c]  = first_win;
        assign second_wins[c] = second_win;
        assign early_half[c]  = early_arrival;
        assign count_bad[c]   = total_bad;

        // LEVEL WATCH
        // The level summed over a window is the time its samples wait, so a drift of
        // the arrival moves it by one cycle and a whole-sample slip by three. Every
        // converter counts the windows itself. The watch stops a cycle after clear,
        // with the state, and a deviation from the cycle of clear is not taken as a
        // fault. The sums left over are always reloaded before they are compared.
        logic [WINDOW_WIDTH-1:0]   window_count;
        logic                      window_end;
        logic                      window_done;
        logic                      compare;
        logic                      reference_valid;
        logic [SUM_WIDTH-1:0]      level_sum;
        logic [SUM_WIDTH-1:0]      window_sum;
        logic [SUM_WIDTH-1:0]      reference;
        logic signed [SUM_WIDTH:0] difference;
        logic                      deviation;

        assign window_end = (window_count == WINDOW_WIDTH'(WINDOW_CYCLES - 1));

        always_ff @(posedge clk_core or posedge rst_watch[c]) begin
            if (rst_watch[c]) begin
                window_count    <= '0;
                window_done     <= 1'b0;
                compare         <= 1'b0;
                reference_valid <= 1'b0;
                deviation       <= 1'b0;
                level_sum       <= '0;
                window_sum      <= '0;
                reference       <= '0;
                difference      <= '0;
            end else if (!run_near) begin
                window_count    <= '0;
                window_done     <= 1'b0;
                compare         <= 1'b0;
                reference_valid <= 1'b0;
                deviation       <= 1'b0;
                level_sum       <= '0;
            end else begin
                window_count <= window_end ? '0 : window_count + 1'b1;
                window_done  <= window_end;
                compare      <= window_done && reference_valid;
                if (window_done) reference_valid <= 1'b1;

                level_sum <= window_end ? '0 : level_sum + SUM_WIDTH'(level);
                if (window_end) window_sum <= level_sum + SUM_WIDTH'(level);
                if (window_done && !reference_valid) reference <= window_sum;

                // window sum against the paired one, then the bound
                difference <= $signed({1'b0, window_sum}) - $signed({1'b0, reference});
                deviation  <= compare && (difference >= DEVIATION_BOUND || difference <= -DEVIATION_BOUND);
            end
        end

        // CLOCK ACTIVITY
        // stopped is registered with the idle count, so it equals a compare of the count.
        logic [6:0] idle_count;
        logic       changed;
        logic       stopped;

        assign changed = (activity[c] != activity_last);

        always_ff @(posedge clk_core or posedge rst_watch[c]) begin
            if (rst_watch[c]) begin
                activity_last <= 1'b0;
                idle_count    <= '0;
                stopped       <= 1'b0;
            end else begin
                activity_last <= activity[c];
                if (changed)       idle_count <= '0;
                else if (!stopped) idle_count <= idle_count + 7'd1;
                stopped <= !changed && (stopped || idle_count == 7'(ACTIVITY_LIMIT - 1));
            end
        end

        // FAULT CAUSES
        // A read finds its entry only if one was there a cycle earlier and not taken,
        // so the fault is known in the read cycle and falls with the sample. The compare
        // of the level with the entries taken is made a cycle ahead from the FIFO outputs.
        logic empty;
        logic underflow;

        always_ff @(posedge clk_core or posedge rst_watch[c]) begin
            if (rst_watch[c]) empty <= 1'b1;
            else          empty <= fifo_level[LEVEL_WIDTH*c +: LEVEL_WIDTH] == LEVEL_WIDTH'(fifo_read[c] & fifo_valid[c]);
        end

        assign underflow      = read_near && empty;
        assign fault_event[c] = stopped || !fifo_ready[c] || (lock_expected && !locked[c]) || underflow
                             || (deviation && !cleared) || (final_near && (skew_any || count_bad[c]));
    end

    // FAULTS
    // Faults hold through the alignment sequence and are cleared when pairing
    // starts, so a cause that is still present sets its bit again.
    logic running;

    (* keep *)
    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core) begin
            running         <= 1'b0;
            converter_fault <= '0;
        end else begin
            running <= !clear && !pair_start && (state == RUN || (state == FLUSH && read_strobe));
            if (pair_start) converter_fault <= '0;
            else            converter_fault <= converter_fault | fault_event;
        end
    end

    assign receive_ok = running && (converter_fault == 4'h0);
endmodule
