// Base-two logarithm by leading one and table, then band offset, gain and clamp to eight bits.
module detect_log #(
    parameter int TAG_WIDTH = 1
) (
    input  logic                 clk,
    input  logic                 rst,
    input  logic                 in_valid,
    input  logic [23:0]          in_magnitude,
    input  logic                 in_band,        // 0 fundamental, 1 harmonic
    input  logic [TAG_WIDTH-1:0] in_tag,
    input  logic [12:0]          offset_f,
    input  logic [9:0]           gain_f,
    input  logic [12:0]          offset_h,
    input  logic [9:0]           gain_h,
    output logic                 out_valid,
    output logic [7:0]           out_pixel,
    output logic                 out_band,
    output logic [TAG_WIDTH-1:0] out_tag
);
    import detect_log2_table::log2t;

    localparam int STAGES = 7;

    logic [STAGES-1:0]    valid;
    logic [STAGES-1:0]    band;
    logic [TAG_WIDTH-1:0] tag [STAGES];

    always_ff @(posedge clk or posedge rst) begin
        if (rst) valid <= '0;
        else     valid <= {valid[STAGES-2:0], in_valid};
    end

    always_ff @(posedge clk) begin
        band   <= {band[STAGES-2:0], in_band};
        tag[0] <= in_tag;
        for (int stage = 1; stage < STAGES; stage++) tag[stage] <= tag[stage-1];
    end

    // LEADING ONE, COARSE
    // The shifts by 16 and 8 are chosen from three byte zero tests at once rather than in
    // turn, since the magnitude arrives over a long route. Only bits that can still reach the
    // table index [22:15] are kept.
    logic        high_zero, middle_zero, low_zero;
    logic [23:8] coarse_shift;
    logic        coarse_zero;
    logic [23:8] coarse_value;
    logic [1:0]  coarse_count;   // shifts by 16 and 8

    assign high_zero   = in_magnitude[23:16] == '0;
    assign middle_zero = in_magnitude[15:8] == '0;
    assign low_zero    = in_magnitude[7:0] == '0;

    always_comb begin
        if (!high_zero)        coarse_shift = in_magnitude[23:8];
        else if (!middle_zero) coarse_shift = in_magnitude[15:0];
        else                   coarse_shift = {in_magnitude[7:0], 8'd0};
    end

    always_ff @(posedge clk) begin
        coarse_zero  <= high_zero && middle_zero && low_zero;
        coarse_value <= coarse_shift;
        coarse_count <= {high_zero && middle_zero, high_zero && middle_zero ? low_zero : high_zero};
    end

    // LEADING ONE, FINE
    logic [23:12] fine_shift4;
    logic [23:14] fine_shift2;
    logic [4:0]   leading_zeros;
    logic [7:0]   table_index;
    logic [4:0]   exponent;

    assign fine_shift4 = coarse_value[23:20] == '0 ? coarse_value[19:8] : coarse_value[23:12];
    assign fine_shift2 = fine_shift4[23:22] == '0 ? fine_shift4[21:12] : fine_shift4[23:14];
    assign leading_zeros = {coarse_count,
                            coarse_value[23:20] == '0,
                            fine_shift4[23:22] == '0,
                            !fine_shift2[23]};

    // A zero magnitude gives index 0 and exponent 0, so L = 0 without a later select
    always_ff @(posedge clk) begin
        table_index <= fine_shift2[23] ? fine_shift2[22:15] : fine_shift2[21:14];
        exponent    <= coarse_zero ? 5'd0 : 5'd23 - leading_zeros;
    end

    // TABLE
    // Forced into block RAM, where logic would take about 150 LUTs. The block RAM
    // output is slow (about 4 ns), so it is registered before the subtraction.
    (* rom_style = "block" *) logic [7:0] log2_rom [256];
    logic [7:0]  fraction;
    logic [4:0]  fraction_exponent;
    logic [12:0] log_value;

    initial begin
        for (int k = 0; k < 256; k++) log2_rom[k] = log2t(8'(k));
    end

    always_ff @(posedge clk) begin
        fraction          <= log2_rom[table_index];
        fraction_exponent <= exponent;
        log_value         <= {fraction_exponent, fraction};
    end

    // OFFSET AND GAIN
    // The band's offset and gain are picked beside log_value, so only the subtraction stays in
    // front of the multiplier.
    logic [12:0]        offset;
    logic [9:0]         band_gain;
    logic signed [13:0] difference;
    logic signed [10:0] gain;
    logic signed [24:0] product;

    always_ff @(posedge clk) begin
        offset    <= band[2] ? offset_h : offset_f;
        band_gain <= band[2] ? gain_h : gain_f;
    end

    assign difference = $signed({1'b0, log_value}) - $signed({1'b0, offset});
    assign gain       = $signed({1'b0, band_gain});

    dsp_mult #(.A_WIDTH(14), .B_WIDTH(11)) gain_product (
        .clk(clk), .ce(1'b1), .a(difference), .b(gain), .p(product)
    );

    // CLAMP
    always_ff @(posedge clk) begin
        if (product < 0)                out_pixel <= 8'd0;
        else if (product[24:16] != '0)  out_pixel <= 8'd255;
        else                            out_pixel <= product[15:8];
    end

    assign out_valid = valid[STAGES-1];
    assign out_band  = band[STAGES-1];
    assign out_tag   = tag[STAGES-1];
endmodule
