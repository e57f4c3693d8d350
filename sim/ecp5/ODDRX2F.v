// Behavioural model of the ECP5 ODDRX2F four-to-one output gearing.
`timescale 1ns / 1ps
`default_nettype none

/* verilator lint_off UNUSEDPARAM */
module ODDRX2F #(
    parameter GSR = "ENABLED"
) (
/* verilator lint_on UNUSEDPARAM */
    input  wire SCLK,
    input  wire ECLK,
    input  wire RST,
    input  wire D3,
    input  wire D2,
    input  wire D1,
    input  wire D0,
    output wire Q
);

    reg [3:0] loaded;

    initial loaded = 4'd0;

    always @(posedge SCLK or posedge RST)
        if (RST)
            loaded <= 4'd0;
        else
            loaded <= {D3, D2, D1, D0};

    // SERIALIZER
    // A word starts on the ECLK rising edge on which SCLK rises, seen here as
    // SCLK still low. D0 leaves first, in the high half of that ECLK cycle.
    reg [3:0] word;
    reg       second_half;

    initial begin
        word        = 4'd0;
        second_half = 1'b0;
    end

    always @(posedge ECLK or posedge RST)
        if (RST) begin
            word        <= 4'd0;
            second_half <= 1'b0;
        end else if (!SCLK) begin
            word        <= loaded;
            second_half <= 1'b0;
        end else begin
            second_half <= 1'b1;
        end

    assign Q = second_half ? (ECLK ? word[2] : word[3])
                           : (ECLK ? word[0] : word[1]);

endmodule

`default_nettype wire
