// Receive beamformer for 32 channels, four beams and two bands.
module beamformer (
    input  logic                clk_core,
    // Leaves of one reset tree, released in the same cycle: the scheduler, the delay unit and the
    // adder trees, each copy of the delay bus, and each channel unit (clock and reset plan, section
    // Reset trees).
    input  logic                rst_core,
    input  logic [5:0]          rst_copy,
    input  logic [31:0]         rst_unit,

    // BASEBAND
    input  logic                bb_valid,
    input  logic [27:0]         bb_index,
    input  logic [32*34-1:0]    bb_fund,
    input  logic [32*34-1:0]    bb_harm,

    // LINE
    input  logic                line_start,
    input  logic [27:0]         line_base,
    input  logic [4:0]          line_transmit,
    input  logic                line_invalid,
    input  logic [9:0]          pixel_count,
    input  logic [15:0]         tlat,
    output logic                line_busy,

    // TABLES
    input  logic                table_we,
    input  logic [3:0]          table_id,
    input  logic [11:0]         table_address,
    input  logic [31:0]         table_data,

    // BEAMS
    output logic                bf_valid,
    output logic [1:0]          bf_beam,
    output logic [8:0]          bf_pixel,
    output logic [4:0]          bf_transmit,
    output logic                bf_invalid,
    output logic signed [22:0]  bf_fund_i,
    output logic signed [22:0]  bf_fund_q,
    output logic signed [22:0]  bf_harm_i,
    output logic signed [22:0]  bf_harm_q
);
    localparam int CHANNELS = 32;

    // SCHEDULER
    logic        write_enable;
    logic [8:0]  write_address;
    logic        line_begin;
    logic [9:0]  line_total;
    logic [8:0]  emit_pixel;
    logic        emit_ready;
    logic [10:0] need_index;
    logic [10:0] least_index;
    logic        emit;
    logic        result_valid;
    logic [3:0]  fault;

    pixel_scheduler scheduler (
        .clk             (clk_core),
        .rst             (rst_core),
        .line_start      (line_start),
        .line_base       (line_base),
        .line_transmit   (line_transmit),
        .line_invalid    (line_invalid),
        .pixel_count     (pixel_count),
        .line_busy       (line_busy),
        .bb_valid        (bb_valid),
        .bb_index        (bb_index),
        .write_enable    (write_enable),
        .write_address   (write_address),
        .line_begin      (line_begin),
        .line_total      (line_total),
        .emit_pixel      (emit_pixel),
        .emit_ready      (emit_ready),
        .need_index      (need_index),
        .least_index     (least_index),
        .emit            (emit),
        .result_valid    (result_valid),
        .result_beam     (bf_beam),
        .result_pixel    (bf_pixel),
        .result_transmit (bf_transmit),
        .result_invalid  (bf_invalid),
        .fault           (fault)
    );

    // DELAY GENERATORS
    // Kept, so that the bus registers keep bus names. Otherwise they take names from the loading
    // beam decode, and the floorplan would count them with a copy.
    (* keep *) logic [3:0]  bus_valid;
    (* keep *) logic [19:0] bus_channel;
    logic [127:0] bus_load;          // beam b, channel c at 32 b + c
    logic        bus_begin;
    logic [35:0] bus_index;
    logic [31:0] bus_frac, bus_phase;
    logic [63:0] bus_weight_f, bus_weight_h;

    delay_unit delays (
        .clk           (clk_core),
        .rst           (rst_core),
        .table_we      (table_we),
        .table_id      (table_id),
        .table_address (table_address),
        .table_data    (table_data),
        .line_begin    (line_begin),
        .line_transmit (line_transmit),
        .line_total    (line_total),
        .tlat          (tlat),
        .emit_pixel    (emit_pixel),
        .emit_ready    (emit_ready),
        .need_index    (need_index),
        .least_index   (least_index),
        .emit          (emit),
        .bus_valid     (bus_valid),
        .bus_channel   (bus_channel),
        .bus_load      (bus_load),
        .bus_begin     (bus_begin),
        .bus_index     (bus_index),
        .bus_frac      (bus_frac),
        .bus_phase     (bus_phase),
        .bus_weight_f  (bus_weight_f),
        .bus_weight_h  (bus_weight_h)
    );

    // DISTRIBUTION
    // Copy 2 * tier + half of the delay bus and the buffer write port, where channel c is in tier
    // c % 3 and the right half holds channels 18 to 31. The keep attribute stops synthesis from
    // merging the six copies back into one.
    localparam int COPIES = 6;
    localparam int ENTRY = 57;       // one beam's fields, as the channel unit's latch entry

    function automatic int copy_of(int channel);
        return 2 * (channel % 3) + (channel >= 18 ? 1 : 0);
    endfunction

    function automatic logic [CHANNELS-1:0] members(int copy);
        logic [CHANNELS-1:0] mask;
        for (int channel = 0; channel < CHANNELS; channel++) mask[channel] = copy_of(channel) == copy;
        return mask;
    endfunction

    logic [ENTRY-1:0] bus_entry [4];
    logic             begin_early;
    logic [3:1]       beam_start;

    for (genvar beam = 0; beam < 4; beam++) begin : slot
        assign bus_entry[beam] = {bus_weight_h[16*beam +: 16], bus_weight_f[16*beam +: 16], bus_phase[8*beam +: 8],
                                  bus_frac[8*beam +: 8], bus_index[9*beam +: 9]};
    end

    // Beam 0 of channel 30 is on the bus a cycle before begin, so begin taken from it reaches the
    // units through both stages of the tree in the cycle the copies alone used to give it.
    assign begin_early = bus_valid[0] && bus_channel[4:0] == 5'd30;

    // Beam b + 1 starts on the bus a cycle after beam b has shown channel 7. The start of beam 0
    // is not needed, because beam 0 is the select when no other beam loads.
    for (genvar beam = 1; beam < 4; beam++) begin : start
        assign beam_start[beam] = bus_valid[beam - 1] && bus_channel[5 * (beam - 1) +: 5] == 5'd7;
    end

    logic [ENTRY-1:0] copy_entry [COPIES];
    logic             copy_write [COPIES];
    logic [8:0]       copy_address [COPIES];
    logic [3:0]       unit_load [CHANNELS];
    logic             unit_begin [CHANNELS];

    for (genvar copy = 0; copy < COPIES; copy++) begin : distribution
        // TRUNK
        // The first stage of the tree sits between the delay unit and the copy. Within one copy at
        // most one beam loads in a cycle, so it selects that beam's fields before its register and
        // the copy carries one entry. The loading beam is encoded and registered a cycle ahead,
        // from the channel that follows on the bus, so the long route from the delay unit ends in
        // a plain 4:1 select.
        localparam logic [CHANNELS-1:0] MEMBERS = members(copy);
        localparam logic [CHANNELS-1:0] FOLLOWING = MEMBERS >> 1;     // channel c + 1 is a member

        logic [3:1]       loading;
        logic [1:0]       loading_beam;
        logic [ENTRY-1:0] trunk_entry;
        logic             trunk_begin;

        for (genvar beam = 1; beam < 4; beam++) begin : any
            assign loading[beam] = (bus_valid[beam] && FOLLOWING[bus_channel[5 * beam +: 5]])
                                   || (MEMBERS[0] && beam_start[beam]);
        end

        (* keep *)
        always_ff @(posedge clk_core) loading_beam <= {loading[3] | loading[2], loading[3] | loading[1]};

`ifndef SYNTHESIS
        always_ff @(posedge clk_core) begin
            for (int beam = 0; beam < 4; beam++) begin
                if (|(bus_load[32 * beam +: 32] & MEMBERS))
                    assert (loading_beam == 2'(beam))
                        else $error("copy %0d selects beam %0d while beam %0d loads", copy, loading_beam, beam);
            end
        end
`endif

        (* keep *)
        always_ff @(posedge clk_core or posedge rst_copy[copy]) begin
            if (rst_copy[copy]) trunk_begin <= 1'b0;
            else                trunk_begin <= begin_early;
        end

        (* keep *)
        always_ff @(posedge clk_core) trunk_entry <= bus_entry[loading_beam];

        // COPY
        logic [ENTRY-1:0] entry;
        logic             write;
        logic [8:0]       address;

        (* keep *)
        always_ff @(posedge clk_core or posedge rst_copy[copy]) begin
            if (rst_copy[copy]) write <= 1'b0;
            else                write <= write_enable;
        end

        (* keep *)
        always_ff @(posedge clk_core) begin
            entry   <= trunk_entry;
            address <= write_address;
        end

        assign copy_entry[copy]   = entry;
        assign copy_write[copy]   = write;
        assign copy_address[copy] = address;

        // LOAD AND BEGIN PER UNIT
        for (genvar channel = 0; channel < CHANNELS; channel++) begin : unit
            if (copy_of(channel) == copy) begin : decode
                // Without keep here the begin flip-flops take a channel unit's name, and the
                // floorplan would miss them.
                (* keep *) logic [3:0] trunk_load;
                (* keep *) logic [3:0] load;
                (* keep *) logic       begin_pixel;

                (* keep *)
                always_ff @(posedge clk_core or posedge rst_copy[copy]) begin
                    if (rst_copy[copy]) begin
                        trunk_load  <= '0;
                        load        <= '0;
                        begin_pixel <= 1'b0;
                    end else begin
                        for (int beam = 0; beam < 4; beam++)
                            trunk_load[beam] <= bus_load[32 * beam + channel];
                        load        <= trunk_load;
                        begin_pixel <= trunk_begin;
                    end
                end

                assign unit_load[channel]  = load;
                assign unit_begin[channel] = begin_pixel;
            end
        end
    end

    // CHANNEL UNITS
    logic [CHANNELS-1:0]    unit_valid;
    logic [CHANNELS*18-1:0] fund_i, fund_q, harm_i, harm_q;
    logic [CHANNELS*8-1:0]  phasor_address;
    logic [CHANNELS*18-1:0] phasor_cosine;

    for (genvar channel = 0; channel < CHANNELS; channel++) begin : unit
        localparam int COPY = copy_of(channel);

        logic [ENTRY-1:0] unit_entry;

        assign unit_entry = copy_entry[COPY];

        channel_unit #(.CHANNEL(channel), .SLICED(1'b1)) channel_unit (
            .clk           (clk_core),
            .rst           (rst_unit[channel]),
            .write_enable  (copy_write[COPY]),
            .write_address (copy_address[COPY]),
            .write_fund    (bb_fund[34*channel +: 34]),
            .write_harm    (bb_harm[34*channel +: 34]),
            .bus_load      (unit_load[channel]),
            .bus_begin     (unit_begin[channel]),
            .bus_index     ({4{unit_entry[8:0]}}),
            .bus_frac      ({4{unit_entry[16:9]}}),
            .bus_phase     ({4{unit_entry[24:17]}}),
            .bus_weight_f  ({4{unit_entry[40:25]}}),
            .bus_weight_h  ({4{unit_entry[56:41]}}),
            .table_address (phasor_address[8*channel +: 8]),
            .table_cosine  (phasor_cosine[18*channel +: 18]),
            .out_valid     (unit_valid[channel]),
            .out_fund_i    (fund_i[18*channel +: 18]),
            .out_fund_q    (fund_q[18*channel +: 18]),
            .out_harm_i    (harm_i[18*channel +: 18]),
            .out_harm_q    (harm_q[18*channel +: 18])
        );
    end

    // PHASOR TABLES
    // Both units of a table share a tier and lie in neighbouring column groups. Table p < 15
    // serves channels c and c + 3 with c = 6 (p / 3) + p % 3, and table 15 serves channels 30
    // and 31. Port A takes the lower channel.
    for (genvar pair = 0; pair < CHANNELS / 2; pair++) begin : phasor
        localparam int LOWER = pair < 15 ? 6 * (pair / 3) + pair % 3 : 30;
        localparam int UPPER = pair < 15 ? LOWER + 3 : 31;

        phasor_table table_pair (
            .clk       (clk_core),
            .address_a (phasor_address[8*LOWER +: 8]),
            .cosine_a  (phasor_cosine[18*LOWER +: 18]),
            .address_b (phasor_address[8*UPPER +: 8]),
            .cosine_b  (phasor_cosine[18*UPPER +: 18])
        );
    end

    // ADDER TREES
    // The units run in lockstep, so the valid of unit 0 stands for all of them.
    logic harm_valid;

    adder_tree #(.INPUTS(CHANNELS), .WIDTH(18)) fund_tree (
        .clk       (clk_core),
        .rst       (rst_core),
        .in_valid  (unit_valid[0]),
        .in_i      (fund_i),
        .in_q      (fund_q),
        .out_valid (result_valid),
        .out_i     (bf_fund_i),
        .out_q     (bf_fund_q)
    );

    adder_tree #(.INPUTS(CHANNELS), .WIDTH(18)) harm_tree (
        .clk       (clk_core),
        .rst       (rst_core),
        .in_valid  (unit_valid[0]),
        .in_i      (harm_i),
        .in_q      (harm_q),
        .out_valid (harm_valid),
        .out_i     (bf_harm_i),
        .out_q     (bf_harm_q)
    );

    assign bf_valid = result_valid;

    // The fault flags have no port at the unit boundary and are checked by assertions in the scheduler.
    logic unused;
    assign unused = &{1'b0, unit_valid[CHANNELS-1:1], harm_valid, fault};
endmodule
