`timescale 1ns / 1ps
// Behavioural DCCA: global buffer with a clock enable.
module DCCA (
    input  logic CLKI,
    input  logic CE,
    output logic CLKO
);
    assign CLKO = CLKI & CE;
endmodule
