// Carry-chain adder with an enable on each operand, built from CCU2C.
`default_nettype none

module wmedian_add #(
    parameter WIDTH   = 8,
    parameter A_WIDTH = 8,    // a is zero-extended to WIDTH
    parameter CARRY   = 1     // 1: sum has WIDTH + 1 bits, 0: sum wraps to WIDTH bits
) (
    input  wire [A_WIDTH-1:0]     a,
    input  wire                   a_en,
    input  wire [WIDTH-1:0]       b,
    input  wire                   b_en,
    output wire [WIDTH+CARRY-1:0] sum    // (a & a_en) + (b & b_en)
);

    // Half cell h adds bit h, the one above the operands passes the carry.
    localparam HALVES = WIDTH + CARRY;
    localparam CELLS  = (HALVES + 1) / 2;

    // LUT contents, inputs A B C D = a_i a_en b_i b_en. The carry generate
    // of a half is its LUT with C and D low, which is a_i & a_en. That is
    // the right generate whenever the two gated bits agree, so the gating
    // costs no LUTs of its own. Constant inputs are tied high and folded
    // into the contents, so no constant is routed.
    localparam [15:0] BOTH_OPERANDS = 16'h7888;   // (A & B) ^ (C & D)
    localparam [15:0] B_ONLY        = 16'h8000;   // A, B tied high
    localparam [15:0] NO_OPERAND    = 16'h0000;   // all inputs tied high

    function [15:0] half_init;
        input integer h;
        begin
            if (h >= WIDTH)
                half_init = NO_OPERAND;
            else if (h < A_WIDTH)
                half_init = BOTH_OPERANDS;
            else
                half_init = B_ONLY;
        end
    endfunction

    wire [2*CELLS-1:0] in_a, in_b, in_c, in_d, s;
    wire [CELLS:0]     carry;

    assign carry[0] = 1'b0;

    genvar h;
    generate
        for (h = 0; h < 2 * CELLS; h = h + 1) begin : half
            if (h >= WIDTH) begin : none
                assign in_a[h] = 1'b1;
                assign in_b[h] = 1'b1;
                assign in_c[h] = 1'b1;
                assign in_d[h] = 1'b1;
            end else if (h < A_WIDTH) begin : both
                assign in_a[h] = a[h];
                assign in_b[h] = a_en;
                assign in_c[h] = b[h];
                assign in_d[h] = b_en;
            end else begin : b_only
                assign in_a[h] = 1'b1;
                assign in_b[h] = 1'b1;
                assign in_c[h] = b[h];
                assign in_d[h] = b_en;
            end
        end

        for (h = 0; h < CELLS; h = h + 1) begin : slice
            CCU2C #(
                .INIT0     (half_init(2*h)),
                .INIT1     (half_init(2*h+1)),
                .INJECT1_0 ("NO"),
                .INJECT1_1 ("NO")
            ) ccu (
                .CIN  (carry[h]),
                .A0   (in_a[2*h]),   .B0 (in_b[2*h]),   .C0 (in_c[2*h]),   .D0 (in_d[2*h]),
                .A1   (in_a[2*h+1]), .B1 (in_b[2*h+1]), .C1 (in_c[2*h+1]), .D1 (in_d[2*h+1]),
                .S0   (s[2*h]),
                .S1   (s[2*h+1]),
                .COUT (carry[h+1])
            );
        end
    endgenerate

    assign sum = s[WIDTH+CARRY-1:0];

    wire unused = &{1'b0, s, carry[CELLS]};

endmodule

`default_nettype wire
