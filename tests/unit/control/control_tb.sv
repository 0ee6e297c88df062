`timescale 1ps / 1ps
// Control testbench: line control, interlock and register file with modelled neighbours.
module control_tb;
    `include "unit_check.svh"

    localparam real    CORE_PS      = 25000.0 / 3.0;
    localparam real    USB_PS       = 16667.0;      // a little off 60 MHz, so the phase walks
    localparam longint CLOCK_TO_OUT = 100;
    localparam longint BUSY_GUARD   = 63;           // cycles from line_start before the next command
    localparam int     ANSWER_DELAY = 40;           // transmit model, core cycles from command to answer
    localparam int     DECIDE_DELAY = 37;           // transmit model, permit sampled here
    localparam int     PRI_TICKS    = 20;
    localparam longint TRANSMITS    = 4;
    localparam longint STALL_EXTRA  = 5;            // core cycles after the limit, control note
    localparam longint STALL_PS     = 16_500;       // 54 ns less the 37.5 ns of the transmit side

    string mutate = "";

    initial begin
        int handle;
        int corrupt;

        void'($value$plusargs("mutate=%s", mutate));
        handle  = open_vectors("control_config.hex");
        corrupt = int'(read_field(handle, "control_config.hex"));
        $fclose(handle);
        if (corrupt != 0 && mutate == "") mutate = "stall_reset";
        if (mutate != "") $display("mutation %s", mutate);
    end

    task automatic wait_until(input real time_ps);
        longint target;

        target = longint'(time_ps);
        if (target > $time) #(target - $time);
    endtask

    // CLOCKS
    logic clk_core = 1'b0;
    logic clk_usb = 1'b0;

    initial begin
        longint edge_count;

        edge_count = 1;
        forever begin
            wait_until(real'(edge_count) * CORE_PS / 2.0 + 1100.0);
            clk_core   = ~clk_core;
            edge_count = edge_count + 1;
        end
    end

    initial begin
        longint edge_count;

        edge_count = 1;
        forever begin
            wait_until(real'(edge_count) * USB_PS / 2.0 + 3700.0);
            clk_usb    = ~clk_usb;
            edge_count = edge_count + 1;
        end
    end

    longint core_cycle = 0;

    always @(posedge clk_core) core_cycle++;

    // DEVICE
    logic        rst_power;
    logic        rst_processing;
    logic        register_request = 1'b0;
    logic        register_write = 1'b0;
    logic [15:0] register_address = '0;
    logic [31:0] register_wdata = '0;
    logic        register_done;
    logic [7:0]  register_status;
    logic [31:0] register_rdata;

    logic        imaging_enable;
    logic        realign_request;
    logic [9:0]  n_pixels;
    logic [5:0]  n_transmits;
    logic [15:0] pri;
    logic [31:0] stall_limit;

    // Outputs of the register file that belong to other units.
    /* verilator lint_off UNUSEDSIGNAL */
    logic        reset_processing, reset_tx, reset_hram;
    logic        playback_request, playback_stop;
    logic [7:0]  playback_slot;
    logic [3:0]  reset_word;
    logic [15:0] tlat, mux_settle;
    logic [12:0] log_offset_f, log_offset_h;
    logic [9:0]  log_gain_f, log_gain_h;
    logic [6:0]  pulse_length;
    logic        table_we;
    logic [3:0]  table_id;
    logic [11:0] table_address;
    logic [31:0] table_data;
    /* verilator lint_on UNUSEDSIGNAL */

    logic        permit, permit_transmit, stall, stall_event;
    logic        receive_ok = 1'b1;
    logic [3:0]  converter_fault = 4'h0;
    logic        bridge_progress = 1'b0;
    logic        sample_valid = 1'b0;
    logic [31:0] sample_index = '0;
    logic        line_busy = 1'b0;
    logic        transmit_ready = 1'b1;
    logic        command_idle;
    logic        answer_valid = 1'b0;
    logic        answer_fired = 1'b0;
    logic        command_valid;
    logic [4:0]  command_transmit;
    logic        line_start;
    logic [27:0] line_base;
    logic [4:0]  line_transmit;
    logic        line_invalid;
    logic [9:0]  pixel_count;
    logic [15:0] frame_number;
    logic        frame_start, frame_end, frame_incomplete, running, realign;
    logic        late_line, refused_transmit, invalid_line;
    logic        line_dropped = 1'b0;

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
        .receive_ok(receive_ok), .converter_fault(converter_fault), .permit(permit), .stall(stall),
        .stall_event(stall_event), .transmit_ready(transmit_ready), .transmit_stopped(command_idle),
        .processing_in_reset(rst_processing), .running(running), .frame_number(frame_number),
        .frame_end(frame_end), .frame_incomplete(frame_incomplete), .late_line(late_line),
        .refused_transmit(refused_transmit), .invalid_line(invalid_line), .line_dropped(line_dropped),
        .playback_request(playback_request), .playback_slot(playback_slot), .playback_stop(playback_stop),
        .playback_answer(1'b0), .playback_status(8'd0), .cine_status(11'd0), .stream_dropped(32'd0)
    );

    interlock safety (
        .clk_core(clk_core), .rst_core(rst_power), .imaging_enable(imaging_enable),
        .receive_ok(receive_ok), .converter_fault(converter_fault), .bridge_progress(bridge_progress),
        .stall_limit(stall_limit), .permit(permit), .permit_transmit(permit_transmit), .stall(stall),
        .stall_event(stall_event)
    );

    line_control lines (
        .clk_core(clk_core), .rst_core(rst_processing),
        .n_transmits(n_transmits), .pri(pri), .n_pixels(n_pixels),
        .permit(permit), .receive_ok(receive_ok), .converter_fault(converter_fault),
        .sample_valid(sample_valid), .sample_index(sample_index), .line_busy(line_busy),
        .transmit_ready(transmit_ready),
        .command_valid(command_valid), .command_transmit(command_transmit), .command_idle(command_idle),
        .answer_valid(answer_valid), .answer_fired(answer_fired),
        .line_start(line_start), .line_base(line_base), .line_transmit(line_transmit),
        .line_invalid(line_invalid), .pixel_count(pixel_count),
        .frame_number(frame_number), .frame_start(frame_start), .frame_end(frame_end),
        .frame_incomplete(frame_incomplete), .running(running), .realign(realign),
        .late_line(late_line), .refused_transmit(refused_transmit), .invalid_line(invalid_line)
    );

    // FRONT END MODEL
    // A sample every three cycles. A realign stops the samples and clears the fault after the
    // alignment time, as the front end does once the converters are paired again.
    int  align_cycles = 2000;
    int  aligning = 0;
    longint realign_pulses = 0;
    bit  heal_on_realign = 1'b1;
    int  phase = 0;

    always @(posedge clk_core) begin
        #CLOCK_TO_OUT;
        if (realign || realign_request) begin
            realign_pulses++;
            if (heal_on_realign) aligning = align_cycles;
        end
        if (aligning != 0) begin
            aligning--;
            sample_valid = 1'b0;
            if (aligning == 0) begin
                converter_fault = 4'h0;
                receive_ok      = 1'b1;
            end
        end else begin
            phase        = (phase == 2) ? 0 : phase + 1;
            sample_valid = (phase == 0);
            if (sample_valid) sample_index = sample_index + 32'd1;
        end
    end

    // BEAMFORMER MODEL
    // line_busy rises a few cycles after line_start and lasts line_cycles.
    int  line_cycles = 600;
    int  busy_left = 0;
    int  busy_delay = 0;

    always @(posedge clk_core) begin
        #CLOCK_TO_OUT;
        if (line_start) busy_delay = 6;
        if (busy_delay != 0) begin
            busy_delay--;
            if (busy_delay == 0) busy_left = line_cycles;
        end
        line_busy = busy_left != 0;
        if (busy_left != 0) busy_left--;
    end

    // TRANSMIT MODEL
    // Takes a command while idle, samples the permit after DECIDE_DELAY cycles and answers
    // ANSWER_DELAY cycles after the command, fired only with the permit high.
    int  transmit_count = 0;
    bit  refuse_next = 1'b0;
    int  answer_timer = 0;
    bit  decision = 1'b0;

    assign command_idle = (answer_timer == 0);

    always @(posedge clk_core) begin
        bit taken;

        taken = command_valid && command_idle;
        #CLOCK_TO_OUT;
        answer_valid = 1'b0;
        answer_fired = 1'b0;
        if (taken) begin
            answer_timer = ANSWER_DELAY;
            transmit_count++;
        end else if (answer_timer != 0) begin
            answer_timer--;
            if (answer_timer == ANSWER_DELAY - DECIDE_DELAY) decision = permit && transmit_ready && !refuse_next;
            if (answer_timer == 0) begin
                answer_valid = 1'b1;
                answer_fired = decision;
                refuse_next  = 1'b0;
            end
        end
    end

    // BRIDGE PROGRESS
    // The bench plays the bridge: each accepted byte toggles the progress level on clk_usb.
    bit     bytes_flowing = 1'b1;
    longint last_byte_time = 0;
    int     byte_gap = 0;

    always @(posedge clk_usb) begin
        if (bytes_flowing) begin
            if (byte_gap == 0) begin
                #CLOCK_TO_OUT;
                bridge_progress = ~bridge_progress;
                last_byte_time  = $time - CLOCK_TO_OUT;
                byte_gap        = 37;
            end else begin
                byte_gap--;
            end
        end
    end

    task automatic accept_one_byte();
        @(posedge clk_usb);
        #CLOCK_TO_OUT;
        bridge_progress = ~bridge_progress;
        last_byte_time  = $time - CLOCK_TO_OUT;
    endtask

    // LINE CONTROL CHECK
    // Every command is compared with the rules of the control note, and the frame bookkeeping
    // of the bench gives the transmit, frame number and end of every frame.
    bit          tick_last = 1'b0;
    longint      tick_index = 0;
    longint      ticks_since = 1 << 20;
    longint      since_start = 1 << 20;
    bit          answered = 1'b1;
    bit          conditions_last = 1'b0;
    bit          frame_open = 1'b0;
    int          next_transmit = 0;
    int          frame_expected = 0;
    bit          line_open = 1'b0;
    bit          line_cut = 1'b0;
    bit          frame_cut = 1'b0;
    bit          last_line = 1'b0;
    bit          busy_seen = 1'b0;
    longint commands = 0;
    longint frames_complete = 0;
    longint frames_cut = 0;
    longint invalid_pulses = 0;
    longint late_pulses = 0;
    longint refused_pulses = 0;
    longint      last_spacing = 0;
    longint      end_due = 0;
    longint      cut_cycle = 0;
    longint      start_check = 0;
    longint      last_frame_start = -10;

    function automatic bit fault_now();
        return !permit || !receive_ok || converter_fault != 4'h0 || !transmit_ready;
    endfunction

    // The transmit side's copy of the permit
    always @(negedge clk_core) rule("permit_transmit equal to permit", permit_transmit == permit);

    always @(negedge clk_core) begin
        bit command_now;

        command_now = command_valid && command_idle;

        if (rst_processing) begin
            frame_open     = 1'b0;
            line_open      = 1'b0;
            frame_expected = 0;
            answered       = 1'b1;
        end else begin
            ticks_since += longint'(tick_last);
            since_start++;

            if (command_now) begin
                commands++;
                compare("command_valid in the cycle after a tick", longint'(tick_last), 1);
                compare("line_base is the index of the tick", longint'(line_base), longint'(tick_index >> 4));
                rule("line_start with command_valid", line_start);
                compare("line_transmit with command_transmit", longint'(line_transmit), longint'(command_transmit));
                compare("pixel_count is N_PIXELS", longint'(pixel_count), longint'(n_pixels));
                rule("line_invalid low with line_start", !line_invalid);
                rule($sformatf("at least PRI ticks since the last command (%0d)", ticks_since), ticks_since >= longint'(pri));
                rule("no command within 63 cycles of line_start", since_start >= BUSY_GUARD);
                rule("previous command answered", answered);
                rule("conditions met at the tick", conditions_last);
                last_spacing = ticks_since;

                if (!frame_open) begin
                    rule("a frame starts with transmit 0", command_transmit == 5'd0);
                    start_check = core_cycle + 1;
                    frame_open = 1'b1;
                    frame_cut  = 1'b0;
                end else begin
                    compare("transmit within a frame", longint'(command_transmit), longint'(next_transmit));
                    rule("no frame_start within a frame", !frame_start);
                end
                next_transmit = int'(command_transmit) + 1;
                last_line     = next_transmit == int'(n_transmits);
                line_open     = 1'b1;
                line_cut      = 1'b0;
                busy_seen     = 1'b0;
                answered      = 1'b0;
                ticks_since   = 0;
                since_start   = 0;
            end else begin
                rule("line_start only with a command", !line_start);
            end

            if (answer_valid) answered = 1'b1;

            if (line_open && line_busy) busy_seen = 1'b1;
            if (line_open && !line_cut && (fault_now() || (answer_valid && !answer_fired))) begin
                line_cut  = 1'b1;
                frame_cut = 1'b1;
                cut_cycle = core_cycle;
            end
            if (frame_open && !line_open && fault_now()) frame_cut = 1'b1;

            if (frame_start) begin
                last_frame_start = core_cycle;
                compare("frame_number with frame_start", longint'(frame_number), longint'(frame_expected));
            end
            if (start_check != 0 && core_cycle == start_check) begin
                rule("frame_start with the first command of a frame", core_cycle - last_frame_start <= 2);
                start_check = 0;
            end

            if (invalid_line) invalid_pulses++;
            if (late_line) late_pulses++;
            if (refused_transmit) refused_pulses++;

            if (line_open && busy_seen && !line_busy) begin
                line_open = 1'b0;
                if (last_line || line_cut) end_due = core_cycle + 4;
            end
            if (frame_open && !line_open && fault_now() && end_due == 0) begin
                frame_cut = 1'b1;
                end_due   = core_cycle + 4;
            end

            if (frame_end) begin
                rule("frame_end only for an open frame", frame_open);
                rule("frame_end when the frame is due to end", end_due != 0 && !line_open);
                compare("frame_incomplete with frame_end", longint'(frame_incomplete), longint'(frame_cut));
                if (frame_cut) frames_cut++;
                else           frames_complete++;
                frame_open = 1'b0;
                frame_expected++;
                next_transmit = 0;
                end_due       = 0;
            end else if (end_due != 0 && core_cycle > end_due) begin
                rule("frame_end within 4 cycles of the end of its last line or of a fault between lines", 1'b0);
                end_due = 0;
            end

            // a cut shows within two cycles and holds while the line is open
            if (line_cut && line_open && core_cycle >= cut_cycle + 2) begin
                rule("line_invalid while the cut line is open", line_invalid);
                rule("frame_incomplete while the cut line is open", frame_incomplete);
            end
        end

        tick_last = sample_valid && sample_index[3:0] == 4'd0;
        if (tick_last) tick_index = longint'(sample_index);
        conditions_last = !fault_now();
    end

    // REGISTER ACCESS
    `include "register_access.svh"

    localparam logic [15:0] CONTROL       = 16'h0002;
    localparam logic [15:0] STATUS        = 16'h0003;
    localparam logic [15:0] FAULTS        = 16'h0005;
    localparam logic [15:0] FRAME         = 16'h0006;
    localparam logic [15:0] N_PIXELS      = 16'h0010;
    localparam logic [15:0] N_TRANSMITS   = 16'h0011;
    localparam logic [15:0] PRI           = 16'h0012;
    localparam logic [15:0] STALL_LIMIT   = 16'h0022;
    localparam logic [15:0] LINES_DROPPED = 16'h0030;
    localparam logic [15:0] LATE_LINES    = 16'h0031;
    localparam logic [15:0] REFUSED       = 16'h0032;
    localparam logic [15:0] INVALID       = 16'h0033;

    // EVENT COUNTERS
    // Counter k is at LINES_DROPPED + k. The bench counts every event itself and keeps the count
    // at the last clear, so a read must give the events since that clear.
    localparam int DROPPED_COUNTER = 0;
    localparam int LATE_COUNTER    = 1;
    localparam int REFUSED_COUNTER = 2;
    localparam int INVALID_COUNTER = 3;

    longint dropped_pulses = 0;
    longint counted_at_clear [4] = '{default: 0};

    function automatic string counter_name(input int k);
        case (k)
            DROPPED_COUNTER: return "LINES_DROPPED";
            LATE_COUNTER:    return "LATE_LINES";
            REFUSED_COUNTER: return "REFUSED_TRANSMITS";
            default:         return "INVALID_LINES";
        endcase
    endfunction

    function automatic longint events_of(input int k);
        case (k)
            DROPPED_COUNTER: return dropped_pulses;
            LATE_COUNTER:    return late_pulses;
            REFUSED_COUNTER: return refused_pulses;
            default:         return invalid_pulses;
        endcase
    endfunction

    task automatic check_counter(input int k);
        logic [31:0] value;

        read_register(LINES_DROPPED + 16'(k), value);
        compare(counter_name(k), longint'(value), events_of(k) - counted_at_clear[k]);
    endtask

    // Only called while no event of that kind is near, so the bench count splits exactly at the
    // clearing write.
    task automatic clear_counter(input int k, input logic [31:0] data);
        logic [31:0] value;

        write_register(LINES_DROPPED + 16'(k), data, 8'd0);
        counted_at_clear[k] = events_of(k);
        read_register(LINES_DROPPED + 16'(k), value);
        compare($sformatf("%s after a clearing write of 0x%08x", counter_name(k), data), longint'(value),
                (mutate == "counter_kept") ? 1 : 0);
    endtask

    // The detection unit is not in this bench, so the bench pulses line_dropped itself.
    task automatic drop_lines(input int count);
        repeat (count) begin
            step();
            line_dropped = 1'b1;
            step();
            line_dropped = 1'b0;
            dropped_pulses++;
            repeat (3) step();
        end
    endtask

    // Main-thread steps run just after the monitors of the same edge.
    task automatic step();
        @(negedge clk_core);
        #1;
    endtask

    task automatic wait_frames(input longint count);
        longint target;
        longint limit;

        target = frames_complete + frames_cut + count;
        limit  = core_cycle + longint'(count + 1) * (TRANSMITS + 2) * longint'(PRI_TICKS) * 48 + 20000;
        while (frames_complete + frames_cut < target && core_cycle < limit) step();
        rule($sformatf("%0d frames ended", count), frames_complete + frames_cut >= target);
    endtask

    task automatic wait_command(input int transmit);
        longint limit;

        limit = core_cycle + 4 * PRI_TICKS * 48;
        step();
        while (!(command_valid && command_idle && int'(command_transmit) == transmit) && core_cycle < limit)
            step();
        rule($sformatf("command for transmit %0d", transmit), core_cycle < limit);
    endtask

    // CASES
    task automatic normal_case();
        longint frames_before;

        frames_before = frames_complete;
        wait_frames(3);
        compare("complete frames in normal imaging", longint'(frames_complete - frames_before), 3);
        compare("command spacing in normal imaging", last_spacing, longint'(PRI_TICKS));
    endtask

    task automatic late_line_case();
        longint late_before;
        logic [31:0] value;

        late_before = late_pulses;
        wait_command(1);
        line_cycles = (mutate == "late_none") ? 600 : PRI_TICKS * 48 + 400;
        wait_command(2);
        line_cycles = 600;
        rule("late line stretches the PRI", last_spacing > longint'(PRI_TICKS));
        compare("late_line pulses for one late line", longint'(late_pulses - late_before), 1);
        read_register(LATE_LINES, value);
        compare("LATE_LINES", longint'(value), 1);
        clear_counter(LATE_COUNTER, 32'hFFFF_FFFF);
        wait_frames(1);
    endtask

    // A converter fault while the line of the last transmit is open cuts the frame, the line
    // finishes invalid, and imaging resumes with transmit 0 once the converter is aligned again.
    task automatic last_transmit_fault_case(input int transmit);
        longint invalid_before;
        longint cut_before;
        longint realign_before;
        longint      fault_cycle;
        logic [31:0] value;

        invalid_before = invalid_pulses;
        cut_before     = frames_cut;
        realign_before = realign_pulses;
        wait_command(transmit);
        repeat (200) step();
        rule("line open when the fault comes", line_busy);

        converter_fault = (mutate == "no_fault") ? 4'h0 : 4'b0010;
        receive_ok      = (mutate == "no_fault");
        fault_cycle     = core_cycle;
        repeat (3) step();
        rule("line_invalid at once after the fault", line_invalid);
        rule("frame_incomplete at once after the fault", frame_incomplete);
        compare("invalid_line pulses", longint'(invalid_pulses - invalid_before), 1);

        wait_frames(1);
        compare("frames cut by the fault", longint'(frames_cut - cut_before), 1);
        rule("frame ended after the open line finished", core_cycle - fault_cycle >= 300);

        repeat (10) step();
        compare("realign pulses for the fault", longint'(realign_pulses - realign_before), 1);

        wait_command(0);
        compare("first command after the realignment opens a frame with transmit 0", longint'(command_transmit), 0);
        rule("resumes only after the realignment", core_cycle - fault_cycle >= longint'(align_cycles));
        rule("no invalid line after the resume", !line_invalid);
        read_register(FAULTS, value);
        compare("FAULTS converter 1, receive_ok fell, frame cut", longint'(8'(value[7:0] & 8'h92)), longint'(8'h92));
        write_register(FAULTS, 32'hFFFF_FFFF, 8'd0);
        read_register(FAULTS, value);
        compare("FAULTS cleared", longint'(value), 0);
        read_register(INVALID, value);
        rule("INVALID_LINES counts the cut line", value >= 32'd1);
        check_counter(INVALID_COUNTER);
        clear_counter(INVALID_COUNTER, 32'd0);
        wait_frames(1);
    endtask

    // A fault between two lines ends the frame at once, without an invalid line.
    task automatic between_lines_fault_case();
        longint invalid_before;
        longint cut_before;

        invalid_before = invalid_pulses;
        cut_before     = frames_cut;
        wait_command(1);
        while (!line_busy) step();
        while (line_busy) step();
        repeat (20) step();
        converter_fault = (mutate == "between_none") ? 4'b0000 : 4'b0100;
        receive_ok      = (mutate == "between_none");
        repeat (5) step();
        compare("frames cut between lines", longint'(frames_cut - cut_before), 1);
        compare("no invalid line for a cut between lines", longint'(invalid_pulses - invalid_before), 0);
        wait_command(0);
        wait_frames(1);
    endtask

    task automatic refused_case();
        longint refused_before;
        logic [31:0] value;

        refused_before = refused_pulses;
        wait_command(2);
        refuse_next = (mutate != "no_refuse");
        wait_frames(1);
        compare("refused_transmit pulses", longint'(refused_pulses - refused_before), 1);
        read_register(REFUSED, value);
        compare("REFUSED_TRANSMITS", longint'(value), 1);
        clear_counter(REFUSED_COUNTER, 32'h8000_0001);
        wait_command(0);
        wait_frames(1);
    endtask

    // The stall timer counts from the last accepted byte, with a shortened STALL_LIMIT that takes
    // effect at the next byte.
    task automatic stall_case();
        logic [31:0] value;
        longint      stop_time;
        longint      fall_time;
        longint      limit;
        longint      cycles;
        longint cut_before;

        write_register(CONTROL, 32'd0, 8'd0);
        write_register(STALL_LIMIT, 32'd3000, 8'd0);
        write_register(CONTROL, 32'd1, 8'd0);
        write_register(STALL_LIMIT, 32'd2000, 8'd2);
        read_register(STALL_LIMIT, value);
        compare("STALL_LIMIT after a refused write", longint'(value), 3000);
        wait_frames(1);

        // stop the bridge in mid-line
        cut_before = frames_cut;
        wait_command(1);
        repeat (100) step();
        @(posedge clk_usb);
        bytes_flowing = 1'b0;
        stop_time     = last_byte_time;
        limit         = $time + 100_000_000;
        while (permit && $time < limit) @(posedge clk_core);
        fall_time = $time;
        cycles    = longint'(real'(fall_time - stop_time) / CORE_PS);
        $display("stall: permit fell %0d core cycles (%0.1f ns) after the last accepted byte", cycles,
                 real'(fall_time - stop_time) / 1000.0);
        rule("stall: permit fell", !permit);
        rule("stall: permit not before STALL_LIMIT cycles",
             real'(fall_time - stop_time) >= ((mutate == "stall_early") ? 3010.0 : 3000.0) * CORE_PS);
        rule("stall: permit within STALL_LIMIT + 5 cycles",
             real'(fall_time - stop_time) <= real'(((mutate == "stall_bound") ? 2995 : 3000) + STALL_EXTRA) * CORE_PS + real'(STALL_PS));
        rule("stall: stall flag", stall);
        repeat (3) step();
        read_register(STATUS, value);
        rule("STATUS bridge stall", value[6]);
        rule("STATUS permit low", !value[5]);
        wait_frames(1);
        compare("frame cut by the stall", longint'(frames_cut - cut_before), 1);

        // a shorter limit takes effect with the next byte
        write_register(CONTROL, 32'd0, 8'd0);
        write_register(STALL_LIMIT, 32'd1200, 8'd0);
        repeat (2000) step();
        rule("stall held until the next byte", stall);
        accept_one_byte();
        stop_time = last_byte_time;
        repeat (6) step();
        rule("stall falls with the next byte", !stall);
        while (!stall && $time < stop_time + 100_000_000) @(posedge clk_core);
        fall_time = $time;
        $display("stall: flag rose %0.1f ns after the byte with STALL_LIMIT 1200", real'(fall_time - stop_time) / 1000.0);
        rule("stall: new limit from the next byte",
             real'(fall_time - stop_time) >= 1200.0 * CORE_PS && real'(fall_time - stop_time) <= real'(1200 + STALL_EXTRA) * CORE_PS + real'(STALL_PS));

        // imaging resumes with the first byte
        write_register(STALL_LIMIT, 32'd50000, 8'd0);
        write_register(CONTROL, 32'd1, 8'd0);
        bytes_flowing = 1'b1;
        wait_command(0);
        wait_frames(1);
    endtask

    // Every counter counts its events, clears on a write of any value while imaging runs and
    // counts again. A line dropped in the cycle that makes the clearing write counts after it.
    task automatic counters_case();
        logic [31:0] value;

        drop_lines(3);
        check_counter(DROPPED_COUNTER);
        clear_counter(DROPPED_COUNTER, 32'h1234_5678);

        // The write is made in the third cycle after the request, the cycle of its answer.
        fork
            write_register(LINES_DROPPED, 32'h0000_0030, 8'd0);
            begin
                repeat (3) @(negedge clk_core);
                line_dropped = 1'b1;
                @(negedge clk_core);
                line_dropped = 1'b0;
            end
        join
        repeat (3) step();
        read_register(LINES_DROPPED, value);
        compare("LINES_DROPPED after a drop in the cycle of the clearing write", longint'(value),
                (mutate == "drop_lost") ? 0 : 1);
        dropped_pulses++;
        counted_at_clear[DROPPED_COUNTER] = dropped_pulses - 1;

        // events of every kind after the clears
        drop_lines(2);
        wait_command(1);
        line_cycles = PRI_TICKS * 48 + 400;
        wait_command(2);
        line_cycles = 600;
        refuse_next = 1'b1;
        wait_frames(1);
        wait_command(0);
        wait_frames(1);
        for (int k = 0; k < 4; k++) begin
            rule($sformatf("%s has events since its clear", counter_name(k)), events_of(k) > counted_at_clear[k]);
            check_counter(k);
        end

        // a write of any value clears
        for (int k = 0; k < 4; k++) clear_counter(k, 32'(k) << (8 * k));
        for (int k = 0; k < 4; k++) check_counter(k);
        rule("counters cleared while imaging", imaging_enable);
    endtask

    // MAIN
    initial begin
        logic [31:0] value;

        rst_power      = 1'b0;
        rst_processing = 1'b0;
        #1;
        rst_power      = 1'b1;
        rst_processing = 1'b1;
        repeat (5) @(posedge clk_core);
        #CLOCK_TO_OUT;
        rst_power      = 1'b0;
        rst_processing = 1'b0;
        repeat (5) @(negedge clk_core);

        read_register(STALL_LIMIT, value);
        compare("STALL_LIMIT reset value", longint'(value), (mutate == "stall_reset") ? 6000000 : 5996489);
        write_register(N_TRANSMITS, 32'(TRANSMITS), 8'd0);
        write_register(PRI, PRI_TICKS, 8'd0);
        write_register(N_PIXELS, 32'd300, 8'd0);
        write_register(STALL_LIMIT, 32'd50000, 8'd0);
        read_register(N_TRANSMITS, value);
        compare("N_TRANSMITS", longint'(value), TRANSMITS);
        write_register(CONTROL, 32'd1, 8'd0);
        write_register(N_PIXELS, 32'd200, 8'd2);

        normal_case();
        late_line_case();
        last_transmit_fault_case(int'(TRANSMITS) - 1);
        last_transmit_fault_case(1);
        between_lines_fault_case();
        refused_case();
        stall_case();
        counters_case();

        read_register(FRAME, value);
        compare("FRAME register", longint'(value), longint'(frame_number));
        compare("realign pulses, one per fault", longint'(realign_pulses), 3);
        finish_unit("control", $sformatf("commands=%0d transmits=%0d frames=%0d cut=%0d invalid=%0d late=%0d refused=%0d dropped=%0d",
                                         commands, transmit_count, frames_complete, frames_cut, invalid_pulses,
                                         late_pulses, refused_pulses, dropped_pulses));
    end

    initial begin
        #500_000_000_000;
        $display("FAIL control bench timeout");
        finish_unit("control", "timeout");
    end
endmodule
