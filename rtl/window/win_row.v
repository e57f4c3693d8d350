// Window registers of one row, with the 4:2:2 chroma pair of every column.
`default_nettype none

module win_row (
    input  wire        clk,
    input  wire [16:0] sample,      // {occ, C, Y} of the head column
    input  wire        head_odd,    // head column x is odd
    output wire [55:0] window_y,    // window column j at [8j+7:8j], j = 0 leftmost
    output wire [55:0] window_cb,
    output wire [55:0] window_cr,
    output wire [6:0]  window_occ
);

    // COLUMN SHIFT
    // Position p holds the column p cycles behind the head. The window is
    // taken at positions 8 (j = 0) down to 2 (j = 6), one column later than
    // needed, so that every column's chroma pair is complete when it is used.
    reg [63:0] luma;        // positions 1..8
    reg [7:0]  occluded;    // positions 1..8
    reg [15:0] chroma;      // positions 1..2
    reg [55:0] pair_cb;     // positions 2..8
    reg [55:0] pair_cr;

    always @(posedge clk) begin
        luma <= {luma[55:0], sample[7:0]};
        occluded <= {occluded[6:0], sample[16]};
        chroma <= {chroma[7:0], sample[15:8]};
    end

    // CHROMA PAIRS
    // The column at position 1 is even when the head is odd. An even column
    // pairs with the head (its Cr), an odd one with position 2 (its Cb).
    always @(posedge clk) begin
        pair_cb <= {pair_cb[47:0], head_odd ? chroma[7:0] : chroma[15:8]};
        pair_cr <= {pair_cr[47:0], head_odd ? sample[15:8] : chroma[7:0]};
    end

    // WINDOW TAPS
    genvar j;
    generate
        for (j = 0; j < 7; j = j + 1) begin : taps
            assign window_y[8*j +: 8]  = luma[8*(7-j) +: 8];
            assign window_cb[8*j +: 8] = pair_cb[8*(6-j) +: 8];
            assign window_cr[8*j +: 8] = pair_cr[8*(6-j) +: 8];
            assign window_occ[j]       = occluded[7-j];
        end
    endgenerate

endmodule

`default_nettype wire
