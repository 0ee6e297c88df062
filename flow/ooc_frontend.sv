// Timing harness of the converter front end with the domain resets made as in the top level.
module ooc_frontend (
    input  logic              clk_core,
    input  logic [3:0]        clk_word,
    input  logic              reset_pin,
    input  logic [31:0]       lane,
    input  logic [3:0]        frame,
    input  logic              realign,
    output logic              sample_valid,
    output logic [32*12-1:0]  samples,
    output logic [31:0]       sample_index,
    output logic              receive_ok,
    output logic [3:0]        converter_fault,
    output logic              conv_sclk,
    output logic              conv_sdio,
    output logic [3:0]        conv_csb
);
    logic       rst_core;
    logic [3:0] rst_word;

    // DOMAIN RESETS
    reset_sync core_reset (.clk(clk_core), .rst_in(reset_pin), .rst_out(rst_core));

    for (genvar c = 0; c < 4; c++) begin : word
        reset_sync word_reset (.clk(clk_word[c]), .rst_in(reset_pin), .rst_out(rst_word[c]));
    end

    // FRONT END
    adc_frontend adc (
        .clk_core, .rst_core, .rst_converter({4{rst_core}}), .rst_serial(rst_core), .clk_word, .eclk(5'b0), .rst_word, .lane, .frame,
        .sample_valid, .samples, .sample_index, .receive_ok, .converter_fault, .realign,
        .conv_sclk, .conv_sdio, .conv_csb
    );
endmodule

// Fabric stand-in for the deserializer, because nextpnr cannot place an IDDRX2F that no pad drives.
// It keeps the four outputs on SCLK, so the word-domain paths start from registers as they do at
// the pins.
module IDDRX2F (
    input  logic D,
    input  logic SCLK,
    input  logic ECLK,
    input  logic RST,
    input  logic ALIGNWD,
    output logic Q0,
    output logic Q1,
    output logic Q2,
    output logic Q3
);
    always_ff @(posedge SCLK) {Q0, Q1, Q2, Q3} <= {Q1, Q2, Q3, D};
endmodule
