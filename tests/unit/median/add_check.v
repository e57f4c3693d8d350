// Miter for wmedian_add against plain arithmetic.
`default_nettype none

module add_check #(
    parameter WIDTH   = 8,
    parameter A_WIDTH = 8,
    parameter CARRY   = 1
) (
    input  wire [A_WIDTH-1:0] a,
    input  wire               a_en,
    input  wire [WIDTH-1:0]   b,
    input  wire               b_en,
    output wire               ok
);

    wire [WIDTH+CARRY-1:0] sum;

    wmedian_add #(.WIDTH(WIDTH), .A_WIDTH(A_WIDTH), .CARRY(CARRY)) dut (
        .a (a), .a_en (a_en), .b (b), .b_en (b_en), .sum (sum)
    );

    wire [WIDTH:0] gated_a  = {{(WIDTH+1-A_WIDTH){1'b0}}, a & {A_WIDTH{a_en}}};
    wire [WIDTH:0] gated_b  = {1'b0, b & {WIDTH{b_en}}};
    wire [WIDTH:0] expected = gated_a + gated_b;

    assign ok = sum == expected[WIDTH+CARRY-1:0];

endmodule

`default_nettype wire
