`timescale 1ns / 1ps
// Channel unit testbench, channels 0 and 31 on one delay bus and one phasor table, compared with the bit-exact model.
module channel_unit_tb;
    `include "unit_check.svh"

    localparam int UNITS = 2;
    localparam int BEAMS = 4;
    localparam int CHANNELS = 32;
    localparam int CHANNEL_OF [UNITS] = '{0, 31};
    localparam int FILL = 0, EMISSION = 1, RESET = 2;
    localparam longint CYCLE_LIMIT = 200000;
    localparam longint OUTPUT_LAG = 54;        // beam b leaves 54 + 8b cycles after beam 0 channel 0
    localparam longint EMISSION_LENGTH = 56;   // bus cycles of one emission, all beams

    // DEVICES
    logic        clk;
    logic        rst;
    logic        write_enable;
    logic [8:0]  write_address;
    logic [33:0] write_fund [UNITS];
    logic [33:0] write_harm [UNITS];
    logic [3:0]  bus_valid;
    logic [19:0] bus_channel;
    logic [35:0] bus_index;
    logic [31:0] bus_frac;
    logic [31:0] bus_phase;
    logic [63:0] bus_weight_f, bus_weight_h;
    logic [7:0]  table_address [UNITS];
    logic signed [17:0] table_cosine [UNITS];
    logic        out_valid [UNITS];
    logic signed [17:0] out_fund_i [UNITS];
    logic signed [17:0] out_fund_q [UNITS];
    logic signed [17:0] out_harm_i [UNITS];
    logic signed [17:0] out_harm_q [UNITS];

    initial begin
        clk = 1'b0;
        forever #4 clk = ~clk;
    end

    for (genvar unit = 0; unit < UNITS; unit++) begin : device
        // The beamformer's distribution copies decode these for every unit in the bus cycle.
        logic [3:0] bus_load;
        logic       bus_begin;

        for (genvar beam = 0; beam < BEAMS; beam++) begin : decode
            assign bus_load[beam] = bus_valid[beam] && bus_channel[5*beam +: 5] == 5'(CHANNEL_OF[unit]);
        end

        assign bus_begin = bus_valid[0] && bus_channel[4:0] == 5'd31;

        channel_unit #(.CHANNEL(CHANNEL_OF[unit])) dut (
            .clk, .rst, .write_enable, .write_address,
            .write_fund(write_fund[unit]), .write_harm(write_harm[unit]),
            .bus_load, .bus_begin, .bus_index, .bus_frac, .bus_phase, .bus_weight_f, .bus_weight_h,
            .table_address(table_address[unit]), .table_cosine(table_cosine[unit]),
            .out_valid(out_valid[unit]), .out_fund_i(out_fund_i[unit]), .out_fund_q(out_fund_q[unit]),
            .out_harm_i(out_harm_i[unit]), .out_harm_q(out_harm_q[unit])
        );
    end

    // The two units share one table, port A for channel 0 and port B for channel 31.
    phasor_table table_pair (
        .clk,
        .address_a(table_address[0]), .cosine_a(table_cosine[0]),
        .address_b(table_address[1]), .cosine_b(table_cosine[1])
    );

    // SCRIPT
    typedef struct {
        int                                     operation;
        int                                     spacing;         // from the previous emission, or the reset offset
        int                                     write_offset;
        logic [8:0]                             address;
        logic [UNITS-1:0][3:0][16:0]            word;            // fundamental I, Q, harmonic I, Q
        logic [UNITS-1:0][BEAMS-1:0][8:0]       index;
        logic [UNITS-1:0][BEAMS-1:0][7:0]       frac;
        logic [UNITS-1:0][BEAMS-1:0][7:0]       phase;
        logic [UNITS-1:0][BEAMS-1:0][1:0][15:0] weight;
        logic [UNITS-1:0][BEAMS-1:0][3:0][17:0] expected;
    } step_t;

    step_t script [$];

    function automatic void read_script();
        int     handle;
        int     operation;
        string  name;

        name   = "channel_input.hex";
        handle = open_vectors(name);
        while (next_field(handle, operation)) begin
            step_t item;

            item.operation = operation;
            if (item.operation == FILL) begin
                item.address = 9'(read_field(handle, name));
                for (int unit = 0; unit < UNITS; unit++)
                    for (int field = 0; field < 4; field++) item.word[unit][field] = 17'(read_field(handle, name));
            end else if (item.operation == EMISSION) begin
                item.spacing      = int'(read_field(handle, name));
                item.write_offset = int'(read_field(handle, name));
                item.address      = 9'(read_field(handle, name));
                for (int unit = 0; unit < UNITS; unit++)
                    for (int field = 0; field < 4; field++) item.word[unit][field] = 17'(read_field(handle, name));
                for (int unit = 0; unit < UNITS; unit++) begin
                    for (int beam = 0; beam < BEAMS; beam++) begin
                        item.index[unit][beam]     = 9'(read_field(handle, name));
                        item.frac[unit][beam]      = 8'(read_field(handle, name));
                        item.phase[unit][beam]     = 8'(read_field(handle, name));
                        item.weight[unit][beam][0] = 16'(read_field(handle, name));
                        item.weight[unit][beam][1] = 16'(read_field(handle, name));
                    end
                end
                for (int unit = 0; unit < UNITS; unit++)
                    for (int beam = 0; beam < BEAMS; beam++)
                        for (int field = 0; field < 4; field++)
                            item.expected[unit][beam][field] = 18'(read_field(handle, name));
            end else if (item.operation == RESET) begin
                item.spacing = int'(read_field(handle, name));
            end else begin
                $fatal(1, "%s: unknown operation %0d", name, operation);
            end
            script.push_back(item);
        end
    endfunction

    // DRIVERS
    // Every input carries noise whenever it is not meant to be taken.
    function automatic void idle_inputs();
        write_enable  = 1'b0;
        write_address = 9'($urandom);
        for (int unit = 0; unit < UNITS; unit++) begin
            write_fund[unit] = 34'({$urandom, $urandom});
            write_harm[unit] = 34'({$urandom, $urandom});
        end
        bus_valid    = 4'($urandom);
        bus_channel  = 20'($urandom);
        bus_index    = 36'({$urandom, $urandom});
        bus_frac     = $urandom;
        bus_phase    = $urandom;
        bus_weight_f = {$urandom, $urandom};
        bus_weight_h = {$urandom, $urandom};

        // A beam without an entry carries no channel of the bench.
        for (int beam = 0; beam < BEAMS; beam++) begin
            if (bus_valid[beam] && (bus_channel[5*beam +: 5] == 5'd0 || bus_channel[5*beam +: 5] == 5'd31))
                bus_valid[beam] = 1'b0;
        end
    endfunction

    function automatic void drive_write(input step_t item);
        write_enable  = 1'b1;
        write_address = item.address;
        for (int unit = 0; unit < UNITS; unit++) begin
            write_fund[unit] = {item.word[unit][0], item.word[unit][1]};
            write_harm[unit] = {item.word[unit][2], item.word[unit][3]};
        end
    endfunction

    // One beam of one bus cycle. Channels other than 0 and 31 carry noise.
    function automatic void drive_beam(input step_t item, input int beam, input int channel);
        bus_valid[beam]             = 1'b1;
        bus_channel[5*beam +: 5]    = 5'(channel);
        for (int unit = 0; unit < UNITS; unit++) begin
            if (channel == CHANNEL_OF[unit]) begin
                bus_index[9*beam +: 9]       = item.index[unit][beam];
                bus_frac[8*beam +: 8]        = item.frac[unit][beam];
                bus_phase[8*beam +: 8]       = item.phase[unit][beam];
                bus_weight_f[16*beam +: 16]  = item.weight[unit][beam][0];
                bus_weight_h[16*beam +: 16]  = item.weight[unit][beam][1];
            end
        end
    endfunction

    // EXPECTED OUTPUTS
    typedef struct {
        int                       emission;
        int                       beam;
        logic [3:0][17:0]         values;
        longint                   due;
    } beam_t;

    typedef struct {
        int     step;
        longint start;                 // cycle of beam 0 channel 0
    } active_t;

    beam_t   pending [UNITS][$];
    active_t active [$];
    longint  cycle = 0;
    int      emissions_started = 0;
    int      outputs = 0;
    int      lost = 0;
    int      crowded = 0;
    longint  shortest = 1000;
    logic    stimulus_done = 1'b0;

    // +crowd=N starts emission N only 44 cycles after the one before, which the latch lifetime
    // does not allow. It shows that the lifetime assertion fires.
    int crowd = -1;
    initial void'($value$plusargs("crowd=%d", crowd));

    // One cycle of stimulus: the bus entries of every emission in flight and any write due now.
    task automatic drive_cycle(input int write_step, input longint write_at);
        @(negedge clk);
        idle_inputs();
        if (write_step >= 0 && cycle == write_at) drive_write(script[write_step]);
        foreach (active[number]) begin
            for (int beam = 0; beam < BEAMS; beam++) begin
                longint channel;

                channel = cycle - active[number].start - 8 * beam;
                if (channel >= 0 && channel < longint'(CHANNELS))
                    drive_beam(script[active[number].step], beam, int'(channel));
            end
        end
        while (active.size() != 0 && cycle + 1 >= active[0].start + EMISSION_LENGTH) void'(active.pop_front());
    endtask

    task automatic run_script();
        int     number;
        longint next_start, write_at;
        int     write_step;
        logic   released;

        number     = 0;
        next_start = -1;
        write_step = -1;
        write_at   = -1;
        released   = 1'b0;
        while (number < script.size()) begin
            step_t item;

            item = script[number];
            if (item.operation == FILL) begin
                // The first write after a reset comes in the first cycle after the release.
                while (active.size() != 0) drive_cycle(-1, -1);
                if (!released) @(negedge clk);
                released = 1'b0;
                idle_inputs();
                drive_write(item);
                next_start = -1;
                number++;
            end else if (item.operation == EMISSION) begin
                longint start;

                if (next_start < 0) begin
                    @(negedge clk);
                    idle_inputs();
                    start = cycle + 1;
                end else begin
                    start = next_start + (emissions_started == crowd ? 64'd44 : longint'(item.spacing));
                end
                if (emissions_started == crowd) crowded++;
                if (next_start >= 0 && start - next_start < shortest) shortest = start - next_start;

                // Run the cycles up to this emission's start, with the previous write.
                while (cycle + 1 < start) drive_cycle(write_step, write_at);

                active.push_back('{number, start});
                for (int unit = 0; unit < UNITS; unit++)
                    for (int beam = 0; beam < BEAMS; beam++)
                        pending[unit].push_back('{number, beam, item.expected[unit][beam],
                                                  start + OUTPUT_LAG + 8 * longint'(beam)});
                emissions_started++;
                write_step = number;
                write_at   = start + longint'(item.write_offset);
                next_start = start;
                number++;

                if (number < script.size() && script[number].operation == RESET) begin
                    while (cycle + 1 < start + longint'(script[number].spacing)) drive_cycle(write_step, write_at);
                    @(negedge clk);
                    idle_inputs();
                    rst = 1'b1;
                    active.delete();
                    repeat (2) begin
                        @(negedge clk);
                        idle_inputs();
                    end
                    rst      = 1'b0;
                    released = 1'b1;
                    write_step = -1;
                    number++;
                end
            end else begin
                $fatal(1, "channel_unit_tb: a reset must follow an emission");
            end
        end

        // Let the last emission finish on the bus
        while (active.size() != 0) drive_cycle(write_step, write_at);
    endtask

    initial begin
        rst = 1'b0;
        idle_inputs();
        #1 rst = 1'b1;
        read_script();
        repeat (3) @(negedge clk);
        rst = 1'b0;
        run_script();
        repeat (100) begin
            @(negedge clk);
            idle_inputs();
        end
        stimulus_done = 1'b1;
    end

    // MONITOR
    initial forever begin
        longint now;

        @(posedge clk);
        now = cycle;
        cycle++;
        if (cycle > CYCLE_LIMIT) $fatal(1, "channel_unit_tb: no end after %0d cycles", CYCLE_LIMIT);

        for (int unit = 0; unit < UNITS; unit++) begin
            if (rst) begin
                lost += pending[unit].size();
                pending[unit].delete();
                rule($sformatf("out_valid low in reset at cycle %0d", now), !out_valid[unit]);
            end else begin
                logic due;

                due = pending[unit].size() != 0 && pending[unit][0].due == now;
                if (out_valid[unit] != due) begin
                    rule($sformatf("channel %0d out_valid is %0d at cycle %0d, expected %0d", CHANNEL_OF[unit],
                                   out_valid[unit], now, due), 1'b0);
                end
                if (due) begin
                    beam_t expected;
                    string where;

                    expected = pending[unit].pop_front();
                    where    = $sformatf("channel %0d emission %0d beam %0d", CHANNEL_OF[unit], expected.emission,
                                         expected.beam);
                    compare({where, " fund I"}, longint'(out_fund_i[unit]), signed_field(longint'(expected.values[0]), 18));
                    compare({where, " fund Q"}, longint'(out_fund_q[unit]), signed_field(longint'(expected.values[1]), 18));
                    compare({where, " harm I"}, longint'(out_harm_i[unit]), signed_field(longint'(expected.values[2]), 18));
                    compare({where, " harm Q"}, longint'(out_harm_q[unit]), signed_field(longint'(expected.values[3]), 18));
                    outputs++;
                end
                if (pending[unit].size() != 0 && pending[unit][0].due < now)
                    rule($sformatf("channel %0d beam missed at cycle %0d", CHANNEL_OF[unit], now), 1'b0);
            end
        end
    end

    // END
    initial begin
        wait (stimulus_done);
        rule("every beam was produced", pending[0].size() == 0 && pending[1].size() == 0);
        rule("emissions were run", emissions_started > 0);
        finish_unit("channel_unit", $sformatf("emissions=%0d beam_outputs=%0d lost_in_reset=%0d shortest_spacing=%0d crowded=%0d",
                                              emissions_started, outputs, lost, shortest, crowded));
    end
endmodule
