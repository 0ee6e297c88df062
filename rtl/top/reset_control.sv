// Power-on sequence and the reset of every clock domain.
module reset_control #(
    parameter int POWER_ON_CYCLES = 16,  // oscillator periods after configuration
    parameter int MEM_HOLD_CYCLES = 32   // memory PLL locked before release
) (
    input  logic       clk_watchdog,
    output logic       rst_watchdog,       // power-on only

    input  logic       trip,               // watchdog, system PLL domains
    input  logic       pll_mem_lock,
    input  logic       pll_d_lock,

    // register-bit requests, clk_core
    input  logic       request_core,       // core processing, not the register file
    input  logic       request_tx,
    input  logic       request_hram,
    input  logic [3:0] request_word,

    input  logic       clk_core,
    input  logic       clk_tx,
    input  logic       clk_hram,
    input  logic       clk_hram_90,
    input  logic       clk_hram_capture,
    input  logic       clk_usb,
    input  logic [3:0] clk_word,

    input  logic [3:0] deser_ready,        // edge clock and divider started
    output logic [3:0] deser_restart,

    output logic       rst_core,           // register file and interlock
    output logic       rst_core_processing,
    output logic       rst_tx,             // also clears every pulser register
    output logic       rst_hram,
    output logic       rst_hram_90,
    output logic       rst_hram_capture,
    output logic       rst_usb,
    output logic [3:0] rst_word
);
    // POWER-ON
    // Configuration loads this counter with zero, which simulation takes from the initializer.
    // verilator lint_off PROCASSINIT
    logic [$clog2(POWER_ON_CYCLES+1)-1:0] power_count = '0;
    // verilator lint_on PROCASSINIT

    always_ff @(posedge clk_watchdog) begin
        if (power_count != POWER_ON_CYCLES[$bits(power_count)-1:0]) power_count <= power_count + 1'b1;
    end

    assign rst_watchdog = (power_count != POWER_ON_CYCLES[$bits(power_count)-1:0]);

    // MEMORY PLL
    logic mem_lock_sync, mem_ready;
    logic [$clog2(MEM_HOLD_CYCLES+1)-1:0] mem_hold;

    sync_bit mem_lock_cross (.clk(clk_watchdog), .rst(rst_watchdog), .d(pll_mem_lock), .q(mem_lock_sync));

    always_ff @(posedge clk_watchdog or posedge rst_watchdog) begin
        if (rst_watchdog) begin
            mem_hold  <= '0;
            mem_ready <= 1'b0;
        end else if (!mem_lock_sync) begin
            mem_hold  <= '0;
            mem_ready <= 1'b0;
        end else if (mem_hold != MEM_HOLD_CYCLES[$bits(mem_hold)-1:0]) begin
            mem_hold <= mem_hold + 1'b1;
        end else begin
            mem_ready <= 1'b1;
        end
    end

    // Set once both PLLs have locked after configuration, so a later memory PLL loss resets clk_hram alone.
    // Kept by name for the floorplan, like the watchdog's trip.
    // verilator lint_off PROCASSINIT
    (* keep *) logic power_on_done = 1'b0;
    // verilator lint_on PROCASSINIT

    always_ff @(posedge clk_watchdog or posedge rst_watchdog) begin
        if (rst_watchdog)                 power_on_done <= 1'b0;
        else if (!trip && mem_ready)      power_on_done <= 1'b1;
    end

    // CONVERTER D PLL
    // Its lock is sampled beside the PLL, so the word reset of converter D has no input from the
    // far corner of the die.
    logic d_lock_sync;

    sync_bit d_lock_cross (.clk(clk_watchdog), .rst(rst_watchdog), .d(pll_d_lock), .q(d_lock_sync));

    // SOURCES
    logic system_hold;

    assign system_hold = trip | ~power_on_done;

    assign deser_restart = {system_hold | request_word[3] | ~d_lock_sync,
                            {3{system_hold}} | request_word[2:0]};

    // DOMAIN RESETS
    reset_sync core_reset       (.clk(clk_core),         .rst_in(system_hold),                .rst_out(rst_core));
    // Both resets stay on general routing, because the eight global lines that reach reset inputs
    // are all taken by clocks, and reach their flip-flops through the reset trees of the top level
    // (clock and reset plan, sections Global lines and Reset trees).
    reset_sync processing_reset (.clk(clk_core),         .rst_in(system_hold | request_core), .rst_out(rst_core_processing));
    reset_sync tx_reset         (.clk(clk_tx),           .rst_in(system_hold | request_tx),   .rst_out(rst_tx));
    reset_sync usb_reset        (.clk(clk_usb),          .rst_in(rst_watchdog),               .rst_out(rst_usb));

    logic hram_hold;

    assign hram_hold = rst_watchdog | ~power_on_done | ~mem_ready | request_hram;

    reset_sync hram_reset       (.clk(clk_hram),         .rst_in(hram_hold), .rst_out(rst_hram));
    reset_sync hram_90_reset    (.clk(clk_hram_90),      .rst_in(hram_hold), .rst_out(rst_hram_90));
    reset_sync hram_capture_reset (.clk(clk_hram_capture), .rst_in(hram_hold), .rst_out(rst_hram_capture));

    for (genvar c = 0; c < 4; c++) begin : word
        reset_sync word_reset (.clk(clk_word[c]), .rst_in(deser_restart[c] | ~deser_ready[c]), .rst_out(rst_word[c]));
    end
endmodule
