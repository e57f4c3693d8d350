// One bit of the weighted median search, two clock cycles deep.
`default_nettype none

module wmedian_stage #(
    parameter BIT = 10
) (
    input  wire         clk,
    input  wire [391:0] weight,
    input  wire [48:0]  enable_in,     // candidates with bit BIT clear
    input  wire [13:0]  half_in,
    input  wire [48:0]  cand_in,       // candidates for bit BIT+1
    input  wire         decided_in,    // bit BIT+1 of the median
    input  wire [11:0]  median_in,     // bits above BIT+1
    input  wire [48:0]  value_above,   // bit BIT+1 of each offset sample value
    input  wire [48:0]  value_bit,     // bit BIT, one cycle later
    input  wire [48:0]  value_below,   // bit BIT-1, one cycle later
    output reg  [48:0]  enable_out,
    output reg  [13:0]  half_out,
    output reg  [48:0]  cand_out,
    output reg          decided_out,
    output reg  [11:0]  median_out
);

    // FIRST CYCLE
    // test = (weight of enabled samples) - half - 1, negative when the
    // median has bit BIT set.
    wire [14:0] test;

    wmedian_tree #(
        .N     (49),
        .IN_W  (8),
        .OUT_W (15),
        .CUTS  (16'b001000)
    ) tree (
        .clk     (clk),
        .leaf    (weight),
        .leaf_en (enable_in),
        .extra   (~{half_in[13], half_in}),
        .sum     (test)
    );

    reg [48:0] cand_mid;
    reg [13:0] half_mid;
    reg [11:0] median_mid;

    always @(posedge clk) begin
        cand_mid   <= cand_in & ~(value_above ^ {49{decided_in}});
        half_mid   <= half_in;
        median_mid <= median_in | ({11'd0, decided_in} << (BIT + 1));
    end

    // SECOND CYCLE
    // The decision leaves the tree late and fans out to every sample, so
    // the next stage's enables are formed here and registered, and the
    // next stage's tree starts straight from flip-flops.
    wire decided = test[14];

    always @(posedge clk) begin
        half_out    <= decided ? ~test[13:0] : half_mid;
        cand_out    <= cand_mid;
        decided_out <= decided;
        median_out  <= median_mid;
    end

    generate
        if (BIT > 0) begin : next
            always @(posedge clk)
                enable_out <= cand_mid & ~(value_bit ^ {49{decided}}) & ~value_below;
        end else begin : last
            always @(posedge clk)
                enable_out <= 49'd0;

            wire unused = &{1'b0, value_bit, value_below};
        end
    endgenerate

endmodule

`default_nettype wire
