// Transmit sequencer: HV mux load, per-channel delays and the shared pulse pattern.
module transmit_sequencer #(
    parameter int MUX_HALF_PERIOD = 2,     // clk_tx cycles per hvmux_clk half period
    parameter int EDGE_GROUPS = 1          // channel groups of each pulser edge
) (
    // CORE SIDE
    input  logic        clk_core,
    input  logic        rst_core,          // asynchronous, core processing
    input  logic [1:0]  rst_core_edge,     // same tree, the pattern write copies of each edge
    input  logic        command_valid,     // accepted while command_idle
    input  logic [4:0]  command_transmit,
    output logic        command_idle,
    output logic        answer_valid,
    output logic        answer_fired,
    output logic        transmit_ready,    // command crossing out of reset
    output logic        transmit_stopped,  // no command or transmit in progress
    input  logic        permit,            // registered in clk_core
    input  logic [6:0]  pulse_length,      // quasi-static, written while stopped
    input  logic [15:0] mux_settle,        // quasi-static, clk_tx cycles
    input  logic        table_we,
    input  logic [3:0]  table_id,
    input  logic [11:0] table_address,
    input  logic [31:0] table_data,

    // TRANSMIT SIDE
    input  logic        clk_tx,
    // Leaves of one reset tree, asynchronous and released in the same cycle: the sequence registers
    // and edge copies, and the copies and channels of each channel group, leaf e * EDGE_GROUPS + g
    // for group g of edge e (clock and reset plan, section Reset trees).
    input  logic        rst_tx,
    input  logic        rst_tx_permit,     // same tree, the permit synchronizer
    input  logic [2*EDGE_GROUPS-1:0] rst_tx_edge,
    output logic [63:0] pulser_d,          // D of the pulser I/O registers
    output logic        hvmux_clk,
    output logic        hvmux_data,
    output logic        hvmux_latch,
    output logic        hvmux_clear_n      // low opens every switch
);
    localparam int SLOT = 2 * MUX_HALF_PERIOD;
    localparam int PHASE_WIDTH = $clog2(SLOT);
    localparam logic [PHASE_WIDTH-1:0] PHASE_LAST = PHASE_WIDTH'(SLOT - 1);
    localparam logic [PHASE_WIDTH-1:0] PHASE_RISE = PHASE_WIDTH'(MUX_HALF_PERIOD);
    localparam logic [7:0] LAST_BIT_SLOT = 8'd128;
    localparam logic [7:0] LATCH_SLOT = 8'd130;
    localparam logic [11:0] FIRE_END = 12'd2117;    // last window closes at step 2112
    localparam int GROUP_CHANNELS = 16 / EDGE_GROUPS;

    localparam logic [3:0] TABLE_MUX = 4'd9;
    localparam logic [3:0] TABLE_DELAY = 4'd11;
    localparam logic [3:0] TABLE_PATTERN = 4'd12;

    // TABLES ON THE CORE SIDE
    // The delay and mux tables are read on clk_core when a command is prepared, and their
    // entries for the transmit cross as held data with the request. The register file accepts
    // a table write only while the transmit side reports stopped.
    logic [10:0] delay_table [1024];
    logic [31:0] mux_table [64];

    always_ff @(posedge clk_core) begin
        if (table_we && table_id == TABLE_DELAY && table_address[11:10] == 2'd0)
            delay_table[table_address[9:0]] <= table_data[10:0];
    end

    always_ff @(posedge clk_core) begin
        if (table_we && table_id == TABLE_MUX && table_address[11:6] == 6'd0)
            mux_table[table_address[5:0]] <= table_data;
    end

    // The pattern table has a copy in every channel beside its pulser bank. Its write is decoded
    // and registered here, then registered for each edge and again beside each channel group,
    // three cycles after the table bus (four after the register file, whose write reaches this unit
    // through a registered copy), so the table bus never reaches the die's edges in one cycle.
    logic       pattern_write;
    logic [5:0] pattern_address;
    logic [1:0] pattern_value;

    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core) pattern_write <= 1'b0;
        else          pattern_write <= table_we && table_id == TABLE_PATTERN && table_address[11:6] == 6'd0;
    end

    always_ff @(posedge clk_core) begin
        pattern_address <= table_address[5:0];
        pattern_value   <= table_data[1:0];
    end

    // COMMAND PREPARATION
    logic        link_valid, link_idle;
    logic [4:0]  prepare_transmit;
    logic        preparing;
    logic        refusing;                 // command taken while the crossing is in reset
    logic [5:0]  read_count;
    logic        read_valid;
    logic [1:0]  read_half;                // read_valid for the delays of channels 0-15 and 16-31
    logic [10:0] delay_read;
    logic [10:0] delay_word;
    logic [31:0] mux_read;
    logic [63:0] held_group;

    assign command_idle = link_idle && !preparing && !link_valid;

    always_ff @(posedge clk_core) begin
        delay_read <= delay_table[{prepare_transmit, read_count[4:0]}];
        mux_read   <= mux_table[{prepare_transmit, read_count[0]}];
    end

    // A command taken while the crossing is in reset is refused in the next cycle and its
    // preparation cancelled. Only the refusing register samples transmit_ready, because it falls
    // asynchronously with a reset and two registers deciding from it could disagree.
    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core) begin
            preparing        <= 1'b0;
            refusing         <= 1'b0;
            prepare_transmit <= '0;
            read_count       <= '0;
            read_valid       <= 1'b0;
            read_half        <= '0;
            link_valid       <= 1'b0;
        end else begin
            link_valid   <= 1'b0;
            refusing     <= command_valid && command_idle && !transmit_ready;
            read_valid   <= preparing && !refusing && read_count != 6'd32;
            read_half[0] <= preparing && !refusing && read_count < 6'd16;
            read_half[1] <= preparing && !refusing && read_count >= 6'd16 && read_count != 6'd32;

            if (command_valid && command_idle) begin
                preparing        <= 1'b1;
                prepare_transmit <= command_transmit;
                read_count       <= '0;
            end else if (refusing) begin
                preparing <= 1'b0;
            end else if (preparing) begin
                if (read_count != 6'd32) read_count <= read_count + 1'b1;
                if (read_count == 6'd32 && !read_valid) begin
                    preparing  <= 1'b0;
                    link_valid <= 1'b1;
                end
            end
        end
    end

    // Read data arrives one cycle after its address, when read_count has moved on to c + 1.
    always_ff @(posedge clk_core) begin
        if (read_valid) begin
            if (read_count == 6'd1) held_group[31:0]  <= mux_read;
            if (read_count == 6'd2) held_group[63:32] <= mux_read;
        end
    end

    // The delays of each edge shift into a chain of their own beside that edge's relay, under
    // an enable copied beside the chain, so no register drives both chains or reaches across the
    // die. The delay word is registered once after the block RAM for the same reason, and the
    // last delay still settles in the cycle before the request toggle flips.
    always_ff @(posedge clk_core) delay_word <= delay_read;

    for (genvar e = 0; e < 2; e++) begin : held
        (* keep *) logic shift;
        logic [10:0] delay [16];

        (* keep *)
        always_ff @(posedge clk_core) shift <= read_half[e];

        always_ff @(posedge clk_core) begin
            if (shift) begin
                delay[15] <= delay_word;
                for (int c = 0; c < 15; c++) delay[c] <= delay[c + 1];
            end
        end
    end

    // COMMAND CROSSING
    logic       request;
    logic       link_ready;
    logic       respond_fired;
    logic       link_answer_valid;

    transmit_link link (
        .clk_core, .rst_core,
        .command_valid(link_valid), .command_idle(link_idle),
        .answer_valid(link_answer_valid), .answer_fired, .core_ready(transmit_ready),
        .clk_tx, .rst_tx,
        .request, .respond_fired, .tx_ready(link_ready)
    );

    // The link holds no command while one is refused here, so the two answers never meet.
    assign answer_valid = link_answer_valid | refusing;

    // The placer may put the synchronizer far from the sequence, so the sequence decides from a
    // registered copy of the permit beside it. The pulser gate takes both, so a stop still reaches
    // the pins within the permit bound and a permit low for one cycle cannot reopen the gate.
    logic permit_tx;
    logic permit_seen;

    sync_bit permit_cross (.clk(clk_tx), .rst(rst_tx_permit), .d(permit), .q(permit_tx));

    always_ff @(posedge clk_tx or posedge rst_tx) begin
        if (rst_tx) permit_seen <= 1'b0;
        else        permit_seen <= permit_tx;
    end

    // SEQUENCE
    typedef enum logic [1:0] {IDLE, SHIFT, SETTLE, FIRE} state_t;

    state_t      state;
    logic        enable;
    logic [15:0] settle_count;
    logic        settle_last;              // settle_count is zero, registered a cycle ahead
    logic [7:0]  slot;
    logic [PHASE_WIDTH-1:0] phase;
    logic        slot_start;
    logic        bit_slot;                 // slot is 1 to LAST_BIT_SLOT, kept as a register
    logic        advance;                  // element steps on at this slot start, kept as a register
    logic [6:0]  element;
    logic [11:0] step;                     // a cycle ahead of the channels' view
    logic        stopped;
    logic        accept;
    logic        fire_ready;               // idle with the permit seen high, kept as a register
    logic        firing;                   // state is FIRE, kept as a register for its fanout
    logic        gating;                   // state is SETTLE or FIRE, the window of the pulser gate

    // Transmit settings, loaded one cycle after the request is accepted
    logic        copy;
    logic [15:0] settle_length;
    logic        settle_zero;              // settle_length is zero
    logic        window_long;              // pulse length of two steps or more
    logic [5:0]  last_index;               // pulse length less one
    logic        length_nonzero;

    assign enable        = permit_seen & link_ready;
    assign slot_start    = phase == '0;
    assign respond_fired = fire_ready;
    assign accept        = request && respond_fired;

    // The channels see the step counter through two copy registers, so the counter runs a cycle
    // ahead of their view: it is already 1 in the first FIRE cycle.
    always_ff @(posedge clk_tx or posedge rst_tx) begin
        if (rst_tx) begin
            state          <= IDLE;
            settle_count   <= '0;
            settle_last    <= 1'b0;
            slot           <= '0;
            bit_slot       <= 1'b0;
            phase          <= '0;
            element        <= '0;
            step           <= '0;
            hvmux_clk      <= 1'b0;
            hvmux_latch    <= 1'b0;
            stopped        <= 1'b1;
            firing         <= 1'b0;
            gating         <= 1'b0;
            advance        <= 1'b0;
            fire_ready     <= 1'b0;
        end else begin
            // high in SHIFT at the start of every slot but the first
            advance <= state == SHIFT && phase == PHASE_LAST && enable;

            // the next state is IDLE and the next permit_seen high
            case (state)
                IDLE:         fire_ready <= permit_tx && !accept;
                SHIFT,SETTLE: fire_ready <= permit_tx && !enable;
                FIRE:         fire_ready <= permit_tx && (!enable || step == FIRE_END);
                default:      fire_ready <= permit_tx;
            endcase

            case (state)
                IDLE: begin
                    if (accept) begin
                        state    <= SHIFT;
                        slot     <= '0;
                        bit_slot <= 1'b0;
                        phase    <= '0;
                        element  <= 7'd127;
                        stopped  <= 1'b0;
                    end
                end

                SHIFT: begin
                    phase <= phase + 1'b1;
                    if (phase == PHASE_LAST) begin
                        phase    <= '0;
                        slot     <= slot + 1'b1;
                        bit_slot <= slot < LAST_BIT_SLOT;
                    end

                    // element advances at the start of each bit slot, three cycles ahead of its use
                    if (advance) element <= element - 1'b1;

                    if (slot_start && (bit_slot || slot == LAST_BIT_SLOT + 1'b1)) hvmux_clk <= 1'b0;
                    if (phase == PHASE_RISE && bit_slot) hvmux_clk <= 1'b1;
                    if (slot_start && slot == LATCH_SLOT) hvmux_latch <= 1'b1;
                    if (slot_start && slot == LATCH_SLOT + 1'b1) begin
                        hvmux_latch <= 1'b0;
                        state       <= SETTLE;
                        gating      <= 1'b1;
                    end

                    // The channels compare step four cycles late, so it must already be zero
                    // when a one-cycle settle begins.
                    settle_count <= settle_length;
                    settle_last  <= settle_zero;
                    step         <= '0;
                end

                // The end of the settle is decided a cycle ahead, because the counter lands
                // beside the held settings, far from the sequence.
                SETTLE: begin
                    settle_count <= settle_count - 1'b1;
                    settle_last  <= settle_count == 16'd1;
                    step         <= '0;
                    if (settle_last) begin
                        state  <= FIRE;
                        firing <= 1'b1;
                        step   <= 12'd1;
                    end
                end

                FIRE: begin
                    step <= step + 1'b1;
                    if (step == FIRE_END) begin
                        state   <= IDLE;
                        stopped <= 1'b1;
                        firing  <= 1'b0;
                        gating  <= 1'b0;
                    end
                end

                default: state <= IDLE;
            endcase

            // Losing the permit or the crossing ends the transmit at once and never latches a
            // partly shifted mux pattern.
            if (!enable && state != IDLE) begin
                state       <= IDLE;
                hvmux_clk   <= 1'b0;
                hvmux_latch <= 1'b0;
                stopped     <= 1'b1;
                firing      <= 1'b0;
                gating      <= 1'b0;
            end
        end
    end

    // TRANSMIT PARAMETERS
    // Copied a cycle after the request is accepted, from the held core registers and from the
    // quasi-static settings, so that none of them lies on the accept path. The core may prepare
    // its next command while this transmit runs, and keeps the held registers until it sees the
    // answer, at least two clk_core cycles later.
    logic [63:0] fields;                   // mux groups, rotated so that the top field is element's

    always_ff @(posedge clk_tx or posedge rst_tx) begin
        if (rst_tx) begin
            copy           <= 1'b0;
            settle_length  <= '0;
            settle_zero    <= 1'b1;
            length_nonzero <= 1'b0;
            window_long    <= 1'b0;
            last_index     <= '0;
        end else begin
            copy <= accept;
            if (copy) begin
                settle_length  <= mux_settle;
                settle_zero    <= mux_settle == '0;
                length_nonzero <= pulse_length != '0;
                window_long    <= pulse_length >= 7'd2;
                last_index     <= pulse_length > 7'd64 ? 6'd63 : 6'(pulse_length - 7'd1);
            end
        end
    end

    // HV MUX BITS
    // Element e is closed when e = 32 * G[t][k] + k. Elements are sent from 127 down to 0. The
    // group words rotate by one field with every step of element, so that the field of
    // k = element % 32 is always on top and no wide multiplexer lies behind element.
    // The fields sit beside the held groups they load from, away from the sequence, so their
    // load and rotate enables cross through registers of their own, a cycle after copy and
    // advance. The first bit is still ready at the first bit slot, with no cycle to spare.
    logic [1:0] field;
    logic       bit_next;
    (* keep *) logic fields_load, fields_step;

    (* keep *)
    always_ff @(posedge clk_tx or posedge rst_tx) begin
        if (rst_tx) begin
            fields_load <= 1'b0;
            fields_step <= 1'b0;
        end else begin
            fields_load <= copy;
            fields_step <= advance;
        end
    end

    always_ff @(posedge clk_tx) begin
        if (fields_load)      fields <= held_group;
        else if (fields_step) fields <= {fields[61:0], fields[63:62]};

        field    <= fields[63:62];
        bit_next <= field == element[6:5];
    end

    always_ff @(posedge clk_tx or posedge rst_tx) begin
        if (rst_tx) begin
            hvmux_data    <= 1'b0;
            hvmux_clear_n <= 1'b0;
        end else begin
            hvmux_clear_n <= 1'b1;
            if (state == SHIFT && slot_start && bit_slot) hvmux_data <= bit_next;
        end
    end

    // EDGE COPIES
    // Channels 0 to 15 drive the pulsers on one edge of the die and 16 to 31 those on another.
    // Each edge reads the sequence through one copy of its own placed on the way, and each group
    // of channels through a second copy beside its pulsers, so no register reaches both edges or
    // a whole edge in one cycle. The pulser gate is formed in the edge copy from the permit and
    // the state, so the permit reaches the pulsers through the two copies and no other register.
    for (genvar e = 0; e < 2; e++) begin : relay
        (* keep *) logic [11:0] step_copy;
        (* keep *) logic        firing_copy, gate_copy, length_copy, window_copy, load;
        (* keep *) logic        delay_load;  // load again, beside the delays
        (* keep *) logic [5:0]  last_copy;
        logic [10:0] delay [16];
        (* keep *) logic       write;
        (* keep *) logic [5:0] address;
        (* keep *) logic [1:0] value;

        (* keep *)
        always_ff @(posedge clk_core or posedge rst_core_edge[e]) begin
            if (rst_core_edge[e]) write <= 1'b0;
            else                  write <= pattern_write;
        end

        (* keep *)
        always_ff @(posedge clk_core) begin
            address <= pattern_address;
            value   <= pattern_value;
        end

        (* keep *)
        always_ff @(posedge clk_tx or posedge rst_tx) begin
            if (rst_tx) begin
                firing_copy <= 1'b0;
                gate_copy   <= 1'b0;
                load        <= 1'b0;
                delay_load  <= 1'b0;
            end else begin
                firing_copy <= firing;
                gate_copy   <= permit_tx && enable && gating;
                load        <= copy;
                delay_load  <= load;
            end
        end

        (* keep *)
        always_ff @(posedge clk_tx) begin
            step_copy   <= step;
            length_copy <= length_nonzero;
            window_copy <= window_long;
            last_copy   <= last_index;
        end

        // The delays are not used before the pulses, so their loads take one more register on
        // the long way to each edge.
        always_ff @(posedge clk_tx) begin
            if (delay_load) begin
                for (int c = 0; c < 16; c++) delay[c] <= held[e].delay[c];
            end
        end
    end

    for (genvar e = 0; e < 2; e++) begin : side
        for (genvar g = 0; g < EDGE_GROUPS; g++) begin : group
            (* keep *) logic [11:0] step_copy;
            (* keep *) logic        firing_copy, gate_copy, length_copy, window_copy, load;
            (* keep *) logic [5:0]  last_copy;
            logic [10:0] delay [GROUP_CHANNELS];
            (* keep *) logic       write;
            (* keep *) logic [5:0] address;
            (* keep *) logic [1:0] value;
            logic        rst_group;

            assign rst_group = rst_tx_edge[e * EDGE_GROUPS + g];

            (* keep *)
            always_ff @(posedge clk_core or posedge rst_core_edge[e]) begin
                if (rst_core_edge[e]) write <= 1'b0;
                else                  write <= relay[e].write;
            end

            (* keep *)
            always_ff @(posedge clk_core) begin
                address <= relay[e].address;
                value   <= relay[e].value;
            end

            (* keep *)
            always_ff @(posedge clk_tx or posedge rst_group) begin
                if (rst_group) begin
                    step_copy   <= '0;
                    firing_copy <= 1'b0;
                    gate_copy   <= 1'b0;
                    length_copy <= 1'b0;
                    window_copy <= 1'b0;
                    last_copy   <= '0;
                    load        <= 1'b0;
                end else begin
                    step_copy   <= relay[e].step_copy;
                    firing_copy <= relay[e].firing_copy;
                    gate_copy   <= relay[e].gate_copy;
                    length_copy <= relay[e].length_copy;
                    window_copy <= relay[e].window_copy;
                    last_copy   <= relay[e].last_copy;
                    load        <= relay[e].delay_load;
                end
            end

            always_ff @(posedge clk_tx) begin
                if (load) begin
                    for (int c = 0; c < GROUP_CHANNELS; c++) delay[c] <= relay[e].delay[GROUP_CHANNELS * g + c];
                end
            end
        end
    end

    // CHANNELS
    for (genvar c = 0; c < 32; c++) begin : channel
        localparam int EDGE = c / 16;
        localparam int GROUP = (c % 16) / GROUP_CHANNELS;
        localparam int MEMBER = c % GROUP_CHANNELS;

        logic [7:0] pattern [16];         // step j in bits 2 * (j / 16) + 1 to 2 * (j / 16)
        (* keep *) logic       match;
        (* keep *) logic       start;      // match of a window of two steps or more
        (* keep *) logic       equal_low, equal_high;
        (* keep *) logic       active;
        (* keep *) logic [5:0] index;
        (* keep *) logic [5:0] remaining;  // window steps after index
        (* keep *) logic       more;       // active, and remaining is not zero
        logic       window;
        (* keep *) logic [7:0] banks;      // pattern read at index, every bank
        (* keep *) logic [1:0] bank;       // index / 16 with the read
        (* keep *) logic       drive_window;
        logic [1:0] pulse;
        logic       rst_channel;

        assign rst_channel = rst_tx_edge[EDGE * EDGE_GROUPS + GROUP];

        // Written on clk_core and read on clk_tx, only while the transmit side is stopped. The
        // four banks of 16 steps share one address, so the read is registered before the bank
        // is chosen and the LUT RAM may lie away from the window counters.
        always_ff @(posedge clk_core) begin
            for (int b = 0; b < 4; b++) begin
                if (side[EDGE].group[GROUP].write && side[EDGE].group[GROUP].address[5:4] == 2'(b))
                    pattern[side[EDGE].group[GROUP].address[3:0]][2*b +: 2] <= side[EDGE].group[GROUP].value;
            end
        end

        assign window = (match & side[EDGE].group[GROUP].length_copy) | active;

        (* keep *)
        always_ff @(posedge clk_tx or posedge rst_channel) begin
            if (rst_channel) begin
                match        <= 1'b0;
                start        <= 1'b0;
                equal_low    <= 1'b0;
                equal_high   <= 1'b0;
                active       <= 1'b0;
                index        <= '0;
                remaining    <= '0;
                more         <= 1'b0;
                banks        <= '0;
                bank         <= '0;
                drive_window <= 1'b0;
                pulse        <= 2'b00;
            end else begin
                // The step compare is split over two cycles to keep the step counter's fanout
                // off a long path. Every channel gets the same extra cycle.
                equal_low  <= side[EDGE].group[GROUP].step_copy[5:0] == side[EDGE].group[GROUP].delay[MEMBER][5:0];
                equal_high <= side[EDGE].group[GROUP].step_copy[11:6] == {1'b0, side[EDGE].group[GROUP].delay[MEMBER][10:6]};
                match      <= side[EDGE].group[GROUP].firing_copy && equal_low && equal_high;
                start      <= side[EDGE].group[GROUP].firing_copy && equal_low && equal_high
                              && side[EDGE].group[GROUP].window_copy;

                // The window counts down to its end, and whether it goes on is decided a cycle
                // ahead, so no compare lies between index and its next value.
                if (start) begin
                    active    <= 1'b1;
                    index     <= 6'd1;
                    remaining <= side[EDGE].group[GROUP].last_copy - 1'b1;
                    more      <= side[EDGE].group[GROUP].last_copy != 6'd1;
                end else if (more) begin
                    index     <= index + 1'b1;
                    remaining <= remaining - 1'b1;
                    more      <= remaining != 6'd1;
                end else begin
                    active <= 1'b0;
                    index  <= '0;
                end

                // The bank is chosen in the last stage, where the gate also acts.
                banks        <= pattern[index[3:0]];
                bank         <= index[5:4];
                drive_window <= window;
                pulse        <= (drive_window && side[EDGE].group[GROUP].gate_copy) ? banks[2*bank +: 2] : 2'b00;
            end
        end

        assign pulser_d[2*c +: 2] = pulse;
    end

    // STATUS
    // Stopped also needs the core side idle, because the tables are read there while a
    // command is prepared.
    logic stopped_core;

    sync_bit stopped_cross (.clk(clk_core), .rst(rst_core), .d(stopped), .q(stopped_core));

    assign transmit_stopped = stopped_core && command_idle;
endmodule
