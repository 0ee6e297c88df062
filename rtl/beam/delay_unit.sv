// Delay and apodization generator for the four beams of a transmit.
module delay_unit (
    input  logic               clk,
    input  logic               rst,

    input  logic               table_we,
    input  logic [3:0]         table_id,
    input  logic [11:0]        table_address,
    input  logic [31:0]        table_data,

    // LINE
    input  logic               line_begin,       // clears the slots, computes pixels 0 to line_total - 1
    input  logic [4:0]         line_transmit,
    input  logic [9:0]         line_total,
    input  logic signed [15:0] tlat,             // sampled with line_begin

    // EMISSION
    input  logic [8:0]         emit_pixel,       // next pixel the scheduler will emit
    output logic               emit_ready,       // emit_pixel is complete in its slot
    output logic [10:0]        need_index,       // of emit_pixel: largest N plus 1
    output logic [10:0]        least_index,      // of emit_pixel: smallest N
    input  logic               emit,             // start the emission of emit_pixel

    output logic [3:0]         bus_valid,
    output logic [3:0][4:0]    bus_channel,
    output logic [127:0]       bus_load,         // beam b for channel c at 32 b + c
    output logic               bus_begin,        // beam 0 of the last channel, pixel work starts
    output logic [3:0][8:0]    bus_index,
    output logic [3:0][7:0]    bus_frac,
    output logic [3:0][7:0]    bus_phase,
    output logic [3:0][15:0]   bus_weight_f,
    output logic [3:0][15:0]   bus_weight_h
);
    localparam int FILTER_LAG = 288;

    // JOB STEPS
    localparam logic [5:0] CONTEXT_STEP = 6'd9;
    localparam logic [5:0] TRANSMIT_STEP = 6'd10;
    localparam logic [5:0] FIRST_CHANNEL_STEP = 6'd11;
    localparam logic [5:0] LAST_STEP = 6'd42;

    // JOB STAGES, counted from the cycle after the step that issues a table address
    localparam int COORDINATE_STAGE = 9;
    localparam int WEIGHT_STAGE = COORDINATE_STAGE + 2;     // window table read
    localparam int DISTANCE_STAGE = 24;
    localparam int POSITION_STAGE = 26;
    localparam int RANGE_STAGE = 29;

    // Every pair is compared in parallel, and the first of the largest (smallest) values is picked
    // by a one-hot select, registered ahead of the values it selects.
    // Bits 0 to 5 of first compare beams 01, 02, 03, 12, 13 and 23, each set when the lower beam wins.
    function automatic logic [3:0] choose(input logic [5:0] first);
        return {!first[2] && !first[4] && !first[5], !first[1] && !first[3] && first[5],
                !first[0] && first[3] && first[4], first[0] && first[1] && first[2]};
    endfunction

    function automatic logic [3:0] largest(input logic [3:0][10:0] value);
        return choose({value[2] >= value[3], value[1] >= value[3], value[1] >= value[2],
                       value[0] >= value[3], value[0] >= value[2], value[0] >= value[1]});
    endfunction

    function automatic logic [3:0] smallest(input logic [3:0][10:0] value);
        return choose({value[2] <= value[3], value[1] <= value[3], value[1] <= value[2],
                       value[0] <= value[3], value[0] <= value[2], value[0] <= value[1]});
    endfunction

    function automatic logic [10:0] pick(input logic [3:0][10:0] value, input logic [3:0] chosen);
        return ({11{chosen[0]}} & value[0]) | ({11{chosen[1]}} & value[1])
             | ({11{chosen[2]}} & value[2]) | ({11{chosen[3]}} & value[3]);
    endfunction

    // LINE
    logic               active;
    logic [4:0]         transmit;
    logic [9:0]         total;
    logic signed [15:0] latency;
    logic signed [16:0] latency_lagged;

    always_ff @(posedge clk) begin
        if (line_begin) begin
            transmit       <= line_transmit;
            total          <= line_total;
            latency        <= tlat;
            latency_lagged <= 17'(tlat) + 17'(FILTER_LAG);
        end
    end

    // SLOTS
    // Pixel p is computed into slot p mod 4 of the emission buffers. A slot is taken when its job
    // starts and given back after the emission has read its last entry, so a job never writes a
    // slot that is still being read. Four slots let the jobs run up to three pixels ahead.
    logic [3:0]       slot_taken, slot_complete;
    logic [3:0][6:0]  slot_pixel;       // pixel bits 8:2, bits 1:0 are the slot
    logic [3:0][4:0]  slot_transmit;
    logic [3:0][10:0] slot_highest, slot_least;
    logic [3:0][10:0] range_highest, range_lowest;
    logic [3:0]       chosen_highest, chosen_lowest;
    logic [9:0]       next_pixel;
    logic             jobs_left;
    logic             start, busy;
    logic             position_done;
    logic [1:0]       position_slot;
    logic             release_slot;
    logic [1:0]       release_slot_id;
    logic [1:0]       emit_slot;

    assign emit_slot = emit_pixel[1:0];
    assign start     = active && !busy && !line_begin && jobs_left && !slot_taken[next_pixel[1:0]];

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            active        <= 1'b0;
            next_pixel    <= '0;
            jobs_left     <= 1'b0;
            slot_taken    <= '0;
            slot_complete <= '0;
        end else if (line_begin) begin
            active        <= 1'b1;
            next_pixel    <= '0;
            jobs_left     <= line_total != '0;
            slot_taken    <= '0;
            slot_complete <= '0;
        end else begin
            if (start) begin
                next_pixel <= next_pixel + 10'd1;
                jobs_left  <= next_pixel + 10'd1 != total;
                slot_taken[next_pixel[1:0]]    <= 1'b1;
                slot_complete[next_pixel[1:0]] <= 1'b0;
            end

            if (position_done) slot_complete[position_slot] <= 1'b1;
            if (emit)          slot_complete[emit_slot] <= 1'b0;
            if (release_slot)  slot_taken[release_slot_id] <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            slot_pixel[next_pixel[1:0]]    <= next_pixel[8:2];
            slot_transmit[next_pixel[1:0]] <= transmit;
        end

        if (position_done) begin
            slot_highest[position_slot] <= pick(range_highest, chosen_highest);
            slot_least[position_slot]   <= pick(range_lowest, chosen_lowest);
        end
    end

    // The answer for emit_pixel is registered, so it is one cycle old. The scheduler leaves
    // 48 cycles between emissions, which covers it. Every slot is matched at once, and only the
    // result is selected.
    logic [3:0] slot_match;

    for (genvar slot = 0; slot < 4; slot++) begin : match
        assign slot_match[slot] = slot_complete[slot] && slot_pixel[slot] == emit_pixel[8:2]
                                  && slot_transmit[slot] == transmit;
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            emit_ready  <= 1'b0;
            need_index  <= '0;
            least_index <= '0;
        end else begin
            emit_ready  <= !line_begin && slot_match[emit_slot];
            need_index  <= slot_highest[emit_slot] + 11'd1;
            least_index <= slot_least[emit_slot];
        end
    end

    // JOB SEQUENCER
    logic [5:0] step;
    logic [4:0] job_transmit;
    logic [8:0] job_pixel;
    logic [1:0] job_slot;
    logic       line_first;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            busy <= 1'b0;
            step <= '0;
        end else if (start) begin
            busy <= 1'b1;
            step <= '0;
        end else if (busy) begin
            step <= step + 1'b1;
            if (step == LAST_STEP) busy <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            job_transmit <= transmit;
            job_pixel    <= next_pixel[8:0];
            job_slot     <= next_pixel[1:0];
            line_first   <= next_pixel == '0;
        end
    end

    // TABLE ADDRESSES
    // The addresses go to the block RAMs without a register of their own, and the table data take
    // one more register for the copies near the beams instead, so the data still return three
    // steps after the step that forms the address. The step decode is registered with step, so
    // each address bit is one select of registers.
    logic [63:0]  group_shift;     // G[t][k], channel k in bits 2k+1:2k, shifted out as channels issue
    logic [4:0]   channel;
    logic [1:0]   setup_beam;
    logic [8:0]   point_address;
    logic [9:0]   scalar_address;
    logic [6:0]   origin_address;
    logic         step_zero, step_one, step_line, step_arc, step_transmit, step_element, step_channel;

    assign setup_beam = step[1:0] - 2'd1;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            step_zero     <= 1'b1;
            step_one      <= 1'b0;
            step_line     <= 1'b0;
            step_arc      <= 1'b0;
            step_transmit <= 1'b0;
            step_element  <= 1'b0;
            step_channel  <= 1'b0;
        end else if (start) begin
            step_zero     <= 1'b1;
            step_one      <= 1'b0;
            step_line     <= 1'b0;
            step_arc      <= 1'b0;
            step_transmit <= 1'b0;
            step_element  <= 1'b0;
            step_channel  <= 1'b0;
        end else if (busy) begin
            step_zero     <= 1'b0;
            step_one      <= step == 6'd0;
            step_line     <= step >= 6'd1 && step <= 6'd4;
            step_arc      <= step <= 6'd3;
            step_transmit <= step == TRANSMIT_STEP - 1'b1;
            step_element  <= step >= 6'd5 && step != TRANSMIT_STEP - 1'b1;
            step_channel  <= step >= 6'd4;
        end
    end

    assign point_address = ({9{step_zero}} & {3'b110, job_transmit, 1'b0})
                         | ({9{step_one}} & {3'b110, job_transmit, 1'b1})
                         | ({9{step_line}} & {2'b01, job_transmit, setup_beam - 2'd1})
                         | ({9{step_transmit}} & {4'b1000, job_transmit})
                         | ({9{step_element}} & {2'b00, group_shift[1:0], channel});

    assign scalar_address = ({10{step_zero}} & {1'b1, job_pixel})
                          | ({10{step_arc}} & {3'b001, job_transmit, setup_beam})
                          | ({10{step_channel}} & {3'b000, group_shift[1:0], channel});

    assign origin_address = {job_transmit, step[1:0]};

    // SETUP LOADS
    logic [3:0][35:0] point_data, origin_data;
    logic [3:0][17:0] scalar_data;
    logic [31:0]      point_setup;
    logic [16:0]      scalar_setup;
    logic [31:0]      group_low, group_high;
    logic [16:0]      aperture_held, aperture;
    logic [3:0]       origin_load, step_load, arc_load;
    logic             context_load, group_low_load, group_high_load, issuing;

    // Data are back three steps after their address is formed. The strobes are decoded a step early
    // and registered, because each one enables a wide group of registers.
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            origin_load     <= '0;
            step_load       <= '0;
            arc_load        <= '0;
            group_low_load  <= 1'b0;
            group_high_load <= 1'b0;
            context_load    <= 1'b0;
            issuing         <= 1'b0;
        end else begin
            for (int beam = 0; beam < 4; beam++) begin
                origin_load[beam] <= busy && line_first && step == 6'(2 + beam);
                arc_load[beam]    <= busy && step == 6'(3 + beam);
                step_load[beam]   <= busy && !line_first && step == 6'(4 + beam);
            end
            group_low_load  <= busy && step == 6'd2;
            group_high_load <= busy && step == 6'd3;
            context_load    <= busy && step == CONTEXT_STEP - 1'b1;
            issuing         <= busy && step >= FIRST_CHANNEL_STEP - 1'b1 && step != LAST_STEP;
        end
    end

    always_ff @(posedge clk) begin
        if (group_low_load) begin
            group_low     <= point_setup;
            aperture_held <= scalar_setup;
        end
        if (group_high_load) group_high <= point_setup;
        if (context_load)    aperture <= aperture_held;

        if (context_load) begin
            group_shift <= {group_high, group_low};
            channel     <= '0;
        end else if (issuing) begin
            group_shift <= group_shift >> 2;
            channel     <= channel + 1'b1;
        end
    end

    // JOB TOKENS
    // One token per issued distance, bit s being pipeline stage s.
    logic [RANGE_STAGE:0] token_valid, token_transmit, token_last;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) token_valid <= '0;
        else     token_valid <= {token_valid[RANGE_STAGE-1:0], busy && step >= TRANSMIT_STEP};
    end

    always_ff @(posedge clk) begin
        token_transmit <= {token_transmit[RANGE_STAGE-1:0], step == TRANSMIT_STEP};
        token_last     <= {token_last[RANGE_STAGE-1:0], step == LAST_STEP};
    end

    // TABLES
    logic [3:0][7:0]  window_address;
    logic [3:0][31:0] window_data;

    geometry_tables tables (
        .clk, .rst, .table_we, .table_id, .table_address, .table_data,
        .point_address, .point_data, .point_setup, .scalar_address, .scalar_data, .scalar_setup,
        .origin_address, .origin_data, .window_address, .window_data
    );

    // JOB DATAPATH
    logic [3:0][17:0] distance;
    logic [3:0][7:0]  coordinate;

    for (genvar beam = 0; beam < 4; beam++) begin : beams
        delay_beam generator (
            .clk,
            .origin_load(origin_load[beam]),
            .step_load(step_load[beam]),
            .arc_load(arc_load[beam]),
            .context_load,
            .point_data(point_data[beam]),
            .scalar_data(scalar_data[beam]),
            .origin_data(origin_data[beam]),
            .aperture,
            .distance(distance[beam]),
            .coordinate(coordinate[beam])
        );
    end

    // EMISSION BUFFER WRITES
    // Entry {slot, k} holds channel k. A job reaches its weight stage 21 cycles and its position
    // stage 37 cycles after its start, and the next job starts 44 cycles after it, so the slot of
    // each stage is taken from the job at its transmit item.
    logic [1:0]       weight_slot;
    logic [4:0]       weight_channel, position_channel;
    logic             weight_write, position_write;
    logic             range_write_early;
    logic [3:0][10:0] beam_highest, beam_lowest;
    logic [3:0][8:0]  position_index;
    logic [3:0][7:0]  position_frac, position_phase;

    assign weight_write      = token_valid[WEIGHT_STAGE] && !token_transmit[WEIGHT_STAGE];
    assign position_write    = token_valid[POSITION_STAGE] && !token_transmit[POSITION_STAGE];
    assign range_write_early = token_valid[POSITION_STAGE - 1] && !token_transmit[POSITION_STAGE - 1];

    always_ff @(posedge clk) begin
        if (token_valid[WEIGHT_STAGE] && token_transmit[WEIGHT_STAGE]) begin
            weight_slot    <= job_slot;
            weight_channel <= '0;
        end else if (weight_write) begin
            weight_channel <= weight_channel + 1'b1;
        end

        if (token_valid[POSITION_STAGE] && token_transmit[POSITION_STAGE]) begin
            position_slot    <= job_slot;
            position_channel <= '0;
        end else if (position_write) begin
            position_channel <= position_channel + 1'b1;
        end
    end

    // EMISSION READS
    // Beam b reads its 32 entries from 8b cycles after emit, one per cycle. Emissions are at least
    // 48 cycles apart, so each beam finishes one pixel before it starts the next.
    logic [3:0]      reading;
    logic [3:0][1:0] read_slot;
    logic [3:0][4:0] read_channel;
    logic [3:0]      beam_begin;

    assign beam_begin = {reading[2:0] & {read_channel[2] == 5'd7, read_channel[1] == 5'd7, read_channel[0] == 5'd7}, emit};

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            reading <= '0;
        end else begin
            for (int beam = 0; beam < 4; beam++) begin
                if (beam_begin[beam])                                   reading[beam] <= 1'b1;
                else if (reading[beam] && read_channel[beam] == 5'd31) reading[beam] <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (emit) read_slot[0] <= emit_slot;
        for (int beam = 1; beam < 4; beam++) begin
            if (beam_begin[beam]) read_slot[beam] <= read_slot[beam - 1];
        end

        for (int beam = 0; beam < 4; beam++) begin
            if (beam_begin[beam]) read_channel[beam] <= '0;
            else                  read_channel[beam] <= read_channel[beam] + 1'b1;
        end
    end

    assign release_slot    = reading[3] && read_channel[3] == 5'd31;
    assign release_slot_id = read_slot[3];

    // BUS
    // The buffer read takes two cycles, so valid and channel follow the read by two.
    logic [3:0]      valid_delay;
    logic [3:0][4:0] channel_delay;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            valid_delay <= '0;
            bus_valid   <= '0;
        end else begin
            valid_delay <= reading;
            bus_valid   <= valid_delay;
        end
    end

    always_ff @(posedge clk) begin
        channel_delay <= read_channel;
        bus_channel   <= channel_delay;
    end

    // The bus copies carry these bits without any decode, because a decode ahead of the copies
    // is shared by synthesis across the die and one behind them crowds the channel unit regions.
    // The channel is split into two one-hot groups a stage earlier, so that each load bit is a
    // single gate of two registers wherever the placer puts it.
    logic [3:0][3:0] load_group;     // valid and channel bits 4:3
    logic [3:0][7:0] load_member;    // channel bits 2:0

    for (genvar beam = 0; beam < 4; beam++) begin : load
        logic [4:0] read;

        assign read = read_channel[beam];

        always_ff @(posedge clk or posedge rst) begin
            if (rst) begin
                load_group[beam]          <= '0;
                load_member[beam]         <= '0;
                bus_load[32 * beam +: 32] <= '0;
            end else begin
                for (int group = 0; group < 4; group++)
                    load_group[beam][group] <= reading[beam] && read[4:3] == 2'(group);
                for (int member = 0; member < 8; member++)
                    load_member[beam][member] <= read[2:0] == 3'(member);
                for (int unit = 0; unit < 32; unit++)
                    bus_load[32 * beam + unit] <= load_group[beam][unit / 8] && load_member[beam][unit % 8];
            end
        end
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) bus_begin <= 1'b0;
        else     bus_begin <= load_group[0][3] && load_member[0][7];
    end

    // EMISSION BUFFERS AND POSITIONS
    for (genvar beam = 0; beam < 4; beam++) begin : beams_out
        delay_position positions (
            .clk,
            .distance(distance[beam]),
            .transmit_item(token_valid[DISTANCE_STAGE] && token_transmit[DISTANCE_STAGE]),
            .latency,
            .latency_lagged,
            .index(position_index[beam]),
            .frac(position_frac[beam]),
            .phase(position_phase[beam]),
            .range_write_early(range_write_early),
            .range_first_early(token_transmit[POSITION_STAGE]),
            .highest(beam_highest[beam]),
            .lowest(beam_lowest[beam])
        );

        assign window_address[beam] = coordinate[beam];

        // Each pair of buffers takes its own registered copy of the write strobes, which feed the
        // byte enables of the block RAMs.
        (* keep *) logic weight_strobe, position_strobe;

        (* keep *)
        always_ff @(posedge clk) begin
            weight_strobe   <= token_valid[WEIGHT_STAGE - 1] && !token_transmit[WEIGHT_STAGE - 1];
            position_strobe <= range_write_early;
        end

        delay_ram #(.ADDRESS_WIDTH(7), .LANES(1), .LANE_WIDTH(32)) weight_buffer (
            .clk, .write_enable(weight_strobe), .write_address({weight_slot, weight_channel}),
            .write_data(window_data[beam]), .read_address({read_slot[beam], read_channel[beam]}),
            .read_data({bus_weight_h[beam], bus_weight_f[beam]})
        );

        delay_ram #(.ADDRESS_WIDTH(7), .LANES(1), .LANE_WIDTH(25)) position_buffer (
            .clk, .write_enable(position_strobe), .write_address({position_slot, position_channel}),
            .write_data({position_index[beam], position_frac[beam], position_phase[beam]}),
            .read_address({read_slot[beam], read_channel[beam]}),
            .read_data({bus_index[beam], bus_frac[beam], bus_phase[beam]})
        );
    end

    // READ INDEX RANGE
    // Each beam keeps its running range next to its positions, with strobes it registers itself
    // from the early ones here. The beam ranges are then copied to the centre without logic, the
    // four are compared at once, and the registered pick is applied as the slot completes, three
    // cycles after the last position. The beam ranges hold still from the cycle after the last
    // position until the next job writes its first one, so the pick still matches its values.
    assign position_done = token_valid[RANGE_STAGE] && token_last[RANGE_STAGE];

    always_ff @(posedge clk) begin
        range_highest  <= beam_highest;
        range_lowest   <= beam_lowest;
        chosen_highest <= largest(range_highest);
        chosen_lowest  <= smallest(range_lowest);
    end

`ifndef SYNTHESIS
    // CHECKS
    always_ff @(posedge clk or posedge rst) begin
        if (!rst) begin
            if (line_begin) assert (!busy && token_valid == '0)
                else $error("line_begin while a job is in flight");
            if (emit) assert (emit_ready && slot_complete[emit_slot] && !reading[0])
                else $error("emission of pixel %0d before it is complete", emit_pixel);
        end
    end
`endif
endmodule
