// Lower weighted medians of the u and v flows over a sliding 7x7 window.
`default_nettype none

module wmedian_pair #(
    parameter TAG_W = 16
) (
    input  wire             clk,
    input  wire [7*12-1:0]  col_u,
    input  wire [7*12-1:0]  col_v,
    input  wire [49*8-1:0]  weight,
    input  wire [TAG_W-1:0] tag,
    output reg  [11:0]      out_u,
    output reg  [11:0]      out_v,
    output reg              out_nonempty,
    output reg  [TAG_W-1:0] out_tag
);

    localparam STAGES  = 12;
    localparam LATENCY = 2 * STAGES + 3;   // input register, first stage 3, others 2, output register

    // Cycle, counted from the window's inputs, in which stage s starts on
    // the window, and the cycle in which it forms the next stage's enables.
    function integer stage_pos;
        input integer stage;
        begin
            stage_pos = stage == 0 ? 1 : 2 + 2 * stage;
        end
    endfunction

    function integer decide_pos;
        input integer stage;
        begin
            decide_pos = stage == 0 ? 3 : stage_pos(stage) + 1;
        end
    endfunction

    localparam LAST_POS = stage_pos(STAGES - 1);

    genvar b, r, j, s;

    // WEIGHT PIPELINE
    reg [49*8-1:0] weight_pipe [1:LAST_POS];

    integer wp;
    always @(posedge clk) begin
        weight_pipe[1] <= weight;
        for (wp = 2; wp <= LAST_POS; wp = wp + 1)
            weight_pipe[wp] <= weight_pipe[wp-1];
    end

    // COLUMN DELAY LINE
    // Column j of a window entered 6 - j cycles before the window's weights,
    // so in cycle p it sits at tap p + 6 - j. Each bit plane runs only as far
    // as its last reader. Bit 11 is the sign. The search runs on the offset
    // value, so that plane is inverted wherever it meets a median bit.
    wire [48:0]      negative_u, negative_v;   // plane 11 for the first stage
    wire [49*11-1:0] above_u, above_v;         // plane b at stage_pos(12 - b)
    wire [49*12-1:0] bit_u, bit_v;             // plane b at decide_pos(11 - b), b > 0
    wire [49*11-1:0] below_u, below_v;         // plane b at decide_pos(10 - b)

    generate
        for (b = 0; b < 12; b = b + 1) begin : plane
            localparam ABOVE_POS = b > 0  ? stage_pos(12 - b)  : 0;
            localparam BIT_POS   = b > 0  ? decide_pos(11 - b) : 0;
            localparam BELOW_POS = b < 11 ? decide_pos(10 - b) : 0;
            localparam DEPTH     = (b > 0 ? ABOVE_POS : BELOW_POS) + 6;
            localparam FLIP      = b == 11;

            reg  [7*DEPTH-1:0] u_line, v_line;
            wire [6:0]         u_in, v_in;

            for (r = 0; r < 7; r = r + 1) begin : row
                assign u_in[r] = col_u[12*r + b];
                assign v_in[r] = col_v[12*r + b];
            end

            always @(posedge clk) begin
                u_line <= {u_line[7*DEPTH-8:0], u_in};
                v_line <= {v_line[7*DEPTH-8:0], v_in};
            end

            for (r = 0; r < 7; r = r + 1) begin : tap_row
                for (j = 0; j < 7; j = j + 1) begin : tap_col
                    localparam I = 7 * r + j;

                    if (b > 0) begin : now
                        assign bit_u[49*b + I] = u_line[7*(BIT_POS + 5 - j) + r] ^ FLIP;
                        assign bit_v[49*b + I] = v_line[7*(BIT_POS + 5 - j) + r] ^ FLIP;
                    end else begin : none
                        assign bit_u[I] = 1'b0;
                        assign bit_v[I] = 1'b0;
                    end
                    if (b == 11) begin : first
                        assign negative_u[I] = u_line[7*(6 - j) + r];
                        assign negative_v[I] = v_line[7*(6 - j) + r];
                    end
                    if (b > 0) begin : above
                        assign above_u[49*(b-1) + I] = u_line[7*(ABOVE_POS + 5 - j) + r] ^ FLIP;
                        assign above_v[49*(b-1) + I] = v_line[7*(ABOVE_POS + 5 - j) + r] ^ FLIP;
                    end
                    if (b < 11) begin : below
                        assign below_u[49*b + I] = u_line[7*(BELOW_POS + 5 - j) + r];
                        assign below_v[49*b + I] = v_line[7*(BELOW_POS + 5 - j) + r];
                    end
                end
            end
        end
    endgenerate

    // FIRST STAGE
    // half = (Wsum - 1) >> 1 comes from a total tree that starts at -1.
    // Wsum is only known at the end of the trees, so the first test takes
    // a third cycle.
    wire [14:0] zero_u, zero_v, total_less_one;

    wmedian_tree #(.N(49), .IN_W(8), .OUT_W(15), .CUTS(16'b100100)) first_u (
        .clk (clk), .leaf (weight_pipe[1]), .leaf_en (negative_u),
        .extra (15'd0), .sum (zero_u)
    );

    wmedian_tree #(.N(49), .IN_W(8), .OUT_W(15), .CUTS(16'b100100)) first_v (
        .clk (clk), .leaf (weight_pipe[1]), .leaf_en (negative_v),
        .extra (15'd0), .sum (zero_v)
    );

    wmedian_tree #(.N(49), .IN_W(8), .OUT_W(15), .CUTS(16'b100100)) total (
        .clk (clk), .leaf (weight_pipe[1]), .leaf_en ({49{1'b1}}),
        .extra ({15{1'b1}}), .sum (total_less_one)
    );

    wire [13:0] half_first = total_less_one[14:1];
    wire [14:0] test_u     = zero_u + ~{half_first[13], half_first};
    wire [14:0] test_v     = zero_v + ~{half_first[13], half_first};
    wire        decided_u  = test_u[14];
    wire        decided_v  = test_v[14];

    // CHAINS BETWEEN STAGES
    // Slice s holds what stage s hands on, slice 0 comes from the first stage.
    wire [49*12-1:0] enable_u, enable_v;
    wire [14*12-1:0] half_u, half_v;
    wire [49*12-1:0] cand_u, cand_v;
    wire [11:0]      decided_u_all, decided_v_all;
    wire [12*12-1:0] median_u, median_v;

    reg  [48:0] enable_u_first, enable_v_first;
    reg  [13:0] half_u_first, half_v_first;
    reg         decided_u_first, decided_v_first;

    always @(posedge clk) begin
        enable_u_first  <= ~(bit_u[49*11 +: 49] ^ {49{decided_u}}) & ~below_u[49*10 +: 49];
        enable_v_first  <= ~(bit_v[49*11 +: 49] ^ {49{decided_v}}) & ~below_v[49*10 +: 49];
        half_u_first    <= decided_u ? ~test_u[13:0] : half_first;
        half_v_first    <= decided_v ? ~test_v[13:0] : half_first;
        decided_u_first <= decided_u;
        decided_v_first <= decided_v;
    end

    assign enable_u[48:0]   = enable_u_first;
    assign enable_v[48:0]   = enable_v_first;
    assign half_u[13:0]     = half_u_first;
    assign half_v[13:0]     = half_v_first;
    assign cand_u[48:0]     = {49{1'b1}};
    assign cand_v[48:0]     = {49{1'b1}};
    assign decided_u_all[0] = decided_u_first;
    assign decided_v_all[0] = decided_v_first;
    assign median_u[11:0]   = 12'd0;
    assign median_v[11:0]   = 12'd0;

    // BIT STAGES
    generate
        for (s = 1; s < STAGES; s = s + 1) begin : stage
            localparam POS = stage_pos(s);

            wire [48:0] below_u_s, below_v_s;

            if (s < STAGES - 1) begin : inner
                assign below_u_s = below_u[49*(10-s) +: 49];
                assign below_v_s = below_v[49*(10-s) +: 49];
            end else begin : last
                assign below_u_s = 49'd0;
                assign below_v_s = 49'd0;
            end

            wmedian_stage #(.BIT(11 - s)) u (
                .clk         (clk),
                .weight      (weight_pipe[POS]),
                .enable_in   (enable_u[49*(s-1) +: 49]),
                .half_in     (half_u[14*(s-1) +: 14]),
                .cand_in     (cand_u[49*(s-1) +: 49]),
                .decided_in  (decided_u_all[s-1]),
                .median_in   (median_u[12*(s-1) +: 12]),
                .value_above (above_u[49*(11-s) +: 49]),
                .value_bit   (bit_u[49*(11-s) +: 49]),
                .value_below (below_u_s),
                .enable_out  (enable_u[49*s +: 49]),
                .half_out    (half_u[14*s +: 14]),
                .cand_out    (cand_u[49*s +: 49]),
                .decided_out (decided_u_all[s]),
                .median_out  (median_u[12*s +: 12])
            );

            wmedian_stage #(.BIT(11 - s)) v (
                .clk         (clk),
                .weight      (weight_pipe[POS]),
                .enable_in   (enable_v[49*(s-1) +: 49]),
                .half_in     (half_v[14*(s-1) +: 14]),
                .cand_in     (cand_v[49*(s-1) +: 49]),
                .decided_in  (decided_v_all[s-1]),
                .median_in   (median_v[12*(s-1) +: 12]),
                .value_above (above_v[49*(11-s) +: 49]),
                .value_bit   (bit_v[49*(11-s) +: 49]),
                .value_below (below_v_s),
                .enable_out  (enable_v[49*s +: 49]),
                .half_out    (half_v[14*s +: 14]),
                .cand_out    (cand_v[49*s +: 49]),
                .decided_out (decided_v_all[s]),
                .median_out  (median_v[12*s +: 12])
            );
        end
    endgenerate

    // RESULT
    // An empty window keeps half at -1 through every stage.
    wire [11:0] last_u   = median_u[12*11 +: 12] | {11'd0, decided_u_all[11]};
    wire [11:0] last_v   = median_v[12*11 +: 12] | {11'd0, decided_v_all[11]};
    wire        nonempty = ~half_u[14*11 + 13];

    reg [TAG_W-1:0] tag_pipe [1:LATENCY-1];

    integer tp;
    always @(posedge clk) begin
        tag_pipe[1] <= tag;
        for (tp = 2; tp < LATENCY; tp = tp + 1)
            tag_pipe[tp] <= tag_pipe[tp-1];

        out_u        <= nonempty ? {~last_u[11], last_u[10:0]} : 12'd0;
        out_v        <= nonempty ? {~last_v[11], last_v[10:0]} : 12'd0;
        out_nonempty <= nonempty;
        out_tag      <= tag_pipe[LATENCY-1];
    end

    // The last stage hands on more than the result needs.
    wire unused = &{1'b0, total_less_one[0], bit_u[48:0], bit_v[48:0],
                    enable_u[49*11 +: 49], enable_v[49*11 +: 49],
                    cand_u[49*11 +: 49], cand_v[49*11 +: 49],
                    half_u[14*11 +: 13], half_v[14*11 +: 14]};

endmodule

`default_nettype wire
