// Store slot of a row number, row mod MODULUS, from two small tables.
`default_nettype none

module slot_index #(
    parameter MODULUS = 20
) (
    input  wire [10:0] row,
    output wire [4:0]  slot
);

    // TABLES
    wire [4:0] high_part [0:63];   // (32 * i) mod MODULUS
    wire [4:0] low_part  [0:31];   // i mod MODULUS

    genvar i;
    generate
        for (i = 0; i < 64; i = i + 1) begin : high_entry
            localparam integer VALUE = (i * 32) % MODULUS;
            assign high_part[i] = VALUE[4:0];
        end
        for (i = 0; i < 32; i = i + 1) begin : low_entry
            localparam integer VALUE = i % MODULUS;
            assign low_part[i] = VALUE[4:0];
        end
    endgenerate

    // SUM AND FOLD
    localparam integer LIMIT = MODULUS;

    wire [5:0] sum = {1'b0, high_part[row[10:5]]} + {1'b0, low_part[row[4:0]]};

    assign slot = (sum >= LIMIT[5:0]) ? sum[4:0] - LIMIT[4:0] : sum[4:0];

endmodule

`default_nettype wire
