// Word gearbox of one serial lane with a twelve-position slip.
module adc_lane (
    input  logic        clk_word,
    input  logic        rst_word,
    input  logic        rst_capture,    // the word register, which may sit apart beside the FIFO
    input  logic [3:0]  bits,           // earliest bit in bit 3
    input  logic [1:0]  shift,          // low bits of the position, 0 to 11
    input  logic        capture,        // word phase 2 less the position's group
    output logic [11:0] word            // MSB first, read in phase 0
);
    logic [2:0] previous;
    logic [3:0] group;
    logic [7:0] recent;
    logic [6:0] window;

    // SLIP SELECT
    assign window = {previous, bits};

    always_ff @(posedge clk_word or posedge rst_word) begin
        if (rst_word) begin
            previous <= '0;
            group    <= '0;
            recent   <= '0;
        end else begin
            previous <= bits[2:0];
            group    <= 4'(window >> shift);
            recent   <= {recent[3:0], group};
        end
    end

    // WORD CAPTURE
    always_ff @(posedge clk_word or posedge rst_capture) begin
        if (rst_capture)  word <= '0;
        else if (capture) word <= {recent, group};
    end
endmodule
