// Fire permit from imaging enable, converter health and bridge progress.
module interlock #(
    parameter logic [31:0] RESET_LIMIT = 32'd5996489   // value of STALL_LIMIT at reset
) (
    input  logic        clk_core,
    input  logic        rst_core,          // asynchronous, register domain
    input  logic        imaging_enable,
    input  logic        receive_ok,
    input  logic [3:0]  converter_fault,
    input  logic        bridge_progress,   // toggle from clk_usb, one change per accepted byte
    input  logic [31:0] stall_limit,       // clk_core cycles
    output logic        permit,
    output logic        permit_transmit,   // the same, for the transmit side's synchronizers
    output logic        stall,
    output logic        stall_event        // pulse when a stall begins
);
    logic        progress_sync, progress_seen;
    logic        progress;
    logic [31:0] remaining;

    sync_bit progress_cross (.clk(clk_core), .rst(rst_core), .d(bridge_progress), .q(progress_sync));

    assign progress = progress_sync ^ progress_seen;

    // STALL TIMER
    // Counts down from the limit after the last accepted byte and stops at zero.
    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core) begin
            progress_seen <= 1'b0;
            remaining     <= RESET_LIMIT;
            stall         <= 1'b0;
            stall_event   <= 1'b0;
        end else begin
            progress_seen <= progress_sync;
            stall_event   <= 1'b0;

            if (progress) begin
                remaining <= stall_limit;
                stall     <= 1'b0;
            end else if (remaining != '0) begin
                remaining <= remaining - 1'b1;
            end else begin
                stall       <= 1'b1;
                stall_event <= !stall;
            end
        end
    end

    // PERMIT
    // A second register with the same input feeds the transmit side, so that the floorplan can hold
    // it beside both synchronizers while permit serves the register file and the line control. Both
    // are kept, or synthesis merges them.
    logic permit_next;

    assign permit_next = imaging_enable && receive_ok && converter_fault == '0 && !stall;

    (* keep *)
    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core) permit <= 1'b0;
        else          permit <= permit_next;
    end

    (* keep *)
    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core) permit_transmit <= 1'b0;
        else          permit_transmit <= permit_next;
    end
endmodule
