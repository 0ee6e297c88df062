// Transmit command crossing from clk_core to clk_tx, answered fired or refused.
module transmit_link (
    // CORE SIDE
    input  logic       clk_core,
    input  logic       rst_core,           // asynchronous, core processing
    input  logic       command_valid,      // accepted only while command_idle
    output logic       command_idle,
    output logic       answer_valid,       // one pulse per accepted command
    output logic       answer_fired,       // with answer_valid, 0 = refused
    output logic       core_ready,         // crossing out of reset, core view

    // TRANSMIT SIDE
    input  logic       clk_tx,
    input  logic       rst_tx,             // asynchronous
    output logic       request,            // one pulse per command, held data stable
    input  logic       respond_fired,      // answer, sampled with request
    output logic       tx_ready            // crossing out of reset, transmit view
);
    logic reset_core, reset_tx;
    logic request_toggle, acknowledge_toggle;
    logic fired_held;

    crossing_reset link_reset (
        .clk_a(clk_core), .rst_a(rst_core), .clk_b(clk_tx), .rst_b(rst_tx),
        .reset_a(reset_core), .reset_b(reset_tx), .ready_a(core_ready), .ready_b(tx_ready)
    );

    // CORE SIDE
    logic       acknowledge_sync, acknowledge_seen;
    logic       pending, pending_next;

    always_ff @(posedge clk_core or posedge reset_core) begin
        if (reset_core) begin
            request_toggle   <= 1'b0;
            acknowledge_seen <= 1'b0;
        end else begin
            if (command_valid && command_idle && core_ready) request_toggle <= ~request_toggle;
            acknowledge_seen <= acknowledge_sync;
        end
    end

    sync_bit acknowledge_cross (.clk(clk_core), .rst(reset_core), .d(acknowledge_toggle), .q(acknowledge_sync));

    // A command that meets a crossing in reset is answered refused here, and so is one left
    // pending when the crossing resets, because the transmit side has then lost it.
    always_comb begin
        pending_next = pending;
        if (command_valid && command_idle) begin
            if (core_ready) pending_next = 1'b1;
        end else if (pending && (!core_ready || acknowledge_sync != acknowledge_seen)) begin
            pending_next = 1'b0;
        end
    end

    (* keep *)
    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core) begin
            pending      <= 1'b0;
            answer_valid <= 1'b0;
            answer_fired <= 1'b0;
        end else begin
            pending      <= pending_next;
            answer_valid <= 1'b0;
            answer_fired <= 1'b0;
            if (command_valid && command_idle) begin
                if (!core_ready) answer_valid <= 1'b1;
            end else if (pending && !core_ready) begin
                answer_valid <= 1'b1;
            end else if (pending && acknowledge_sync != acknowledge_seen) begin
                answer_valid <= 1'b1;
                answer_fired <= fired_held;
            end
        end
    end

    // A copy of pending drives command_idle, so the placer can put it beside the line control
    // while pending stays with the crossing. Both are kept, or synthesis merges them.
    (* keep *) logic pending_copy;

    (* keep *)
    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core) pending_copy <= 1'b0;
        else          pending_copy <= pending_next;
    end

    assign command_idle = ~pending_copy;

    // TRANSMIT SIDE
    logic request_sync, request_seen;

    sync_bit request_cross (.clk(clk_tx), .rst(reset_tx), .d(request_toggle), .q(request_sync));

    always_ff @(posedge clk_tx or posedge reset_tx) begin
        if (reset_tx) begin
            request_seen       <= 1'b0;
            acknowledge_toggle <= 1'b0;
            fired_held         <= 1'b0;
        end else begin
            request_seen <= request_sync;
            if (request) begin
                acknowledge_toggle <= ~acknowledge_toggle;
                fired_held         <= respond_fired;
            end
        end
    end

    assign request = tx_ready & (request_sync ^ request_seen);
endmodule
