// Behavioural model of the ECP5 IDDRX2F one-to-four input gearing.
`timescale 1ns / 1ps
`default_nettype none

/* verilator lint_off UNUSEDPARAM */
module IDDRX2F #(
    parameter GSR = "ENABLED"
) (
/* verilator lint_on UNUSEDPARAM */
    input  wire D,
    input  wire SCLK,
    input  wire ECLK,
    input  wire RST,
    input  wire ALIGNWD,
    output reg  Q3,
    output reg  Q2,
    output reg  Q1,
    output reg  Q0
);

    initial {Q0, Q1, Q2, Q3} = 4'b0000;

    // SAMPLING
    // Each rising ECLK edge shifts in the bit taken at the falling edge before
    // it and the bit taken now. history[0] is the latest bit.
    reg       fall_bit;
    reg [7:0] history;

    initial begin
        fall_bit = 1'b0;
        history  = 8'd0;
    end

    always @(negedge ECLK or posedge RST)
        if (RST)
            fall_bit <= 1'b0;
        else
            fall_bit <= D;

    always @(posedge ECLK or posedge RST)
        if (RST)
            history <= 8'd0;
        else
            history <= {history[5:0], fall_bit, D};

    // WORD OUTPUT
    // offset selects which four of the last eight bits form the word. Every
    // ALIGNWD cycle moves the boundary one bit earlier, wrapping after four.
    reg [1:0] offset;

    initial offset = 2'd0;

    always @(posedge SCLK or posedge RST)
        if (RST) begin
            offset <= 2'd0;
            Q0     <= 1'b0;
            Q1     <= 1'b0;
            Q2     <= 1'b0;
            Q3     <= 1'b0;
        end else begin
            if (ALIGNWD)
                offset <= offset + 1'b1;
            Q0 <= history[{1'b0, offset} + 3'd3];
            Q1 <= history[{1'b0, offset} + 3'd2];
            Q2 <= history[{1'b0, offset} + 3'd1];
            Q3 <= history[{1'b0, offset}];
        end

endmodule

`default_nettype wire
