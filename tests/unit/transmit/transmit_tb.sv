`timescale 1ps / 1ps
// Transmit sequencer testbench: pulser timing, HV mux shift, command crossing, permit and resets.
module transmit_tb;
    `include "unit_check.svh"

    localparam real CORE_PS      = 25000.0 / 3.0;
    localparam real TX_PS        = 6250.0;
    localparam int  CLOCK_TO_OUT = 100;       // bench registers change this long after their edge
    localparam longint STEPS        = 2113;      // pattern steps in a sequence
    localparam longint LATCH_FIRST  = 522;       // sequence cycles, control note
    localparam longint LATCH_LAST   = 525;
    localparam longint PULSE_FIRST  = 532;       // plus MUX_SETTLE
    localparam longint SEQUENCE_END = 2644;      // plus MUX_SETTLE
    localparam longint FIRST_RISE   = 8;         // 516 - 4 x 127
    localparam longint PREPARE      = 35;        // core cycles from the command to the request toggle
    localparam longint PERMIT_EDGES = 7;         // permit register to every pin low
    localparam longint PROCESSING_EDGES = 5;     // processing reset to every pin low
    localparam int  SETTINGS     = 4;

    string mutate = "";

    initial begin
        void'($value$plusargs("mutate=%s", mutate));
        if (mutate != "") $display("mutation %s", mutate);
    end

    task automatic wait_until(input real time_ps);
        longint target;

        target = longint'(time_ps);
        if (target > $time) #(target - $time);
    endtask

    // CLOCKS
    // Both clocks come from one PLL at the top level. The bench moves the clk_tx phase between
    // cases, so that the crossings meet every alignment of the two clocks.
    logic clk_core = 1'b0;
    logic clk_tx = 1'b0;
    real  tx_shift = 0.0;

    initial begin
        longint edge_count;

        edge_count = 1;
        forever begin
            wait_until(real'(edge_count) * CORE_PS / 2.0 + 1700.0);
            clk_core   = ~clk_core;
            edge_count = edge_count + 1;
        end
    end

    initial begin
        real next_edge;

        next_edge = 2300.0;
        forever begin
            wait_until(next_edge);
            clk_tx    = ~clk_tx;
            next_edge = next_edge + TX_PS / 2.0;
            if (!clk_tx) begin
                next_edge = next_edge + tx_shift;
                tx_shift  = 0.0;
            end
        end
    end

    longint tx_cycle = 0;
    longint core_cycle = 0;

    always @(posedge clk_tx) tx_cycle++;
    always @(posedge clk_core) core_cycle++;

    // DEVICE
    logic        rst_power;
    logic        rst_processing;
    logic        rst_tx;
    logic        permit = 1'b0;
    logic        command_valid = 1'b0;
    logic [4:0]  command_transmit = '0;
    logic        command_idle;
    logic        answer_valid;
    logic        answer_fired;
    logic        transmit_ready;
    logic        transmit_stopped;
    logic [63:0] pulser_d;
    logic        hvmux_clk, hvmux_data, hvmux_latch, hvmux_clear_n;

    logic        register_request = 1'b0;
    logic        register_write = 1'b0;
    logic [15:0] register_address = '0;
    logic [31:0] register_wdata = '0;
    logic        register_done;
    logic [7:0]  register_status;
    logic [31:0] register_rdata;
    logic        imaging_enable;
    logic [6:0]  pulse_length;
    logic [15:0] mux_settle;
    logic        table_we;
    logic [3:0]  table_id;
    logic [11:0] table_address;
    logic [31:0] table_data;

    // Outputs of the register file that this bench does not use.
    /* verilator lint_off UNUSEDSIGNAL */
    logic        realign_request, reset_processing, reset_tx, reset_hram;
    logic        playback_request, playback_stop;
    logic [7:0]  playback_slot;
    logic [3:0]  reset_word;
    logic [9:0]  n_pixels;
    logic [5:0]  n_transmits;
    logic [15:0] pri, tlat;
    logic [12:0] log_offset_f, log_offset_h;
    logic [9:0]  log_gain_f, log_gain_h;
    logic [31:0] stall_limit;
    /* verilator lint_on UNUSEDSIGNAL */

    registers register_file (
        .clk_core(clk_core), .rst_core(rst_power),
        .register_request(register_request), .register_write(register_write),
        .register_address(register_address), .register_wdata(register_wdata),
        .register_done(register_done), .register_status(register_status), .register_rdata(register_rdata),
        .imaging_enable(imaging_enable), .realign_request(realign_request),
        .reset_processing(reset_processing), .reset_tx(reset_tx), .reset_hram(reset_hram),
        .reset_word(reset_word), .n_pixels(n_pixels), .n_transmits(n_transmits), .pri(pri), .tlat(tlat),
        .log_offset_f(log_offset_f), .log_gain_f(log_gain_f), .log_offset_h(log_offset_h),
        .log_gain_h(log_gain_h), .pulse_length(pulse_length), .mux_settle(mux_settle),
        .stall_limit(stall_limit),
        .table_we(table_we), .table_id(table_id), .table_address(table_address), .table_data(table_data),
        .receive_ok(1'b1), .converter_fault(4'h0), .permit(permit), .stall(1'b0), .stall_event(1'b0),
        .transmit_ready(transmit_ready), .transmit_stopped(transmit_stopped),
        .processing_in_reset(rst_processing), .running(1'b0), .frame_number(16'd0), .frame_end(1'b0),
        .frame_incomplete(1'b0), .late_line(1'b0), .refused_transmit(1'b0), .invalid_line(1'b0),
        .line_dropped(1'b0),
        .playback_request(playback_request), .playback_slot(playback_slot), .playback_stop(playback_stop),
        .playback_answer(1'b0), .playback_status(8'd0), .cine_status(11'd0), .stream_dropped(32'd0)
    );

    transmit_sequencer dut (
        .clk_core(clk_core), .rst_core(rst_processing), .rst_core_edge({2{rst_processing}}),
        .command_valid(command_valid), .command_transmit(command_transmit), .command_idle(command_idle),
        .answer_valid(answer_valid), .answer_fired(answer_fired), .transmit_ready(transmit_ready),
        .transmit_stopped(transmit_stopped), .permit(permit), .pulse_length(pulse_length),
        .mux_settle(mux_settle), .table_we(table_we), .table_id(table_id), .table_address(table_address),
        .table_data(table_data),
        .clk_tx(clk_tx), .rst_tx(rst_tx), .rst_tx_permit(rst_tx), .rst_tx_edge({2{rst_tx}}), .pulser_d(pulser_d), .hvmux_clk(hvmux_clk),
        .hvmux_data(hvmux_data), .hvmux_latch(hvmux_latch), .hvmux_clear_n(hvmux_clear_n)
    );

    // Pulser I/O registers of the top level, cleared by rst_tx.
    logic [63:0] pulser_pin;

    always @(posedge clk_tx or posedge rst_tx) begin
        if (rst_tx) pulser_pin <= '0;
        else        pulser_pin <= pulser_d;
    end

    // REFERENCE
    logic [63:0]  expected_pulsers [longint];
    logic [127:0] expected_mux [32];
    int           lengths [SETTINGS];
    int           table_rows = 0;

    function automatic longint step_key(input int setting, input int transmit, input int step);
        return (longint'(setting) << 32) | (longint'(transmit) << 16) | longint'(step);
    endfunction

    function automatic logic [63:0] reference(input int setting, input int transmit, input int step);
        longint key;

        key = step_key(setting, transmit, step);
        return expected_pulsers.exists(key) ? expected_pulsers[key] : 64'd0;
    endfunction

    initial begin
        int handle;
        int setting;

        handle = open_vectors("transmit_expected.hex");
        while (next_field(handle, setting)) begin
            int     transmit;
            int     step;
            longint vector;

            transmit = int'(read_field(handle, "transmit_expected.hex"));
            step     = int'(read_field(handle, "transmit_expected.hex"));
            vector   = read_field(handle, "transmit_expected.hex");
            expected_pulsers[step_key(setting, transmit, step)] = 64'(vector);
        end
        $fclose(handle);

        handle = open_vectors("transmit_mux.hex");
        for (int t = 0; t < 32; t++) begin
            logic [4:0] index;

            index = 5'(read_field(handle, "transmit_mux.hex"));
            expected_mux[index][127:64] = 64'(read_field(handle, "transmit_mux.hex"));
            expected_mux[index][63:0]   = 64'(read_field(handle, "transmit_mux.hex"));
        end
        $fclose(handle);

        if (mutate == "mux_bit") expected_mux[5][77] = ~expected_mux[5][77];

        handle = open_vectors("transmit_settings.hex");
        for (int s = 0; s < SETTINGS; s++) lengths[s] = int'(read_field(handle, "transmit_settings.hex"));
        $fclose(handle);
    end

    // COMMAND AND ANSWER LOG
    typedef enum {NONE, ISSUED, FIRED, REFUSED} outcome_t;

    outcome_t last_outcome = NONE;
    int       last_transmit = 0;
    int       last_setting = 0;
    longint   last_settle = 0;
    longint   last_accept_time = 0;
    longint   last_answer_cycle = 0;
    longint   last_accept_cycle = 0;
    int       commands = 0;
    int       answers = 0;
    int       fired = 0;
    int       refused = 0;
    int       current_setting = 0;

    always @(negedge clk_core) begin
        if (answer_valid) begin
            answers++;
            rule("answer_valid only for an unanswered command", last_outcome == ISSUED);
            last_outcome      = answer_fired ? FIRED : REFUSED;
            last_answer_cycle = core_cycle;
            if (answer_fired) fired++;
            else              refused++;
        end
    end

    // Offers a command from the next core cycle and returns once it was taken.
    task automatic command(input int transmit);
        @(negedge clk_core);
        while (!command_idle) @(negedge clk_core);
        command_taken(transmit);
    endtask

    // Offers a command in the current cycle, which must be taken at its end.
    task automatic command_taken(input int transmit);
        command_valid    = 1'b1;
        command_transmit = 5'(transmit);
        @(posedge clk_core);
        last_accept_time  = $time;
        last_accept_cycle = core_cycle;
        last_outcome      = ISSUED;
        last_transmit     = transmit;
        last_setting      = current_setting;
        last_settle       = longint'(mux_settle);
        commands++;
        #CLOCK_TO_OUT;
        command_valid = 1'b0;
    endtask

    task automatic wait_answer(input string what, output bit was_fired);
        longint limit;

        limit = core_cycle + 400;
        while ((last_outcome == ISSUED) && core_cycle < limit) @(negedge clk_core);
        rule({what, ": command answered"}, last_outcome != ISSUED);
        was_fired = last_outcome == FIRED;
    endtask

    // SEQUENCE CHECK
    // A sequence is anchored on the first rising hvmux_clk, sequence cycle 8, and every later
    // cycle is compared with the control note. After a stop the outputs may only fall to zero
    // and must be zero from the bound on.
    bit     running = 1'b0;
    longint fired_cycle = 0;
    int     sequence_transmit = 0;
    int     sequence_setting = 0;
    longint sequence_settle = 0;
    bit     reset_last = 1'b1;
    bit     cut = 1'b0;
    longint cut_deadline = 0;         // tx cycle from which everything must be off
    logic [127:0] switch_chain = '0;
    int     rises = 0;
    int     sequences = 0;
    int     complete_sequences = 0;
    int     latches = 0;
    longint pulser_steps = 0;
    longint anchor_delay_low = 1 << 30;
    longint anchor_delay_high = 0;

    function automatic bit expected_clock(input longint k);
        return k >= 8 && k <= 517 && (k % 4 == 0 || k % 4 == 1);
    endfunction

    always @(posedge hvmux_clk) begin
        switch_chain = {switch_chain[126:0], hvmux_data};
        rises++;
    end

    always @(negedge clk_tx) begin
        longint      k;
        logic [63:0] want;
        bit          tolerant;
        bit          off;

        if (rst_tx) begin
            rule("pulser_d low in rst_tx", pulser_d == 64'd0);
            rule("hvmux_clear_n low in rst_tx", !hvmux_clear_n);
            rule("hvmux_clk and hvmux_latch low in rst_tx", !hvmux_clk && !hvmux_latch);
            running = 1'b0;
        end else begin
            if (!reset_last) rule("hvmux_clear_n high out of rst_tx", hvmux_clear_n);
            off      = cut && tx_cycle >= cut_deadline;
            tolerant = cut && !off;

            if (!running && hvmux_clk) begin
                rule("mux shift only after a command that is not refused",
                     (last_outcome == ISSUED || last_outcome == FIRED) && !off);
                running           = 1'b1;
                fired_cycle       = tx_cycle - FIRST_RISE;
                sequence_transmit = last_transmit;
                sequence_setting  = last_setting;
                sequence_settle   = last_settle;
                sequences++;
                if (!cut) check_anchor();
            end

            if (off) begin
                rule("pulser pins off after a stop", pulser_pin == 64'd0);
                rule("pulser_d off after a stop", pulser_d == 64'd0);
                rule("hvmux_clk and hvmux_latch low after a stop", !hvmux_clk && !hvmux_latch);
            end

            if (running && off) begin
                running = 1'b0;
            end else if (running) begin
                k = tx_cycle - fired_cycle;

                if (tolerant) rule("hvmux_clk during a stop only as in the sequence", !hvmux_clk || expected_clock(k));
                else          compare_bit("hvmux_clk", k, hvmux_clk, expected_clock(k));
                if (k >= 6 && k <= 517 && (!tolerant || (hvmux_clk && k % 4 == 0)))
                    compare_bit("hvmux_data", k, hvmux_data, expected_mux[sequence_transmit][7'((517 - k) / 4)]);
                if (!tolerant || hvmux_latch) compare_bit("hvmux_latch", k, hvmux_latch, k >= LATCH_FIRST && k <= LATCH_LAST);

                if (hvmux_latch && k == LATCH_FIRST) begin
                    latches++;
                    compare($sformatf("mux pattern of transmit %0d, high word", sequence_transmit),
                            longint'(switch_chain[127:64]), longint'(expected_mux[sequence_transmit][127:64]));
                    compare($sformatf("mux pattern of transmit %0d, low word", sequence_transmit),
                            longint'(switch_chain[63:0]), longint'(expected_mux[sequence_transmit][63:0]));
                end

                want = (k >= PULSE_FIRST + sequence_settle && k < PULSE_FIRST + sequence_settle + STEPS)
                     ? reference(sequence_setting, sequence_transmit, int'(k - PULSE_FIRST - sequence_settle)) : 64'd0;
                if (mutate == "pulser_bit" && k == PULSE_FIRST + sequence_settle && sequences == 3) want ^= 64'd1 << 17;
                if (tolerant) begin
                    rule($sformatf("pulser_d during a stop only falls (transmit %0d, cycle %0d)", sequence_transmit, k),
                         (pulser_d & ~want) == 64'd0);
                end else if (!off) begin
                    compare($sformatf("pulser_d of transmit %0d, cycle %0d, step %0d", sequence_transmit, k,
                                      k - PULSE_FIRST - sequence_settle), longint'(pulser_d), longint'(want));
                    pulser_steps++;
                end

                if (k >= SEQUENCE_END + sequence_settle) begin
                    running = 1'b0;
                    if (!cut) complete_sequences++;
                end
            end else begin
                rule("pulser_d low outside a sequence", pulser_d == 64'd0);
                rule("hvmux_latch low outside a sequence", !hvmux_latch);
            end
        end
        reset_last = rst_tx;
    end

    function automatic void compare_bit(input string what, input longint k, input logic got, input logic want);
        compare($sformatf("%s of transmit %0d at sequence cycle %0d", what, sequence_transmit, k), longint'(got), longint'(want));
    endfunction

    // The request is seen on the second or third clk_tx edge after the toggle, which flips 35
    // core cycles after the command was taken.
    function automatic void check_anchor();
        longint toggle_time;
        longint fired_time;
        longint edges;
        longint period;

        toggle_time = last_accept_time + longint'(real'(PREPARE + ((mutate == "anchor") ? 2 : 0)) * CORE_PS);
        fired_time  = $time - longint'(real'(FIRST_RISE) * TX_PS) - longint'(TX_PS / 2.0);
        period      = longint'(TX_PS);
        edges       = (fired_time - toggle_time + period - 1) / period;
        if (edges < anchor_delay_low)  anchor_delay_low  = edges;
        if (edges > anchor_delay_high) anchor_delay_high = edges;
        rule($sformatf("request fired on the second or third clk_tx edge after the toggle (edge %0d)", edges),
             edges >= 2 && edges <= 3);
    endfunction

    // STOPS
    // The permit register falls at a core edge, and the bound counts clk_tx edges from there.
    task automatic drop_permit(input longint edges);
        @(posedge clk_core);
        #CLOCK_TO_OUT;
        permit       = 1'b0;
        cut          = 1'b1;
        cut_deadline = tx_cycle + edges;
    endtask

    task automatic raise_permit();
        @(posedge clk_core);
        #CLOCK_TO_OUT;
        permit = 1'b1;
    endtask

    // A command after a stop starts a new sequence with the usual checks.
    task automatic clear_cut();
        while (running) @(negedge clk_tx);
        cut = 1'b0;
    endtask

    task automatic wait_sequence_end(input string what);
        longint limit;

        limit = tx_cycle + 4000;
        while (!running && tx_cycle < limit && last_outcome != REFUSED) @(negedge clk_tx);
        while (running && tx_cycle < limit) @(negedge clk_tx);
        rule({what, ": sequence ended"}, !running);
    endtask

    // REGISTER ACCESS
    `include "register_access.svh"

    localparam logic [15:0] CONTROL      = 16'h0002;
    localparam logic [15:0] PULSE_LENGTH = 16'h0020;
    localparam logic [15:0] MUX_SETTLE   = 16'h0021;
    localparam logic [15:0] TABLE_SELECT = 16'h0040;
    localparam logic [15:0] TABLE_DATA   = 16'h0041;

    task automatic load_tables();
        int handle;
        int id;
        int last_id;
        int next_address;

        handle       = open_vectors("transmit_tables.hex");
        last_id      = -1;
        next_address = -1;
        while (next_field(handle, id)) begin
            int     address;
            logic [31:0] data;

            address = int'(read_field(handle, "transmit_tables.hex"));
            data    = 32'(read_field(handle, "transmit_tables.hex"));
            if (id != last_id || address != next_address)
                write_register(TABLE_SELECT, (32'(id) << 16) | 32'(address), 8'd0);
            write_register(TABLE_DATA, 32'(data), 8'd0);
            last_id      = id;
            next_address = address + 1;
            table_rows++;
        end
        $fclose(handle);
    endtask

    task automatic settings(input int setting, input int settle);
        write_register(PULSE_LENGTH, 32'(lengths[setting]), 8'd0);
        write_register(MUX_SETTLE, 32'(settle), 8'd0);
        current_setting = setting;
    endtask

    // One transmit with the permit high, checked over its whole sequence.
    task automatic fire(input int transmit);
        bit was_fired;

        command(transmit);
        wait_answer($sformatf("transmit %0d", transmit), was_fired);
        rule($sformatf("transmit %0d fired with the permit high", transmit), was_fired);
        wait_sequence_end($sformatf("transmit %0d", transmit));
    endtask

    // CASES
    task automatic bit_exact_case();
        settings(0, 20);
        for (int t = 0; t < 32; t++) fire(t);

        settings(1, 320);
        for (int t = 0; t < 5; t++) fire(t);
        fire(9);

        // A one-cycle settle, with transmit 0, which fires at step 0, right after a complete transmit
        settings(2, 0);
        fire(5);
        fire(0);
        fire(6);

        settings(3, 7);
        fire(7);
        fire(1);
        settings(0, 20);
    endtask

    // A command while the previous transmit runs is refused and leaves it untouched.
    task automatic busy_case();
        bit was_fired;

        command(1);
        wait_answer("first of two", was_fired);
        rule("first of two fired", was_fired);
        repeat (700) @(negedge clk_tx);
        command(2);
        wait_answer("command while running", was_fired);
        rule("command while running refused", !was_fired);
        wait_sequence_end("transmit run beside a refused command");
    endtask

    // The permit falls near the request toggle. Every command must be answered, a fired one must
    // stop before any pulse or latch, and nothing may fire once the permit is back.
    int latches_before_race = 0;
    int race_fired [int];
    int race_refused [int];

    task automatic permit_race_case();
        bit     was_fired;
        longint accept_cycle;

        for (int phase = 0; phase < 4; phase++) begin
            for (int offset = -3; offset <= 6; offset++) begin
                clear_cut();
                tx_shift = 1450.0;
                raise_permit();
                repeat (20) @(negedge clk_core);

                command(phase == 0 ? 3 : 0);
                accept_cycle = core_cycle;
                while (core_cycle < accept_cycle + PREPARE + longint'(offset) - 1) @(negedge clk_core);
                if (mutate != "race_no_drop") drop_permit(PERMIT_EDGES);
                wait_answer($sformatf("race at offset %0d", offset), was_fired);
                if (was_fired) race_fired[offset]++;
                else           race_refused[offset]++;

                repeat (40) @(negedge clk_core);
                rule($sformatf("race at offset %0d: no latch", offset), latches == latches_before_race);
                raise_permit();

                // nothing of that command may appear with the permit back
                repeat (int'(SEQUENCE_END) + 400) @(negedge clk_tx);
                rule($sformatf("race at offset %0d: nothing fired later", offset), latches == latches_before_race);
            end
        end
    endtask

    // The permit falls at a chosen pattern step of a running transmit.
    task automatic permit_drop_case(input int transmit, input int step);
        bit was_fired;

        clear_cut();
        raise_permit();
        repeat (4) @(negedge clk_core);
        command(transmit);
        wait_answer("permit drop", was_fired);
        rule("permit drop: transmit fired", was_fired);
        while (!running) @(negedge clk_tx);
        while (tx_cycle - fired_cycle < PULSE_FIRST + last_settle + longint'(step)) @(negedge clk_tx);
        tx_shift = 700.0;
        drop_permit((mutate == "permit_bound") ? 3 : PERMIT_EDGES);
        repeat (int'(SEQUENCE_END) + 100) @(negedge clk_tx);
        rule("permit drop: sequence stopped", !running);
        raise_permit();
    endtask

    // rst_tx in mid-traffic at a chosen point. Every command must get exactly one answer, and the
    // first command once transmit_ready is back must fire normally.
    task automatic tx_reset_case(input int where);
        bit     was_fired;
        longint asserted_at;

        clear_cut();
        raise_permit();
        repeat (4) @(negedge clk_core);
        command(1);
        case (where)
            0: repeat (10) @(negedge clk_core);                      // command being prepared
            1: repeat (int'(PREPARE) + 2) @(negedge clk_core);             // near the request
            2: begin while (!running) @(negedge clk_tx); repeat (200) @(negedge clk_tx); end
            default: begin
                while (!running) @(negedge clk_tx);
                while (tx_cycle - fired_cycle < PULSE_FIRST + last_settle + 20) @(negedge clk_tx);
            end
        endcase

        @(negedge clk_tx);
        #1_000;
        if (mutate != "reset_skipped") rst_tx = 1'b1;
        asserted_at = $time;
        cut          = 1'b1;
        cut_deadline = tx_cycle;
        #1;
        rule($sformatf("rst_tx at point %0d: pulser_d low at once", where), pulser_d == 64'd0);
        rule($sformatf("rst_tx at point %0d: hvmux_clear_n low at once", where), !hvmux_clear_n);
        wait_answer($sformatf("command caught by rst_tx at point %0d", where), was_fired);
        if (was_fired) $display("rst_tx at point %0d: the command under way was answered fired", where);
        else           $display("rst_tx at point %0d: the command under way was answered refused", where);

        // a command while clk_tx is in reset is refused on the next core cycle
        repeat (20) @(negedge clk_core);
        command(2);
        wait_answer("command in reset", was_fired);
        rule("command in reset refused", !was_fired);
        rule($sformatf("rst_tx at point %0d: command in reset answered on the next cycle (after %0d)", where,
                       last_answer_cycle - last_accept_cycle), last_answer_cycle - last_accept_cycle <= 1);

        repeat (30) @(negedge clk_tx);
        @(posedge clk_tx);
        #CLOCK_TO_OUT rst_tx = 1'b0;
        while (running) @(negedge clk_tx);
        cut = 1'b0;

        // a command in the first cycle in which transmit_ready is high
        @(negedge clk_core);
        while (!transmit_ready) @(negedge clk_core);
        rule("command_idle with transmit_ready", command_idle);
        command_taken(4);
        wait_answer("first command after rst_tx", was_fired);
        rule($sformatf("rst_tx at point %0d: first command after the release fired", where), was_fired);
        wait_sequence_end("first command after rst_tx");
        $display("rst_tx at point %0d: asserted at %0d ns", where, asserted_at / 1000);
    endtask

    // Core processing reset during pulses: every pin low within three clk_tx edges.
    task automatic processing_reset_case();
        bit was_fired;

        clear_cut();
        raise_permit();
        repeat (4) @(negedge clk_core);
        command(0);
        wait_answer("before the processing reset", was_fired);
        while (!running) @(negedge clk_tx);
        while (tx_cycle - fired_cycle < PULSE_FIRST + last_settle + 10) @(negedge clk_tx);

        @(posedge clk_core);
        #CLOCK_TO_OUT;
        if (mutate != "processing_skipped") rst_processing = 1'b1;
        cut          = 1'b1;
        cut_deadline = tx_cycle + PROCESSING_EDGES;
        repeat (40) @(negedge clk_core);
        rule("processing reset: transmit_ready low", !transmit_ready || mutate == "processing_skipped");

        @(posedge clk_core);
        #CLOCK_TO_OUT rst_processing = 1'b0;
        while (running) @(negedge clk_tx);
        cut = 1'b0;
        @(negedge clk_core);
        while (!transmit_ready) @(negedge clk_core);
        command_taken(3);
        wait_answer("first command after the processing reset", was_fired);
        rule("first command after the processing reset fired", was_fired);
        wait_sequence_end("first command after the processing reset");
    endtask

    // Transmit tables and held registers refuse writes while imaging, while a transmit runs and
    // while the crossing is in reset. A refused write changes nothing and keeps the address.
    task automatic table_refusal_case();
        logic [31:0] value;
        bit          was_fired;

        clear_cut();
        write_register(TABLE_SELECT, (32'd11 << 16) | 32'd0, 8'd0);

        write_register(CONTROL, 32'd1, 8'd0);
        rule("imaging enabled by CONTROL", imaging_enable);
        write_register(TABLE_DATA, 32'd700, (mutate == "refusal") ? 8'd0 : 8'd2);
        write_register(PULSE_LENGTH, 32'd3, 8'd2);
        write_register(MUX_SETTLE, 32'd99, 8'd2);
        read_register(TABLE_SELECT, value);
        compare("table address after refused writes", longint'(value), longint'(32'h000B_0000));
        write_register(CONTROL, 32'd0, 8'd0);

        // imaging off, but a transmit still running
        raise_permit();
        command(6);
        wait_answer("transmit during table writes", was_fired);
        rule("transmit during table writes fired", was_fired);
        while (!running) @(negedge clk_tx);
        write_register(TABLE_DATA, 32'd701, 8'd2);
        write_register(TABLE_SELECT, (32'd9 << 16) | 32'd0, 8'd0);
        write_register(TABLE_DATA, 32'hFFFF_FFFF, 8'd2);
        wait_sequence_end("transmit during table writes");
        repeat (20) @(negedge clk_core);
        rule("transmit_stopped after the transmit", transmit_stopped);

        // clk_tx in reset
        rst_tx = 1'b1;
        repeat (10) @(negedge clk_core);
        write_register(TABLE_SELECT, (32'd11 << 16) | 32'd0, 8'd0);
        write_register(TABLE_DATA, 32'd702, 8'd3);
        @(posedge clk_tx);
        #CLOCK_TO_OUT rst_tx = 1'b0;
        while (!transmit_ready) @(negedge clk_core);

        // transmit 0 must still fire with every delay zero and the original mux groups
        fire(0);
    endtask

    // MAIN
    initial begin
        rst_power      = 1'b0;
        rst_processing = 1'b0;
        rst_tx         = 1'b0;
        #1;
        rst_power      = 1'b1;
        rst_processing = 1'b1;
        rst_tx         = 1'b1;
        repeat (5) @(posedge clk_core);
        #CLOCK_TO_OUT;
        rst_power      = 1'b0;
        rst_processing = 1'b0;
        @(posedge clk_tx);
        #CLOCK_TO_OUT rst_tx = 1'b0;
        repeat (10) @(negedge clk_core);

        load_tables();
        raise_permit();
        repeat (10) @(negedge clk_core);

        bit_exact_case();
        busy_case();

        latches_before_race = latches;
        permit_race_case();

        permit_drop_case(0, 0);
        permit_drop_case(0, 5);
        permit_drop_case(1, 40);
        permit_drop_case(4, 64 * 10 + 3);
        permit_drop_case(2, 0);

        for (int where = 0; where < 4; where++) tx_reset_case(where);
        processing_reset_case();
        table_refusal_case();

        repeat (100) @(negedge clk_core);
        compare("answers for commands", longint'(answers), longint'(commands));
        rule("pulser steps were compared", pulser_steps > 0);

        $display("request seen %0d to %0d clk_tx edges after the toggle", anchor_delay_low, anchor_delay_high);
        for (int offset = -3; offset <= 6; offset++)
            $display("permit falling %0d core cycles after the toggle: %0d fired, %0d refused", offset,
                     race_fired.exists(offset) ? race_fired[offset] : 0, race_refused.exists(offset) ? race_refused[offset] : 0);
        finish_unit("transmit", $sformatf("commands=%0d fired=%0d refused=%0d sequences=%0d complete=%0d latches=%0d pulser_cycles=%0d table_rows=%0d",
                                          commands, fired, refused, sequences, complete_sequences, latches,
                                          pulser_steps, table_rows));
    end

    initial begin
        #3_000_000_000;
        $display("FAIL transmit bench timeout");
        finish_unit("transmit", "timeout");
    end
endmodule
