// USB FIFO bridge unit: pin port, command parser, record sender and the crossings.
module usb_bridge #(
    parameter int IDLE_PERIOD = 60000,     // clk_usb cycles, 1 ms
    parameter int LINE_FILL = 256,         // bytes every image line takes with its fill
    parameter int LINE_DEPTH_LOG2 = 5
) (
    // BRIDGE
    input  logic        clk_usb,
    input  logic        rst_usb,           // asynchronous, never from converter or stall faults
    input  logic        rst_registers,     // rst_usb's leaf for the register crossing
    input  logic [7:0]  usb_data_in,
    output logic [7:0]  usb_data_out,
    output logic        usb_data_oe,
    output logic [7:0]  usb_data_release,  // tristate control of each data pin
    input  logic        usb_rxf_n,
    input  logic        usb_txe_n,
    output logic        usb_rd_n,
    output logic        usb_wr_n,
    output logic        usb_oe_n,
    output logic        usb_siwu_n,
    output logic        bridge_progress,   // toggles once per byte the bridge accepts

    // LINE RECORD SOURCE
    input  logic        clk_stream,
    input  logic        rst_stream,        // asynchronous, source of the line records
    input  logic [7:0]  rec_data,
    input  logic        rec_valid,
    input  logic        rec_first,
    output logic        rec_ready,

    // REGISTER FILE
    input  logic        clk_core,
    input  logic        rst_core,          // asynchronous, register domain
    output logic        register_request,
    output logic        register_write,
    output logic [15:0] register_address,
    output logic [31:0] register_wdata,
    input  logic        register_done,
    input  logic [7:0]  register_status,
    input  logic [31:0] register_rdata
);
    // PORT
    logic       rx_valid, rx_ready;
    logic [7:0] rx_data;
    logic       tx_valid, tx_ready;
    logic [7:0] tx_data;
    logic       flush;
    logic       tx_accepted;

    usb_port port (
        .clk_usb, .rst_usb,
        .usb_data_in, .usb_data_out, .usb_data_oe, .usb_data_release,
        .usb_rxf_n, .usb_txe_n, .usb_rd_n, .usb_wr_n, .usb_oe_n, .usb_siwu_n,
        .rx_valid, .rx_data, .rx_ready,
        .tx_valid, .tx_data, .tx_ready, .flush, .tx_accepted
    );

    always_ff @(posedge clk_usb or posedge rst_usb) begin
        if (rst_usb)          bridge_progress <= 1'b0;
        else if (tx_accepted) bridge_progress <= ~bridge_progress;
    end

    // COMMANDS
    logic        request_valid, request_write, request_idle;
    logic [15:0] request_address;
    logic [31:0] request_data;
    logic        response_valid;
    logic [7:0]  response_status;
    logic [31:0] response_data;
    logic        reply_pending, reply_sent;
    logic [63:0] reply_payload;

    command_parser parser (
        .clk_usb, .rst_usb,
        .rx_valid, .rx_data, .rx_ready,
        .request_valid, .request_write, .request_address, .request_data, .request_idle,
        .response_valid, .response_status, .response_data,
        .reply_pending, .reply_payload, .reply_sent
    );

    register_link registers (
        .clk_usb, .rst_usb(rst_registers),
        .request_valid, .request_write, .request_address, .request_data, .request_idle,
        .response_valid, .response_status, .response_data,
        .clk_core, .rst_core,
        .register_request, .register_write, .register_address, .register_wdata,
        .register_done, .register_status, .register_rdata
    );

    // LINE RECORDS
    logic [8:0] line_entry;
    logic       line_valid, line_ready, line_take;
    logic       write_ready;
    logic       fifo_valid, fifo_take;
    logic [8:0] fifo_entry;

    // The record sender paces itself on rd_valid, so the levels are left unused.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [LINE_DEPTH_LOG2:0] write_level, read_level;
    /* verilator lint_on UNUSEDSIGNAL */

    cdc_fifo #(.WIDTH(9), .DEPTH_LOG2(LINE_DEPTH_LOG2)) lines (
        .wr_clk(clk_stream), .wr_rst(rst_stream), .wr_en(rec_valid), .wr_data({rec_first, rec_data}),
        .wr_ready(write_ready), .wr_level(write_level),
        .rd_clk(clk_usb), .rd_rst(rst_usb), .rd_en(fifo_take), .rd_data(fifo_entry),
        .rd_valid(fifo_valid), .rd_level(read_level), .rd_side_ready(line_ready)
    );

    assign rec_ready = write_ready;

    // One byte is held ahead of the sender to keep the FIFO status logic off its paths.
    // The held byte goes with the crossing when the crossing resets.
    assign fifo_take = fifo_valid && (!line_valid || line_take);

    always_ff @(posedge clk_usb or posedge rst_usb) begin
        if (rst_usb) begin
            line_valid <= 1'b0;
            line_entry <= '0;
        end else if (!line_ready) begin
            line_valid <= 1'b0;
        end else begin
            if (fifo_take)      line_entry <= fifo_entry;
            if (fifo_take)      line_valid <= 1'b1;
            else if (line_take) line_valid <= 1'b0;
        end
    end

    record_sender #(.IDLE_PERIOD(IDLE_PERIOD), .LINE_FILL(LINE_FILL)) sender (
        .clk_usb, .rst_usb,
        .reply_pending, .reply_payload, .reply_sent,
        .line_valid, .line_byte(line_entry[7:0]), .line_first(line_entry[8]), .line_ready, .line_take,
        .out_valid(tx_valid), .out_data(tx_data), .out_ready(tx_ready), .flush
    );
endmodule
