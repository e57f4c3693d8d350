// Two-flop synchronizer for a slow level.
`default_nettype none

module level_sync #(
    parameter STAGES = 2,
    parameter INIT   = 1'b0
) (
    input  wire clk,
    input  wire level_in,
    output wire level_out
);

    reg [STAGES-1:0] stages;

    initial stages = {STAGES{INIT}};

    always @(posedge clk)
        stages <= {stages[STAGES-2:0], level_in};

    assign level_out = stages[STAGES-1];

endmodule

`default_nettype wire
