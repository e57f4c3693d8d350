// Receive pins: edge clock, per-lane delay and x2 input gearing.
`default_nettype none

module rx_phy #(
    parameter LANES = 8
) (
    input  wire               rx_clk,
    input  wire [LANES-1:0]   rx_data,

    input  wire               eclk_stop,
    input  wire               gear_reset,
    output wire               rx_eclk,
    output wire               rx_sclk,

    input  wire [LANES-1:0]   dly_loadn,
    input  wire [LANES-1:0]   dly_move,
    input  wire [LANES-1:0]   dly_direction,
    output wire [LANES-1:0]   dly_cflag,
    input  wire [LANES-1:0]   align_word,
    output reg  [4*LANES-1:0] rx_nibble
);

    // EDGE CLOCK
    ECLKSYNCB eclk_sync (
        .ECLKI (rx_clk),
        .STOP  (eclk_stop),
        .ECLKO (rx_eclk)
    );

    CLKDIVF #(
        .DIV ("2.0")
    ) divider (
        .CLKI    (rx_eclk),
        .RST     (gear_reset),
        .ALIGNWD (1'b0),
        .CDIVX   (rx_sclk)
    );

    // LANES
    wire [4*LANES-1:0] gear_word;

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : lanes
            wire delayed;

            DELAYF #(
                .DEL_MODE  ("USER_DEFINED"),
                .DEL_VALUE (0)
            ) delay (
                .A         (rx_data[lane]),
                .LOADN     (dly_loadn[lane]),
                .MOVE      (dly_move[lane]),
                .DIRECTION (dly_direction[lane]),
                .Z         (delayed),
                .CFLAG     (dly_cflag[lane])
            );

            // Q0 is the earliest bit on the wire and goes to bit 3.
            IDDRX2F gear (
                .D       (delayed),
                .SCLK    (rx_sclk),
                .ECLK    (rx_eclk),
                .RST     (gear_reset),
                .ALIGNWD (align_word[lane]),
                .Q0      (gear_word[4*lane+3]),
                .Q1      (gear_word[4*lane+2]),
                .Q2      (gear_word[4*lane+1]),
                .Q3      (gear_word[4*lane+0])
            );
        end
    endgenerate

    always @(posedge rx_sclk)
        rx_nibble <= gear_word;

endmodule

`default_nettype wire
