// Reference memories and multipliers for check_models.sh. synth_ecp5 maps
// each of them to DP16KD or MULT18X18D in the shapes that mansard_top uses.
`default_nettype none

module cell_check (
    input  wire               clk_a,
    input  wire               clk_b,
    // x18 with byte enables, write and read on their own clocks (pixel FIFO)
    input  wire               we1,
    input  wire               re1,
    input  wire [1:0]         be1,
    input  wire [9:0]         wa1,
    input  wire [9:0]         ra1,
    input  wire [17:0]        wd1,
    output reg  [17:0]        q1,
    // x9 single port, old data on a write (range tables)
    input  wire               we2,
    input  wire [10:0]        a2,
    input  wire [8:0]         d2,
    output reg  [8:0]         q2,
    // x9 simple dual port with a read enable (line stores)
    input  wire               we3,
    input  wire               re3,
    input  wire [10:0]        wa3,
    input  wire [10:0]        ra3,
    input  wire [8:0]         wd3,
    output reg  [8:0]         q3,
    // x9 single port, new data on a write
    input  wire               we4,
    input  wire [10:0]        a4,
    input  wire [8:0]         d4,
    output reg  [8:0]         q4,
    // multipliers, unsigned 18 x 18 and signed 16 x 16
    input  wire [17:0]        ma,
    input  wire [17:0]        mb,
    input  wire signed [15:0] sa,
    input  wire signed [15:0] sb,
    output reg  [35:0]        mp,
    output reg  signed [31:0] sp
);

    reg [17:0] m1 [0:1023];
    always @(posedge clk_a)
        if (we1) begin
            if (be1[0]) m1[wa1][8:0]  <= wd1[8:0];
            if (be1[1]) m1[wa1][17:9] <= wd1[17:9];
        end
    always @(posedge clk_b)
        if (re1) q1 <= m1[ra1];

    reg [8:0] m2 [0:2047];
    always @(posedge clk_a) begin
        if (we2) m2[a2] <= d2;
        q2 <= m2[a2];
    end

    reg [8:0] m3 [0:2047];
    always @(posedge clk_a) begin
        if (we3) m3[wa3] <= wd3;
        if (re3) q3 <= m3[ra3];
    end

    reg [8:0] m4 [0:2047];
    always @(posedge clk_a)
        if (we4) begin
            m4[a4] <= d4;
            q4     <= d4;
        end else begin
            q4 <= m4[a4];
        end

    always @(posedge clk_a) begin
        mp <= ma * mb;
        sp <= sa * sb;
    end

endmodule

`default_nettype wire
