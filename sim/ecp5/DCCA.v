// Behavioural model of the ECP5 DCCA primary clock gate.
`timescale 1ns / 1ps
`default_nettype none

module DCCA (
    input  wire CLKI,
    input  wire CE,
    output wire CLKO
);

    // A plain AND gate. The design changes CE only while CLKI is low.
    assign CLKO = CLKI && CE;

endmodule

`default_nettype wire
