// Read position and phase of one beam from its distances.
module delay_position (
    input  logic               clk,

    input  logic [17:0]        distance,         // r, or r_tx when transmit_item is high
    input  logic               transmit_item,
    input  logic signed [15:0] latency,          // TLAT
    input  logic signed [16:0] latency_lagged,   // TLAT + FILTER_LAG

    output logic [8:0]         index,            // n, f and phi_f, two cycles after distance
    output logic [7:0]         frac,
    output logic [7:0]         phase,

    // READ INDEX RANGE
    input  logic               range_write_early,   // the position of a channel follows next cycle
    input  logic               range_first_early,   // and it is the first channel of the job
    output logic [10:0]        highest,             // of N over the channels so far
    output logic [10:0]        lowest
);
    localparam int FILTER_LAG = 288;

    // LOCAL COPIES
    // Each beam keeps its own copy of the latencies and of the range strobes, so that no broadcast
    // from the sequencer reaches an adder or an enable here in the cycle it is used. The latencies
    // change only with line_begin, at least 24 cycles before the first transmit item.
    (* keep *) logic signed [15:0] latency_copy;
    (* keep *) logic signed [16:0] lagged_copy;
    (* keep *) logic               range_write, range_first;

    (* keep *)
    always_ff @(posedge clk) begin
        latency_copy <= latency;
        lagged_copy  <= latency_lagged;
        range_write  <= range_write_early;
        range_first  <= range_first_early;
    end

    // DELAY AND READ POSITION
    logic signed [19:0] base, base_lagged;
    // Only the sign and the phase of the delay are needed once the read position is formed.
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [19:0] raw_delay;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [18:0]        raw_position;
    (* keep *) logic [16:0] position;
    (* keep *) logic [10:0] range_index;   // N, a copy beside the range registers

    always_ff @(posedge clk) begin
        if (transmit_item) begin
            base        <= $signed({2'b00, distance}) + 20'(latency_copy);
            base_lagged <= $signed({2'b00, distance}) + 20'(lagged_copy);
        end
        raw_delay    <= $signed({2'b00, distance}) + base;
        raw_position <= 19'($signed({2'b00, distance}) + base_lagged);

        phase <= raw_delay[19] ? 8'd0 : raw_delay[7:0];
    end

    // The range takes its own copy of N, because the position buffer and the range registers are
    // placed apart and the comparison leaves no room for that route.
    (* keep *)
    always_ff @(posedge clk) position <= raw_delay[19] ? 17'(FILTER_LAG) : raw_position[16:0];

    (* keep *)
    always_ff @(posedge clk) range_index <= raw_delay[19] ? 11'(FILTER_LAG >> 8) : raw_position[18:8];

    assign index = position[16:8];
    assign frac  = position[7:0];

    // READ INDEX RANGE
    always_ff @(posedge clk) begin
        if (range_write) begin
            if (range_first || range_index > highest) highest <= range_index;
            if (range_first || range_index < lowest)  lowest  <= range_index;
        end
    end
endmodule
