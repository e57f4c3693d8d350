// Behavioural model of the ECP5 ECLKSYNCB edge clock gate.
`timescale 1ns / 1ps
`default_nettype none

module ECLKSYNCB (
    input  wire ECLKI,
    input  wire STOP,
    output wire ECLKO
);

    // STOP is taken on the falling edge, so the output never gives a runt pulse.
    // The device takes a few more edges than this model.
    reg stopped;

    initial stopped = 1'b0;

    always @(negedge ECLKI)
        stopped <= STOP;

    assign ECLKO = ECLKI && !stopped;

endmodule

`default_nettype wire
