// Pulser watchdog on the internal oscillator, independent of every PLL clock.
module watchdog #(
    parameter int REF_TOGGLE  = 24,   // clk_ref cycles per activity level, 600 ns
    parameter int CORE_TOGGLE = 72,   // clk_core cycles, 600 ns
    parameter int TX_TOGGLE   = 96,   // clk_tx cycles, 600 ns
    parameter int STILL_LIMIT = 2,    // oscillator periods without a level change
    parameter int HOLD_CYCLES = 32    // healthy periods before release, 13 us
) (
    input  logic clk_watchdog,
    input  logic rst_watchdog,  // power-on only
    input  logic clk_ref,
    input  logic clk_core,
    input  logic clk_tx,
    input  logic pll_lock,      // system PLL, asynchronous
    output logic trip,          // clears the pulsers and holds the system reset
    output logic ref_lost,      // reference inactive, resets the system PLL
    output logic [3:0] loss     // ref, core, tx, lock
);
    logic ref_active, core_active, tx_active, locked;

    // MONITORS
    clock_activity #(.TOGGLE(REF_TOGGLE), .STILL_LIMIT(STILL_LIMIT)) ref_monitor (
        .clk_watchdog, .rst_watchdog, .clk_monitored(clk_ref), .active(ref_active)
    );

    clock_activity #(.TOGGLE(CORE_TOGGLE), .STILL_LIMIT(STILL_LIMIT)) core_monitor (
        .clk_watchdog, .rst_watchdog, .clk_monitored(clk_core), .active(core_active)
    );

    clock_activity #(.TOGGLE(TX_TOGGLE), .STILL_LIMIT(STILL_LIMIT)) tx_monitor (
        .clk_watchdog, .rst_watchdog, .clk_monitored(clk_tx), .active(tx_active)
    );

    // LOCK
    logic lock_sync, lock_last;

    sync_bit lock_cross (.clk(clk_watchdog), .rst(rst_watchdog), .d(pll_lock), .q(lock_sync));

    always_ff @(posedge clk_watchdog or posedge rst_watchdog) begin
        if (rst_watchdog) lock_last <= 1'b0;
        else              lock_last <= lock_sync;
    end

    // A single low sample is taken as loss of lock, so a short LOCK glitch also trips.
    assign locked = lock_sync & lock_last;

    assign loss     = {~locked, ~tx_active, ~core_active, ~ref_active};
    assign ref_lost = ~ref_active;

    // TRIP AND RELEASE
    // Configuration starts the watchdog tripped, which simulation takes from the initializer.
    // Kept by name, because the floorplan holds it beside the reset synchronizers that it drives.
    // verilator lint_off PROCASSINIT
    (* keep *) logic tripped = 1'b1;
    // verilator lint_on PROCASSINIT
    logic [$clog2(HOLD_CYCLES+1)-1:0] hold;

    always_ff @(posedge clk_watchdog or posedge rst_watchdog) begin
        if (rst_watchdog) begin
            tripped <= 1'b1;
            hold    <= '0;
        end else if (loss != '0) begin
            tripped <= 1'b1;
            hold    <= '0;
        end else if (hold != HOLD_CYCLES[$bits(hold)-1:0]) begin
            hold    <= hold + 1'b1;
        end else begin
            tripped <= 1'b0;
        end
    end

    assign trip = tripped;
endmodule
