// Behavioural model of the ECP5 CLKDIVF, divide by two only.
`timescale 1ns / 1ps
`default_nettype none

/* verilator lint_off UNUSEDPARAM */
module CLKDIVF #(
    parameter GSR = "DISABLED",
    parameter DIV = "2.0"
) (
/* verilator lint_on UNUSEDPARAM */
    input  wire CLKI,
    input  wire RST,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire ALIGNWD,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire CDIVX
);

    reg divided;

    initial divided = 1'b0;

    always @(posedge CLKI or posedge RST)
        if (RST)
            divided <= 1'b0;
        else
            divided <= !divided;

    assign CDIVX = divided;

endmodule

`default_nettype wire
