`timescale 1ps / 1ps
// Converter front end testbench: four serial converter models through the IDDRX2F models.
module receive_tb;
    import lvds_pattern::*;
    `include "unit_check.svh"

    localparam real    CORE_PS        = SAMPLE_PS / 3.0;
    localparam longint ALIGN_BOUND    = 17_100_000;   // realign to receive_ok, receive note
    localparam longint ACTIVITY_BOUND = 1_050_000;    // last word clock edge to fault
    localparam longint SLIP_BOUND     = 450_000;      // 51 core cycles after the move, plus the 25 ns gap
    localparam int     SLIP_READS     = 17;           // wrong reads allowed before a slip fault
    localparam longint SKEW_LIMIT     = 4100;         // frame clock skew between converters
    localparam real    SERIAL_SETUP   = 66_000.0;     // conv_sdio around a rising conv_sclk
    localparam real    SERIAL_PERIOD  = 100_000.0;    // 10 MHz limit
    localparam int     CLOCK_TO_OUT   = 100;          // bench outputs change this long after a clock edge

    string mutate = "";

    initial begin
        int handle;
        int corrupt;

        void'($value$plusargs("mutate=%s", mutate));
        handle  = open_vectors("receive_config.hex");
        corrupt = int'(read_field(handle, "receive_config.hex"));
        $fclose(handle);
        if (corrupt != 0 && mutate == "") mutate = "sample";
        if (mutate != "") $display("mutation %s", mutate);
    end

    task automatic wait_until(input real time_ps);
        longint target;

        target = longint'(time_ps);
        if (target > $time) #(target - $time);
    endtask

    // CLOCKS
    real  core_offset = 4900.0;
    logic clk_core = 1'b0;

    initial begin
        longint edge_count;

        edge_count = 1;
        forever begin
            wait_until(real'(edge_count) * CORE_PS / 2.0 + core_offset);
            clk_core   = ~clk_core;
            edge_count = edge_count + 1;
        end
    end

    // CONVERTERS
    logic        conv_sclk, conv_sdio;
    logic [3:0]  conv_csb;
    logic [3:0]  dco, fco;
    logic [7:0]  lanes_a, lanes_b, lanes_c, lanes_d;
    logic [31:0] lane;
    logic [4:0]  eclk;
    logic [4:0]  edge_stop = 5'h1F;
    logic [3:0]  divider_reset = 4'hF;
    logic [3:0]  clk_word;

    lvds_converter #(.INDEX(0), .SETTLE_PS(600_000.0))   conv_a (.sclk(conv_sclk), .sdio(conv_sdio), .csb(conv_csb[0]), .dco(dco[0]), .fco(fco[0]), .lanes(lanes_a));
    lvds_converter #(.INDEX(1), .SETTLE_PS(1_700_000.0)) conv_b (.sclk(conv_sclk), .sdio(conv_sdio), .csb(conv_csb[1]), .dco(dco[1]), .fco(fco[1]), .lanes(lanes_b));
    lvds_converter #(.INDEX(2), .SETTLE_PS(1_000_000.0)) conv_c (.sclk(conv_sclk), .sdio(conv_sdio), .csb(conv_csb[2]), .dco(dco[2]), .fco(fco[2]), .lanes(lanes_c));
    lvds_converter #(.INDEX(3), .SETTLE_PS(1_300_000.0)) conv_d (.sclk(conv_sclk), .sdio(conv_sdio), .csb(conv_csb[3]), .dco(dco[3]), .fco(fco[3]), .lanes(lanes_d));

    assign lane = {lanes_d, lanes_c, lanes_b, lanes_a};

    // Edge clocks as at the top level. Converter D's bank 3 edge clock is a second copy of its
    // bit clock that is started separately.
    for (genvar e = 0; e < 5; e++) begin : edge_clock
        ECLKSYNCB gate (.ECLKI(dco[e < 4 ? e : 3]), .STOP(edge_stop[e]), .ECLKO(eclk[e]));
    end

    // Converter D's word clock comes from its PLL at the top level, modelled here as a divider too.
    for (genvar c = 0; c < 4; c++) begin : word_clock
        CLKDIVF #(.DIV("2.0")) divider (.CLKI(eclk[c]), .RST(divider_reset[c]), .ALIGNWD(1'b0), .CDIVX(clk_word[c]));
    end

    // DEVICE
    logic              rst_core;
    logic [3:0]        rst_word;
    logic              sample_valid;
    logic [32*12-1:0]  samples;
    logic [31:0]       sample_index;
    logic              receive_ok;
    logic [3:0]        converter_fault;
    logic              realign = 1'b0;

    adc_frontend dut (
        .clk_core(clk_core), .rst_core(rst_core), .rst_converter({4{rst_core}}), .rst_serial(rst_core), .clk_word(clk_word), .eclk(eclk), .rst_word(rst_word),
        .lane(lane), .frame(fco), .sample_valid(sample_valid), .samples(samples),
        .sample_index(sample_index), .receive_ok(receive_ok), .converter_fault(converter_fault),
        .realign(realign), .conv_sclk(conv_sclk), .conv_sdio(conv_sdio), .conv_csb(conv_csb)
    );

    // CONVERTER SETTINGS
    function automatic real offset_of(input int c);
        case (c)
            0:       return conv_a.offset;
            1:       return conv_b.offset;
            2:       return conv_c.offset;
            default: return conv_d.offset;
        endcase
    endfunction

    task automatic set_offset(input int c, input real target, input real step);
        case (c)
            0: begin conv_a.offset_target = target; conv_a.drift_step = step; if (step == 0.0) conv_a.offset = target; end
            1: begin conv_b.offset_target = target; conv_b.drift_step = step; if (step == 0.0) conv_b.offset = target; end
            2: begin conv_c.offset_target = target; conv_c.drift_step = step; if (step == 0.0) conv_c.offset = target; end
            default: begin conv_d.offset_target = target; conv_d.drift_step = step; if (step == 0.0) conv_d.offset = target; end
        endcase
    endtask

    task automatic set_skew(input int c, input bit [2:0] lane_number, input int bits);
        case (c)
            0:       conv_a.skew[lane_number] = bits;
            1:       conv_b.skew[lane_number] = bits;
            2:       conv_c.skew[lane_number] = bits;
            default: conv_d.skew[lane_number] = bits;
        endcase
    endtask

    function automatic int writes_of(input int c);
        case (c)
            0:       return conv_a.writes;
            1:       return conv_b.writes;
            2:       return conv_c.writes;
            default: return conv_d.writes;
        endcase
    endfunction

    function automatic int write_errors_of(input int c);
        case (c)
            0:       return conv_a.write_errors;
            1:       return conv_b.write_errors;
            2:       return conv_c.write_errors;
            default: return conv_d.write_errors;
        endcase
    endfunction

    function automatic logic [23:0] last_write_of(input int c);
        case (c)
            0:       return conv_a.last_write;
            1:       return conv_b.last_write;
            2:       return conv_c.last_write;
            default: return conv_d.last_write;
        endcase
    endfunction

    function automatic longint spread();
        real low, high;

        low  = offset_of(0);
        high = offset_of(0);
        for (int c = 1; c < 4; c++) begin
            if (offset_of(c) < low)  low  = offset_of(c);
            if (offset_of(c) > high) high = offset_of(c);
        end
        return longint'(high - low);
    endfunction

    // EDGE TIMES
    longint core_rise = 0;
    longint word_rise [4] = '{default: 0};

    always @(posedge clk_core) core_rise = $time;
    for (genvar c = 0; c < 4; c++) begin : word_edge
        always @(posedge clk_word[c]) word_rise[c] = $time;
    end

    // SERIAL PORT
    real serial_rise = -1.0e9;
    real serial_period;
    real serial_setup;

    initial begin
        #1;
        serial_period = (mutate == "serial_timing") ? 2.0 * SERIAL_PERIOD : SERIAL_PERIOD;
        serial_setup  = (mutate == "serial_timing") ? 1.5 * SERIAL_SETUP : SERIAL_SETUP;
    end

    real serial_data_change = -1.0e9;

    always @(conv_csb) rule("conv_csb of all four converters together", conv_csb == 4'h0 || conv_csb == 4'hF);

    always @(negedge conv_csb[0]) rule("conv_sclk low when a frame starts", conv_sclk == 1'b0);

    always @(posedge conv_csb[0]) rule("conv_sclk low when a frame ends", conv_sclk == 1'b0);

    always @(posedge conv_sclk) begin
        if (conv_csb[0] == 1'b0) begin
            rule("conv_sclk period at most 10 MHz", real'($time) - serial_rise >= serial_period);
            rule("conv_sdio setup before conv_sclk", real'($time) - serial_data_change >= serial_setup);
        end else begin
            rule("conv_sclk idle while conv_csb is high", 1'b0);
        end
        serial_rise = real'($time);
    end

    always @(conv_sdio) begin
        if (conv_csb[0] == 1'b0) rule("conv_sdio hold after conv_sclk", real'($time) - serial_rise >= serial_setup);
        serial_data_change = real'($time);
    end

    // SAMPLE CHECK
    // Every sample_valid must carry, for each converter without a fault bit, the eight samples
    // of one sampling instant, the same instant for all, one more than at the previous read.
    bit          tracking = 1'b0;
    longint      instant = 0;
    bit          index_known = 1'b0;
    logic [31:0] index_expected = '0;
    bit          gap_allowed = 1'b1;
    int          cycles_since = 0;
    int          slip_window [4] = '{default: 0};
    int          slip_wrong [4] = '{default: 0};
    longint      outputs = 0;
    longint      compared = 0;
    longint      acquisitions = 0;
    int          fault_rises [4] = '{default: 0};
    logic [3:0]  fault_last = '0;

    function automatic logic [11:0] expected_value(input int c, input int l, input longint n);
        logic [11:0] value_out;

        value_out = sample_word(c, l, (mutate == "pairing" && c == 3) ? n + 1 : n);
        if (mutate == "sample" && c == 2 && l == 5 && outputs == 1000) value_out ^= 12'h001;
        return value_out;
    endfunction

    function automatic bit converter_matches(input int c, input longint n);
        for (int l = 0; l < 8; l++) begin
            if (samples[12*(8*c+l) +: 12] != sample_word(c, l, n)) return 1'b0;
        end
        return 1'b1;
    endfunction

    function automatic void check_samples();
        longint now_sample;
        longint best;
        int     best_count;
        int     count;
        bit     wrong;

        if (!tracking) begin
            if (converter_fault == 4'hF) return;
            now_sample = floor_div(conv_a.bit_slot, 12);
            best       = 0;
            best_count = 0;
            for (longint n = now_sample - 64; n <= now_sample; n++) begin
                count = 0;
                for (int c = 0; c < 4; c++) count += int'(!converter_fault[c] && converter_matches(c, n));
                if (count > best_count) begin
                    best       = n;
                    best_count = count;
                end
            end
            rule("a sampling instant matches the samples of a converter", best_count != 0);
            if (best_count == 0) return;
            tracking = 1'b1;
            instant  = best;
            acquisitions++;
        end

        for (int c = 0; c < 4; c++) begin
            if (converter_fault[c]) continue;

            if (slip_window[c] != 0) begin
                wrong = 1'b0;
                for (int l = 0; l < 8; l++) wrong |= samples[12*(8*c+l) +: 12] != expected_value(c, l, instant);
                slip_wrong[c] += int'(wrong);
                continue;
            end

            for (int l = 0; l < 8; l++) begin
                compare($sformatf("channel %0d at instant %0d (read %0d)", 8 * c + l, instant, outputs),
                        longint'(samples[12*(8*c+l) +: 12]), longint'(expected_value(c, l, instant)));
                compared++;
            end
        end
        instant++;
    endfunction

    // A realign restarts the pairing. Samples already under way may still follow at the old
    // cadence, and the first sample after a longer gap opens a new pairing.
    bit realign_seen = 1'b0;
    bit reset_last = 1'b0;

    always @(posedge clk_core) begin
        if (realign) realign_seen = 1'b1;
    end

    always @(negedge clk_core) begin
        cycles_since++;

        for (int c = 0; c < 4; c++) begin
            if (converter_fault[c] && !fault_last[c]) fault_rises[c]++;
        end
        fault_last = converter_fault;

        if (rst_core) begin
            if (reset_last) begin
                rule("no sample_valid during rst_core", !sample_valid);
                rule("no receive_ok during rst_core", !receive_ok);
                rule("no converter_fault during rst_core", converter_fault == 4'h0);
            end
            tracking     = 1'b0;
            index_known  = 1'b0;
            gap_allowed  = 1'b1;
            realign_seen = 1'b0;
        end else begin
            rule("receive_ok only without a fault bit", !(receive_ok && converter_fault != 4'h0));

            if (sample_valid) begin
                compare("sample_index", longint'(sample_index), (index_known ? longint'(index_expected) : 0)
                        + longint'(mutate == "index" && outputs == 500));
                index_expected = sample_index + 32'd1;
                index_known    = 1'b1;
                if (realign_seen && cycles_since != 3) begin
                    tracking     = 1'b0;
                    gap_allowed  = 1'b1;
                    realign_seen = 1'b0;
                end
                if (!gap_allowed) compare("cycles between sample_valid", longint'(cycles_since),
                                          (mutate == "cadence" && outputs == 700) ? 4 : 3);
                gap_allowed  = 1'b0;
                cycles_since = 0;
                check_samples();
                outputs++;

                for (int c = 0; c < 4; c++) begin
                    if (slip_window[c] != 0) begin
                        slip_window[c]--;
                        if (slip_window[c] == 0) begin
                            $display("slip on converter %0d: %0d wrong reads before its fault", c, slip_wrong[c]);
                            rule($sformatf("at most %0d wrong reads after a slip of converter %0d", SLIP_READS, c),
                                 slip_wrong[c] <= ((mutate == "slip_reads") ? 2 : SLIP_READS));
                        end
                    end
                end
            end
        end
        reset_last = rst_core;
    end

    // SEQUENCE HELPERS
    longint realign_time = 0;

    task automatic pulse_realign();
        @(negedge clk_core);
        realign      = 1'b1;
        realign_time = $time;
        @(negedge clk_core);
        realign = 1'b0;
    endtask

    // Waits for receive_ok and checks the time against the alignment bound and the serial writes.
    task automatic expect_aligned(input string what, input int writes_before [4]);
        longint limit;
        longint bound;

        bound = (mutate == "align_bound") ? 10_000_000 : ALIGN_BOUND;
        limit = $time + 3 * ALIGN_BOUND;
        while (!receive_ok && $time < limit) @(negedge clk_core);
        rule({what, ": receive_ok after realign"}, receive_ok);
        $display("%s: receive_ok %0.2f us after realign", what, real'($time - realign_time) / 1.0e6);
        rule({what, ": alignment within the bound of the receive note"}, $time - realign_time <= bound);

        for (int c = 0; c < 4; c++) begin
            compare($sformatf("%s: serial writes to converter %0d", what, c), longint'(writes_of(c)) - longint'(writes_before[c]), 2);
            compare($sformatf("%s: serial frame errors at converter %0d", what, c), longint'(write_errors_of(c)), 0);
            compare($sformatf("%s: last write to converter %0d", what, c), longint'(last_write_of(c)),
                    longint'({3'b000, 13'h00D, (mutate == "serial") ? 8'h01 : 8'h00}));
        end
    endtask

    task automatic realign_and_wait(input string what);
        int writes_before [4];

        for (int c = 0; c < 4; c++) writes_before[c] = writes_of(c);
        pulse_realign();
        expect_aligned(what, writes_before);
    endtask

    // Runs a number of reads and reports any fault bit or receive_ok drop on the way.
    task automatic run_reads(input string what, input int reads);
        longint     start;
        logic [3:0] seen;
        bit         ok_throughout;

        start         = outputs;
        seen          = '0;
        ok_throughout = 1'b1;
        while (outputs < start + longint'(reads)) begin
            @(negedge clk_core);
            seen          |= converter_fault;
            ok_throughout &= receive_ok;
        end
        rule({what, ": no converter fault"}, seen == 4'h0);
        rule({what, ": receive_ok throughout"}, ok_throughout);
    endtask

    task automatic wait_fault(input bit [1:0] c, input longint limit, output longint at);
        while (!converter_fault[c] && $time < limit) @(negedge clk_core);
        at = converter_fault[c] ? $time : -1;
    endtask

    // SCENARIOS
    task automatic start_up();
        rst_core = 1'b0;
        rst_word = 4'h0;
        #1;
        rst_core = 1'b1;
        rst_word = 4'hF;

        // converter phases on the common sample grid, bank 3 of D two bits late
        set_offset(0, 0.0, 0.0);
        set_offset(1, 700.0, 0.0);
        set_offset(2, 1500.0, 0.0);
        set_offset(3, 2300.0, 0.0);
        if (!$test$plusargs("no_board_skew")) begin
            set_skew(0, 2, 1);
            set_skew(0, 6, -1);
            set_skew(1, 0, -1);
            set_skew(2, 7, 1);
            set_skew(2, 3, -1);
            set_skew(3, 1, 1);
        end
        for (int l = 3; l < 8; l++) set_skew(3, 3'(l), (mutate == "bank3_sample") ? 12 : 2);

        // Dividers leave reset with the edge clocks stopped, and the edge clocks start after.
        #300_000;
        divider_reset = 4'h0;
        #50_000;
        edge_stop[3:0] = 4'h0;
        #(longint'(2.0 * BIT_PS));
        edge_stop[4] = 1'b0;    // bank 3 one 240 MHz cycle after bank 2

        fork
            begin repeat (3) @(posedge clk_word[0]); #CLOCK_TO_OUT rst_word[0] = 1'b0; end
            begin repeat (3) @(posedge clk_word[1]); #CLOCK_TO_OUT rst_word[1] = 1'b0; end
            begin repeat (3) @(posedge clk_word[2]); #CLOCK_TO_OUT rst_word[2] = 1'b0; end
            begin repeat (3) @(posedge clk_word[3]); #CLOCK_TO_OUT rst_word[3] = 1'b0; end
            begin repeat (6) @(posedge clk_core); #CLOCK_TO_OUT rst_core = 1'b0; end
        join
        repeat (5) @(negedge clk_core);
    endtask

    // A word clock edge moves across a core edge and back, while every sample is checked.
    task automatic drift_case();
        longint distance;
        real    start;
        real    target;
        longint distance_before;
        longint distance_after;
        int     reads;

        @(posedge clk_word[1]);
        #1;
        distance        = word_rise[1] - core_rise;
        distance_before = distance;
        start           = offset_of(1);
        if (mutate == "drift_far")       target = start + 20000.0;
        else if (mutate == "drift_none") target = start;
        else if (distance < 4166)        target = start - real'(distance) - 900.0;
        else                             target = start + (8333.0 - real'(distance)) + 900.0;
        $display("drift: word clock of converter 1 %0d ps after a core edge, moving to offset %0.0f ps", distance, target);

        set_offset(1, target, 1.0);
        reads = int'((target > start ? target - start : start - target) / 12.0) + 200;
        rule("drift: converter skew within the assumed board figure", spread() <= SKEW_LIMIT);
        run_reads("drift across a core edge", reads);
        rule("drift: converter skew within the assumed board figure at the end", spread() <= SKEW_LIMIT);

        @(posedge clk_word[1]);
        #1;
        distance_after = word_rise[1] - core_rise;
        $display("drift: word clock of converter 1 now %0d ps after a core edge", distance_after);
        rule("drift: the word clock edge crossed a core edge", (distance_before < 4166) ? distance_after > 4166 : distance_after < 4166);

        set_offset(1, start, 1.0);
        run_reads("drift back across the core edge", reads);
    endtask

    task automatic slip_case();
        longint fault_at;
        longint gap_at;

        conv_c.gap_request = (mutate == "no_slip") ? 0 : 12;
        slip_window[2] = 300;
        slip_wrong[2]  = 0;
        while (conv_c.gap_start_ps < 0 && mutate != "no_slip") @(negedge clk_core);
        gap_at = (mutate == "no_slip") ? $time : conv_c.gap_start_ps;
        wait_fault(2, gap_at + 4 * SLIP_BOUND, fault_at);
        $display("slip: converter_fault[2] %0d ns after the bit clock gap", (fault_at - gap_at) / 1000);
        rule("slip: converter_fault[2] raised", fault_at >= 0);
        rule("slip: fault within the level watch bound", fault_at >= 0 && fault_at - gap_at <= SLIP_BOUND);
        rule("slip: no fault on the other converters", (converter_fault & 4'b1011) == 4'h0);
        while (slip_window[2] != 0) @(negedge clk_core);
        conv_c.gap_start_ps = -1;
        realign_and_wait("after the slip");
        run_reads("after the slip", 300);
    endtask

    task automatic frame_error_case();
        longint fault_at;
        longint bad_end;

        conv_b.frame_error_sample = (mutate == "frame_ok") ? -1 : floor_div(conv_b.bit_slot, 12) + 4;
        bad_end = longint'(real'(floor_div(conv_b.bit_slot, 12) + 5) * SAMPLE_PS + conv_b.offset);
        wait_fault(1, bad_end + 2_000_000, fault_at);
        $display("frame error: converter_fault[1] %0d ns after the bad frame word ended", (fault_at - bad_end) / 1000);
        rule("frame error: converter_fault[1] raised", fault_at >= 0);
        rule("frame error: no fault on the other converters", (converter_fault & 4'b1101) == 4'h0);
        conv_b.frame_error_sample = -1;
        realign_and_wait("after the frame error");
        run_reads("after the frame error", 300);
    endtask

    task automatic stop_case();
        longint fault_at;
        longint last_edge;

        conv_a.stopped = (mutate != "clock_runs");
        #1_000;
        wait_fault(0, $time + 4 * ACTIVITY_BOUND, fault_at);
        last_edge = word_rise[0];
        $display("stopped bit clock: converter_fault[0] %0d ns after the last word clock edge", (fault_at - last_edge) / 1000);
        rule("stopped bit clock: converter_fault[0] raised", fault_at >= 0);
        rule("stopped bit clock: fault within the activity bound", fault_at >= 0 && fault_at - last_edge <= ACTIVITY_BOUND);
        #2_000_000;
        rule("stopped bit clock: fault held", converter_fault[0]);

        // The top level restarts the word domain when the edge clock returns.
        rst_word[0] = 1'b1;
        conv_a.stopped = 1'b0;
        repeat (3) @(posedge clk_word[0]);
        #CLOCK_TO_OUT rst_word[0] = 1'b0;
        repeat (4) @(negedge clk_core);
        realign_and_wait("after the stopped bit clock");
        run_reads("after the stopped bit clock", 300);
    endtask

    // Converter D loses three samples to a bit clock gap while the pairing measures, so it shows
    // about 61 arrivals in 64 samples. The pairing must fault it before its first read.
    task automatic pairing_count_case();
        localparam int GAP_SAMPLES = 3;

        longint limit;
        longint reads_before;
        bit     ok_seen;
        bit     held;
        bit     others_faulted;

        pulse_realign();
        limit   = $time + 3 * ALIGN_BOUND;
        ok_seen = 1'b0;

        // the second write of the sequence puts the converters back in normal mode
        repeat (2) begin
            while (conv_csb[0] && $time < limit) @(negedge clk_core);
            while (!conv_csb[0] && $time < limit) @(negedge clk_core);
        end
        rule("pairing count: normal mode written", $time < limit);

        // past the 240-cycle data settle and a third of the way into the 192-cycle measurement
        repeat (240 + 64) begin
            @(negedge clk_core);
            ok_seen |= receive_ok;
        end
        conv_d.gap_request = (mutate == "count_ok") ? 0 : 12 * GAP_SAMPLES;

        reads_before = outputs;
        while (outputs == reads_before && $time < limit) begin
            @(negedge clk_core);
            ok_seen |= receive_ok;
        end
        rule("pairing count: samples delivered after the pairing", outputs > reads_before);
        if (outputs == reads_before) return;
        rule("pairing count: converter_fault[3] at the first read", converter_fault[3]);

        held           = 1'b1;
        others_faulted = 1'b0;
        while (outputs < reads_before + 300) begin
            @(negedge clk_core);
            ok_seen        |= receive_ok;
            held           &= converter_fault[3];
            others_faulted |= converter_fault[2:0] != 3'b000;
        end
        rule("pairing count: converter_fault[3] held", held);
        rule("pairing count: no receive_ok for the failed pairing", !ok_seen);
        rule("pairing count: no fault on the other converters", !others_faulted);

        realign_and_wait("after the short pairing count");
        run_reads("after the short pairing count", 300);
    endtask

    // A word reset in mid-traffic, released at a chosen core phase, with realign or a read in the
    // first core cycle after the release.
    task automatic word_reset_case(input int c, input int phase, input bit realign_at_release);
        longint limit;
        bit     held;
        int     writes_before [4];

        while (!sample_valid) @(negedge clk_core);
        repeat (7) @(negedge clk_core);
        if (mutate != "reset_skipped") rst_word[c] = 1'b1;
        repeat (4) @(negedge clk_core);
        rule($sformatf("word reset %0d: converter_fault raised while in reset", c), converter_fault[c]);
        rule($sformatf("word reset %0d: receive_ok low while in reset", c), !receive_ok);
        repeat (40) @(negedge clk_core);

        // release a chosen number of word cycles after a read, so the phases differ from case to case
        while (!sample_valid) @(negedge clk_core);
        repeat (phase) @(posedge clk_word[c]);
        for (int w = 0; w < 4; w++) writes_before[w] = writes_of(w);
        @(posedge clk_word[c]);
        #CLOCK_TO_OUT rst_word[c] = 1'b0;
        if (realign_at_release) begin
            realign      = 1'b1;
            realign_time = $time;
            @(posedge clk_core);
            #CLOCK_TO_OUT realign = 1'b0;
            expect_aligned($sformatf("word reset %0d", c), writes_before);
        end else begin
            held  = 1'b1;
            limit = $time + 2_000_000;
            while ($time < limit) begin
                @(negedge clk_core);
                held &= converter_fault[c];
            end
            rule($sformatf("word reset %0d: fault held until the next realignment", c), held);
            realign_and_wait($sformatf("word reset %0d", c));
        end
        run_reads($sformatf("after word reset %0d", c), 200);
    endtask

    task automatic core_reset_case();
        int     writes_before [4];
        bit     all_faulted;
        longint first_outputs;

        while (!sample_valid) @(negedge clk_core);
        repeat (2) @(negedge clk_core);
        rst_core = (mutate != "core_reset_skipped");
        repeat (30) @(negedge clk_core);
        rule("core reset: conv_csb high and conv_sclk low in reset", conv_csb == 4'hF && !conv_sclk);
        for (int w = 0; w < 4; w++) writes_before[w] = writes_of(w);

        @(posedge clk_core);
        #CLOCK_TO_OUT;
        rst_core     = 1'b0;
        realign      = 1'b1;
        realign_time = $time;
        @(posedge clk_core);
        #CLOCK_TO_OUT realign = 1'b0;

        all_faulted = 1'b0;
        repeat (4) begin
            @(negedge clk_core);
            all_faulted |= converter_fault == 4'hF;
        end
        rule("core reset: all four fault bits after the release", all_faulted);
        first_outputs = outputs;
        expect_aligned("core reset", writes_before);
        run_reads("after the core reset", 300);
        rule("core reset: samples delivered again", outputs > first_outputs);
    endtask

    // Converter D's frame clock is moved against the other three across the skew range of the
    // receive note (Pairing check). Inside 4.17 ns the pairing must be right with receive_ok
    // high. Up to 12.5 ns it may be right or faulted, and receive_ok must never be high while
    // the four converters deliver different sampling instants.
    localparam longint SKEW_INSIDE  = 4170;       // ps, pairing correct and never faulted
    localparam longint SKEW_COVERED = 12500;      // ps, half a sample

    int skew_wrong_reads = 0;
    int skew_outside_faulted = 0;
    int skew_outside_correct = 0;

    function automatic bit one_instant();
        longint now_sample;
        bit     all;

        now_sample = floor_div(conv_a.bit_slot, 12);
        for (longint n = now_sample - 64; n <= now_sample; n++) begin
            all = 1'b1;
            for (int c = 0; c < 4; c++) all &= converter_matches(c, n);
            if (all) return 1'b1;
        end
        return 1'b0;
    endfunction

    task automatic skew_point(input real d_offset);
        longint skew;
        longint limit;
        longint hard_limit;
        longint start;
        bit     ok_seen;
        bit     ok_throughout;
        int     wrong;
        int     reads_ok;
        string  outcome;

        // Converter D's word domain is held in reset while its output delay moves, so the move
        // itself cannot slip a paired converter.
        @(negedge clk_core);
        rst_word[3] = 1'b1;
        set_offset(3, d_offset, 4.0);
        while (offset_of(3) < d_offset - 2.0 || offset_of(3) > d_offset + 2.0) @(negedge clk_core);
        set_offset(3, d_offset, 0.0);
        repeat (3) @(posedge clk_word[3]);
        #CLOCK_TO_OUT rst_word[3] = 1'b0;
        repeat (4) @(negedge clk_core);
        skew = spread();

        pulse_realign();
        limit = $time + 3 * ALIGN_BOUND;
        while (!receive_ok && $time < limit) @(negedge clk_core);
        ok_seen = receive_ok;

        // watch 300 reads, or as long as they would take
        start         = outputs;
        limit         = $time + 300 * 3 * longint'(CORE_PS);
        hard_limit    = limit + 300 * 3 * longint'(CORE_PS);
        ok_throughout = 1'b1;
        wrong         = 0;
        reads_ok      = 0;
        while ($time < hard_limit && ($time < limit || (ok_seen && outputs < start + 300))) begin
            @(negedge clk_core);
            ok_throughout &= receive_ok;
            ok_seen       |= receive_ok;
            if (sample_valid && receive_ok) begin
                reads_ok++;
                if (!one_instant()) wrong++;
            end
        end
        skew_wrong_reads += wrong;

        outcome = ok_throughout ? "held" : (ok_seen ? "seen" : "never");
        $display("skew sweep: converter D offset %0.0f ps, skew %0d ps: receive_ok %0s, faults %b, %0d reads with receive_ok, %0d of them mixed instants",
                 d_offset, skew, outcome, converter_fault, reads_ok, wrong);
        rule($sformatf("skew %0d ps: no read of mixed sampling instants with receive_ok high", skew), wrong == 0);
        if (skew < SKEW_INSIDE) begin
            rule($sformatf("skew %0d ps inside the range: receive_ok after pairing and held", skew), ok_throughout);
            rule($sformatf("skew %0d ps inside the range: no fault", skew), converter_fault == 4'h0);
        end else if (skew <= SKEW_COVERED) begin
            if (ok_seen) skew_outside_correct++;
            else         skew_outside_faulted++;
            if (!ok_seen) rule($sformatf("skew %0d ps outside the range: a fault bit while receive_ok is low", skew),
                               converter_fault != 4'h0);
        end
    endtask

    task automatic skew_sweep_case();
        real d_offsets [$] = '{2300.0, 3000.0, 3700.0, 4000.0, 4500.0, 5000.0, 5800.0, 7000.0, 8300.0,
                               9500.0, 11000.0, 12400.0, 1500.0, 0.0, -1500.0, -2500.0, -3000.0, -3500.0,
                               -4300.0, -5500.0, -7000.0, -8500.0, -10000.0, -10900.0};

        // A, B and C stay at 0, 700 and 1500 ps, so the skew is set by D alone beyond that spread.
        foreach (d_offsets[i]) skew_point(d_offsets[i]);
        $display("skew sweep: beyond the range %0d points faulted and %0d paired correctly, %0d mixed reads with receive_ok",
                 skew_outside_faulted, skew_outside_correct, skew_wrong_reads);

        // back to the start-up phase and aligned again
        skew_point(2300.0);
        rule("skew sweep: receive_ok at the start-up phase again", receive_ok);
    endtask

    // MAIN
    initial begin
        longint start_time;

        start_time = $time;
        start_up();

        realign_and_wait("first alignment");
        run_reads("first alignment", 1500);

        drift_case();

        // bank 3 two bits early, aligned again
        begin
            int writes_before [4];

            for (int c = 0; c < 4; c++) writes_before[c] = writes_of(c);
            pulse_realign();
            for (int l = 3; l < 8; l++) set_skew(3, 3'(l), (mutate == "bank3_wide") ? -6 : -2);
            expect_aligned("bank 3 two bits early", writes_before);
        end
        run_reads("bank 3 two bits early", 500);

        slip_case();
        frame_error_case();
        stop_case();
        pairing_count_case();

        word_reset_case(0, 0, 1'b1);
        word_reset_case(1, 1, 1'b0);
        word_reset_case(2, 2, 1'b1);
        word_reset_case(3, 3, 1'b0);
        core_reset_case();
        skew_sweep_case();

        rule("samples were compared", compared > 0);
        finish_unit("receive", $sformatf("outputs=%0d channels=%0d acquisitions=%0d fault_rises=%0d,%0d,%0d,%0d simulated_us=%0d",
                                         outputs, compared, acquisitions, fault_rises[0], fault_rises[1],
                                         fault_rises[2], fault_rises[3], ($time - start_time) / 1_000_000));
    end

    initial begin
        #2_000_000_000;
        $display("FAIL receive bench timeout");
        finish_unit("receive", "timeout");
    end
endmodule
