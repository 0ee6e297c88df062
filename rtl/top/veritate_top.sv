// Top level of the beamformer image: pins, clocks, resets and the places of the datapath units.
module veritate_top (
    // CLOCKS
    input  logic        clk_ref,
    input  logic        clk_ref_mem,

    // CONVERTERS
    input  logic [3:0]  adc_dco_p,
    input  logic [3:0]  adc_fco_p,
    input  logic [31:0] adc_lane_p,
    output logic        adc_sclk,
    inout  wire         adc_sdio,
    output logic [3:0]  adc_csn,
    output logic        adc_reset,

    // TRANSMIT
    output logic [63:0] pulser,
    output logic        pulser_enable,
    output logic        hvmux_clk,
    output logic        hvmux_data,
    output logic        hvmux_latch,
    output logic        hvmux_clear_n,

    // USB BRIDGE
    input  logic        usb_clk,
    inout  wire  [7:0]  usb_data,
    input  logic        usb_rxf_n,
    input  logic        usb_txe_n,
    output logic        usb_rd_n,
    output logic        usb_wr_n,
    output logic        usb_oe_n,
    output logic        usb_siwu_n,

    // HYPERRAM AND FLASH
    output logic        hram_ck,
    output logic        hram_ck_n,
    output logic        hram_cs_n,
    inout  wire         hram_rwds,
    inout  wire  [7:0]  hram_dq,
    output logic        flash_cs_n,

    // STATUS
    output logic [5:0]  led
);
    // CLOCKS
    logic       clk_core, clk_tx, clk_hram, clk_hram_90, clk_hram_capture, clk_usb, clk_watchdog;
    logic [4:0] eclk;
    logic [3:0] clk_word;
    logic       pll_sys_lock, pll_mem_lock, pll_d_lock;
    logic       pll_sys_reset;
    logic [3:0] deser_restart, deser_ready;

    clock_generator clocks (
        .clk_ref, .clk_ref_mem, .adc_dco(adc_dco_p), .pll_sys_reset, .usb_clk,
        .clk_core, .clk_tx, .pll_sys_lock,
        .clk_hram, .clk_hram_90, .clk_hram_capture, .pll_mem_lock,
        .eclk, .clk_word, .pll_d_lock,
        .deser_restart, .deser_ready,
        .clk_usb, .clk_watchdog
    );

    // WATCHDOG AND RESETS
    logic       rst_watchdog, trip;
    logic [3:0] watchdog_loss;
    logic       rst_core, rst_tx_root, rst_hram, rst_hram_90, rst_hram_capture, rst_usb;
    logic       rst_processing_root;
    logic [3:0] rst_word;
    logic       request_core, request_tx, request_hram;
    logic [3:0] request_word;

    watchdog pulser_watchdog (
        .clk_watchdog, .rst_watchdog,
        .clk_ref, .clk_core, .clk_tx, .pll_lock(pll_sys_lock),
        .trip, .ref_lost(pll_sys_reset), .loss(watchdog_loss)
    );

    reset_control resets (
        .clk_watchdog, .rst_watchdog,
        .trip, .pll_mem_lock, .pll_d_lock,
        .request_core, .request_tx, .request_hram, .request_word,
        .clk_core, .clk_tx, .clk_hram, .clk_hram_90, .clk_hram_capture, .clk_usb, .clk_word,
        .deser_ready, .deser_restart,
        .rst_core, .rst_core_processing(rst_processing_root), .rst_tx(rst_tx_root),
        .rst_hram, .rst_hram_90, .rst_hram_capture,
        .rst_usb, .rst_word
    );

    // RESET TREES
    // Every flip-flop of the core processing sits three stages below the processing reset_sync and
    // every flip-flop of clk_tx two stages below the transmit reset_sync, so each domain leaves reset
    // in one cycle while no stage drives more than one unit or region (clock and reset plan, section
    // Reset trees). rst_core_processing and rst_tx are leaves like the others. The processing stages
    // are plain registers, so the placer can put each beside what it drives; the clk_tx stages set
    // asynchronously, because the pulsers must clear without a clock.
    logic rst_adc, rst_lines, rst_detection, rst_ring, rst_transmit;
    logic rst_bands, rst_beams;
    logic [10:0] rst_band_group;
    logic [5:0]  rst_beam_copy;
    logic [31:0] rst_beam_unit;
    // verilator lint_off SYNCASYNCNET
    logic rst_core_processing;   // also sampled as data by the register file
    // verilator lint_on SYNCASYNCNET

    reset_stage #(.STAGES(3), .ASYNC(1'b0)) processing_leaf (.clk(clk_core), .rst_in(rst_processing_root), .rst_out(rst_core_processing));
    reset_stage #(.STAGES(3), .ASYNC(1'b0)) adc_leaf (.clk(clk_core), .rst_in(rst_processing_root), .rst_out(rst_adc));
    reset_stage #(.STAGES(3), .ASYNC(1'b0)) lines_leaf (.clk(clk_core), .rst_in(rst_processing_root), .rst_out(rst_lines));
    reset_stage #(.STAGES(3), .ASYNC(1'b0)) detection_leaf (.clk(clk_core), .rst_in(rst_processing_root), .rst_out(rst_detection));
    reset_stage #(.STAGES(3), .ASYNC(1'b0)) ring_leaf (.clk(clk_core), .rst_in(rst_processing_root), .rst_out(rst_ring));

    // Transmit sequencer: one stage for the unit, then a leaf of two stages for its core side and
    // one for the pattern write copies of each pulser edge, which lie beside the pulsers.
    logic       rst_transmit_unit;
    logic [1:0] rst_transmit_edge;

    reset_stage #(.ASYNC(1'b0)) transmit_stage (.clk(clk_core), .rst_in(rst_processing_root), .rst_out(rst_transmit_unit));
    reset_stage #(.STAGES(2), .ASYNC(1'b0)) transmit_leaf (.clk(clk_core), .rst_in(rst_transmit_unit), .rst_out(rst_transmit));

    for (genvar e = 0; e < 2; e++) begin : transmit_edge
        reset_stage #(.STAGES(2), .ASYNC(1'b0)) edge_leaf (.clk(clk_core), .rst_in(rst_transmit_unit), .rst_out(rst_transmit_edge[e]));
    end

    // Band split and channel units: one stage for the band split, one for each group, then a leaf for
    // the group (its copies and lanes) and one for each channel unit of its column group, so no leaf
    // drives more than one floorplan region. Beamformer: one stage for the unit, one for each copy of
    // the delay bus, then the copy.
    logic rst_bands_unit, rst_beams_unit;
    logic [10:0] rst_bands_group;
    logic [5:0] rst_beams_copy;

    reset_stage #(.ASYNC(1'b0)) bands_unit (.clk(clk_core), .rst_in(rst_processing_root), .rst_out(rst_bands_unit));
    reset_stage #(.STAGES(2), .ASYNC(1'b0)) bands_leaf (.clk(clk_core), .rst_in(rst_bands_unit), .rst_out(rst_bands));

    for (genvar g = 0; g < 11; g++) begin : band_group
        reset_stage #(.ASYNC(1'b0)) group_stage (.clk(clk_core), .rst_in(rst_bands_unit), .rst_out(rst_bands_group[g]));
        reset_stage #(.ASYNC(1'b0)) group_leaf (.clk(clk_core), .rst_in(rst_bands_group[g]), .rst_out(rst_band_group[g]));

        for (genvar c = 3 * g; c < 3 * g + 3 && c < 32; c++) begin : unit
            reset_stage #(.ASYNC(1'b0)) unit_leaf (.clk(clk_core), .rst_in(rst_bands_group[g]), .rst_out(rst_beam_unit[c]));
        end
    end

    reset_stage #(.ASYNC(1'b0)) beams_unit (.clk(clk_core), .rst_in(rst_processing_root), .rst_out(rst_beams_unit));
    reset_stage #(.STAGES(2), .ASYNC(1'b0)) beams_leaf (.clk(clk_core), .rst_in(rst_beams_unit), .rst_out(rst_beams));

    for (genvar k = 0; k < 6; k++) begin : beam_copy
        reset_stage #(.ASYNC(1'b0)) copy_stage (.clk(clk_core), .rst_in(rst_beams_unit), .rst_out(rst_beams_copy[k]));
        reset_stage #(.ASYNC(1'b0)) copy_leaf (.clk(clk_core), .rst_in(rst_beams_copy[k]), .rst_out(rst_beam_copy[k]));
    end

    // Transmit: the sequence registers and edge copies, the sequencer's permit synchronizer, the
    // driver enable, and for each edge one stage, then a leaf per group of four channels for their
    // copies, channels and pulser I/O registers. Every clk_tx flip-flop sits two stages below the
    // transmit reset_sync. Each permit synchronizer takes a leaf of its own, which keeps synthesis
    // from merging the two and lets each leaf sit beside its synchronizer.
    localparam int TX_GROUPS = 4;

    logic                   rst_tx;
    logic                   rst_tx_permit;
    logic                   rst_tx_enable;
    logic [1:0]             rst_tx_branch;
    logic [2*TX_GROUPS-1:0] rst_tx_edge;

    reset_stage #(.STAGES(2)) tx_leaf (.clk(clk_tx), .rst_in(rst_tx_root), .rst_out(rst_tx));
    reset_stage #(.STAGES(2)) permit_leaf (.clk(clk_tx), .rst_in(rst_tx_root), .rst_out(rst_tx_permit));
    reset_stage #(.STAGES(2)) enable_leaf (.clk(clk_tx), .rst_in(rst_tx_root), .rst_out(rst_tx_enable));

    for (genvar e = 0; e < 2; e++) begin : tx_edge
        reset_stage edge_stage (.clk(clk_tx), .rst_in(rst_tx_root), .rst_out(rst_tx_branch[e]));

        for (genvar g = 0; g < TX_GROUPS; g++) begin : tx_group
            reset_stage group_leaf (.clk(clk_tx), .rst_in(rst_tx_branch[e]), .rst_out(rst_tx_edge[TX_GROUPS * e + g]));
        end
    end

    // USB: one leaf for the bridge and one for the USB side of its register crossing, whose core
    // side sits beside the register file, far from the USB pins.
    logic rst_usb_bridge, rst_usb_registers;

    reset_stage usb_leaf (.clk(clk_usb), .rst_in(rst_usb), .rst_out(rst_usb_bridge));
    reset_stage usb_registers_leaf (.clk(clk_usb), .rst_in(rst_usb), .rst_out(rst_usb_registers));

    // CONVERTER FRONT END
    logic              sample_valid;
    logic [32*12-1:0]  samples;
    logic [31:0]       sample_index;
    logic              receive_ok;
    logic [3:0]        converter_fault;
    logic              realign, realign_line, realign_request;
    logic              conv_sdio;

    assign realign = realign_line | realign_request;

    // The core side of each converter's crossings and its watch take a leaf of their own beside the
    // converter, and the serial port one beside its pins.
    logic       rst_adc_stage;
    logic [3:0] rst_converter;
    logic       rst_serial;

    reset_stage #(.STAGES(2), .ASYNC(1'b0)) converter_stage (.clk(clk_core), .rst_in(rst_processing_root), .rst_out(rst_adc_stage));

    for (genvar c = 0; c < 4; c++) begin : converter_leaf
        reset_stage #(.ASYNC(1'b0)) leaf (.clk(clk_core), .rst_in(rst_adc_stage), .rst_out(rst_converter[c]));
    end

    reset_stage #(.STAGES(3), .ASYNC(1'b0)) serial_leaf (.clk(clk_core), .rst_in(rst_processing_root), .rst_out(rst_serial));

    adc_frontend adc (
        .clk_core, .rst_core(rst_adc), .rst_converter, .rst_serial,
        .clk_word, .eclk, .rst_word,
        .lane(adc_lane_p), .frame(adc_fco_p),
        .sample_valid, .samples, .sample_index, .receive_ok, .converter_fault,
        .realign,
        .conv_sclk(adc_sclk), .conv_sdio, .conv_csb(adc_csn)
    );

    assign adc_sdio  = conv_sdio;
    assign adc_reset = 1'b0;

    // REGISTER FILE
    logic        register_request, register_write, register_done;
    logic [15:0] register_address;
    logic [31:0] register_wdata, register_rdata;
    logic [7:0]  register_status;
    logic        imaging_enable;
    logic [9:0]  n_pixels;
    logic [5:0]  n_transmits;
    logic [15:0] pri, tlat, mux_settle;
    logic [12:0] log_offset_f, log_offset_h;
    logic [9:0]  log_gain_f, log_gain_h;
    logic [6:0]  pulse_length;
    logic [31:0] stall_limit;
    logic        table_we;
    logic [3:0]  table_id;
    logic [11:0] table_address;
    logic [31:0] table_data;
    logic        permit, permit_transmit, stall, stall_event;
    logic        transmit_ready, transmit_stopped, running;
    logic [15:0] frame_number;
    logic        frame_start, frame_end, frame_incomplete;
    logic        late_line, refused_transmit, invalid_line, line_dropped;
    logic        processing_in_reset;
    logic        playback_request, playback_stop, playback_answer;
    logic [7:0]  playback_slot, playback_status;
    logic [10:0] cine_status;
    logic [31:0] stream_dropped;

    // The processing reset is sampled as data here, so the register file can refuse accesses behind it.
    // It reads in reset from the register file's own reset on, so it never shows the processing as
    // released before its leaves are.
    sync_bit #(.RESET_VALUE(1'b1)) processing_reset_seen (.clk(clk_core), .rst(rst_core), .d(rst_core_processing),
                                                         .q(processing_in_reset));

    registers register_file (
        .clk_core, .rst_core,
        .register_request, .register_write, .register_address, .register_wdata,
        .register_done, .register_status, .register_rdata,
        .imaging_enable, .realign_request,
        .reset_processing(request_core), .reset_tx(request_tx), .reset_hram(request_hram),
        .reset_word(request_word),
        .n_pixels, .n_transmits, .pri, .tlat,
        .log_offset_f, .log_gain_f, .log_offset_h, .log_gain_h,
        .pulse_length, .mux_settle, .stall_limit,
        .table_we, .table_id, .table_address, .table_data,
        .receive_ok, .converter_fault, .permit, .stall, .stall_event,
        .transmit_ready, .transmit_stopped, .processing_in_reset, .running,
        .frame_number, .frame_end, .frame_incomplete,
        .late_line, .refused_transmit, .invalid_line, .line_dropped,
        .playback_request, .playback_slot, .playback_stop, .playback_answer, .playback_status,
        .cine_status, .stream_dropped
    );

    // TABLE WRITE COPIES
    // The beamformer, detection and the transmit sequencer each take the table write through a
    // registered copy of the encoded write beside them and decode it after that, so no decode lies
    // before the hop from the register file (unit 0 beamformer, 1 detection, 2 transmit). Each write
    // reaches its table one clk_core cycle later than the register file issues it.
    logic        copy_table_we [3];
    logic [3:0]  copy_table_id [3];
    logic [11:0] copy_table_address [3];
    logic [31:0] copy_table_data [3];

    for (genvar u = 0; u < 3; u++) begin : table_copy
        (* keep *) logic        we;
        (* keep *) logic [3:0]  id;
        (* keep *) logic [11:0] address;
        (* keep *) logic [31:0] data;

        (* keep *)
        always_ff @(posedge clk_core or posedge rst_core) begin
            if (rst_core) we <= 1'b0;
            else          we <= table_we;
        end

        (* keep *)
        always_ff @(posedge clk_core) begin
            id      <= table_id;
            address <= table_address;
            data    <= table_data;
        end

        assign copy_table_we[u]      = we;
        assign copy_table_id[u]      = id;
        assign copy_table_address[u] = address;
        assign copy_table_data[u]    = data;
    end

    // INTERLOCK
    logic bridge_progress;

    interlock fire_interlock (
        .clk_core, .rst_core,
        .imaging_enable, .receive_ok, .converter_fault, .bridge_progress, .stall_limit,
        .permit, .permit_transmit, .stall, .stall_event
    );

    // LINE CONTROL
    logic        command_valid, command_idle, answer_valid, answer_fired;
    logic [4:0]  command_transmit;
    logic        line_start, line_invalid, line_busy;
    logic [27:0] line_base;
    logic [4:0]  line_transmit;
    logic [9:0]  pixel_count;

    line_control lines (
        .clk_core, .rst_core(rst_lines),
        .n_transmits, .pri, .n_pixels,
        .permit, .receive_ok, .converter_fault, .sample_valid, .sample_index,
        .line_busy, .transmit_ready,
        .command_valid, .command_transmit, .command_idle, .answer_valid, .answer_fired,
        .line_start, .line_base, .line_transmit, .line_invalid, .pixel_count,
        .frame_number, .frame_start, .frame_end, .frame_incomplete, .running,
        .realign(realign_line),
        .late_line, .refused_transmit, .invalid_line
    );

    // BAND SPLIT
    logic              bb_valid;
    logic [27:0]       bb_index;
    logic [32*34-1:0]  bb_fund, bb_harm;

    band_split bands (
        .clk_core, .rst_core(rst_bands), .rst_group(rst_band_group),
        .sample_valid, .samples, .sample_index,
        .bb_valid, .bb_index, .bb_fund, .bb_harm
    );

    // BEAMFORMER
    logic               bf_valid, bf_invalid;
    logic [1:0]         bf_beam;
    logic [8:0]         bf_pixel;
    logic [4:0]         bf_transmit;
    logic signed [22:0] bf_fund_i, bf_fund_q, bf_harm_i, bf_harm_q;

    beamformer beams (
        .clk_core, .rst_core(rst_beams), .rst_copy(rst_beam_copy), .rst_unit(rst_beam_unit),
        .bb_valid, .bb_index, .bb_fund, .bb_harm,
        .line_start, .line_base, .line_transmit, .line_invalid, .pixel_count, .tlat, .line_busy,
        .table_we(copy_table_we[0]), .table_id(copy_table_id[0]), .table_address(copy_table_address[0]),
        .table_data(copy_table_data[0]),
        .bf_valid, .bf_beam, .bf_pixel, .bf_transmit, .bf_invalid,
        .bf_fund_i, .bf_fund_q, .bf_harm_i, .bf_harm_q
    );

    // DETECTION AND BLENDING
    logic [7:0]  rec_data;
    logic        rec_valid, rec_first, rec_ready;
    logic [15:0] lines_dropped, lines_dropped_last;

    detect_blend detection (
        .clk(clk_core), .rst(rst_detection),
        .bf_valid, .bf_beam, .bf_pixel, .bf_transmit, .bf_invalid,
        .bf_fund_i, .bf_fund_q, .bf_harm_i, .bf_harm_q,
        .log_offset_f, .log_gain_f, .log_offset_h, .log_gain_h,
        .frame_number, .pixel_count, .frame_incomplete, .frame_end,
        .lines_per_frame({n_transmits, 2'b00}),
        .table_we(copy_table_we[1]), .table_id(copy_table_id[1]), .table_address(copy_table_address[1]),
        .table_data(copy_table_data[1]),
        .rec_data, .rec_valid, .rec_first, .rec_ready,
        .lines_dropped
    );

    // The drop counter saturates, so a change marks one or more dropped lines.
    always_ff @(posedge clk_core or posedge rst_core_processing) begin
        if (rst_core_processing) lines_dropped_last <= '0;
        else                     lines_dropped_last <= lines_dropped;
    end

    assign line_dropped = (lines_dropped != lines_dropped_last);

    // CINE RING
    // Detection's records go into the ring on clk_core, and the ring's stream and playback records leave
    // for the bridge on clk_hram.
    logic [7:0] stream_data;
    logic       stream_valid, stream_first, stream_ready;

    cine ring (
        .clk_core, .rst_stream(rst_ring), .rst_core,
        .rec_data, .rec_valid, .rec_first, .rec_ready,
        .playback_request, .playback_slot, .playback_stop, .playback_answer, .playback_status,
        .cine_status, .stream_dropped,
        .clk_hram, .rst_hram, .clk_hram_90, .rst_hram_90, .clk_hram_capture, .rst_hram_capture,
        .out_data(stream_data), .out_valid(stream_valid), .out_first(stream_first), .out_ready(stream_ready),
        .hram_ck, .hram_ck_n, .hram_cs_n, .hram_rwds, .hram_dq
    );

    // USB BRIDGE
    logic [7:0] usb_data_in, usb_data_out;
    logic       usb_data_oe;
    logic [7:0] usb_data_release;

    usb_bridge bridge (
        .clk_usb, .rst_usb(rst_usb_bridge), .rst_registers(rst_usb_registers),
        .usb_data_in, .usb_data_out, .usb_data_oe, .usb_data_release,
        .usb_rxf_n, .usb_txe_n, .usb_rd_n, .usb_wr_n, .usb_oe_n, .usb_siwu_n,
        .bridge_progress,
        .clk_stream(clk_hram), .rst_stream(rst_hram),
        .clk_core, .rst_core,
        .rec_data(stream_data), .rec_valid(stream_valid), .rec_first(stream_first), .rec_ready(stream_ready),
        .register_request, .register_write, .register_address, .register_wdata,
        .register_done, .register_status, .register_rdata
    );

    // The data pins are instantiated buffers, so that each tristate register drives its T input with
    // no inverter between and nextpnr can place it in the I/O cell. usb_data_oe is the fabric copy.
    for (genvar i = 0; i < 8; i++) begin : usb_data_pin
        BB buffer (.I(usb_data_out[i]), .T(usb_data_release[i]), .O(usb_data_in[i]), .B(usb_data[i]));
    end

    // TRANSMIT SEQUENCER
    logic [63:0] pulser_d;
    logic        permit_tx;

    transmit_sequencer #(.EDGE_GROUPS(TX_GROUPS)) transmit (
        .clk_core, .rst_core(rst_transmit), .rst_core_edge(rst_transmit_edge),
        .command_valid, .command_transmit, .command_idle, .answer_valid, .answer_fired,
        .transmit_ready, .transmit_stopped,
        .permit(permit_transmit), .pulse_length, .mux_settle,
        .table_we(copy_table_we[2]), .table_id(copy_table_id[2]), .table_address(copy_table_address[2]),
        .table_data(copy_table_data[2]),
        .clk_tx, .rst_tx, .rst_tx_permit, .rst_tx_edge,
        .pulser_d, .hvmux_clk, .hvmux_data, .hvmux_latch, .hvmux_clear_n
    );

    // The driver enable's synchronizer sits with the permit copy beside the sequencer, so the enable
    // takes one more register on its way to the pin.
    logic permit_enable;

    sync_bit permit_tx_cross (.clk(clk_tx), .rst(rst_tx_enable), .d(permit_transmit), .q(permit_tx));

    always_ff @(posedge clk_tx or posedge rst_tx_enable) begin
        if (rst_tx_enable) permit_enable <= 1'b0;
        else               permit_enable <= permit_tx;
    end

    // PULSER OUTPUT REGISTERS
    // Every pulser bit and the driver enable sit in their I/O cells, cleared asynchronously by leaves
    // of the clk_tx tree, which the watchdog asserts without any PLL clock. Pulser bits 8g to 8g + 7
    // belong to channels 4g to 4g + 3 and take their group's leaf.
    for (genvar i = 0; i < 64; i++) begin : pulser_register
        OFS1P3DX output_register (.D(pulser_d[i]), .SP(1'b1), .SCLK(clk_tx), .CD(rst_tx_edge[i / (32 / TX_GROUPS)]),
                                  .Q(pulser[i]));
    end

    OFS1P3DX enable_register (.D(permit_enable), .SP(1'b1), .SCLK(clk_tx), .CD(rst_tx_enable), .Q(pulser_enable));

    // The configuration flash stays deselected after configuration.
    assign flash_cs_n = 1'b1;

    // STATUS LEDS
    logic [26:0] heartbeat;

    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core) heartbeat <= '0;
        else          heartbeat <= heartbeat + 1'b1;
    end

    assign led = {~trip, heartbeat[26], receive_ok, permit, running, stall};
endmodule
