// Pipelined sum of gated leaves and one wide two's complement operand.
`default_nettype none

module wmedian_tree #(
    parameter N     = 49,
    parameter IN_W  = 8,
    parameter OUT_W = 15,
    parameter [15:0] CUTS = 0     // bit l-1 set: register the outputs of level l
) (
    input  wire              clk,
    input  wire [N*IN_W-1:0] leaf,
    input  wire [N-1:0]      leaf_en,
    input  wire [OUT_W-1:0]  extra,
    output wire [OUT_W-1:0]  sum
);

    function integer level_count;
        input integer n;
        begin
            level_count = 0;
            while ((n >> level_count) != 0)
                level_count = level_count + 1;
        end
    endfunction

    // start of level l in the flat node bus
    function integer node_base;
        input integer l;
        integer k;
        begin
            node_base = 0;
            for (k = 1; k < l; k = k + 1)
                node_base = node_base + (N >> k) * (IN_W + k);
        end
    endfunction

    localparam LEVELS    = level_count(N);
    localparam NODE_BITS = node_base(LEVELS + 1);

    // Level l holds N >> l unsigned sums of IN_W + l bits. An odd element
    // left over at any level is folded into the wide chain, which starts
    // from extra and wraps modulo 2^OUT_W.
    wire [NODE_BITS-1:0]         node;
    wire [OUT_W*(LEVELS+1)-1:0]  wide;

    assign wide[OUT_W-1:0] = extra;

    genvar l, p;
    generate
        for (l = 1; l <= LEVELS; l = l + 1) begin : level
            localparam IN_COUNT  = N >> (l - 1);
            localparam COUNT     = N >> l;
            localparam IN_WIDTH  = IN_W + l - 1;
            localparam WIDTH     = IN_W + l;
            localparam IN_BASE   = node_base(l - 1);
            localparam BASE      = node_base(l);

            wire [OUT_W-1:0] wide_prev = wide[OUT_W*(l-1) +: OUT_W];
            wire [OUT_W-1:0] wide_next;

            // FOLD ODD ELEMENT
            if (IN_COUNT % 2 == 0) begin : even
                assign wide_next = wide_prev;
            end else begin : odd
                wire [IN_WIDTH-1:0] last;
                wire                last_en;

                if (l == 1) begin : from_leaf
                    assign last    = leaf[IN_W*(N-1) +: IN_W];
                    assign last_en = leaf_en[N-1];
                end else begin : from_node
                    assign last    = node[IN_BASE + IN_WIDTH*(IN_COUNT-1) +: IN_WIDTH];
                    assign last_en = 1'b1;
                end

                wmedian_add #(.WIDTH(OUT_W), .A_WIDTH(IN_WIDTH), .CARRY(0)) fold (
                    .a (last), .a_en (last_en), .b (wide_prev), .b_en (1'b1), .sum (wide_next)
                );
            end

            // PAIR SUMS
            if (COUNT > 0) begin : pairs
                wire [COUNT*WIDTH-1:0] pair_sum;
                for (p = 0; p < COUNT; p = p + 1) begin : pair
                    if (l == 1) begin : from_leaf
                        wmedian_add #(.WIDTH(IN_W), .A_WIDTH(IN_W)) add (
                            .a    (leaf[IN_W*(2*p) +: IN_W]),   .a_en (leaf_en[2*p]),
                            .b    (leaf[IN_W*(2*p+1) +: IN_W]), .b_en (leaf_en[2*p+1]),
                            .sum  (pair_sum[WIDTH*p +: WIDTH])
                        );
                    end else begin : from_node
                        wmedian_add #(.WIDTH(IN_WIDTH), .A_WIDTH(IN_WIDTH)) add (
                            .a    (node[IN_BASE + IN_WIDTH*(2*p) +: IN_WIDTH]),   .a_en (1'b1),
                            .b    (node[IN_BASE + IN_WIDTH*(2*p+1) +: IN_WIDTH]), .b_en (1'b1),
                            .sum  (pair_sum[WIDTH*p +: WIDTH])
                        );
                    end
                end

                if (CUTS[l-1]) begin : cut
                    reg [COUNT*WIDTH-1:0] pair_q;
                    always @(posedge clk)
                        pair_q <= pair_sum;
                    assign node[BASE +: COUNT*WIDTH] = pair_q;
                end else begin : pass
                    assign node[BASE +: COUNT*WIDTH] = pair_sum;
                end
            end

            if (CUTS[l-1]) begin : wide_cut
                reg [OUT_W-1:0] wide_q;
                always @(posedge clk)
                    wide_q <= wide_next;
                assign wide[OUT_W*l +: OUT_W] = wide_q;
            end else begin : wide_pass
                assign wide[OUT_W*l +: OUT_W] = wide_next;
            end
        end
    endgenerate

    assign sum = wide[OUT_W*LEVELS +: OUT_W];

endmodule

`default_nettype wire
