// Both band buffers of one channel, with interpolation and phase rotation for four beams.
module channel_unit #(
    parameter int CHANNEL = 0,
    parameter bit SLICED  = 1'b0        // every bus slot carries the fields of the loading beam
) (
    input  logic        clk,
    input  logic        rst,

    // BUFFER WRITE
    input  logic        write_enable,
    input  logic [8:0]  write_address,
    input  logic [33:0] write_fund,        // {I[16:0], Q[16:0]}
    input  logic [33:0] write_harm,

    // DELAY BUS
    input  logic [3:0]  bus_load,          // this channel's entry, one bit per beam
    input  logic        bus_begin,         // channel 31 of beam 0
    input  logic [35:0] bus_index,
    input  logic [31:0] bus_frac,
    input  logic [31:0] bus_phase,
    input  logic [63:0] bus_weight_f,
    input  logic [63:0] bus_weight_h,

    // PHASOR TABLE
    output logic [7:0]  table_address,
    input  logic signed [17:0] table_cosine,  // COS256, one cycle after table_address

    output logic        out_valid,
    output logic signed [17:0] out_fund_i,
    output logic signed [17:0] out_fund_q,
    output logic signed [17:0] out_harm_i,
    output logic signed [17:0] out_harm_q
);
    localparam logic [5:0] LAST_STEP = 6'd46;

    // Every flip-flop of the unit, the data registers included, takes rst, the unit's own reset
    // leaf, so the unit region holds one control set (floorplan note, Flip-flop control sets).

    // DELAY BUS LATCH
    // One entry per beam. Beam b of channel k is on the bus in emission cycle 8b + k, or a cycle
    // later behind the beamformer's distribution tree, and the processing below reads it only in
    // cycles 8b + 34 to 8b + 45, inside the interval from its own load (8b + 32 at the latest) to
    // the next pixel's load (8b + 49 at the earliest). Distributed RAM without reset, one memory
    // per field. At most one beam loads in a cycle, so the loading beam is the write address.
    (* ram_style = "distributed" *) logic [8:0]  index [4];
    (* ram_style = "distributed" *) logic [7:0]  frac [4];
    (* ram_style = "distributed" *) logic [7:0]  phase [4];
    (* ram_style = "distributed" *) logic [15:0] weight_f [4];
    (* ram_style = "distributed" *) logic [15:0] weight_h [4];
    logic [3:0]  load;
    logic [1:0]  load_beam;
    logic [56:0] entry;             // {weight_h, weight_f, phase, frac, index}

    assign load      = bus_load;
    assign load_beam = {load[3] | load[2], load[3] | load[1]};

    // With SLICED the beamformer's copies select the loading beam, so the write data needs no
    // selector here.
    if (SLICED) begin : g_sliced
        assign entry = {bus_weight_h[15:0], bus_weight_f[15:0], bus_phase[7:0], bus_frac[7:0], bus_index[8:0]};

        logic unused_slots;
        assign unused_slots = &{1'b0, bus_weight_h[63:16], bus_weight_f[63:16], bus_phase[31:8], bus_frac[31:8],
                                bus_index[35:9]};
    end else begin : g_selected
        assign entry = {bus_weight_h[16*load_beam +: 16], bus_weight_f[16*load_beam +: 16], bus_phase[8*load_beam +: 8],
                        bus_frac[8*load_beam +: 8], bus_index[9*load_beam +: 9]};
    end

    always_ff @(posedge clk) begin
        if (|load) begin
            index[load_beam]    <= entry[8:0];
            frac[load_beam]     <= entry[16:9];
            phase[load_beam]    <= entry[24:17];
            weight_f[load_beam] <= entry[40:25];
            weight_h[load_beam] <= entry[56:41];
        end
    end

    // PROCESSING STEPS
    // Step s is emission cycle s + 32. Beam b's fundamental job starts at step 8b + 8 and its
    // harmonic job at 8b + 12, so sub = step mod 8 names the phase within a beam.
    // Without keep these registers lose their names, take one from a neighbouring net such as the
    // copy's begin bit, and the floorplan places them with that copy instead of this unit.
    (* keep *) logic running;
    logic       begin_pixel;
    (* keep *) logic [5:0] step;
    logic       running_next;
    logic [5:0] step_next, step_ahead;
    logic [2:0] sub_next, sub_ahead;

    assign begin_pixel  = bus_begin;
    assign running_next = begin_pixel || (running && step != LAST_STEP);
    // The sums are formed from step alone and begin_pixel only selects among them, because it
    // arrives late from the distribution tree.
    assign step_next    = begin_pixel ? 6'd0 : running ? step + 6'd1 : step;
    assign step_ahead   = begin_pixel ? 6'd1 : running ? step + 6'd2 : step + 6'd1;
    assign sub_next     = step_next[2:0];
    assign sub_ahead    = step_ahead[2:0];

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            running <= 1'b0;
            step    <= LAST_STEP;
        end else begin
            running <= running_next;
            step    <= step_next;
        end
    end

    // CONTROLS
    // Every select and load enable below is decoded from the next step and registered, so the step
    // counter drives only these registers and no decode lies on a data path. The sample registers
    // run a step ahead of the multipliers, and so do the controls of their operand registers.
    logic [1:0] index_beam;      // beam of the buffer address loads at sub 2 and 6
    logic [1:0] table_beam;      // beam of the phasor address loads, two steps ahead of its jobs
    logic [2:0] table_octet;
    logic [1:0] job_beam_ahead;  // beam of the next step's job, 8b + 8 to 8b + 15
    logic       weight_harmonic_ahead, even_ahead;
    logic       harmonic, quadrature;  // sample select of the next step
    logic       odd, table_load, table_harmonic, table_sine;
    logic       read_start, take_fund_0, take_fund_1, take_harm_0, take_harm_1;
    logic       take_interp_q, take_interp_i, take_phasor_c, take_phasor_s;
    logic       b1_product, b1_sine, negate;
    logic       take_fund_q, take_fund_i, take_harm_q, take_harm_i;
    // Kept, because only unit 0's valid has a load and every unit must hold the same flip-flops.
    (* keep *) logic output_valid;

    assign table_octet = begin_pixel ? 3'd0 : running ? 3'((step + 6'd3) >> 3) : 3'((step + 6'd2) >> 3);

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            index_beam            <= '0;
            table_beam            <= '0;
            job_beam_ahead        <= '0;
            weight_harmonic_ahead <= 1'b0;
            even_ahead            <= 1'b0;
            harmonic              <= 1'b0;
            quadrature            <= 1'b0;
            odd                   <= 1'b0;
            table_load            <= 1'b0;
            table_harmonic        <= 1'b0;
            table_sine            <= 1'b0;
            read_start            <= 1'b0;
            take_fund_0           <= 1'b0;
            take_fund_1           <= 1'b0;
            take_harm_0           <= 1'b0;
            take_harm_1           <= 1'b0;
            take_interp_q         <= 1'b0;
            take_interp_i         <= 1'b0;
            take_phasor_c         <= 1'b0;
            take_phasor_s         <= 1'b0;
            b1_product            <= 1'b0;
            b1_sine               <= 1'b0;
            negate                <= 1'b0;
            take_fund_q           <= 1'b0;
            take_fund_i           <= 1'b0;
            take_harm_q           <= 1'b0;
            take_harm_i           <= 1'b0;
            output_valid          <= 1'b0;
        end else begin
            index_beam            <= step_next[4:3];
            table_beam            <= 2'(table_octet - 3'd1);
            job_beam_ahead        <= 2'(step_ahead[5:3] - 3'd1);
            weight_harmonic_ahead <= step_ahead[2];
            even_ahead            <= !step_ahead[0];
            harmonic              <= sub_ahead == 3'd0 || sub_ahead == 3'd3 || sub_ahead == 3'd5 || sub_ahead == 3'd6;
            quadrature            <= sub_ahead == 3'd2 || sub_ahead == 3'd3 || sub_ahead == 3'd6 || sub_ahead == 3'd7;
            odd                   <= sub_next[0];
            table_load            <= !sub_next[0];
            table_harmonic        <= sub_next[2:1] == 2'b01 || sub_next[2:1] == 2'b10;
            table_sine            <= !sub_next[1];
            read_start            <= sub_next[1:0] == 2'd2;
            take_fund_0           <= sub_next == 3'd4;
            take_fund_1           <= sub_next == 3'd5;
            take_harm_0           <= sub_next == 3'd0;
            take_harm_1           <= sub_next == 3'd1;
            take_interp_q         <= sub_next[1:0] == 2'd2;
            take_interp_i         <= sub_next[1:0] == 2'd0;
            take_phasor_c         <= sub_next[1:0] == 2'd3;
            take_phasor_s         <= sub_next[1:0] == 2'd1;
            b1_product            <= sub_next[1:0] == 2'd1;
            b1_sine               <= sub_next[1:0] == 2'd2;
            negate                <= !sub_next[1];
            take_fund_q           <= sub_next == 3'd7;
            take_fund_i           <= sub_next == 3'd1;
            take_harm_q           <= sub_next == 3'd3;
            take_harm_i           <= sub_next == 3'd5;
            output_valid          <= running_next && sub_next == 3'd6 && step_next >= 6'd22;
        end
    end

    // BUFFERS
    // The scheduler keeps reads off the address being written, so no collision logic is wanted.
    // The write and the read register of the block RAM take no rst, nor do the multipliers' own
    // input and output registers.
    (* no_rw_check *) logic [35:0] buffer_fund [512];
    (* no_rw_check *) logic [35:0] buffer_harm [512];
    logic [8:0]  read_address;
    logic [35:0] word_fund, word_harm;

    always_ff @(posedge clk) begin
        if (write_enable) begin
            buffer_fund[write_address] <= {write_fund[33], write_fund[33:17], write_fund[16], write_fund[16:0]};
            buffer_harm[write_address] <= {write_harm[33], write_harm[33:17], write_harm[16], write_harm[16:0]};
        end
        word_fund <= buffer_fund[read_address];
        word_harm <= buffer_harm[read_address];
    end

    // Index n at sub 2 (fundamental) and 6 (harmonic), then n + 1.
    always_ff @(posedge clk or posedge rst) begin
        if (rst)             read_address <= '0;
        else if (read_start) read_address <= index[index_beam];
        else                 read_address <= read_address + 9'd1;
    end

    // SAMPLE PAIRS
    // Each buffer word goes straight into a register, because the block RAM's clock-to-output
    // leaves no room for a multiplexer before it. The sign copies in bits 35 and 17 are dropped.
    logic [33:0] fund_0, fund_1, harm_0, harm_1;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            fund_0 <= '0;
            fund_1 <= '0;
            harm_0 <= '0;
            harm_1 <= '0;
        end else begin
            if (take_fund_0) fund_0 <= {word_fund[34:18], word_fund[16:0]};
            if (take_fund_1) fund_1 <= {word_fund[34:18], word_fund[16:0]};
            if (take_harm_0) harm_0 <= {word_harm[34:18], word_harm[16:0]};
            if (take_harm_1) harm_1 <= {word_harm[34:18], word_harm[16:0]};
        end
    end

    // SAMPLE HALVES
    // b0 of the next step, and b1 - b0 for its difference, registered so that the selectors and
    // the subtraction stay off the multiplier operand paths.
    logic signed [16:0] low_half, high_half, low;
    logic signed [17:0] difference;
    logic [33:0]        sample_0, sample_1;

    assign sample_0  = harmonic ? harm_0 : fund_0;
    assign sample_1  = harmonic ? harm_1 : fund_1;
    assign low_half  = quadrature ? $signed(sample_0[16:0]) : $signed(sample_0[33:17]);
    assign high_half = quadrature ? $signed(sample_1[16:0]) : $signed(sample_1[33:17]);

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            low        <= '0;
            difference <= '0;
        end else begin
            low        <= low_half;
            difference <= 18'(high_half) - 18'(low_half);
        end
    end

    // LATCH READS
    // The fraction and weight of the next step, read from the latch a step early.
    logic [7:0]  fraction;
    logic [15:0] weight;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            fraction <= '0;
            weight   <= '0;
        end else begin
            fraction <= even_ahead ? frac[job_beam_ahead] : 8'd0;
            weight   <= weight_harmonic_ahead ? weight_h[job_beam_ahead] : weight_f[job_beam_ahead];
        end
    end

    // MULTIPLIER 0 OPERANDS
    // Per job: (b1 - b0).Q x f, w x cos, (b1 - b0).I x f, w x sin. The A operand is registered a
    // step ahead, the B operand is f from the latch or the registered table word. b0 feeds the
    // difference in odd steps and the interpolation adder in even steps.
    logic signed [17:0] operand_a0, operand_b0;
    logic signed [17:0] table_word;
    logic               table_odd;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            operand_a0 <= '0;
            table_word <= '0;
            table_odd  <= 1'b1;
        end else begin
            if (odd) operand_a0 <= difference;
            else     operand_a0 <= $signed({2'b00, weight});

            table_word <= table_cosine;
            table_odd  <= odd;
        end
    end

    // The table word is masked in the steps after an odd one, so that f joins it through an OR
    // gate. The mask sits after the register, because the route from the phasor table's block RAM
    // leaves no room for a LUT before it.
    assign operand_b0 = (table_odd ? 18'sd0 : table_word) | $signed({10'd0, fraction});

    // Cosine at sub 6 and 2, sine at sub 0 and 4, as COS256 a quarter turn back.
    logic [7:0] table_phase;

    assign table_phase = table_harmonic ? {phase[table_beam][6:0], 1'b0} : phase[table_beam];

    always_ff @(posedge clk or posedge rst) begin
        if (rst)             table_address <= '0;
        else if (table_load) table_address <= {table_phase[7:6] - {1'b0, table_sine}, table_phase[5:0]};
    end

    logic signed [35:0] product_0;

    dsp_mult multiplier_0 (.clk(clk), .ce(1'b1), .a(operand_a0), .b(operand_b0), .p(product_0));

    // INTERPOLATED SAMPLE AND APODIZED PHASOR
    // An interpolated sample lies between b0 and b1, so 17 bits of the sum and of the shifted
    // product (bits 24:8) are exact.
    logic signed [16:0] interp_i, interp_q;
    logic signed [17:0] phasor_c, phasor_s;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            interp_q <= '0;
            interp_i <= '0;
            phasor_c <= '0;
            phasor_s <= '0;
        end else begin
            if (take_interp_q) interp_q <= 17'(low + $signed(product_0[24:8]));
            if (take_interp_i) interp_i <= 17'(low + $signed(product_0[24:8]));
            if (take_phasor_c) phasor_c <= product_0[33:16];
            if (take_phasor_s) phasor_s <= product_0[33:16];
        end
    end

    // MULTIPLIER 1
    // Per job: Qi x pc, Ii x ps, Qi x ps, Ii x pc, four steps after multiplier 0. The first ps is
    // taken from multiplier 0 in the step it appears, a step before its register holds it.
    logic signed [17:0] operand_b1;
    logic signed [35:0] product_1;

    assign operand_b1 = b1_product ? product_0[33:16] : b1_sine ? phasor_s : phasor_c;

    dsp_mult multiplier_1 (
        .clk(clk), .ce(1'b1),
        .a(18'(odd ? interp_i : interp_q)),
        .b(operand_b1),
        .p(product_1)
    );

    // ROTATED OUTPUT
    // previous holds Qi pc for oQ and the inverted Qi ps for oI, whose carry in completes the
    // negation. The constant 1 below bit 0 turns negate into that carry. Only bits 33:16 of the
    // 37-bit results are kept, so a 34-bit adder is exact.
    logic [33:0] previous;
    logic [34:0] total;

    // Kept, so that the result registers keep the unit's name rather than an adder tree's, and the
    // floorplan finds them.
    (* keep *) logic signed [17:0] result_fund_i, result_fund_q, result_harm_i, result_harm_q;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) previous <= '0;
        else     previous <= product_1[33:0] ^ {34{negate}};
    end

    assign total = {product_1[33:0], 1'b1} + {previous, negate};

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            result_fund_q <= '0;
            result_fund_i <= '0;
            result_harm_q <= '0;
            result_harm_i <= '0;
        end else begin
            if (take_fund_q) result_fund_q <= total[34:17];
            if (take_fund_i) result_fund_i <= total[34:17];
            if (take_harm_q) result_harm_q <= total[34:17];
            if (take_harm_i) result_harm_i <= total[34:17];
        end
    end

    assign out_fund_i = result_fund_i;
    assign out_fund_q = result_fund_q;
    assign out_harm_i = result_harm_i;
    assign out_harm_q = result_harm_q;

    assign out_valid = output_valid;

`ifndef SYNTHESIS
    // CHECKS
    // Every latch read must see the entry loaded for the pixel being processed.
    int loads [4];
    int pixels;
    logic [2:0] sub;

    assign sub = step[2:0];

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            loads  <= '{default: 0};
            pixels <= 0;
        end else begin
            assert ($onehot0(load)) else $error("channel %0d loaded beams %b in one cycle", CHANNEL, load);
            for (int beam = 0; beam < 4; beam++) if (load[beam]) loads[beam] <= loads[beam] + 1;
            if (begin_pixel) pixels <= pixels + 1;

            if (running && sub[1:0] == 2'd2 && step <= 6'd30)
                assert (loads[index_beam] == pixels)
                    else $error("channel %0d read the index of beam %0d outside its latch lifetime", CHANNEL, index_beam);
            if (running && !sub[0] && step >= 6'd6 && step <= 6'd36)
                assert (loads[table_beam] == pixels)
                    else $error("channel %0d read the phase of beam %0d outside its latch lifetime", CHANNEL, table_beam);
            if (running && sub[0] && step >= 6'd7 && step <= 6'd37)
                assert (loads[job_beam_ahead] == pixels)
                    else $error("channel %0d read the fraction or weight of beam %0d outside its latch lifetime",
                                CHANNEL, job_beam_ahead);
        end
    end
`endif

    logic unused;
    assign unused = &{1'b0, product_0[35:34], product_0[25], product_0[7:0], product_1[35:34], total[16:0]};
endmodule
