// Transmit pins: x2 output gearing for the data lanes and the clock lane.
`default_nettype none

module tx_phy #(
    parameter LANES = 4
) (
    input  wire               tx_eclk,
    input  wire               tx_sclk,
    input  wire               gear_reset,
    input  wire [4*LANES-1:0] tx_half,
    output wire               tx_clk,
    output wire [LANES-1:0]   tx_data
);

    reg [4*LANES-1:0] half_word;

    initial half_word = {4*LANES{1'b0}};

    always @(posedge tx_sclk)
        half_word <= tx_half;

    // DATA LANES
    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : lanes
            // D0 leaves first and carries bit 3.
            ODDRX2F gear (
                .SCLK (tx_sclk),
                .ECLK (tx_eclk),
                .RST  (gear_reset),
                .D0   (half_word[4*lane+3]),
                .D1   (half_word[4*lane+2]),
                .D2   (half_word[4*lane+1]),
                .D3   (half_word[4*lane+0]),
                .Q    (tx_data[lane])
            );
        end
    endgenerate

    // CLOCK LANE
    // A constant 1010 nibble gives a 300 MHz clock with its edges on the data edges.
    ODDRX2F clock_gear (
        .SCLK (tx_sclk),
        .ECLK (tx_eclk),
        .RST  (gear_reset),
        .D0   (1'b1),
        .D1   (1'b0),
        .D2   (1'b1),
        .D3   (1'b0),
        .Q    (tx_clk)
    );

endmodule

`default_nettype wire
