// Behavioural model of the ECP5 DELAYF input delay, tap counter only.
`timescale 1ns / 1ps
`default_nettype none

/* verilator lint_off UNUSEDPARAM */
module DELAYF #(
    parameter         DEL_MODE  = "USER_DEFINED",
    parameter integer DEL_VALUE = 0
) (
/* verilator lint_on UNUSEDPARAM */
    input  wire A,
    input  wire LOADN,
    input  wire MOVE,
    input  wire DIRECTION,
    output wire Z,
    output wire CFLAG
);

    // The data passes undelayed. A testbench reads taps and decides from its
    // own eye model whether the sampled bit is good.
    localparam [6:0] TAP_MAX = 7'd127;

    reg [6:0] taps /*verilator public_flat_rd*/;

    initial taps = DEL_VALUE[6:0];

    // DIRECTION 0 adds delay, 1 removes it. The count stops at either end.
    always @(posedge MOVE or negedge LOADN)
        if (!LOADN)
            taps <= DEL_VALUE[6:0];
        else if (!DIRECTION && taps != TAP_MAX)
            taps <= taps + 1'b1;
        else if (DIRECTION && taps != 7'd0)
            taps <= taps - 1'b1;

    assign Z     = A;
    assign CFLAG = DIRECTION ? (taps == 7'd0) : (taps == TAP_MAX);

endmodule

`default_nettype wire
